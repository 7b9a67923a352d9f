include = "signoff/tce_slice.limits.toml"
design = "designs/tce_slice_b.json"
name = "tce_slice_b"

[vars]
variant = "revision_b"             # revision B, the functional ECO on the routed slice

[files]
synth = "build/orfs/results/asap7/tce_slice/revision_b/1_2_yosys.v"
odb = "build/orfs/results/asap7/tce_slice/$variant/6_final.odb"
gds = "build/orfs/results/asap7/tce_slice/$variant/6_final.gds"

# FROZEN
# Revision B starts from revision A's routed slice, whose clock trees, pins and outline it keeps.
[frozen]
start = "build/orfs/results/asap7/tce_slice/eco/6_final.odb"
keep = ["ports", "clock_tree", "pins", "outline"]
reason = "revision B is a functional ECO on the frozen slice: clock trees and placement stay, and at most 400 cells are added or moved"

# ECO TARGET
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400                      # slice cells added or moved by the ECO

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tce_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tce_slice/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added on the placed database; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no synchronizer or reset to bypass; the port keeps the scan port set common to every level"

[[allow]]
what = "unread_input"
names = ["dis_meta[*]"]
reason = "the dispatcher forwards the whole 32-bit metadata word; the slice decodes its format and length fields, and the tile fields are kept by the spine's scoreboard alone"

# PORTS
# Budgets of the slice boundary, both sides registered: the spine takes 60% of the period into
# an input and 55% from an output, and the minimums keep 10 ps of hold at the boundary at FF.
[[timing.port]]
name = ["dis_*", "wr_*", "done_*", "cfg_*", "rst_core_n", "scan_*"]
modes = ["func"]
input_ns = [0.010, 0.545]
output_ns = [-0.040, 0.4995]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk_core"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.1, 30.0]
output_pct = [-0.4, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
