# FILL ON A FINISHED DATABASE
# The fill of the post-route round (fill.tcl), run again on a variant that was finished
# without it. Fillers carry no signal, so no wire moves and the DEF for the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source $::env(TOP_DIR)/fill.tcl
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
