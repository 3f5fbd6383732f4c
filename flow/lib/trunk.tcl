# ---------------------------------------------------------------------------
# trunk.tcl    Clock trunk nets, pin-access openings and fence
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Trunk nets
# ---------------------------------------------------------------------------

# Nets from the clock ports down to the last buffer level and the gate inputs: every net that drives a
# buffer or the CLK pin of a clock gate.
proc trunk_nets {{ports {clk reg_clk}}} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen  [dict create]
  set trunk {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
    if {[llength $next]} {
      lappend trunk $net
      lappend queue {*}$next
    }
  }
  return $trunk
}

# Pin boxes of a net: {label xMin yMin xMax yMax} for every instance pin and port pin
proc trunk_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# ---------------------------------------------------------------------------
# Pin-access opening
# ---------------------------------------------------------------------------

proc via_pad {tech via layer} {
  foreach box [[$tech findVia $via] getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
    }
  }
  error "via $via has no shape on $layer"
}
proc layer_clearance {layer} {
  set space [$layer getSpacing]
  foreach rule [$layer getTechLayerSpacingEolRules] {
    set space [expr {max($space, [$rule getEolSpace], [$rule getEndToEndSpace])}]
  }
  return $space
}

# Margin around a trunk pin box, in database units {x y}, that holds the via stack from an M1 pin to M5
# and the spacing of its pads to the fence around them. V1 sits on the pin; V2 may sit half an M3 pitch
# away in x, V3 half an M4 pitch away in y, and V4 half an M5 pitch away in x. On each of M2 to M4 the
# pad spans both of its vias and is stretched to the layer's minimum area, and the fence keeps the
# largest of the layer's spacing, end-of-line and end-to-end rules from it.
proc trunk_access_margin {} {
  set tech [ord::get_db_tech]
  # Pad extents of each layer, along and across its direction, measured from the via below
  set extents [dict create]
  foreach {layer_name below above next} {M2 VIA12 VIA23 M3 M3 VIA23 VIA34 M4 M4 VIA34 VIA45 M5} {
    set layer    [$tech findLayer $layer_name]
    set axis     [expr {[$layer getDirection] eq "HORIZONTAL" ? 0 : 1}]
    set lower    [via_pad $tech $below $layer_name]
    set upper    [via_pad $tech $above $layer_name]
    set lateral  [expr {[[$tech findLayer $next] getPitch] / 2}]
    set length   [expr {int(ceil([$layer getArea] * 1e6 / [$layer getWidth]))}]
    set along    [expr {max($lateral + [lindex $upper $axis], $length - min([lindex $lower $axis], [lindex $upper $axis]))}]
    set across   [expr {max([lindex $lower [expr {1 - $axis}]], [lindex $upper [expr {1 - $axis}]])}]
    dict set extents $layer_name [list $axis $along $across $lateral [layer_clearance $layer]]
  }

  # Offsets of each layer's first via from V1, then the reach beyond the pin box on both axes
  set offset {0 0}
  set reach  {0 0}
  foreach layer_name {M2 M3 M4} {
    lassign [dict get $extents $layer_name] axis along across lateral space
    set other [expr {1 - $axis}]
    lset reach $axis  [expr {max([lindex $reach $axis],  [lindex $offset $axis] + $along + $space)}]
    lset reach $other [expr {max([lindex $reach $other], [lindex $offset $other] + $across + $space)}]
    lset offset $axis [expr {[lindex $offset $axis] + $lateral}]
  }
  return $reach
}

# Separation that keeps the openings of two pins apart with a fence strip of the widest fenced layer's
# minimum width between them: two pin boxes are too close when both their x and y gaps fall short.
proc trunk_separation {margin} {
  set width [[[ord::get_db_tech] findLayer M4] getWidth]
  return [list [expr {2 * [lindex $margin 0] + $width}] [expr {2 * [lindex $margin 1] + $width}]]
}

proc box_gaps {first second} {
  lassign $first  label ax0 ay0 ax1 ay1
  lassign $second label bx0 by0 bx1 by1
  return [list [expr {max($bx0 - $ax1, $ax0 - $bx1)}] [expr {max($by0 - $ay1, $ay0 - $by1)}]]
}

