source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# STARTING POINT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# FUNCTIONAL PATCH
# The patch names revision A's nets as {layout NAME}, its own as {new NAME}, and the revision A
# value of a net that it redefines as {old NAME}, which keeps the old driver.
# Names from Verilog keep their bus brackets escaped in the database.
set touched {}
set added {}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { utl::error FLW 1019 "No instance $name in the database." }
  return $inst
}

proc patch_reference {reference} {
  global block touched
  lassign $reference kind name
  switch $kind {
    layout { set net [find_net $name] }
    old { set net [$block findNet ${name}_revision_a] }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
  }
  if {$net eq "NULL"} { utl::error FLW 1017 "No net $name in the database." }
  dict set touched [$net getName] 1
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 1018 "Net [$net getName] has no driver."
}

proc patch_split {name} {
  global block touched
  set net [find_net $name]
  set old [odb::dbNet_create $block ${name}_revision_a]
  set driver [driver_of $net]
  $driver disconnect
  $driver connect $old
  dict set touched [$net getName] 1
  dict set touched [$old getName] 1
}

proc patch_cell {name master pins} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_reference $reference]
  }
  lappend added $inst
}

proc patch_net {name reference} {
  global block touched
  set net [find_net $name]
  set source [patch_reference $reference]
  if {[lindex $reference 0] eq "new"} {
    foreach iterm [$source getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $source
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $source
    }
  }
  dict set touched [$net getName] 1
}

proc patch_pin {inst_name pin reference} {
  global block touched
  set iterm [[find_inst $inst_name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [patch_reference $reference]
}

proc tie_low {inst_name pin} {
  global block db added touched
  set iterm [[find_inst $inst_name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  set name [string map {/ _ [ _ ] _ $ _} $inst_name]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] revision_b_tie_$name]
  set net [odb::dbNet_create $block revision_b_low_$name]
  $iterm disconnect
  $iterm connect $net
  [$tie findITerm L] connect $net
  dict set touched [$net getName] 1
  lappend added $tie
}

source $::env(REVISION_B_PATCH)
utl::info FLW 1012 "Added [llength $added] cells."

# DEAD CELLS
# Gates that the patch left driving nothing go, and then those behind them. Registers, macros and
# the clock tree stay.
proc dead_driver {net} {
  if {[llength [$net getBTerms]]} { return "" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return "" }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} { return "" }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 1} {
      return ""
    }
  }
  return $driver
}

set removed 0
set pending [dict keys $touched]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set inst [dead_driver $net]
  if {$inst eq ""} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial]} { lappend inputs $other }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach other $inputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      dict unset touched [$other getName]
      odb::dbNet_destroy $other
    } else {
      dict set touched [$other getName] 1
      lappend pending [$other getName]
    }
  }
}
utl::info FLW 1013 "Removed $removed dead cells."

# PLACEMENT
# A new cell starts at the centre of the placed cells on its nets, those that it drives counted
# three times, so that a cell in front of a register input sits by the register. The reset and
# the scan enable, with their wide fanout, are left out. Only new cells may move.
set placed {}
for {set pass 0} {$pass < 8 && [llength $placed] < [llength $added]} {incr pass} {
  foreach inst $added {
    if {[lsearch -exact $placed $inst] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
      set weight [expr {[$iterm isOutputSignal] ? 3 : 1}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $added $neighbour] >= 0 && [lsearch -exact $placed $neighbour] < 0} continue
        lassign [$neighbour getLocation] x y
        for {set i 0} {$i < $weight} {incr i} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
}
if {[llength $placed] < [llength $added]} {
  utl::error FLW 1014 "[expr {[llength $added] - [llength $placed]}] new cells have no placed neighbour."
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}
utl::info FLW 1015 "Cells added [llength $added], removed $removed, moved $moved."

# CHANGED NETS
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 1016 "Rerouting $rerouted nets."

# GLOBAL ROUTING
# The detailed route runs in a session of its own, from the guides that this one saves.
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_placed.sdc
