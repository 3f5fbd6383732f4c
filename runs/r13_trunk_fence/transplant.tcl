# ---------------------------------------------------------------------------
# transplant.tcl    New trunk wires into a copy of the full block
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl
set_thread_count 3

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set wire_type [expr {[info exists ::env(TRUNK_WIRE_TYPE)] ? $::env(TRUNK_WIRE_TYPE) : "FIXED"}]

# ---------------------------------------------------------------------------
# Trunk wires replayed
# ---------------------------------------------------------------------------

set channel [open $::env(TRUNK_WIRES)]
set lines [split [read $channel] \n]
close $channel

proc path_rule {lines index} {
  global block tech
  set fields [split [lindex $lines [expr {$index + 1}]]]
  if {[lindex $fields 0] ne "rule"} {
    return NULL
  }
  set rule [$block findNonDefaultRule [lindex $fields 1]]
  return [$rule getLayerRule [$tech findLayer [lindex $fields 2]]]
}

set trunk   [dict create]
set encoder [odb::dbWireEncoder]
set net     NULL
set index   -1
foreach line $lines {
  incr index
  set fields [split $line]
  switch -- [lindex $fields 0] {
    net {
      if {$net ne "NULL"} {
        $encoder end
      }
      set net [$block findNet [lindex $fields 1]]
      dict set trunk [lindex $fields 1] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[lindex $fields 2] eq "none"} {
        set net NULL
        continue
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions [dict create]
    }
    path {
      set rule [path_rule $lines $index]
      if {$rule eq "NULL"} {
        $encoder newPath [$tech findLayer [lindex $fields 1]] $wire_type
      } else {
        $encoder newPath [$tech findLayer [lindex $fields 1]] $wire_type $rule
      }
    }
    branch {
      set rule [path_rule $lines $index]
      if {$rule eq "NULL"} {
        $encoder newPath [dict get $junctions [lindex $fields 3]] $wire_type
      } else {
        $encoder newPath [dict get $junctions [lindex $fields 3]] $wire_type $rule
      }
    }
    point {
      dict set junctions [lindex $fields 1] [$encoder addPoint [lindex $fields 2] [lindex $fields 3]]
    }
    pointext {
      dict set junctions [lindex $fields 1] [$encoder addPoint [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
    }
    techvia {
      dict set junctions [lindex $fields 1] [$encoder addTechVia [$tech findVia [lindex $fields 2]]]
    }
    via {
      set via [$block findVia [lindex $fields 2]]
      if {$via eq "NULL"} {
        error "block via [lindex $fields 2] not in this database"
      }
      dict set junctions [lindex $fields 1] [$encoder addVia $via]
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 4]
    }
  }
}
if {$net ne "NULL"} {
  $encoder end
}
puts "transplant: wires of [dict size $trunk] trunk nets replaced, type $wire_type"

# ---------------------------------------------------------------------------
# Signal wires in the way
# ---------------------------------------------------------------------------

# A signal wire closer to a new trunk shape than the layer's minimum spacing is removed, so that the
# detailed route can take the net again around the fixed trunks.
set bin_size  2000
set occupied  [dict create]
foreach name [dict keys $trunk] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x0 y0 x1 y1
    set clearance [expr {[[$tech findLayer $layer] getSpacing] - 1}]
    set box [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    for {set bx [expr {[lindex $box 0] / $bin_size}]} {$bx <= [lindex $box 2] / $bin_size} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bin_size}]} {$by <= [lindex $box 3] / $bin_size} {incr by} {
        dict lappend occupied $layer,$bx,$by $box
      }
    }
  }
}

proc in_the_way {layer x0 y0 x1 y1} {
  global occupied bin_size
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $occupied $layer,$bx,$by]} {
        continue
      }
      foreach box [dict get $occupied $layer,$bx,$by] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set cleared {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x0 y0 x1 y1
    if {[in_the_way $layer $x0 $y0 $x1 $y1]} {
      lappend cleared [$net getName]
      odb::dbWire_destroy $wire
      break
    }
  }
}
set output [open $::env(PROBE_OUT).cleared w]
puts $output [join $cleared \n]
close $output
puts "transplant: wires of [llength $cleared] signal nets removed for the new trunks"
write_db $::env(PROBE_OUT).odb
