# Decode slice, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 42000                  # planned size, corrected to the first synthesis (41,753 cells)

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop on each rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0  # counted for each staging SRAM

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_block"
max = 16.0                     # 2:1 bit-plane blocks, one slice alone

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 14000.0                  # cells and SRAMs at 48% on the core, and four rows of margin (117.8 x 118.3 um)
