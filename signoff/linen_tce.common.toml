patience = 4

[files]
synth = "build/linen_tce/results/asap7/linen_tce/$top_variant/1_2_yosys.v"
odb = "build/linen_tce/results/asap7/linen_tce/$top_variant/6_final.odb"
gds = "build/linen_tce/results/asap7/linen_tce/$top_variant/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/linen_tce/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/linen_tce/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/linen_tce/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_in[38]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]", "scan_out[38]"]
stage = "layout"
reason = "the spine's seven chains are stitched on the placed database, and the RTL ties their outputs low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
         "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register field is [13:0] (SURFACE_BASE and LINE_PITCH), and the interface has unused bits ignore writes"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "scan_mode selects the raw resets past their synchronizers, and the tester changes them only between clock pulses"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset enters its own two-stage synchronizer, which also synchronizes its assertion"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers/set_request*", "u_registers/snapshot_request*"]
reason = "four-phase handshake requests from clk_reg into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config/set_acknowledge*", "u_config/reload_request*", "u_config/snapshot_acknowledge*"]
reason = "handshake acknowledges and the reload request from clk_core into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_registers/set_data*"]
reason = "the register set is held from before the request rises until the acknowledge returns, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config/snapshot_data*"]
reason = "the counter snapshot changes only on the edge that raises the acknowledge, and the register side loads it only on the synchronized acknowledge"

