# ---------------------------------------------------------------------------
# trunk_route.tcl    Openings, stray shapes and reroute fence of the trunk route stage
# ---------------------------------------------------------------------------

# Needs flow/lib/trunk.tcl (via_pad, layer_clearance, trunk_pin_boxes, trunk_fence) and
# scripts/check_lib.tcl (wire_shapes).

# ---------------------------------------------------------------------------
# Openings
# ---------------------------------------------------------------------------

# Supply shapes and via pads on M5, by 5 um bins of y: {bin {xMin yMin xMax yMax} ...}
proc trunk_m5_supply {bin} {
  set block  [ord::get_db_block]
  set m5     [[ord::get_db_tech] findLayer M5]
  set supply [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {$m5 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
            continue
          }
        } elseif {[$box getTechLayer] ne $m5} {
          continue
        }
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
          dict lappend supply $by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $supply
}

# Nearest M5 track to x whose V4 pad clears every supply shape on M5 between y0 and y1, or ""
proc trunk_free_m5_track {context x y0 y1} {
  dict with context {}
  set index [lsearch -integer -sorted -bisect $tracks $x]
  set candidates {}
  for {set offset -12} {$offset <= 12} {incr offset} {
    set track [lindex $tracks [expr {$index + $offset}]]
    if {$track ne ""} {
      lappend candidates [list [expr {abs($track - $x)}] $track]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set track [lindex $candidate 1]
    set clear 1
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && $clear} {incr by} {
      if {![dict exists $supply $by]} {
        continue
      }
      foreach shape [dict get $supply $by] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy0 < $y1 && $y0 < $sy1 && $track + $pad + $space > $sx0 && $sx1 + $space > $track - $pad} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      return $track
    }
  }
  return ""
}

# Pin-access openings of the trunk nets: {net_openings widened}, net_openings being a dict from net
# name to a list of {xMin yMin xMax yMax}. The margin from trunk_access_margin assumes a free M5 track
# within half a pitch of the pin. Where supply straps and their via stacks take those tracks, the
# opening reaches in x to the nearest free track instead, with room for the M4 pad beyond the V4 on it.
proc trunk_openings {nets margin} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m4    [$tech findLayer M4]
  set m5    [$tech findLayer M5]
  set bin   [expr {5 * [$block getDefUnits]}]
  set context [dict create \
    tracks  [lsort -integer [[$block findTrackGrid $m5] getGridX]] \
    pad     [lindex [via_pad $tech VIA45 M5] 0] \
    space   [layer_clearance $m5] \
    supply  [trunk_m5_supply $bin] \
    bin     $bin]
  set m4_reach [expr {[lindex [via_pad $tech VIA45 M4] 0] + [layer_clearance $m4] \
    + int(ceil([$m4 getArea] * 1e6 / [$m4 getWidth]))}]
  set half_pitch [expr {[$m5 getPitch] / 2}]
  set die [$block getDieArea]
  lassign $margin margin_x margin_y
  set net_openings [dict create]
  set widened 0
  foreach net $nets {
    dict set net_openings [$net getName] {}
    foreach box [trunk_pin_boxes $net] {
      lassign $box label x0 y0 x1 y1
      set ox0 [expr {$x0 - $margin_x}]
      set ox1 [expr {$x1 + $margin_x}]
      set oy0 [expr {$y0 - $margin_y}]
      set oy1 [expr {$y1 + $margin_y}]
      set track [trunk_free_m5_track $context [expr {($x0 + $x1) / 2}] $oy0 $oy1]
      if {$track eq ""} {
        error "no free M5 track near trunk pin $label"
      }
      if {$track < $x0 - $half_pitch || $track > $x1 + $half_pitch} {
        set ox0 [expr {min($ox0, $track - $m4_reach)}]
        set ox1 [expr {max($ox1, $track + $m4_reach)}]
        incr widened
      }
      dict lappend net_openings [$net getName] [list [expr {max([$die xMin], $ox0)}] \
        [expr {max([$die yMin], $oy0)}] [expr {min([$die xMax], $ox1)}] [expr {min([$die yMax], $oy1)}]]
    }
  }
  return [list $net_openings $widened]
}

# ---------------------------------------------------------------------------
# Stray shapes
# ---------------------------------------------------------------------------