# Nearest pin of the same net for every trunk pin: {net label distance conflict}, the distance being the
# gap between the two boxes in nm and the conflict flag set when the pair is closer than the separation.
proc trunk_pin_distances {nets separation} {
  lassign $separation need_x need_y
  set rows {}
  foreach net $nets {
    set boxes [trunk_pin_boxes $net]
    foreach box $boxes {
      set nearest Inf
      set conflict 0
      foreach other $boxes {
        if {$other eq $box} {
          continue
        }
        lassign [box_gaps $box $other] gap_x gap_y
        set nearest [expr {min($nearest, hypot(max(0, $gap_x), max(0, $gap_y)))}]
        if {$gap_x < $need_x && $gap_y < $need_y} {
          set conflict 1
        }
      }
      lappend rows [list [$net getName] [lindex $box 0] $nearest $conflict]
    }
  }
  return $rows
}

# ---------------------------------------------------------------------------
# Fence
# ---------------------------------------------------------------------------

# Obstructions on each fenced layer covering the die except the openings: the die is cut into
# horizontal strips at every opening edge, and equal spans of strips above each other are merged.
proc trunk_fence {openings layers} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach opening $openings {
    lappend edges [lindex $opening 1] [lindex $opening 3]
  }
  set edges    [lsort -integer -unique $edges]
  set openings [lsort -integer -index 1 $openings]
  set pending  0
  set active   {}
  set open     [dict create]
  set rects    {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y0 [lindex $edges $index]
    while {$pending < [llength $openings] && [lindex $openings $pending 1] <= $y0} {
      lappend active [lindex $openings $pending]
      incr pending
    }
    set active [lmap opening $active {expr {[lindex $opening 3] > $y0 ? $opening : [continue]}}]
    set spans  [lsort -integer -index 0 [lmap opening $active {list [lindex $opening 0] [lindex $opening 2]}]]
    set free   {}
    set x      [$die xMin]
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
  set obstructions {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    foreach rect $rects {
      lassign $rect x0 x1 y0 y1
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  return $obstructions
}

# ---------------------------------------------------------------------------
# Wires as text
# ---------------------------------------------------------------------------

# One line per decoder step; points and vias carry their junction ids, so that branches can be rebuilt.
# The decoder gives no offsets for a patch, so those are read from the wire's own data, in order.
proc trunk_write_wires {nets file} {
  set output  [open $file w]
  set decoder [odb::dbWireDecoder]
  set defined [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk net [$net getName] has no wire"
    }
    puts $output "net [$net getName]"
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          puts $output "path [[$decoder getLayer] getName]"
        } \
        $odb::dbWireDecoder_JUNCTION {
          puts $output "branch [$decoder getJunctionValue]"
        } \
        $odb::dbWireDecoder_SHORT {
          puts $output "branch [$decoder getJunctionValue]"
        } \
        $odb::dbWireDecoder_POINT {
          puts $output "point [$decoder getJunctionId] [join [$decoder getPoint] { }]"
        } \
        $odb::dbWireDecoder_POINT_EXT {
          puts $output "pointext [$decoder getJunctionId] [join [$decoder getPoint_ext] { }]"
        } \
        $odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          if {![dict exists $defined [$via getName]]} {
            dict set defined [$via getName] 1
            puts $output "define [$via getName] [join [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] { }]"
          }
          puts $output "via [$decoder getJunctionId] [$via getName]"
        } \
        $odb::dbWireDecoder_TECH_VIA {
          puts $output "techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]"
        } \
        $odb::dbWireDecoder_RECT {
          set patches [lassign $patches offsets]
          puts $output "rect [join $offsets { }]"
        } \
        $odb::dbWireDecoder_RULE {
          set rule [$decoder getRule]
          puts $output "rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
        } \
        $odb::dbWireDecoder_VWIRE {
          error "virtual wire in trunk net [$net getName]"
        }
    }
  }
  close $output
}

