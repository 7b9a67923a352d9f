import argparse
import os
import re
import resource
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"

TOP = "linen_tce"
SLICE = "tce_slice"
SLICE_COUNT = 8
CLOCK = "clk_core"
CORNERS = {"SS": "slow", "FF": "fast"}
SKEW_LIMIT = 20.0  # ps, registers on the two sides of a slice boundary
HOLD_MARGIN = 10.0  # ps, boundary hold slack at the fast corner

# An ICG held open by SE passes no rising edge in OpenSTA, because the condition on its falling
# arc disables the default arc. The condition is dropped in a run-time copy of the library.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


# LIBRARIES
def libraries(corner, work):
    names = []
    for vt in ("RVT", "LVT"):
        names += [f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
                  f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
    names.append("fakeram_256x64.lib")
    found = []
    for name in names:
        path = LIB_DIR / name
        if not path.exists():
            raise MissingFile(path)
        if name.startswith("asap7sc7p5t_SEQ_"):
            path = mended(path, work)
        found.append(path)
    return found


def mended(path, work):
    copy = work / "liberty" / path.name
    if copy.exists() and copy.stat().st_mtime >= path.stat().st_mtime:
        return copy
    text, count = ICG_CONDITION.subn(r"\1", path.read_text(errors="replace"))
    if not count:
        return path
    copy.parent.mkdir(parents=True, exist_ok=True)
    partial = copy.with_suffix(f".{os.getpid()}")
    partial.write_text(text)
    partial.replace(copy)
    return copy


class MissingFile(Exception):
    pass


# MODES
# The top's modes stand in its sign-off configuration or in a file that it includes.
def modes():
    found = {}
    pending = [ROOT / "signoff" / f"{TOP}.toml"]
    while pending:
        config = tomllib.loads(pending.pop(0).read_text())
        for entry in config.get("mode", []):
            found[entry["name"]] = entry
        include = config.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            if "$" not in name:
                pending.append(ROOT / name)
    return found


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


# ONE RUN
def run(options):
    out = Path(options.out or ROOT / "build" / "flat_timing" / f"{options.mode}_{options.corner}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.tsv", "result.tsv", "paths.rpt", "annotation.rpt", "unannotated.txt", "check_setup.rpt", "from_slice_hold.tsv",
                  "boundary_skew.tsv"):
        (out / stale).unlink(missing_ok=True)
    label = f"{options.mode} {options.corner}"

    known = modes()
    if options.mode not in known:
        return verdict(out, label, {}, [f"mode {options.mode} is none of {', '.join(known)}"])
    if options.corner not in CORNERS:
        return verdict(out, label, {}, [f"corner {options.corner} is none of {', '.join(CORNERS)}"])
    mode = known[options.mode]

    inputs = [options.top_netlist, options.slice_netlist] + [ROOT / sdc for sdc in mode["sdc"]]
    if not options.no_spef:
        inputs += [options.top_spef, options.slice_spef]
    missing = [str(path) for path in inputs if not path or not Path(path).is_file()]
    try:
        libs = libraries(options.corner, out.parent)
    except MissingFile as error:
        missing.append(str(error))
    if missing:
        return verdict(out, label, {}, [f"missing file {path}" for path in missing])

    delays = []
    for item in options.clock_delay:
        slice_name, _, delay = item.partition("=")
        delays += [slice_name, float(delay)]

    environment = dict(os.environ,
                       FLAT_OUT=str(out), FLAT_ROOT=str(ROOT), FLAT_TOP=TOP, FLAT_SLICE=SLICE,
                       FLAT_SLICE_COUNT=str(SLICE_COUNT), FLAT_CLOCK=CLOCK,
                       FLAT_MODE=options.mode, FLAT_CORNER=options.corner, FLAT_ROLE=CORNERS[options.corner],
                       FLAT_LIBS=tcl_list(libs), FLAT_SDC=tcl_list(ROOT / sdc for sdc in mode["sdc"]),
                       FLAT_VARS=tcl_list(item for pair in mode.get("vars", {}).items() for item in pair),
                       FLAT_TOP_NETLIST=str(Path(options.top_netlist).resolve()),
                       FLAT_SLICE_NETLIST=str(Path(options.slice_netlist).resolve()),
                       FLAT_TOP_SPEF="" if options.no_spef else str(Path(options.top_spef).resolve()),
                       FLAT_SLICE_SPEF="" if options.no_spef else str(Path(options.slice_spef).resolve()),
                       FLAT_DROP_SPEF=tcl_list(options.drop_spef), FLAT_CLOCK_DELAY=tcl_list(delays),
                       FLAT_SKEW_LIMIT=str(options.skew_limit))

    command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(HERE / "flat.tcl")]
    print(f"flat_timing: {label} started, log in {out / 'sta.log'}", flush=True)
    start = time.monotonic()
    with open(out / "sta.log", "w") as log:
        process = subprocess.Popen(command, cwd=out, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2

    figures = read_summary(out / "summary.tsv")
    figures.update(parasitics_label=figures.get("parasitics", "?"), seconds=f"{seconds:.0f}", memory_gb=f"{memory:.1f}")
    text = (out / "sta.log").read_text(errors="replace")
    failures = []
    if code is None:
        failures.append(f"time-out after {options.timeout} s")
    elif code < 0:
        failures.append(f"sta crashed with signal {-code}")
    elif code != 0 or figures.get("done") != "1":
        lines = text.splitlines()
        errors = [line for line in lines if line.startswith("Error")][:1] + [line for line in lines if " not found " in line][:1]
        failures += errors or [f"sta stopped with exit code {code}"]
    failures += judge(figures, options, text)
    return verdict(out, label, figures, failures, options.no_spef)


def read_summary(path):
    if not path.exists():
        return {}
    return dict(line.split("\t", 1) for line in path.read_text().splitlines() if "\t" in line)


# JUDGEMENT
def judge(figures, options, log):
    failures = []

    def number(key):
        value = figures.get(key, "-")
        return None if value in ("-", "") else float(value)

    if options.no_spef:
        figures["parasitics_label"] = "NONE (development)"
    else:
        if figures.get("unannotated", "0") not in ("0", "-"):
            failures.append(f"{figures['unannotated']} driven nets without parasitics")
        warnings = [line for line in log.splitlines() if line.startswith("Warning") and ".spef" in line]
        if warnings:
            failures.append(f"{len(warnings)} warnings reading parasitics, first: {warnings[0]}")
    if figures.get("unconstrained", "0") != "0":
        failures.append(f"{figures['unconstrained']} unconstrained endpoints, first {figures.get('unconstrained_first')}")
    if figures.get("unclocked", "0") != "0":
        failures.append(f"{figures['unclocked']} register clock pins without a clock")

    for key, name in (("setup_wns", "setup"), ("hold_wns", "hold"),
                      ("into_slice_setup_wns", "setup into the slices"), ("from_slice_setup_wns", "setup out of the slices"),
                      ("into_slice_hold_wns", "hold into the slices"), ("from_slice_hold_wns", "hold out of the slices")):
        value = number(key)
        if value is not None and value < 0:
            failures.append(f"{name} slack {value:+.1f} ps")

    boundary = [value for value in (number("into_slice_hold_wns"), number("from_slice_hold_wns")) if value is not None]
    figures["boundary_hold_wns"] = f"{min(boundary):.1f}" if boundary else "-"
    if CORNERS[options.corner] == "fast" and boundary and 0 <= min(boundary) < options.hold_margin:
        failures.append(f"boundary hold slack {min(boundary):+.1f} ps, under the {options.hold_margin:g} ps margin")

    skew = number("boundary_skew")
    if skew is not None and abs(skew) > options.skew_limit:
        failures.append(f"boundary skew {skew:+.1f} ps ({figures.get('boundary_skew_launch')} -> "
                        f"{figures.get('boundary_skew_capture')}), over {options.skew_limit:g} ps")
    return failures


def verdict(out, label, figures, failures, development=False):
    status = "FAIL" if failures else "DEV" if development else "PASS"
    with open(out / "result.tsv", "w") as file:
        file.write(f"status\t{status}\nlabel\t{label}\n")
        for key, value in figures.items():
            file.write(f"{key}\t{value}\n")
        for failure in failures:
            file.write(f"failure\t{failure}\n")
    print_table([(label, figures, status)])
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    print(f"flat_timing: {label} {status}" + (f", paths in {out / 'paths.rpt'}" if (out / "paths.rpt").exists() else ""))
    return 1 if failures else 0


# TABLE
COLUMNS = [("run", None, 11), ("parasitics", "parasitics_label", 18),
           ("setup WNS", "setup_wns", 9), ("setup TNS", "setup_tns", 12),
           ("hold WNS", "hold_wns", 9), ("hold TNS", "hold_tns", 12),
           ("boundary hold", "boundary_hold_wns", 13), ("boundary skew", "boundary_skew", 13),
           ("spine insertion", "spine_insertion_mean", 15), ("slice insertion", "slice_insertion_mean", 15),
           ("s", "seconds", 4), ("GB", "memory_gb", 4), ("result", None, 6)]


def print_table(rows):
    print("  ".join(f"{name:>{width}}" if key else f"{name:<{width}}" for name, key, width in COLUMNS))
    for label, figures, status in rows:
        cells = []
        for name, key, width in COLUMNS:
            if name == "run":
                cells.append(f"{label:<{width}}")
            elif name == "result":
                cells.append(f"{status:<{width}}")
            else:
                cells.append(f"{figures.get(key, '-'):>{width}}")
        print("  ".join(cells))
    print("(ps; insertion is the mean clk_core arrival at the registers, skew the largest launch-capture difference)")


def summary(options):
    rows = []
    failures = []
    for folder in map(Path, options.runs):
        path = folder / "result.tsv"
        if not path.exists():
            rows.append((folder.name, {}, "FAIL"))
            failures.append(f"FAIL {folder.name}: no result")
            continue
        result = read_summary(path)
        rows.append((result["label"], result, result["status"]))
        failures += [f"FAIL {result['label']}: {line.split(chr(9), 1)[1]}"
                     for line in path.read_text().splitlines() if line.startswith("failure\t")]
    print_table(rows)
    print("\n".join(failures))
    failed = sum(status == "FAIL" for _, _, status in rows)
    development = sum(status == "DEV" for _, _, status in rows)
    print(f"flat_timing: {len(rows) - failed - development} passed, {failed} failed"
          + (f", {development} without parasitics (development only)" if development else ""))
    return 1 if failed else 0


# STAND-IN INPUTS
# Netlists written from the flow's databases and placement-estimated parasitics, laid out as the
# sign-off folders are. The parasitics take the sign-off form: plain slashes in names, '|' divider.
def standin(options):
    for design, odb in ((TOP, options.top_odb), (SLICE, options.slice_odb)):
        folder = Path(options.out) / design
        (folder / "layout").mkdir(parents=True, exist_ok=True)
        (folder / "parasitics").mkdir(parents=True, exist_ok=True)
        for corner in CORNERS:
            libs = libraries(corner, Path(options.out))
            spef = folder / "parasitics" / f"{corner}.spef"
            environment = dict(os.environ, STANDIN_ODB=str(Path(odb).resolve()), STANDIN_LIBS=tcl_list(libs),
                               STANDIN_NETLIST=str(folder / "layout" / "final.v"), STANDIN_SPEF=str(spef))
            log = folder / f"standin_{corner}.log"
            with open(log, "w") as file:
                code = subprocess.call(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                        str(HERE / "standin.tcl")], env=environment, stdout=file, stderr=subprocess.STDOUT)
            if code != 0:
                print(f"FAIL stand-in {design} {corner}: openroad exit {code}, see {log}")
                return 1
            text = spef.read_text().replace("\\/", "/")
            text = re.sub(r"^\*DIVIDER /$", "*DIVIDER |", text, count=1, flags=re.M)
            spef.write_text(text)
            print(f"flat_timing: stand-in {design} {corner} written to {folder}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="run.py")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("run", help="one mode at one corner")
    one.add_argument("--top-netlist", required=True)
    one.add_argument("--slice-netlist", required=True)
    one.add_argument("--top-spef")
    one.add_argument("--slice-spef")
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", required=True)
    one.add_argument("--out")
    one.add_argument("--no-spef", action="store_true", help="development only: time without parasitics")
    one.add_argument("--threads", type=int, default=1)
    one.add_argument("--timeout", type=int, default=3600, help="seconds")
    one.add_argument("--skew-limit", type=float, default=SKEW_LIMIT)
    one.add_argument("--hold-margin", type=float, default=HOLD_MARGIN)
    one.add_argument("--drop-spef", action="append", default=[], metavar="INSTANCE",
                     help="fault: leave this slice copy without parasitics")
    one.add_argument("--clock-delay", action="append", default=[], metavar="INSTANCE=PS",
                     help="fault: add PS to the clock wire into this slice copy's tree")

    table = commands.add_parser("summary", help="table of finished runs")
    table.add_argument("runs", nargs="+")

    stand = commands.add_parser("standin", help="development inputs from the flow's databases")
    stand.add_argument("--top-odb", required=True)
    stand.add_argument("--slice-odb", required=True)
    stand.add_argument("--out", required=True)

    options = parser.parse_args()
    return {"run": run, "summary": summary, "standin": standin}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
