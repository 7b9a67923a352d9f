import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCHES = ROOT / "tests" / "reset_x"
BUILD = ROOT / "build" / "reset_x"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

RUNS = [
    ("linen_tce", "+mode=both"),
    ("linen_tce", "+mode=core"),
    ("linen_tce", "+mode=reg"),
    ("tce_slice", "+gating=1"),
    ("tce_slice", "+gating=0"),
]

# The reset of the flop behind in_ready, removed by --inject-x.
INJECT_FILE = "tce_spine_reset.sv"
INJECT_LINE = "running <= 1'b0;"


# SRAM MODEL
# The kit model ORs each write into the old word, so the copy stores the word itself.
# Icarus cannot parse the model's edge-sensitive path, and the specify block goes too.
def sram_model():
    text = (FLOW_HOME / "platforms/asap7/verilog/fakeram_256x64.v").read_text()
    write = r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);"
    text, count = re.subn(write, "mem[addr_in] <= wd_in;", text)
    if count != 1:
        sys.exit("reset_x: write statement not found in fakeram_256x64.v")
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)
    model = BUILD / "fakeram_256x64.v"
    model.write_text(text)
    return model


# RTL
def rtl_files(rtl, work, inject):
    files = sorted(rtl.glob("*.sv"))
    if not inject:
        return files
    lines = (rtl / INJECT_FILE).read_text().splitlines(keepends=True)
    kept = [line for line in lines if INJECT_LINE not in line]
    if len(kept) != len(lines) - 1:
        sys.exit(f"reset_x: {INJECT_LINE} not found once in {INJECT_FILE}")
    copy = work / INJECT_FILE
    copy.write_text("".join(kept))
    print(f"reset_x: {INJECT_LINE} removed from {copy.relative_to(ROOT)}")
    return [copy if path.name == INJECT_FILE else path for path in files]


# BUILD AND RUN
def compile_bench(top, sources, work):
    image = work / f"{top}.vvp"
    command = ["nice", "iverilog", "-g2012", "-s", f"{top}_reset_x_tb", "-o", str(image),
               str(BENCHES / f"{top}_reset_x_tb.sv"), *map(str, sources)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / f"{top}.compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]) or result.stderr[-2000:])
        return None
    return image


def run_bench(top, plusarg, image, work):
    name = f"{top} {plusarg.lstrip('+')}"
    if image is None:
        print(f"FAIL {name}: bench did not compile")
        return False
    command = ["nice", "vvp", "-n", str(image), plusarg]
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / f"{top}_{plusarg.lstrip('+').replace('=', '_')}.log"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in lines:
        print(line)
    if not lines:
        print(f"FAIL {name}: no result (exit {result.returncode})")
    return result.returncode == 0 and bool(lines) and lines[-1].startswith("PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject-x", action="store_true",
                        help="remove the reset of the flop behind in_ready")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, from the repository root")
    parser.add_argument("--name", default="", help="build subfolder of this run")
    options = parser.parse_args()

    rtl = ROOT / options.rtl
    if not (rtl / "linen_tce.sv").is_file():
        sys.exit(f"reset_x: no linen_tce.sv in {options.rtl}")
    work = BUILD / options.name / ("inject" if options.inject_x else "")
    work.mkdir(parents=True, exist_ok=True)
    sources = rtl_files(rtl, work, options.inject_x) + [sram_model(), BENCHES / "icg_model.v"]

    images = {top: compile_bench(top, sources, work) for top in dict(RUNS)}
    results = [run_bench(top, plusarg, images[top], work) for top, plusarg in RUNS]

    passed = sum(results)
    print(f"reset_x: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
