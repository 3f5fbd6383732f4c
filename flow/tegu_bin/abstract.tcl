# ---------------------------------------------------------------------------
# abstract.tcl    LEF abstract with the reserved M7 tracks open
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl

set abstract_lef $::env(ABSTRACT_LEF)
set scratch      $abstract_lef.shapes
read_db $::env(ABSTRACT_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set pitch [$layer getPitch]
set width [$layer getWidth]

# ---------------------------------------------------------------------------
# Reserved corridors
# ---------------------------------------------------------------------------

# A corridor reaches the edges of the wires on the tracks either side, so that a chip wire on the reserved
# track keeps the layer's spacing to every block shape that the abstract hides.
set half_corridor [expr {$pitch - $width / 2}]
set corridors {}
set index 0
foreach x [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]] {
  if {$index % $reserved_period == 0} {
    lappend corridors [list [expr {max($x - $half_corridor, [$die xMin])}] [expr {min($x + $half_corridor, [$die xMax])}]]
  }
  incr index
}
if {![llength $corridors]} {
  error "no $reserved_layer tracks"
}

# ---------------------------------------------------------------------------
# Block shapes near the corridors
# ---------------------------------------------------------------------------

set near 0
proc check_clear {kind name x0 x1} {
  global corridors near dbu
  if {![llength [reserved_hit $corridors $x0 $x1]]} {
    return
  }
  if {$near < 5} {
    puts "abstract: $kind of $name at x [expr {double($x0) / $dbu}] to [expr {double($x1) / $dbu}] lies in a reserved corridor"
  }
  incr near
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set x [lindex [$sbox getViaXY] 0]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            check_clear "supply via" [$net getName] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
          }
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        check_clear "supply wire" [$net getName] [$sbox xMin] [$sbox xMax]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind layer_name x0 y0 x1 y1
      if {$layer_name eq $reserved_layer} {
        check_clear $kind [$net getName] $x0 $x1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        check_clear pin [$bterm getName] [$box xMin] [$box xMax]
      }
    }
  }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $layer} {
      incr near
      puts "abstract: master [$master getName] has $reserved_layer shapes"
      break
    }
  }
}
if {$near} {
  error "$near $reserved_layer shapes within spacing of a reserved track"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every occupied layer is obstructed over the whole block, and the M7 sheet is then cut into strips
# between the corridors.
write_abstract_lef -bloat_occupied_layers $scratch

set strips {}
set west [$die xMin]
foreach corridor $corridors {
  lassign $corridor low high
  if {$low > $west} {
    lappend strips [list $west $low]
  }
  set west $high
}
if {$west < [$die xMax]} {
  lappend strips [list $west [$die xMax]]
}

set input  [open $scratch]
set output [open $abstract_lef w]
set inside  0
set current ""
set sheets  0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set inside 0
  }
  regexp {^\s*LAYER (\S+) ;} $line -> current
  if {$inside && $current eq $reserved_layer && [regexp {^(\s*)RECT } $line -> indent]} {
    incr sheets
    foreach strip $strips {
      lassign $strip low high
      puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {double($low) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($high) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $scratch

if {$sheets != 1} {
  error "expected one $reserved_layer obstruction in the abstract, found $sheets"
}
puts "abstract: [llength $corridors] reserved $reserved_layer corridors open, [llength $strips] strips obstructed"