# Replays wires written by trunk_write_wires as FIXED, replacing each named net's wire. A block via that
# this database lacks is created again from its written shapes.
proc trunk_read_wires {file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set channel [open $file]
  set lines   [split [read $channel] \n]
  close $channel
  set encoder [odb::dbWireEncoder]
  set net     NULL
  set names   {}
  set index   -1
  foreach line $lines {
    incr index
    set fields [split $line]
    set rule   NULL
    if {[lindex $fields 0] in {path branch}} {
      set next [split [lindex $lines [expr {$index + 1}]]]
      if {[lindex $next 0] eq "rule"} {
        set rule [[$block findNonDefaultRule [lindex $next 1]] getLayerRule [$tech findLayer [lindex $next 2]]]
      }
    }
    switch -- [lindex $fields 0] {
      define {
        set name [lindex $line 1]
        set shapes [lsort [lrange $line 2 end]]
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block $name]
          foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
          }
        } elseif {[lsort [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]}]] ne $shapes} {
          error "block via $name differs from the routed one"
        }
      }
      net {
        if {$net ne "NULL"} {
          $encoder end
        }
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} {
          error "trunk net [lindex $fields 1] is not in this database"
        }
        lappend names [lindex $fields 1]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set junctions [dict create]
      }
      path {
        if {$rule eq "NULL"} {
          $encoder newPath [$tech findLayer [lindex $fields 1]] FIXED
        } else {
          $encoder newPath [$tech findLayer [lindex $fields 1]] FIXED $rule
        }
      }
      branch {
        if {$rule eq "NULL"} {
          $encoder newPath [dict get $junctions [lindex $fields 1]] FIXED
        } else {
          $encoder newPath [dict get $junctions [lindex $fields 1]] FIXED $rule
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
          error "block via [lindex $fields 2] is not in this database"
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
  return $names
}

# ---------------------------------------------------------------------------
# Spread of close trunk loads
# ---------------------------------------------------------------------------

# Moves loads of trunk nets (clock gates and buffers, never a net's driver) whose pin lies closer to
# another pin of the same net than the separation, to the nearest row position where every trunk pin of
# the cell clears it. The trunk cells must be FIRM: a moved cell keeps one site clear of every fixed or
# FIRM cell, and the detailed placement that follows moves the other cells out of its way, because
# the gaps that placement leaves are seldom as wide as a clock gate. Returns {moved unresolved}.
proc trunk_spread {nets separation {radius_um 8.0} {row_reach 16}} {
  lassign $separation need_x need_y
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  # Rows and their occupancy in bins of 2 um
  set rows     [dict create]
  set site     0
  set height   0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
    set site   [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
  }
  set bin [expr {2 * $dbu}]
  set occupied [dict create]
  proc occupy {occupied_name inst sign} {
    upvar $occupied_name occupied bin bin height height
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] / $height * $height}]} {$y < [$box yMax]} {incr y $height} {
      for {set b [expr {[$box xMin] / $bin}]} {$b <= ([$box xMax] - 1) / $bin} {incr b} {
        set entry [list [$box xMin] [$box xMax] [$inst getName]]
        if {$sign > 0} {
          dict lappend occupied $y,$b $entry
        } elseif {[dict exists $occupied $y,$b]} {
          dict set occupied $y,$b [lsearch -all -inline -not -exact [dict get $occupied $y,$b] $entry]
        }
      }
    }
  }
  proc is_free {occupied_name y x0 x1} {
    upvar $occupied_name occupied bin bin
    for {set b [expr {$x0 / $bin}]} {$b <= ($x1 - 1) / $bin} {incr b} {
      if {![dict exists $occupied $y,$b]} {
        continue
      }
      foreach entry [dict get $occupied $y,$b] {
        if {$x0 < [lindex $entry 1] && [lindex $entry 0] < $x1} {
          return 0
        }
      }
    }
    return 1
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      occupy occupied $inst 1
    }
  }

  # Trunk pins of each instance and the nets they sit on
  set trunk_of [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict lappend trunk_of [[$iterm getInst] getName] $net
    }
  }
  proc clears {inst nets_of need_x need_y} {
    foreach net $nets_of {
      set own   {}
      set other {}
      foreach box [trunk_pin_boxes $net] {
        if {[lindex [split [lindex $box 0] /] 0] eq [$inst getName]} {
          lappend own $box
        } else {
          lappend other $box
        }
      }
      foreach mine $own {
        foreach box $other {
          lassign [box_gaps $mine $box] gap_x gap_y
          if {$gap_x < $need_x && $gap_y < $need_y} {
            return 0
          }
        }
      }
    }
    return 1
  }

  # Candidate offsets, nearest first
  set offsets {}
  set reach_x [expr {int($radius_um * $dbu / $site)}]
  for {set dr -$row_reach} {$dr <= $row_reach} {incr dr} {
    for {set dx -$reach_x} {$dx <= $reach_x} {incr dx} {
      lappend offsets [list [expr {hypot($dx * $site, $dr * $height)}] $dx $dr]
    }
  }
  set offsets [lsort -real -index 0 $offsets]

  # Movers: the load of each close pair; of two loads, the one later by name
  set movers [dict create]
  foreach net $nets {
    set boxes [trunk_pin_boxes $net]
    set loads [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
      }
    }
    foreach first $boxes {
      foreach second $boxes {
        if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} {
          continue
        }
        lassign [box_gaps $first $second] gap_x gap_y
        if {$gap_x >= $need_x || $gap_y >= $need_y} {
          continue
        }
        set pick [expr {[dict exists $loads [lindex $second 0]] ? [lindex $second 0] : [lindex $first 0]}]
        if {[dict exists $loads $pick]} {
          dict set movers [lindex [split $pick /] 0] 1
        }
      }
    }
  }

  set moved 0
  set unresolved 0
  foreach name [lsort [dict keys $movers]] {
    set inst    [$block findInst $name]
    set nets_of [dict get $trunk_of $name]
    if {[clears $inst $nets_of $need_x $need_y]} {
      continue
    }
    lassign [$inst getLocation] x y
    set orient  [$inst getOrient]
    set flipped [expr {$orient in {MY R180}}]
    set width   [[$inst getMaster] getWidth]
    set status  [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    occupy occupied $inst -1
    set found 0
    foreach offset $offsets {
      lassign $offset distance dx dr
      set new_y [expr {$y + $dr * $height}]
      if {![dict exists $rows $new_y]} {
        continue
      }
      set new_x [expr {$x + $dx * $site}]
      set row_orient ""
      foreach segment [dict get $rows $new_y] {
        lassign $segment orient_here row_x0 row_x1
        if {$new_x - $site >= $row_x0 && $new_x + $width + $site <= $row_x1} {
          set row_orient $orient_here
        }
      }
      if {$row_orient eq "" || ![is_free occupied $new_y [expr {$new_x - $site}] [expr {$new_x + $width + $site}]]} {
        continue
      }
      set new_orient [expr {$row_orient eq "R0" ? ($flipped ? "MY" : "R0") : ($flipped ? "R180" : "MX")}]
      $inst setOrient $new_orient
      $inst setLocation $new_x $new_y
      if {[[$inst getBBox] xMin] != $new_x || [[$inst getBBox] yMin] != $new_y} {
        error "[$inst getName] placed at [$inst getLocation] has its box at [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
      }
      if {[clears $inst $nets_of $need_x $need_y]} {
        set found 1
        break
      }
    }
    if {$found} {
      incr moved
    } else {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr unresolved
    }
    $inst setPlacementStatus $status
    occupy occupied $inst 1
  }
  return [list $moved $unresolved]
}