# POWER
# Each rail's bumps stand on a 50 um grid, VDD and VSS offset by 25 um in both directions. A 16 um pad feeds
# the M9 strap under it over its length, so each bump is three points on that strap, 6 um apart.
[power]
mode = "func"
sources.VDD = [
  ["M9", 18.4, 19.0], ["M9", 18.4, 25.0], ["M9", 18.4, 31.0], ["M9", 68.4, 19.0], ["M9", 68.4, 25.0], ["M9", 68.4, 31.0], ["M9", 118.4, 19.0], ["M9", 118.4, 25.0], ["M9", 118.4, 31.0], ["M9", 168.4, 19.0], ["M9", 168.4, 25.0], ["M9", 168.4, 31.0], ["M9", 218.4, 19.0], ["M9", 218.4, 25.0], ["M9", 218.4, 31.0], ["M9", 268.4, 19.0], ["M9", 268.4, 25.0], ["M9", 268.4, 31.0],
  ["M9", 18.4, 69.0], ["M9", 18.4, 75.0], ["M9", 18.4, 81.0], ["M9", 68.4, 69.0], ["M9", 68.4, 75.0], ["M9", 68.4, 81.0], ["M9", 118.4, 69.0], ["M9", 118.4, 75.0], ["M9", 118.4, 81.0], ["M9", 168.4, 69.0], ["M9", 168.4, 75.0], ["M9", 168.4, 81.0], ["M9", 218.4, 69.0], ["M9", 218.4, 75.0], ["M9", 218.4, 81.0], ["M9", 268.4, 69.0], ["M9", 268.4, 75.0], ["M9", 268.4, 81.0],
  ["M9", 18.4, 119.0], ["M9", 18.4, 125.0], ["M9", 18.4, 131.0], ["M9", 68.4, 119.0], ["M9", 68.4, 125.0], ["M9", 68.4, 131.0], ["M9", 118.4, 119.0], ["M9", 118.4, 125.0], ["M9", 118.4, 131.0], ["M9", 168.4, 119.0], ["M9", 168.4, 125.0], ["M9", 168.4, 131.0], ["M9", 218.4, 119.0], ["M9", 218.4, 125.0], ["M9", 218.4, 131.0], ["M9", 268.4, 119.0], ["M9", 268.4, 125.0], ["M9", 268.4, 131.0],
  ["M9", 18.4, 169.0], ["M9", 18.4, 175.0], ["M9", 18.4, 181.0], ["M9", 68.4, 169.0], ["M9", 68.4, 175.0], ["M9", 68.4, 181.0], ["M9", 118.4, 169.0], ["M9", 118.4, 175.0], ["M9", 118.4, 181.0], ["M9", 168.4, 169.0], ["M9", 168.4, 175.0], ["M9", 168.4, 181.0], ["M9", 218.4, 169.0], ["M9", 218.4, 175.0], ["M9", 218.4, 181.0], ["M9", 268.4, 169.0], ["M9", 268.4, 175.0], ["M9", 268.4, 181.0],
  ["M9", 18.4, 219.0], ["M9", 18.4, 225.0], ["M9", 18.4, 231.0], ["M9", 68.4, 219.0], ["M9", 68.4, 225.0], ["M9", 68.4, 231.0], ["M9", 118.4, 219.0], ["M9", 118.4, 225.0], ["M9", 118.4, 231.0], ["M9", 168.4, 219.0], ["M9", 168.4, 225.0], ["M9", 168.4, 231.0], ["M9", 218.4, 219.0], ["M9", 218.4, 225.0], ["M9", 218.4, 231.0], ["M9", 268.4, 219.0], ["M9", 268.4, 225.0], ["M9", 268.4, 231.0],
  ["M9", 18.4, 269.0], ["M9", 18.4, 275.0], ["M9", 18.4, 281.0], ["M9", 68.4, 269.0], ["M9", 68.4, 275.0], ["M9", 68.4, 281.0], ["M9", 118.4, 269.0], ["M9", 118.4, 275.0], ["M9", 118.4, 281.0], ["M9", 168.4, 269.0], ["M9", 168.4, 275.0], ["M9", 168.4, 281.0], ["M9", 218.4, 269.0], ["M9", 218.4, 275.0], ["M9", 218.4, 281.0], ["M9", 268.4, 269.0], ["M9", 268.4, 275.0], ["M9", 268.4, 281.0],
  ["M9", 18.4, 319.0], ["M9", 18.4, 325.0], ["M9", 18.4, 331.0], ["M9", 68.4, 319.0], ["M9", 68.4, 325.0], ["M9", 68.4, 331.0], ["M9", 118.4, 319.0], ["M9", 118.4, 325.0], ["M9", 118.4, 331.0], ["M9", 168.4, 319.0], ["M9", 168.4, 325.0], ["M9", 168.4, 331.0], ["M9", 218.4, 319.0], ["M9", 218.4, 325.0], ["M9", 218.4, 331.0], ["M9", 268.4, 319.0], ["M9", 268.4, 325.0], ["M9", 268.4, 331.0],
  ["M9", 18.4, 369.0], ["M9", 18.4, 375.0], ["M9", 18.4, 381.0], ["M9", 68.4, 369.0], ["M9", 68.4, 375.0], ["M9", 68.4, 381.0], ["M9", 118.4, 369.0], ["M9", 118.4, 375.0], ["M9", 118.4, 381.0], ["M9", 168.4, 369.0], ["M9", 168.4, 375.0], ["M9", 168.4, 381.0], ["M9", 218.4, 369.0], ["M9", 218.4, 375.0], ["M9", 218.4, 381.0], ["M9", 268.4, 369.0], ["M9", 268.4, 375.0], ["M9", 268.4, 381.0],
  ["M9", 18.4, 419.0], ["M9", 18.4, 425.0], ["M9", 18.4, 431.0], ["M9", 68.4, 419.0], ["M9", 68.4, 425.0], ["M9", 68.4, 431.0], ["M9", 118.4, 419.0], ["M9", 118.4, 425.0], ["M9", 118.4, 431.0], ["M9", 168.4, 419.0], ["M9", 168.4, 425.0], ["M9", 168.4, 431.0], ["M9", 218.4, 419.0], ["M9", 218.4, 425.0], ["M9", 218.4, 431.0], ["M9", 268.4, 419.0], ["M9", 268.4, 425.0], ["M9", 268.4, 431.0],
  ["M9", 18.4, 469.0], ["M9", 18.4, 475.0], ["M9", 18.4, 481.0], ["M9", 68.4, 469.0], ["M9", 68.4, 475.0], ["M9", 68.4, 481.0], ["M9", 118.4, 469.0], ["M9", 118.4, 475.0], ["M9", 118.4, 481.0], ["M9", 168.4, 469.0], ["M9", 168.4, 475.0], ["M9", 168.4, 481.0], ["M9", 218.4, 469.0], ["M9", 218.4, 475.0], ["M9", 218.4, 481.0], ["M9", 268.4, 469.0], ["M9", 268.4, 475.0], ["M9", 268.4, 481.0],
  ["M9", 18.4, 519.0], ["M9", 18.4, 525.0], ["M9", 18.4, 531.0], ["M9", 68.4, 519.0], ["M9", 68.4, 525.0], ["M9", 68.4, 531.0], ["M9", 118.4, 519.0], ["M9", 118.4, 525.0], ["M9", 118.4, 531.0], ["M9", 168.4, 519.0], ["M9", 168.4, 525.0], ["M9", 168.4, 531.0], ["M9", 218.4, 519.0], ["M9", 218.4, 525.0], ["M9", 218.4, 531.0], ["M9", 268.4, 519.0], ["M9", 268.4, 525.0], ["M9", 268.4, 531.0],
]
sources.VSS = [
  ["M9", 31.0, 44.0], ["M9", 31.0, 50.0], ["M9", 31.0, 56.0], ["M9", 81.0, 44.0], ["M9", 81.0, 50.0], ["M9", 81.0, 56.0], ["M9", 131.0, 44.0], ["M9", 131.0, 50.0], ["M9", 131.0, 56.0], ["M9", 181.0, 44.0], ["M9", 181.0, 50.0], ["M9", 181.0, 56.0], ["M9", 231.0, 44.0], ["M9", 231.0, 50.0], ["M9", 231.0, 56.0], ["M9", 281.0, 44.0], ["M9", 281.0, 50.0], ["M9", 281.0, 56.0],
  ["M9", 31.0, 94.0], ["M9", 31.0, 100.0], ["M9", 31.0, 106.0], ["M9", 81.0, 94.0], ["M9", 81.0, 100.0], ["M9", 81.0, 106.0], ["M9", 131.0, 94.0], ["M9", 131.0, 100.0], ["M9", 131.0, 106.0], ["M9", 181.0, 94.0], ["M9", 181.0, 100.0], ["M9", 181.0, 106.0], ["M9", 231.0, 94.0], ["M9", 231.0, 100.0], ["M9", 231.0, 106.0], ["M9", 281.0, 94.0], ["M9", 281.0, 100.0], ["M9", 281.0, 106.0],
  ["M9", 31.0, 144.0], ["M9", 31.0, 150.0], ["M9", 31.0, 156.0], ["M9", 81.0, 144.0], ["M9", 81.0, 150.0], ["M9", 81.0, 156.0], ["M9", 131.0, 144.0], ["M9", 131.0, 150.0], ["M9", 131.0, 156.0], ["M9", 181.0, 144.0], ["M9", 181.0, 150.0], ["M9", 181.0, 156.0], ["M9", 231.0, 144.0], ["M9", 231.0, 150.0], ["M9", 231.0, 156.0], ["M9", 281.0, 144.0], ["M9", 281.0, 150.0], ["M9", 281.0, 156.0],
  ["M9", 31.0, 194.0], ["M9", 31.0, 200.0], ["M9", 31.0, 206.0], ["M9", 81.0, 194.0], ["M9", 81.0, 200.0], ["M9", 81.0, 206.0], ["M9", 131.0, 194.0], ["M9", 131.0, 200.0], ["M9", 131.0, 206.0], ["M9", 181.0, 194.0], ["M9", 181.0, 200.0], ["M9", 181.0, 206.0], ["M9", 231.0, 194.0], ["M9", 231.0, 200.0], ["M9", 231.0, 206.0], ["M9", 281.0, 194.0], ["M9", 281.0, 200.0], ["M9", 281.0, 206.0],
  ["M9", 31.0, 244.0], ["M9", 31.0, 250.0], ["M9", 31.0, 256.0], ["M9", 81.0, 244.0], ["M9", 81.0, 250.0], ["M9", 81.0, 256.0], ["M9", 131.0, 244.0], ["M9", 131.0, 250.0], ["M9", 131.0, 256.0], ["M9", 181.0, 244.0], ["M9", 181.0, 250.0], ["M9", 181.0, 256.0], ["M9", 231.0, 244.0], ["M9", 231.0, 250.0], ["M9", 231.0, 256.0], ["M9", 281.0, 244.0], ["M9", 281.0, 250.0], ["M9", 281.0, 256.0],
  ["M9", 31.0, 294.0], ["M9", 31.0, 300.0], ["M9", 31.0, 306.0], ["M9", 81.0, 294.0], ["M9", 81.0, 300.0], ["M9", 81.0, 306.0], ["M9", 131.0, 294.0], ["M9", 131.0, 300.0], ["M9", 131.0, 306.0], ["M9", 181.0, 294.0], ["M9", 181.0, 300.0], ["M9", 181.0, 306.0], ["M9", 231.0, 294.0], ["M9", 231.0, 300.0], ["M9", 231.0, 306.0], ["M9", 281.0, 294.0], ["M9", 281.0, 300.0], ["M9", 281.0, 306.0],
  ["M9", 31.0, 344.0], ["M9", 31.0, 350.0], ["M9", 31.0, 356.0], ["M9", 81.0, 344.0], ["M9", 81.0, 350.0], ["M9", 81.0, 356.0], ["M9", 131.0, 344.0], ["M9", 131.0, 350.0], ["M9", 131.0, 356.0], ["M9", 181.0, 344.0], ["M9", 181.0, 350.0], ["M9", 181.0, 356.0], ["M9", 231.0, 344.0], ["M9", 231.0, 350.0], ["M9", 231.0, 356.0], ["M9", 281.0, 344.0], ["M9", 281.0, 350.0], ["M9", 281.0, 356.0],
  ["M9", 31.0, 394.0], ["M9", 31.0, 400.0], ["M9", 31.0, 406.0], ["M9", 81.0, 394.0], ["M9", 81.0, 400.0], ["M9", 81.0, 406.0], ["M9", 131.0, 394.0], ["M9", 131.0, 400.0], ["M9", 131.0, 406.0], ["M9", 181.0, 394.0], ["M9", 181.0, 400.0], ["M9", 181.0, 406.0], ["M9", 231.0, 394.0], ["M9", 231.0, 400.0], ["M9", 231.0, 406.0], ["M9", 281.0, 394.0], ["M9", 281.0, 400.0], ["M9", 281.0, 406.0],
  ["M9", 31.0, 444.0], ["M9", 31.0, 450.0], ["M9", 31.0, 456.0], ["M9", 81.0, 444.0], ["M9", 81.0, 450.0], ["M9", 81.0, 456.0], ["M9", 131.0, 444.0], ["M9", 131.0, 450.0], ["M9", 131.0, 456.0], ["M9", 181.0, 444.0], ["M9", 181.0, 450.0], ["M9", 181.0, 456.0], ["M9", 231.0, 444.0], ["M9", 231.0, 450.0], ["M9", 231.0, 456.0], ["M9", 281.0, 444.0], ["M9", 281.0, 450.0], ["M9", 281.0, 456.0],
  ["M9", 31.0, 494.0], ["M9", 31.0, 500.0], ["M9", 31.0, 506.0], ["M9", 81.0, 494.0], ["M9", 81.0, 500.0], ["M9", 81.0, 506.0], ["M9", 131.0, 494.0], ["M9", 131.0, 500.0], ["M9", 131.0, 506.0], ["M9", 181.0, 494.0], ["M9", 181.0, 500.0], ["M9", 181.0, 506.0], ["M9", 231.0, 494.0], ["M9", 231.0, 500.0], ["M9", 231.0, 506.0], ["M9", 281.0, 494.0], ["M9", 281.0, 500.0], ["M9", 281.0, 506.0],
]