# Wire shapes of each trunk net off M5 and M6 that lie outside its own openings (vias are not counted,
# as in the rule check): a dict from net name to a list of {layer xMin yMin xMax yMax}.
proc trunk_strays {nets net_openings} {
  set tech [ord::get_db_tech]
  set m5   [[$tech findLayer M5] getRoutingLevel]
  set m6   [[$tech findLayer M6] getRoutingLevel]
  set strays [dict create]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind layer_name x0 y0 x1 y1
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      if {$kind eq "via" || ($level >= $m5 && $level <= $m6)} {
        continue
      }
      set inside 0
      foreach opening [dict get $net_openings [$net getName]] {
        lassign $opening ox0 oy0 ox1 oy1
        if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict lappend strays [$net getName] [list $layer_name $x0 $y0 $x1 $y1]
      }
    }
  }
  return $strays
}

# ---------------------------------------------------------------------------
# Reroute fence
# ---------------------------------------------------------------------------

# Spacing that the router keeps between the fence and a wire beside it. Where fence rectangles meet,
# the router merges them and spaces wires from the merged shape as from wide metal, whatever effective
# width the rectangles carry (run r15: 0.051 um between a fence corner and a fixed via pad on M4 was
# marked against 0.072 um). The wide-metal spacing of the layer's table is therefore taken with the
# largest of its spacing, end-of-line and end-to-end rules.
proc trunk_fence_spacing {layer} {
  set huge [expr {1000 * [$layer getWidth]}]
  return [expr {max([layer_clearance $layer], [$layer findV55Spacing $huge $huge])}]
}

# Fence for a second pass that routes only the nets in reroute while every other trunk net keeps its
# wire: on each fenced layer, the die is closed except the rerouted nets' own openings and the shapes
# of the other trunk nets, each grown by trunk_fence_spacing. Another net's opening is thus closed
# to a rerouted net, and what stays open around the other net's own wire is narrower than the spacing
# that a wire beside it needs. Returns the obstructions.
proc trunk_reroute_fence {nets reroute net_openings layers} {
  set tech [ord::get_db_tech]
  set holes [dict create]
  set grows [dict create]
  foreach name $layers {
    dict set holes $name {}
    dict set grows $name [trunk_fence_spacing [$tech findLayer $name]]
  }
  foreach net $nets {
    set name [$net getName]
    if {$name in $reroute} {
      foreach layer_name $layers {
        dict lappend holes $layer_name {*}[dict get $net_openings $name]
      }
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      # Segments, patches and the via pads on each fenced layer
      lassign $shape kind layer_name x0 y0 x1 y1
      if {![dict exists $holes $layer_name]} {
        continue
      }
      set grow [dict get $grows $layer_name]
      dict lappend holes $layer_name [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  set obstructions {}
  foreach name $layers {
    lappend obstructions {*}[trunk_fence [dict get $holes $name] [list $name]]
  }
  return $obstructions
}

# ---------------------------------------------------------------------------
# Markers
# ---------------------------------------------------------------------------

# Markers of a trunk route report: {violations fence_markers}. A marker between one trunk net and the
# fence alone, other than a short, says only that a wire in an opening comes closer to the fence's edge
# than the fence's own spacing. The fence stands for no metal and goes after the stage, and any wire
# outside an opening is counted as a stray, so such markers are reported and not counted as violations.
# The signal route checks every trunk wire against real shapes.
proc trunk_route_markers {report_file trunk} {
  set channel [open $report_file]
  set report  [read $channel]
  close $channel
  set markers 0
  set fence_markers 0
  foreach {all type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $report] {
    set marker_nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
    if {$type ne "Short" && [string match *obstruction:* $sources] && [llength $marker_nets] == 1
        && [dict exists $trunk [string range [lindex $marker_nets 0] 4 end]]} {
      incr fence_markers
    } else {
      incr markers
    }
  }
  if {$markers + $fence_markers != [regexp -all {violation type} $report]} {
    error "unparsed markers in $report_file"
  }
  return [list $markers $fence_markers]
}

# ---------------------------------------------------------------------------
# Reroute pass
# ---------------------------------------------------------------------------

# Routes the nets named in reroute again: every other trunk net's wire is replayed as FIXED, the
# rerouted nets' wires are removed, and the fence is replaced by trunk_reroute_fence. Returns the new
# fence; the caller runs the router.
proc trunk_reroute_setup {nets reroute net_openings fence layers wire_file} {
  set block [ord::get_db_block]
  set keep {}
  foreach net $nets {
    if {[$net getName] ni $reroute} {
      lappend keep $net
    }
  }
  trunk_write_wires $keep $wire_file
  trunk_read_wires $wire_file
  foreach name $reroute {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach obstruction $fence {
    odb::dbObstruction_destroy $obstruction
  }
  set fence [trunk_reroute_fence $nets $reroute $net_openings $layers]
  foreach obstruction $fence {
    $obstruction setEffectiveWidth [[[$obstruction getBBox] getTechLayer] getWidth]
  }
  return $fence
}

# ---------------------------------------------------------------------------
# Window faults
# ---------------------------------------------------------------------------

# Wire shapes of each trunk net below M5 or above M6 that no pin-access window of the same net holds,
# the window being the pin box grown by window (database units) on every side. This is the rule of the
# Tegu-BIN specification, section 11: wire below M5 counts as pin access when it lies within 0.5 um of a
# pin of the same net. Vias are not counted. A dict from net name to a list of {layer xMin yMin xMax yMax}.
proc trunk_window_faults {nets window} {
  set tech [ord::get_db_tech]
  set m5   [[$tech findLayer M5] getRoutingLevel]
  set m6   [[$tech findLayer M6] getRoutingLevel]
  set faults [dict create]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set windows [lmap box [trunk_pin_boxes $net] {
      lassign $box label x0 y0 x1 y1
      list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]
    }]
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind layer_name x0 y0 x1 y1
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      if {$kind eq "via" || ($level >= $m5 && $level <= $m6)} {
        continue
      }
      set inside 0
      foreach box $windows {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict lappend faults [$net getName] [list $layer_name $x0 $y0 $x1 $y1]
      }
    }
  }
  return $faults
}

# Nets of one reroute pass: of the nets named, in order, each whose openings keep at least the fence's
# minimum width (gap, database units) from the openings of every net taken before it. Two nets routed in
# one pass share each other's openings, so close ones wait for the next pass.
proc trunk_reroute_set {names net_openings gap} {
  set taken {}
  set boxes {}
  foreach name $names {
    set clear 1
    foreach opening [dict get $net_openings $name] {
      lassign $opening x0 y0 x1 y1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $gap && $bx0 < $x1 + $gap && $y0 < $by1 + $gap && $by0 < $y1 + $gap} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        break
      }
    }
    if {$clear} {
      lappend taken $name
      lappend boxes {*}[dict get $net_openings $name]
    }
  }
  return $taken
}

