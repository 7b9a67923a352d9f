"""Small netlists with known faults, each of which the chain trace must report, and the
simulation comparison on made-up responses."""
import os
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Level, read_cells, read_netlist  # noqa: E402
import run  # noqa: E402

WORK = run.BUILD / "unit"
CELLS = ["SDFHx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R",
         "ICGx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"]
_cells = None

# A two-flop chain: scan_in[0] -> buffer -> f1 -> inverter -> f2 -> scan_out[0], with f1 behind a
# clock gate. Each test swaps one or more lines.
GOOD = {
    "head": "module t (clk_a, clk_b, scan_en, scan_in, scan_out);\n input clk_a;\n input clk_b;\n"
            " input scan_en;\n input [0:0] scan_in;\n output [0:0] scan_out;\n",
    "buf": " BUFx2_ASAP7_75t_R b0 (.A(scan_in[0]), .Y(n0));\n",
    "icg": " ICGx1_ASAP7_75t_R g0 (.CLK(clk_a), .ENA(1'b0), .SE(scan_en), .GCLK(gclk));\n",
    "f1": " SDFHx1_ASAP7_75t_R \\u_a/f1  (.CLK(gclk), .D(1'b0), .SE(scan_en), .SI(n0), .QN(q1));\n",
    "inv": " INVx1_ASAP7_75t_R i1 (.A(q1), .Y(n1));\n",
    "f2": " SDFHx1_ASAP7_75t_R \\u_a/f2  (.CLK(clk_a), .D(1'b0), .SE(scan_en), .SI(n1), .QN(q2));\n",
    "out": " assign scan_out[0] = q2;\n",
    "extra": "",
}


def level(name, keep=(), expected=None, **lines):
    global _cells
    parts = {**GOOD, **lines}
    WORK.mkdir(parents=True, exist_ok=True)
    path = WORK / f"{name}.v"
    path.write_text("".join(parts.values()) + "endmodule\n")
    module = read_netlist(path)["t"]
    if _cells is None:
        _cells, _ = read_cells(run.LIB_DIR, set(CELLS))
    return Level(module, _cells, keep=keep, expected=expected)


def problems(result):
    return " | ".join(result.problems + [p for chain in result.chains for p in chain.problems])


# TRACE
def test_good_chain():
    result = level("good", expected={0: "clk_a"})
    chain = result.chains[0]
    assert chain.ok() and not result.problems, problems(result)
    assert chain.length == 2
    assert chain.parity == 1          # two inverting flops and one inverter
    assert chain.domains == {"clk_a"}


def test_broken_chain():
    result = level("broken", f2=GOOD["f2"].replace(".SI(n1)", ".SI(1'b0)"))
    text = problems(result)
    assert "broken after u_a/f1" in text, text
    assert "1 scan flops in no chain" in text, text
    assert "scan_out[0] is reached by no chain" in text, text


def test_clock_domains_crossed():
    result = level("cross", f2=GOOD["f2"].replace("clk_a", "clk_b"))
    assert "crosses clock domains clk_a, clk_b" in problems(result), problems(result)


def test_unexpected_domain():
    result = level("domain", expected={0: "clk_b"})
    assert "where the flow puts it on clk_b" in problems(result), problems(result)


def test_synchronizer_in_chain():
    result = level("sync", keep=["*_sync/*"], f1=GOOD["f1"].replace("\\u_a/f1 ", "\\u_a_sync/f1 "))
    text = problems(result)
    assert "includes synchronizer u_a_sync/f1" in text, text
    assert "synchronizer flops are scan flops" in text, text


def test_flop_outside_chains():
    extra = " SDFHx1_ASAP7_75t_R f3 (.CLK(clk_a), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(q3));\n"
    assert "1 scan flops in no chain (f3)" in problems(level("orphan", extra=extra))


