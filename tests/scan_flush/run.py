"""Scan shift (flush) check of tce_slice and linen_tce.

Traces every scan chain in the netlist, then shifts a pseudo-random pattern through all chains at
once in Verilator, with functional models that Yosys builds from the kit's Liberty files, and
compares every scan_out with the traced delay and inversion."""
import argparse
import os
import random
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CheckError, Level, read_cells, read_netlist, STD_CELL, liberty_files  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "scan_flush"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
SIGNOFF = ROOT / "build" / "signoff"

SLICE = "tce_slice"
TOP = "linen_tce"
DEFAULTS = {SLICE: SIGNOFF / SLICE / "layout" / "final.v", TOP: SIGNOFF / TOP / "layout" / "final.v"}

PERIOD_NS = 10
EXTRA_SHIFTS = 64      # the pattern is this much longer than the longest chain
PAUSE_CYCLES = 8       # cycles with the clocks stopped between load and unload


# TOOLS
class Step:
    """Wall time and peak memory of each tool run, the tool's whole process tree included."""
    records = []

    @classmethod
    def run(cls, name, command, log, timeout, cwd=None):
        start = time.monotonic()
        with open(log, "w") as output:
            output.write(" ".join(map(str, command)) + "\n")
            output.flush()
            try:
                process = subprocess.Popen(list(map(str, command)), stdout=output, stderr=subprocess.STDOUT,
                                           cwd=cwd, start_new_session=True)
            except OSError as error:
                raise CheckError(f"{name}: cannot start {command[0]}: {error}")
            while True:
                pid, status, usage = os.wait4(process.pid, os.WNOHANG)
                if pid:
                    break
                if time.monotonic() - start > timeout:
                    os.killpg(process.pid, signal.SIGKILL)
                    os.wait4(process.pid, 0)
                    raise CheckError(f"{name} timed out after {timeout} s (log {relative(log)})")
                time.sleep(0.2)
        process.returncode = os.waitstatus_to_exitcode(status)
        seconds = time.monotonic() - start
        cls.records.append((name, seconds, usage.ru_maxrss / 1024 ** 2))
        if process.returncode != 0:
            tail = Path(log).read_text(errors="replace").splitlines()[-15:]
            raise CheckError(f"{name} exited with {process.returncode} (log {relative(log)}):\n    "
                             + "\n    ".join(tail))
        return seconds


def relative(path):
    try:
        return Path(path).absolute().relative_to(ROOT)
    except ValueError:
        return path


def need(tool):
    if shutil.which(tool) is None:
        raise CheckError(f"{tool} is not on PATH")


# NETLISTS
EXPORT_TCL = """read_db $::env(SCAN_FLUSH_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(SCAN_FLUSH_NETLIST)
"""


def netlist_path(path, design, work, timeout):
    """The netlist itself, or one written from an OpenROAD database without the physical cells."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{design}: {path} not found")
    if path.suffix != ".odb":
        return path
    need("openroad")
    script = work / "export.tcl"
    script.write_text(EXPORT_TCL)
    netlist = work / f"{design}.v"
    netlist.unlink(missing_ok=True)
    os.environ["SCAN_FLUSH_ODB"] = str(path.resolve())
    os.environ["SCAN_FLUSH_NETLIST"] = str(netlist)
    Step.run(f"openroad export of {design}", ["openroad", "-no_init", "-exit", script],
             work / f"export_{design}.log", timeout)
    if not netlist.is_file():
        raise CheckError(f"{design}: openroad wrote no netlist from {path}")
    return netlist


def flow_scan_settings(design):
    """SCAN_CHAINS and SCAN_KEEP of the design's flow configuration."""
    config = ROOT / "flow" / design / "config.mk"
    text = config.read_text()
    chains = re.search(r"^export SCAN_CHAINS\s*\??=\s*(.*)$", text, re.M)
    keep = re.search(r"^export SCAN_KEEP\s*\??=\s*(.*)$", text, re.M)
    if not chains or keep is None:
        raise CheckError(f"{relative(config)}: SCAN_CHAINS or SCAN_KEEP not found")
    words = chains.group(1).split()
    if not words or len(words) % 3:
        raise CheckError(f"{relative(config)}: cannot read SCAN_CHAINS '{chains.group(1)}'")
    expected = {}
    for clock, first, count in zip(words[0::3], words[1::3], words[2::3]):
        for index in range(int(first), int(first) + int(count)):
            expected[index] = clock
    return expected, keep.group(1).split()


