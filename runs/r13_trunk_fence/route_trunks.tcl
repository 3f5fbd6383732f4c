# ---------------------------------------------------------------------------
# route_trunks.tcl    Detailed route of the clock trunks alone
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
set_thread_count 3

set started [clock milliseconds]
read_db $::env(PROBE_DB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set prefix $::env(PROBE_OUT)
set fenced [expr {[info exists ::env(TRUNK_FENCE)] && $::env(TRUNK_FENCE)}]

# Fillers hold nothing but M1 rails over the followpins; without them each route window loads fewer cells.
remove_fillers

# ---------------------------------------------------------------------------
# Fence below M5
# ---------------------------------------------------------------------------

# M2 to M4 are blocked except in a hole around each pin of a net still to be routed, so that every
# trunk pin must climb to M5 inside its own hole. Holes of pins closer than twice the margin merge and
# let the router join those pins below M5 again; 0.3 um did so in the first window trial.
set hole_um [expr {[info exists ::env(TRUNK_HOLE)] ? $::env(TRUNK_HOLE) : 0.3}]
set hole_margin [expr {round($hole_um * [$block getDefUnits])}]
set fence_layers {M2 M3 M4}
set fence {}
if {$fenced} {
  set die [$block getDieArea]
  set holes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    foreach box $boxes {
      lappend holes [list [expr {max([$die xMin], [$box xMin] - $hole_margin)}] \
        [expr {max([$die yMin], [$box yMin] - $hole_margin)}] \
        [expr {min([$die xMax], [$box xMax] + $hole_margin)}] \
        [expr {min([$die yMax], [$box yMax] + $hole_margin)}]]
    }
  }

  # Die minus holes, cut into horizontal strips at every hole edge; equal strips above each other merge.
  set edges [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 1 $holes]
  set pending 0
  set active {}
  set open [dict create]
  set rects {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y0 [lindex $edges $index]
    set y1 [lindex $edges [expr {$index + 1}]]
    while {$pending < [llength $holes] && [lindex $holes $pending 1] <= $y0} {
      lappend active [lindex $holes $pending]
      incr pending
    }
    set active [lmap hole $active {expr {[lindex $hole 3] > $y0 ? $hole : [continue]}}]
    set spans [lsort -integer -index 0 [lmap hole $active {list [lindex $hole 0] [lindex $hole 2]}]]
    set free {}
    set x [$die xMin]
    foreach span $spans {
      lassign $span a b
      if {$a > $x} {
        lappend free [list $x $a]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < [$die xMax]} {
      lappend free [list $x [$die xMax]]
    }
    set next [dict create]
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $y0
      }
    }
    dict for {span start} $open {
      lappend rects [list {*}$span $start $y0]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list {*}$span $start [$die yMax]]
  }

  foreach name $fence_layers {
    set layer [$tech findLayer $name]
    foreach rect $rects {
      lassign $rect x0 x1 y0 y1
      lappend fence [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  puts "fence: [llength $holes] pin holes, [llength $rects] rectangles on each of $fence_layers"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set route_options [list -output_drc $prefix.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
# The router takes its layer range from set_routing_layers; the fenced route stops at M6.
if {$fenced} {
  set_routing_layers -signal M2-M6 -clock $clock_layers
}
detailed_route {*}$route_options

foreach obstruction $fence {
  odb::dbObstruction_destroy $obstruction
}

set channel [open $prefix.drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
puts [format "trunk route: %d violations, %.1f min, peak %.1f GB, routed %s" $markers \
  [expr {([clock milliseconds] - $started) / 60000.0}] [expr {$peak / 1048576.0}] [design_is_routed]]
write_db $prefix.odb
