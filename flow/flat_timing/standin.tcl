foreach lib $::env(STANDIN_LIBS) { read_liberty $lib }
read_db $::env(STANDIN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# NETLIST
# Cells without signal pins (taps, fill) are left out, as in the sign-off export.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(STANDIN_NETLIST)

# PARASITICS
# Placement estimates from the platform's wire RC, for development runs of the flat check only.
estimate_parasitics -placement -spef_file $::env(STANDIN_SPEF)