# ---------------------------------------------------------------------------
# Port pins of other nets
# ---------------------------------------------------------------------------

# Port pins of every net that is not a trunk net, as {layer x0 y0 x1 y1}. The trunk route removes the
# other signal nets, and destroying a net destroys its ports, so their pins are kept as obstructions
# (trunk_port_obstructions). Without them the router ran the clk root net through the M5 pin of
# s_axil_awaddr[4] beside the clk port (run r16), a short once the signal route joined that pin.
proc trunk_port_pins {trunk} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [dict exists $trunk [$net getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$bterm getName]]
      }
    }
  }
  return $pins
}

proc trunk_port_obstructions {pins} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  foreach pin $pins {
    lassign $pin layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}

# Trunk wire shapes that overlap a port pin of another net, or come closer to it than the layer's
# minimum spacing, as a list of {net layer x0 y0 x1 y1 port}.
proc trunk_port_faults {nets pins} {
  set tech [ord::get_db_tech]
  set bin  [expr {5 * [[ord::get_db_block] getDefUnits]}]
  set bins [dict create]
  foreach pin $pins {
    lassign $pin layer x0 y0 x1 y1
    set spacing [[$tech findLayer $layer] getSpacing]
    set grown [list $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] \
      [expr {$y1 + $spacing}] [lindex $pin 5]]
    for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
      for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
        dict lappend bins $layer,$bx,$by $grown
      }
    }
  }
  set faults {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind layer x0 y0 x1 y1
      set found {}
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $bins $layer,$bx,$by]} {
            continue
          }
          foreach area [dict get $bins $layer,$bx,$by] {
            lassign $area - ax0 ay0 ax1 ay1 port
            if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1 && $port ni $found} {
              lappend found $port
              lappend faults [list [$net getName] $layer $x0 $y0 $x1 $y1 $port]
            }
          }
        }
      }
    }
  }
  return $faults
}

proc trunk_report_port_faults {step faults} {
  foreach fault $faults {
    lassign $fault name layer x0 y0 x1 y1 port
    puts [format "%s: %s %s from %.3f,%.3f to %.3f,%.3f within spacing of the pin of port %s" $step $name $layer \
      [um $x0] [um $y0] [um $x1] [um $y1] $port]
  }
  puts "$step: [llength $faults] trunk shapes on or within spacing of another net's port pin"
}
