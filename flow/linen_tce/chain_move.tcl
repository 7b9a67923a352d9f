# CHAINS INTO THE MOUTH REGISTERS (sourced by mouths.tcl and mouth_chains.tcl)
# mouths.tcl moves each group's gathered register to the spine's east edge and its mouth register
# to the pins, after global placement. The inverter between them stays where global placement had
# it, and legalization can put it in another group's channel: in run linen_tce_08 group 0's words
# ran 380 um down the east edge and back, and missed setup by 120 ps after the tree. Each such
# chain loses its buffers and its inverters go beside the mouth register; the caller legalizes.
set block [ord::get_db_block]

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set buffers {}
set inverters 0
foreach inst [$block getInsts] {
  if {![regexp {^u_crossbar/smem_(data|addr|mask)\\?\[\d+\\?\]} [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  lassign [$inst getLocation] x y
  while {$net ne "NULL"} {
    set driver [chain_driver $net]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend buffers $driver
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      $driver setLocation $x $y
      incr inverters
    } else {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# remove_buffers strips every buffer when a name matches nothing, so the count is checked.
set before [llength [get_cells -hierarchical *]]
if {[llength $buffers]} {
  remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
}
set removed [expr {$before - [llength [get_cells -hierarchical *]]}]
if {$removed != [llength $buffers]} {
  utl::error FLW 992 "remove_buffers took $removed cells for [llength $buffers] chain buffers."
}
utl::info FLW 991 "Mouth chains: removed [llength $buffers] buffers, moved $inverters inverters to their mouth registers."