def load_levels(files, top):
    """The traced levels: the slice alone, or the slice and the top that instantiates it."""
    modules = read_netlist(files[SLICE])
    if SLICE not in modules:
        raise CheckError(f"{files[SLICE]} defines no module {SLICE}")
    modules = {SLICE: modules[SLICE]}
    if top:
        top_modules = read_netlist(files[TOP])
        if TOP not in top_modules:
            raise CheckError(f"{files[TOP]} defines no module {TOP}")
        modules[TOP] = top_modules[TOP]
    names = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    cells, unknown = read_cells(LIB_DIR, names)
    if unknown:
        raise CheckError(f"no Liberty view or module for {', '.join(sorted(unknown))}")
    levels = {}
    expected, keep = flow_scan_settings(SLICE)
    levels[SLICE] = Level(modules[SLICE], cells, keep=keep, expected=expected)
    if top:
        expected, keep = flow_scan_settings(TOP)
        levels[TOP] = Level(modules[TOP], cells, blocks={SLICE: levels[SLICE]}, keep=keep, expected=expected)
    return levels, cells


# INJECTED FAULT
def inject_break(levels, level, index, files, work):
    """Ties the SI pin of the middle flop of one chain to 0 in a copy of its netlist."""
    chains = {chain.index: chain for chain in levels[level].chains}
    if index not in chains:
        raise CheckError(f"--inject-break {index}: {level} has no chain {index}")
    chain = chains[index]
    if not chain.elements:
        raise CheckError(f"--inject-break {index}: the chain has no flop to cut")
    element = chain.elements[len(chain.elements) // 2]
    design, where = level, ""
    if element[0] == "block":
        chain = element[2]
        element = chain.elements[len(chain.elements) // 2]
        design, where = SLICE, f" (chain {chain.index} of every {SLICE} copy)"
    instance = element[1]
    text = Path(files[design]).read_text()
    head = re.compile(re.escape(instance.cell) + r"\s+" + re.escape(instance.token) + r"\s*\(")
    found = list(head.finditer(text))
    if len(found) != 1:
        raise CheckError(f"--inject-break: {instance.name} found {len(found)} times in {files[design]}")
    end = text.index(");", found[0].end())
    body, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", text[found[0].end():end])
    if count != 1:
        raise CheckError(f"--inject-break: no SI connection on {instance.name}")
    copy = work / f"{design}_break.v"
    copy.write_text(text[:found[0].end()] + body + text[end:])
    print(f"scan_flush: SI of {instance.name} tied to 0 in {relative(copy)}{where}")
    return {**files, design: copy}


# MODELS
ICG_MODEL = """module {name} ({clock}, {enable}, {test}, {output});
  input {clock}, {enable}, {test};
  output {output};
  reg open;
  // The enable is latched while the clock is low.
  always_latch if (!{clock}) open = {enable} | {test};
  assign {output} = {clock} & open;
endmodule
"""


def write_models(cells, modules, work, timeout):
    """Cell models from the kit's Liberty (Yosys), clock gates as latches, and macros as stubs
    whose outputs are 0."""
    used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    vts = sorted({STD_CELL.match(name).group(1) for name in used if STD_CELL.match(name)})
    files = [path for vt in vts for path in liberty_files(LIB_DIR, vt)]
    models = work / "cells.v"
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
                      + f"write_verilog -noattr {models}\n")
    Step.run("yosys cell models", ["yosys", "-q", "-s", script], work / "cells.log", timeout)
    defined = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    extra = []
    for name in sorted(used):
        cell = cells[name]
        if cell.kind == "icg":
            extra.append(ICG_MODEL.format(name=name, clock=cell.clock, enable=cell.input, test=cell.test,
                                          output=cell.output))
        elif cell.kind == "macro":
            extra.append(stub(cell, modules))
        elif name not in defined:
            raise CheckError(f"Yosys built no model for {name}")
    (work / "models.v").write_text("\n".join(extra))
    return [models, work / "models.v"]


def stub(cell, modules):
    widths = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell == cell.name:
                for pin, bits in instance.pins.items():
                    widths[pin] = max(widths.get(pin, 1), len(bits))
    lines = []
    for pin, direction in cell.direction.items():
        bus = f"[{widths.get(pin, 1) - 1}:0] " if widths.get(pin, 1) > 1 else ""
        lines.append(f"  {direction} {bus}{pin};")
        if direction == "output":
            lines.append(f"  assign {pin} = '0;")
    return f"module {cell.name} ({', '.join(cell.direction)});\n" + "\n".join(lines) + "\nendmodule\n"


# BENCH
BENCH = """`timescale 1ns/1ps
module scan_flush_tb;
  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chains};
  localparam int NOISE_WORDS = {words};

  logic [CHAINS:0] stimulus [0:CYCLES-1];
  logic [NOISE_WORDS*32-1:0] noise;
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  // Each cycle drives scan_in and new noise on the functional inputs, samples scan_out just
  // before the rising edge, and pulses the clocks where the stimulus asks for a shift.
  initial begin
    int response;
    $readmemh("{stimulus}", stimulus);
    response = $fopen("{response}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle][CHAINS-1:0];
      for (int word = 0; word < NOISE_WORDS; word++) noise[word*32 +: 32] = $urandom;
      #{before};
      $fwrite(response, "%h\\n", scan_out);
      #1 clock = stimulus[cycle][CHAINS];
      #{half} clock = 1'b0;
    end
    $fclose(response);
    $display("scan_flush_tb: %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


def write_bench(module, clocks, cycles, work):
    connections = []
    offset = 0
    scan = None
    for name, direction, bits in module.ports:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            if bits[-1] != f"{name}[0]" or bits[0] != f"{name}[{len(bits) - 1}]":
                raise CheckError(f"{module.name}: {name} is not numbered from 0")
            scan = len(bits)
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}(noise[{offset + len(bits) - 1}:{offset}])")
            offset += len(bits)
        else:
            connections.append(f".{name}()")
    missing = [clock for clock in clocks if clock not in {name for name, _, _ in module.ports}]
    if missing or scan is None:
        raise CheckError(f"{module.name} has no port {', '.join(missing) or 'scan_in'}")
    bench = work / "scan_flush_tb.sv"
    bench.write_text(BENCH.format(cycles=cycles, chains=scan, words=max(1, (offset + 31) // 32), top=module.name,
                                  connections=",\n".join("    " + line for line in connections),
                                  stimulus=work / "stimulus.hex", response=work / "response.hex",
                                  before=PERIOD_NS // 2 - 1, half=PERIOD_NS // 2))
    return bench, scan


def stimulus(chains, longest, seed, work):
    """Shift enables and scan_in bits of each cycle: a flush of twice the longest chain and
    more, so that a pattern longer than any chain comes out whole, then a pause with the clocks
    stopped, and an unload of the longest chain and more."""
    load = 2 * longest + EXTRA_SHIFTS
    enables = [1] * load + [0] * PAUSE_CYCLES + [1] * (longest + PAUSE_CYCLES)
    generator = random.Random(seed)
    bits = [[generator.getrandbits(1) for _ in enables] for _ in range(chains)]
    digits = (chains + 4) // 4
    lines = []
    for cycle, enable in enumerate(enables):
        word = enable << chains
        for chain in range(chains):
            word |= bits[chain][cycle] << chain
        lines.append(format(word, f"0{digits}x"))
    (work / "stimulus.hex").write_text("\n".join(lines) + "\n")
    return enables, bits, load


# COMPARISON
def compare(enables, bits, load, samples, index, length, parity):
    """Checks one chain's scan_out against its scan_in delayed by the chain's length. Returns
    the counts of bits checked in the flush, hold and return parts, and the mismatches."""
    shifted = []           # scan_in bit captured at each shift
    counts = {"flush": 0, "hold": 0, "return": 0}
    mismatches = []
    shifts = 0
    for cycle, enable in enumerate(enables):
        if shifts >= length:
            expected = shifted[shifts - length] ^ parity
            part = "hold" if shifts == load else ("return" if shifts > load and shifts - length < load else "flush")
            counts[part] += 1
            if samples[cycle][index] != expected:
                mismatches.append((cycle, part))
        if enable:
            shifted.append(bits[index][cycle])
            shifts += 1
    return counts, mismatches


def observed_delay(bits, load, samples, index):
    """What the flush part of scan_out shows instead: the delay and inversion that fit it
    exactly, or the shift from which it holds one value."""
    inputs = sum(bits[index][cycle] << cycle for cycle in range(load))
    outputs = sum(samples[cycle][index] << cycle for cycle in range(load))
    for delay in range(1, load - EXTRA_SHIFTS):
        mask = ((1 << load) - 1) ^ ((1 << delay) - 1)
        differ = (((inputs << delay) ^ outputs) & mask).bit_count()
        if differ in (0, load - delay):
            return f"scan_out follows scan_in after {delay} shifts{', inverted' if differ else ''}"
    values = [samples[cycle][index] for cycle in range(load)]
    last = max([cycle for cycle in range(1, load) if values[cycle] != values[cycle - 1]], default=0)
    if last < load - EXTRA_SHIFTS:
        return f"scan_out holds {values[-1]} from shift {last}"
    return "no shift delay fits"


def read_response(path, cycles, chains):
    lines = Path(path).read_text().split() if Path(path).is_file() else []
    if len(lines) != cycles:
        raise CheckError(f"the simulation wrote {len(lines)} of {cycles} samples")
    samples = []
    for line in lines:
        if not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise CheckError(f"unreadable scan_out sample '{line}' (unknown or high-impedance bits?)")
        word = int(line, 16)
        samples.append([(word >> chain) & 1 for chain in range(chains)])
    return samples


# REPORT
def describe(chain):
    where = f" ({chain.summary()})" if chain.summary() else ""
    domains = ", ".join(sorted(chain.domains)) or "no clock"
    if not chain.ok():
        return f"chain {chain.index}{where}: {chain.length} flops traced, {domains}"
    inversion = "inverting" if chain.parity else "non-inverting"
    return f"chain {chain.index}{where}: {chain.length} flops, {inversion}, {domains}"


def design_line(level, copies=None):
    counts = level.counts
    chained = sum(1 for key in level.owner if isinstance(key, int))
    own = [chain for chain in level.chains if any(element[0] == "flop" for element in chain.elements)]
    parts = [f"{len(level.module.instances)} cells", f"{chained} of {counts['scan flops']} scan flops in {len(own)} chains",
             f"{level.synchronizers} synchronizer flops kept plain", f"{counts['clock gates']} clock gates",
             f"{counts['macros']} macros outside the chains"]
    if copies:
        parts.append(f"checked once for its {copies} copies")
    blocks = sum(1 for instance in level.module.instances if instance.cell in level.blocks)
    if blocks:
        parts.append(f"{blocks} blocks with scan_en and scan_mode from the ports")
    verdict = "FAIL" if level.problems else "PASS"
    problems = "; " + "; ".join(level.problems) if level.problems else ""
    return verdict, f"{verdict} {level.module.name} design: " + ", ".join(parts) + problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("--slice", default=str(DEFAULTS[SLICE]), help="slice netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=str(DEFAULTS[TOP]), help="top netlist (.v) or database (.odb)")
    parser.add_argument("--work", help="build folder (default build/scan_flush/LEVEL)")
    parser.add_argument("--inject-break", type=int, metavar="CHAIN",
                        help="tie the SI pin of one flop of this chain to 0 in a copy of the netlist")
    parser.add_argument("--flat", action="store_true",
                        help="build the top as one Verilator model (slow) instead of sharing one slice model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="Verilator and compiler jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    options = parser.parse_args()

    level = SLICE if options.level == "slice" else TOP
    name = options.level + (f"_break{options.inject_break}" if options.inject_break is not None else "")
    work = Path(options.work).absolute() if options.work else BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    try:
        return 0 if check(options, level, work) else 1
    except CheckError as error:
        print(f"FAIL scan_flush: {error}")
    except Exception:
        (work / "crash.log").write_text(traceback.format_exc())
        print(f"FAIL scan_flush: crashed: {traceback.format_exc().splitlines()[-1]} (log {relative(work / 'crash.log')})")
    print("scan_flush: 0 passed, 1 failed")
    return 1


def simulate(options, level, levels, cells, files, cycles, work, hierarchical):
    """Builds the bench with Verilator, runs it and returns scan_out of each cycle."""
    module = levels[level].module
    clocks = sorted(set(flow_scan_settings(level)[0].values()))
    bench, width = write_bench(module, clocks, cycles, work)
    if [chain.index for chain in sorted(levels[level].chains, key=lambda chain: chain.index)] != list(range(width)):
        raise CheckError(f"{module.name}: scan ports and traced chains do not match")
    modules = {design: levels[design].module for design in levels}
    sources = write_models(cells, modules, work, options.timeout) + [files[SLICE]]
    if level == TOP:
        sources.append(files[TOP])
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--Mdir", objects, "-o", "scan_flush_sim",
               # The bench runs for seconds, so the model is compiled without optimization.
               "-CFLAGS", "-O0"]
    if hierarchical:
        # The slice is verilated once as its own model, and the eight copies share it. Its makefile
        # names two outputs in one rule, which parallel make runs twice, so the build is serial.
        control = work / "hierarchy.vlt"
        control.write_text(f'`verilator_config\nhier_block -module "{SLICE}"\n')
        command += ["--hierarchical", "--verilate-jobs", options.jobs, "--build-jobs", 1, control]
    else:
        command += ["-j", options.jobs]
    Step.run("verilator build", command + [bench, *sources], work / "verilator.log", options.timeout)
    response = work / "response.hex"
    response.unlink(missing_ok=True)
    Step.run("simulation", [objects / "scan_flush_sim", "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
             work / "simulation.log", options.timeout, cwd=work)
    return read_response(response, cycles, width)


def check(options, level, work):
    start = time.monotonic()
    for tool in ("yosys", "verilator"):
        need(tool)
    top = level == TOP
    files = {SLICE: netlist_path(options.slice, SLICE, work, options.timeout)}
    if top:
        files[TOP] = netlist_path(options.top, TOP, work, options.timeout)
    for design, path in files.items():
        given = options.slice if design == SLICE else options.top
        origin = f" (written from {relative(given)})" if Path(given).suffix == ".odb" else ""
        print(f"scan_flush: {design} netlist {relative(path)}{origin}")
    levels, cells = load_levels(files, top)

    reference = {}
    if options.inject_break is not None:
        reference = {chain.index: chain for chain in levels[level].chains if chain.ok()}
        files = inject_break(levels, level, options.inject_break, files, work)
        levels, cells = load_levels(files, top)
    traced = time.monotonic() - start

    # SIMULATION
    chains = sorted(levels[level].chains, key=lambda chain: chain.index)
    expect = {}
    for chain in chains:
        if chain.ok():
            expect[chain.index] = (chain.length, chain.parity)
        elif chain.index in reference:
            expect[chain.index] = (reference[chain.index].length, reference[chain.index].parity)
    longest = max([length for length, _ in expect.values()] + [EXTRA_SHIFTS])
    enables, bits, load = stimulus(len(chains), longest, options.seed, work)
    try:
        samples = simulate(options, level, levels, cells, files, len(enables), work,
                           hierarchical=top and not options.flat)
        failure = None
    except CheckError as error:
        samples, failure = None, str(error)

    # RESULTS
    passed = failed = 0
    for chain in chains:
        problems = list(chain.problems)
        line = describe(chain)
        if failure:
            problems.append(f"not simulated: {failure.splitlines()[0]}")
        elif chain.index in expect:
            length, parity = expect[chain.index]
            counts, mismatches = compare(enables, bits, load, samples, chain.index, length, parity)
            if mismatches:
                cycle, part = mismatches[0]
                fit = observed_delay(bits, load, samples, chain.index)
                source = " (length from the netlist before the break)" if not chain.ok() else ""
                problems.append(f"simulation: {len(mismatches)} of {sum(counts.values())} bits differ from {length} "
                                f"shifts{source}, the first in the {part} part at cycle {cycle}; {fit}")
            else:
                line += f"; flush {counts['flush']}, hold {counts['hold']}, return {counts['return']} bits match"
        else:
            problems.append("not simulated: no chain length to expect")
        if problems:
            print(f"FAIL {line}; " + "; ".join(problems))
            failed += 1
        else:
            print(f"PASS {line}")
            passed += 1
    copies = sum(1 for instance in levels[level].module.instances if instance.cell == SLICE) if top else None
    for design in levels:
        verdict, line = design_line(levels[design], copies if design == SLICE else None)
        print(line)
        passed += verdict == "PASS"
        failed += verdict == "FAIL"
    if failure:
        print(f"FAIL simulation: {failure}")
        failed += 1
    steps = ", ".join(f"{name} {seconds:.0f} s" for name, seconds, _ in Step.records)
    peak = max([memory for _, _, memory in Step.records] + [resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2])
    print(f"scan_flush: {len(enables)} cycles of {PERIOD_NS} ns; trace {traced:.0f} s, {steps}, "
          f"total {time.monotonic() - start:.0f} s; peak memory {peak:.1f} GB")
    print(f"scan_flush: {passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(main())
