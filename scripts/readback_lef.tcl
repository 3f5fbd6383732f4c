# ---------------------------------------------------------------------------
# readback_lef.tcl    Hand-off LEF abstract read into a fresh database
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl

set abstract_lef $::env(READBACK_LEF)
set handoff_def  $::env(READBACK_DEF)
set netlist      $::env(READBACK_NETLIST)

read_lef $tech_lef
read_lef $abstract_lef

set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
set dbu    [$tech getDbUnitsPerMicron]

# A LEF-only database has no block to take units from.
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# ---------------------------------------------------------------------------
# Reference figures from the delivered DEF and netlist
# ---------------------------------------------------------------------------

# Only the DEF header is read, up to the components.
set channel [open $handoff_def]
set die {}
set def_units {}
set track_origin {}
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
  if {[regexp "^TRACKS X (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $reserved_layer ;" $line -> start count step]} {
    set track_origin [list $start $count $step]
  }
  if {[string match COMPONENTS* $line]} {
    break
  }
}
close $channel

# Ports and directions from the netlist's module header
set channel [open $netlist]
set ports [dict create]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel

# ---------------------------------------------------------------------------
# Macro
# ---------------------------------------------------------------------------

set faults {}
if {$master eq "NULL"} {
  lappend faults "no macro $design in $abstract_lef"
} else {
  if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
  }
  if {![llength $die]} {
    lappend faults "no DIEAREA in $handoff_def"
  } elseif {$def_units != $dbu} {
    lappend faults "DEF units $def_units against $dbu in the technology LEF"
  } elseif {[$master getWidth] != [lindex $die 2] - [lindex $die 0] || [$master getHeight] != [lindex $die 3] - [lindex $die 1]} {
    lappend faults "size [um [$master getWidth]] x [um [$master getHeight]] um against the die of the DEF"
  }
}
if {$master ne "NULL"} {
  set summary "$design, [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um"
} else {
  set summary "no macro"
}
verdict macro $summary $faults
if {$master eq "NULL"} {
  finish readback_lef $abstract_lef
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set faults {}
set signal_layers_used {}
set supply_layers_used {}
set io_type [dict create input INPUT output OUTPUT inout INOUT]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    lappend faults "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_layers_used {*}$layers
    if {$layers ne {M9}} {
      lappend faults "supply pin $name on [join $layers { }], not M9"
    }
    continue
  }
  lappend signal_layers_used {*}$layers
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the netlist"
    continue
  }
  if {[$mterm getIoType] ne [dict get $io_type [dict get $ports $name]]} {
    lappend faults "pin $name is [$mterm getIoType], the netlist has [dict get $ports $name]"
  }
  foreach layer $layers {
    if {$layer ni {M4 M5 M6 M7}} {
      lappend faults "pin $name on $layer"
    }
  }
  dict unset ports $name
}
foreach supply [list $power_net $ground_net] {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend faults "no supply pin $supply"
  }
}
foreach name [dict keys $ports] {
  lappend faults "port $name of the netlist has no pin"
}
verdict pins [format "%d pins; signal pins on %s, supply pins on %s" [llength [$master getMTerms]] \
  [join [lsort -unique $signal_layers_used] { }] [join [lsort -unique $supply_layers_used] { }]] $faults

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

# Every routing layer but the reserved one is obstructed over the whole block.
set full [dict create]
set reserved_boxes {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $reserved_layer} {
    lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set full [$layer getName] 1
  }
}
set faults {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
  if {![dict exists $full $layer]} {
    lappend faults "$layer is not obstructed over the whole block"
  }
}
verdict obstructions "[dict size $full] layers obstructed over the whole block" $faults

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------

# A reserved track is open when no obstruction comes within the layer's spacing of its wire; every other
# track must be covered, so that the chip's router sees the block's own M7 wires.
set layer   [$tech findLayer $reserved_layer]
set width   [$layer getWidth]
set spacing [$layer getSpacing]
set faults  {}
set open_tracks 0
set covered_tracks 0
if {![llength $track_origin]} {
  lappend faults "no $reserved_layer track grid in $handoff_def"
} elseif {![llength $reserved_boxes]} {
  lappend faults "no $reserved_layer obstruction"
} else {
  lassign $track_origin start count step
  set reserved_boxes [lsort -integer -index 0 $reserved_boxes]
  for {set index 0} {$index < $count} {incr index} {
    set centre [expr {$start + $index * $step}]
    if {$centre < [lindex $die 0] || $centre > [lindex $die 2]} {
      continue
    }
    set low  [expr {$centre - $width / 2}]
    set high [expr {$centre + $width / 2}]
    if {$index % $reserved_period == 0} {
      set blocked {}
      foreach box $reserved_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $high + $spacing && $x1 > $low - $spacing} {
          set blocked $box
          break
        }
      }
      if {[llength $blocked]} {
        lappend faults [format "reserved track %d at x %s um is blocked by %s to %s um" $index [um $centre] \
          [um [lindex $blocked 0]] [um [lindex $blocked 2]]]
      } else {
        incr open_tracks
      }
    } else {
      set covered 0
      foreach box $reserved_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $low && $x1 >= $high && $y0 <= [lindex $die 1] && $y1 >= [lindex $die 3]} {
          set covered 1
          break
        }
      }
      if {$covered} {
        incr covered_tracks
      } else {
        lappend faults "$reserved_layer track $index at x [um $centre] um is not obstructed"
      }
    }
  }
}
verdict reserved-tracks [format "%d reserved %s tracks open, %d other tracks obstructed, %d obstruction shapes" \
  $open_tracks $reserved_layer $covered_tracks [llength $reserved_boxes]] $faults

finish readback_lef $abstract_lef
