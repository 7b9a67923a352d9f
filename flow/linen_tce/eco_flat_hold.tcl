# HOLD BEHIND THE SLICES IN FLAT TIMING (sourced by eco_post.tcl where TOP_POST_FLAT_HOLD is set)
# The top times each slice through its fast timing view, whose one clock-to-output arc a pin comes
# from the slice's longest path with its late derate, so hold from a slice into the spine reads
# better here than in flat timing of both netlists: run linen_tce_17's third post-route round
# (r17_post3) passed sign-off's hold at +1.2 ps while flat timing read -14.3 ps at FF (TNS -845.9
# ps), all of it on paths out of the slices. Flat timing (flow/flat_timing/flat.tcl) lists the
# endpoints of those paths with their slack in from_slice_hold.tsv of each run;
# TOP_POST_FLAT_HOLD names one or more such files (the FF runs of every mode), and each endpoint
# takes its worst slack over them.
#
# The gap between the two views is taken as fixed for each endpoint: an endpoint at flat slack F
# and own slack S (this session's timer, fast corner) wants its own slack raised to
# TOP_POST_FLAT_HOLD_MARGIN (3 ps) + S - F. It gets BUFx2 delay cells in front of its pin, one a
# round and at most TOP_POST_HOLD_CELLS of them, while its setup slack at the slow corner stays
# over TOP_POST_SETUP_FLOOR. Endpoints inside a slice or at
# a port cannot take a cell here; they are counted and named.

set flat_margin [expr {[info exists ::env(TOP_POST_FLAT_HOLD_MARGIN)] ? $::env(TOP_POST_FLAT_HOLD_MARGIN) : 3.0}]

# The flat session names the spine's pins as its Verilog reader does and this one as the
# database does; the two differ only in escapes, so both are compared without backslashes.
proc flat_key {name} {
  return [string map {\\ {}} $name]
}

set flat_slack {}
foreach path $::env(TOP_POST_FLAT_HOLD) {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {$line eq ""} continue
    if {![regexp {^(\S+)\t(-?[0-9]+(?:\.[0-9]+)?)$} $line -> name slack]} {
      utl::error FLW 952 "Unparsed line in $path: $line"
    }
    set key [flat_key $name]
    if {![dict exists $flat_slack $key] || $slack < [dict get $flat_slack $key]} {
      dict set flat_slack $key $slack
    }
    incr count
  }
  utl::info FLW 953 "$count flat hold endpoints read from $path."
}
if {![dict size $flat_slack]} {
  utl::error FLW 954 "No flat hold endpoint in $::env(TOP_POST_FLAT_HOLD)."
}

# The spine's register data pins, by their name without escapes.
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [flat_key [get_full_name $pin]] $pin
}

proc own_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

set flat_targets {}
set flat_elsewhere {}
dict for {key slack} $flat_slack {
  if {$slack >= $flat_margin} continue
  if {![dict exists $data_pins $key]} {
    lappend flat_elsewhere $key
    continue
  }
  set pin [dict get $data_pins $key]
  set own [own_hold_slack $pin]
  if {$own >= 1e8} {
    utl::warn FLW 955 "Flat hold endpoint $key has no hold path in this session; left as it is."
    continue
  }
  dict set flat_targets $key [list $pin $slack [expr {$flat_margin + $own - $slack}]]
  utl::info FLW 956 [format "%s: flat hold %.1f ps, own %.1f ps; own target %.1f ps." $key $slack $own \
    [expr {$flat_margin + $own - $slack}]]
}
if {[llength $flat_elsewhere]} {
  utl::warn FLW 957 "[llength $flat_elsewhere] flat hold endpoints under the margin are not register pins of the spine (inside a slice or at a port); left as they are: [join [lrange $flat_elsewhere 0 19] {, }]"
}

set flat_delays 0
set flat_cells {}
for {set round 0} {$round < $hold_cells} {incr round} {
  set added 0
  dict for {key target} $flat_targets {
    lassign $target pin flat want
    if {[dict exists $held_back $key]} continue
    set name [get_full_name $pin]
    if {[dict exists $flat_cells $key] && [dict get $flat_cells $key] >= $hold_cells} continue
    set own [own_hold_slack $pin]
    if {$own >= $want} continue
    set setup [setup_slack $name]
    if {$setup < $setup_floor} {
      utl::warn FLW 958 [format "%s: flat hold %.1f ps, own %.1f ps against %.1f, but setup %.1f ps leaves no room for a delay cell." \
        $key $flat $own $want $setup]
      dict set held_back $key 1
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [location_of $iterm] x y
    set cell [add_buffer post_hold BUFx2_ASAP7_75t_R [$iterm getNet] [list $iterm] $x $y]
    utl::info FLW 959 [format "Flat round %d: %s at own hold %.1f ps against %.1f (flat %.1f), setup %.1f ps, gets %s." \
      $round $key $own $want $flat $setup $cell]
    dict incr flat_cells $key
    incr flat_delays
    incr delays
    incr added
  }
  if {!$added} break
}
set flat_short 0
dict for {key target} $flat_targets {
  lassign $target pin flat want
  set own [own_hold_slack $pin]
  if {$own < $want} {
    incr flat_short
    utl::warn FLW 960 [format "%s: own hold %.1f ps left under its target %.1f ps (flat %.1f)." $key $own $want $flat]
  }
}
utl::info FLW 961 "[dict size $flat_targets] flat hold endpoints of the spine under $flat_margin ps: $flat_delays delay cells, $flat_short left under their target."
