# MOUTH REGISTERS
# Global placement leaves the east port registers where their fan-in pulls them, and legalizing
# them out of the crowded spine cost the 400 ps output budget 155 ps (run linen_tce 02). Each
# output register of the east interfaces, with the inverter or buffer between it and its pin, is
# therefore moved beside its pin before repair; detailed placement then legalizes it locally.
# The tex_out registers go beside their south pins the same way: in run linen_tce_10 they sat up
# to 460 um from their pins and missed the 320 ps output budget by 49 ps once routed. The first
# pass-through stage stays where global placement puts it: moved beside the tex_in pins as well
# (run linen_tce_11), its 520 registers crowded the north edge of the spine: 262 of the 673
# overflowing gcells of a global route of that run with five congestion iterations lay there.
set block [ord::get_db_block]
set die [$block getDieArea]
set inset [ord::microns_to_dbu 3.0]
set step [ord::microns_to_dbu 1.5]
set moved 0

# First place and step inward from a pin: along the east edge, or up from the south edge and down
# from the north edge.
proc mouth_start {die pin_box inset step} {
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { [$pin_box yMin] <= [$die yMin] } {
    return [list $x [expr { [$die yMin] + $inset }] 0 $step]
  }
  if { [$pin_box yMax] >= [$die yMax] } {
    return [list $x [expr { [$die yMax] - $inset }] 0 [expr { -$step }]]
  }
  return [list [expr { [$die xMax] - $inset }] $y [expr { -$step }] 0]
}

# Timing-driven global placement buffers the wires that it leaves long and keeps those buffers: in
# run linen_tce_20 it had left group 0's output chains by mouth 1, 130 um south of their pins, and
# 288 of its buffers and 62 long-wire repeaters came along into the north channel's far end, where
# the cells then covered 51% of the area against 36% at the other mouths, and the global route
# overflowed. Only the cell that drives the pin (the port buffer) is kept; every other buffer of
# the chain is removed, and the chain is short once it stands beside its pin.
set chain_buffers {}
set resized 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "OUTPUT" || ![regexp {^(smem|tile|tex)_} $name] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [mouth_start $die $pin_box $inset $step] x y dx dy
  set net [$bterm getNet]

  # Walk back from the pin through single-input cells to the register.
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || [[$driver getMaster] isBlock] } {
      break
    }
    if { $depth > 0 && [regexp {^BUF} [[$driver getMaster] getName]] } {
      lappend chain_buffers $driver
      set net [[$driver findITerm A] getNet]
      continue
    }
    # The port buffer goes back to the size that buffer_ports gives (BUFx2): global placement's
    # repair sized group 0's up to BUFx16f for the long wires that the move leaves short, and
    # repair resizes it again where the pin's load asks for more.
    if { $depth == 0 && [regexp {^BUF} [[$driver getMaster] getName]] \
         && [[$driver getMaster] getName] ne "BUFx2_ASAP7_75t_R" } {
      replace_cell [get_cells [$driver getName]] BUFx2_ASAP7_75t_R
      incr resized
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
    set x [expr { $x + $dx }]
    set y [expr { $y + $dy }]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [[$driver getMaster] isSequential] || [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# remove_buffers strips every buffer when a name matches nothing, so the count is checked.
set chain_buffers [lsort -unique $chain_buffers]
set before [llength [get_cells -hierarchical *]]
if { [llength $chain_buffers] } {
  remove_buffers {*}[lmap buffer $chain_buffers {$buffer getName}]
}
set removed [expr { $before - [llength [get_cells -hierarchical *]] }]
if { $removed != [llength $chain_buffers] } {
  utl::error FLW 1003 "remove_buffers took $removed cells for [llength $chain_buffers] output chain buffers."
}
utl::info FLW 1004 "Output chains: removed $removed buffers between the registers and their port buffers, $resized port buffers back to BUFx2."

# Each register that captures an east input, with the buffers between it and its pin, is moved
# beside its pin as well, or global placement may leave it deep in the spine (run linen_tce 06:
# smem_empty[0] reached its register 600 ps after the pin).
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || ![regexp {^(smem|tile)_} $name] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [mouth_start $die $pin_box $inset $step] x y dx dy
  set net [$bterm getNet]

  # Walk forward from the pin through single-load cells to the register.
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || [[[lindex $loads 0] getMaster] isBlock] } {
      break
    }
    set load [lindex $loads 0]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    incr moved
    set x [expr { $x + $dx }]
    set y [expr { $y + $dy }]
    if { [[$load getMaster] isSequential] } {
      break
    }
    set net [[$load getFirstOutput] getNet]
  }
}

# GATHERED WORDS
# Global placement puts each bank group's gathered register at the centre of the eight slices that
# feed it. For the north group that is 245 um south of its mouth, and global routing then ran the
# group's words north over the east slices on M7, the only layer free there (run linen_tce 06).
# Each group's gathered register is moved into the spine at its mouth's height, so that its words
# run north-south inside the spine and turn east in their own channel.
set spine_east [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tce_slice" && [[$inst getBBox] xMin] > [$die xMin] } {
    set spine_east [expr { min($spine_east, [[$inst getBBox] xMin]) }]
  }
}
foreach group {0 1 2 3} {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^smem_data\[(\d+)\]$} [$bterm getName] -> bit] && $bit / 128 == $group } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pin_ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set y [lindex [lsort -integer $pin_ys] [expr { [llength $pin_ys] / 2 }]]
  set x [expr { $spine_east - [ord::microns_to_dbu 6.0] }]
  foreach inst [$block getInsts] {
    # Names keep the netlist's escaped brackets.
    if { [regexp {^u_crossbar/g_mouths\\?\[(\d)\\?\]\.gathered_} [$inst getName] -> number] && $number == $group } {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 960 "Mouths: $moved cells moved beside their pins."

# The inverters between each gathered and mouth register follow the mouth register.
source $::env(TOP_DIR)/chain_move.tcl

# SCAN CHAINS, AGAIN
# The chains were stitched at global placement, in the order of the flops' places then. The moves
# above take mouth and gathered registers hundreds of microns away, and in run linen_tce_08 the
# scan hops between mouth registers of different groups ran up to 1.3 ns, with about 630 slew
# misses at global route. The chains are stitched again here, in the order of the new places.
source $::env(SCAN_SCRIPT)
scan_stitch_chains
