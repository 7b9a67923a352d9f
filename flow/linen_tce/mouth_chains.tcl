# CHAINS INTO THE MOUTH REGISTERS, AGAIN BEFORE GLOBAL ROUTING
# mouths.tcl already puts the chains beside their mouth registers before repair; this pass takes
# out what repair and the clock tree step put back into them, and legalizes.
source $::env(TOP_DIR)/chain_move.tcl
detailed_placement

# REPAIR BEFORE ROUTING
# The stock global route step's repair is not used: its repair_design stopped advancing at 33,000
# of 42,000 nets in run linen_tce_08. The shortened chains and any
# other long net are buffered here on placement parasitics instead.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