# Histogram of the nearest same-net pin distance, and the pins closer than the separation
proc trunk_distance_report {nets separation stage file} {
  set rows   [trunk_pin_distances $nets $separation]
  set limits {0.1 0.2 0.3 0.5 1.0 2.0 5.0}
  set counts [lrepeat [expr {[llength $limits] + 1}] 0]
  set close  0
  foreach row $rows {
    set distance [expr {[lindex $row 2] / 1000.0}]
    set index 0
    while {$index < [llength $limits] && $distance > [lindex $limits $index]} {
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
    incr close [lindex $row 3]
  }
  set output [open $file a]
  puts $output [format "%-8s %5d trunk pins, %4d closer than %.3f um in x and %.3f um in y to a pin of the same net" \
    $stage [llength $rows] $close [expr {[lindex $separation 0] / 1000.0}] [expr {[lindex $separation 1] / 1000.0}]]
  set header "nearest pin (um)"
  set previous 0
  foreach limit $limits count [lrange $counts 0 end-1] {
    puts $output [format "%-8s   %4s to %4s     %5d" $stage $previous $limit $count]
    set previous $limit
  }
  puts $output [format "%-8s   over %4s         %5d" $stage $previous [lindex $counts end]]
  close $output
  return $close
}

# A wire whose first path is FIXED, as the trunk stage writes them
proc trunk_wire_fixed {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      return [expr {[$decoder getWireType] eq "FIXED"}]
    }
  }
  return 0
}

# Nets whose wires differ between two files of trunk_write_wires, whatever the order of the nets
proc trunk_wire_differences {first second} {
  set wires {}
  foreach file [list $first $second] {
    set channel [open $file]
    set nets [dict create]
    set name ""
    foreach line [split [read $channel] \n] {
      if {[regexp {^net (\S+)} $line -> name]} {
        dict set nets $name {}
      } elseif {$name ne "" && $line ne "" && ![string match define* $line]} {
        dict lappend nets $name $line
      }
    }
    close $channel
    lappend wires $nets
  }
  lassign $wires old new
  set differ {}
  foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    if {![dict exists $old $name] || ![dict exists $new $name] || [dict get $old $name] ne [dict get $new $name]} {
      lappend differ $name
    }
  }
  return $differ
}