def test_plain_flop_outside_synchronizers():
    extra = " DFFHQNx1_ASAP7_75t_R f3 (.CLK(clk_a), .D(1'b0), .QN(q3));\n"
    assert "1 plain flops outside the synchronizers" in problems(level("plain", extra=extra))
    kept = " DFFHQNx1_ASAP7_75t_R \\u_b_sync/f3  (.CLK(clk_a), .D(1'b0), .QN(q3));\n"
    result = level("kept", keep=["*_sync/*"], extra=kept)
    assert not problems(result) and result.synchronizers == 1, problems(result)


def test_fork():
    extra = " SDFHx1_ASAP7_75t_R f3 (.CLK(clk_a), .D(1'b0), .SE(scan_en), .SI(q1), .QN(q3));\n"
    assert "forks after u_a/f1 into 2 scan inputs" in problems(level("fork", extra=extra))


def test_scan_enable_source():
    result = level("enable", f2=GOOD["f2"].replace(".SE(scan_en)", ".SE(1'b1)"))
    assert "scan enable pins come from constant 1'b1" in problems(result), problems(result)


def test_clock_through_logic():
    extra = " NAND2x1_ASAP7_75t_R c0 (.A(clk_a), .B(scan_en), .Y(gclk2));\n"
    result = level("logic_clock", extra=extra, f2=GOOD["f2"].replace("clk_a", "gclk2"))
    assert "clock not traced to a port: NAND2x1_ASAP7_75t_R c0/Y" in problems(result), problems(result)


def test_wrong_scan_out():
    head = GOOD["head"].replace("[0:0] scan_in", "[1:0] scan_in").replace("[0:0] scan_out", "[1:0] scan_out")
    result = level("swap", head=head, out=" assign scan_out[1] = q2;\n assign scan_out[0] = scan_in[1];\n")
    text = problems(result)
    assert "ends at scan_out[1]" in text and "ends at scan_out[0]" in text, text


# SIMULATION COMPARISON
def shift(bits, enables, length, parity, initial=0):
    """scan_out of an ideal chain, sampled before each cycle's edge."""
    state = [initial] * length
    samples = []
    for cycle, enable in enumerate(enables):
        samples.append([state[-1] ^ parity])
        if enable:
            state = [bits[0][cycle]] + state[:-1]
    return samples


def stimulus(length):
    run.BUILD.mkdir(parents=True, exist_ok=True)
    WORK.mkdir(parents=True, exist_ok=True)
    return run.stimulus(1, length, seed=3, work=WORK)


def test_compare_accepts_ideal_chain():
    enables, bits, load = stimulus(40)
    samples = shift(bits, enables, 40, 1)
    counts, mismatches = run.compare(enables, bits, load, samples, 0, 40, 1)
    assert not mismatches
    assert counts["hold"] == run.PAUSE_CYCLES + 1 and counts["return"] == 39 and counts["flush"] > 40


def test_compare_finds_wrong_length_and_parity():
    enables, bits, load = stimulus(40)
    for length, parity, message in ((41, 1, "after 41 shifts, inverted"), (40, 0, "after 40 shifts")):
        samples = shift(bits, enables, length, parity)
        _, mismatches = run.compare(enables, bits, load, samples, 0, 40, 1)
        assert mismatches
        assert run.observed_delay(bits, load, samples, 0) == f"scan_out follows scan_in {message}"


def test_compare_finds_lost_hold():
    enables, bits, load = stimulus(40)
    samples = shift(bits, [1] * len(enables), 40, 1)     # the clocks never stop
    _, mismatches = run.compare(enables, bits, load, samples, 0, 40, 1)
    assert any(part == "hold" for _, part in mismatches)


def test_compare_finds_stuck_output():
    enables, bits, load = stimulus(40)
    samples = [[1] for _ in enables]
    _, mismatches = run.compare(enables, bits, load, samples, 0, 40, 1)
    assert mismatches and run.observed_delay(bits, load, samples, 0) == "scan_out holds 1 from shift 0"


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}: {traceback.format_exc().strip().splitlines()[-1]}")
    print(f"scan_flush unit: {len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    os.environ.setdefault("FLOW_HOME", str(run.FLOW_HOME))
    sys.exit(main())
