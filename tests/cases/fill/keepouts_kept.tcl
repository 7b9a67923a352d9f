# Bad input for flow/common/fill_check.tcl: one fill around the via-column keep-outs, which stay.
# The check must fail on the keep-outs left (FLW-1025).
filler_placement $::env(FILL_CELLS)
