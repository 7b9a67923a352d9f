# CLOCK WIRES
# The tree is routed on M4 and M5, while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

# SLICE CLOCK PINS
# The tree builder would put the slices on a macro tree of their own, timed without their internal
# insertion delay. Their pins are taken off the clock here, and cts_repair.tcl feeds them from a
# trunk of its own that is balanced against the spine's registers.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tce_slice"} continue
  set pin [$inst findITerm clk_core]
  lappend ::slice_clock_pins $pin
  $pin disconnect
}
utl::info FLW 960 "Took [llength $::slice_clock_pins] slice clock pins off clk_core for the tree builder."

# CHANNEL REGISTERS
# The bank groups' mouth registers and the buffer chains in front of them stand in the east
# channels, up to 120 um from the spine, where the tree builder's leaves reach them 80 ps late.
# They are taken off as well and get a small tree of their own for each channel.
set block [ord::get_db_block]
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach pin $::slice_clock_pins {
  set box [[$pin getInst] getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set ::channel_clock_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {$x >= $spine_west && $x < $spine_east} continue
  lappend ::channel_clock_pins $iterm
  $iterm disconnect
}
utl::info FLW 968 "Took [llength $::channel_clock_pins] channel register clock pins off clk_core."
