# ---------------------------------------------------------------------------
# check_rules.tcl    Manufacturability rules on a routed database
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl

set checked_def   [env_or CHECK_DEF ""]
set unrouted      [env_or CHECK_UNROUTED 0]
set pin_window_um 0.5

# A delivered DEF is read with the kit's LEFs into a fresh database.
if {$checked_def ne ""} {
  set checked_db $checked_def
  read_lef $tech_lef
  foreach file [concat $cell_lef [lmap vt $repair_flavors {
      expr {"$lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef"}}] $macro_lef] {
    read_lef $file
  }
  read_def $checked_def
} else {
  set checked_db $::env(CHECK_DB)
  read_db $checked_db
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Routing state
# ---------------------------------------------------------------------------

set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set routed [expr {$routed_nets > 0 && !$unrouted}]
set faults {}
if {$routed_nets == 0 && !$unrouted} {
  lappend faults "no signal net has a wire; set CHECK_UNROUTED=1 for a database before routing"
}
set state [expr {$unrouted ? ", database declared unrouted" : ""}]
verdict routing "$routed_nets of $signal_nets signal nets carry wires$state" $faults

# ---------------------------------------------------------------------------
# Clock trunks on M5 and M6
# ---------------------------------------------------------------------------

# Wires below M5 are pin access when they lie within the window around a pin of the same net.
proc net_pin_boxes {net window} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
          [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
      }
    }
  }
  return $boxes
}

proc gap_to_boxes {x0 y0 x1 y1 boxes} {
  set nearest Inf
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

set clock_ports   {clk reg_clk}
set network       [clock_network $clock_ports]
set trunk_nets    [dict get $network trunk]
set window        [expr {round($pin_window_um * $dbu)}]
set lowest_level  [[$tech findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
set highest_level [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
set faults        {}
set trunk_length  0
set access_count  0
set via_count     0
set bare_nets     0

note clock-network [format "%d trunk nets, %d leaf nets, %d sinks, %d other loads from %s" [llength $trunk_nets] \
  [llength [dict get $network leaf]] [llength [dict get $network sinks]] [llength [dict get $network other]] \
  [join $clock_ports { and }]]
if {![llength $trunk_nets]} {
  set connected [dict get $network roots]
  lappend faults "no clock trunk nets found from [join $clock_ports { and }];\
    ports with a net: [expr {[llength $connected] ? [join $connected {, }] : "none"}]"
}
foreach item $trunk_nets {
  lassign $item net root
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr bare_nets
    if {$routed} {
      lappend faults "$root trunk net [$net getName] has no wire"
    }
    continue
  }
  set pin_boxes [net_pin_boxes $net 0]
  set windows   [net_pin_boxes $net $window]
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer_name x0 y0 x1 y1
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    if {$kind eq "via"} {
      incr via_count
      continue
    }
    if {$level >= $lowest_level && $level <= $highest_level} {
      incr trunk_length [expr {max($x1 - $x0, $y1 - $y0)}]
      continue
    }
    if {$level < $lowest_level} {
      set inside 0
      foreach box $windows {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr access_count
        continue
      }
    }
    lappend faults [format "%s trunk net %s: %s %s from %s,%s to %s,%s um, %.2f um from its nearest pin" $root \
      [$net getName] $layer_name $kind [um $x0] [um $y0] [um $x1] [um $y1] \
      [expr {[gap_to_boxes $x0 $y0 $x1 $y1 $pin_boxes] / $dbu}]]
  }
}
verdict trunk-layers [format "%d trunk nets (%d without wire), %.1f um on %s, %d pin-access shapes within %.1f um, %d via shapes" \
  [llength $trunk_nets] $bare_nets [expr {double($trunk_length) / $dbu}] $clock_layers $access_count $pin_window_um $via_count] \
  $faults

# ---------------------------------------------------------------------------
# Padding of pin-dense cells
# ---------------------------------------------------------------------------

set dense_masters [pin_dense_masters]
set site_width    [[[lindex [$block getRows] 0] getSite] getWidth]
set rows          [dict create]
set faults        {}
set dense_count   0
set unplaced      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind   [cell_kind $master]
  if {$kind in {macro fill}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set dense [expr {[$master getName] in $dense_masters}]
  incr dense_count $dense
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $dense]
}
if {$unplaced} {
  lappend faults "$unplaced standard cells are not placed, so their padding cannot be checked"
}
if {!$dense_count} {
  lappend faults "no pin-dense cells placed"
}

proc describe {inst} {
  return "[$inst getName] ([[$inst getMaster] getName])"
}

# The farthest east edge so far catches a west neighbour; the next cell in the row is the east one.
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set reach     -Inf
  set reach_inst NULL
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst dense
    if {$dense} {
      if {$reach > $x0 - $site_width} {
        lappend faults "[describe $reach_inst] in the west padding of [describe $inst] at [um $x0],[um $y] um"
      }
      if {$index + 1 < $count} {
        lassign [lindex $cells [expr {$index + 1}]] next_x0 next_x1 next_inst
        if {$next_x0 < $x1 + $site_width} {
          lappend faults "[describe $next_inst] in the east padding of [describe $inst] at [um $x1],[um $y] um"
        }
      }
    }
    if {$x1 > $reach} {
      set reach $x1
      set reach_inst $inst
    }
  }
}
verdict padding "$dense_count pin-dense cells of [llength $dense_masters] kit masters, one site ([um $site_width] um) each side" $faults

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------

set signal_faults {}
set supply_faults {}
set counts [dict create wire 0 via 0 patch 0 pin 0 supply 0]
if {[catch {reserved_tracks} tracks]} {
  lappend signal_faults $tracks
  lappend supply_faults $tracks
  set tracks {}
}
set layer [$tech findLayer $reserved_layer]

proc check_reserved {kind name x0 x1 y0 y1} {
  global tracks counts signal_faults supply_faults
  dict incr counts $kind
  set track [reserved_hit $tracks $x0 $x1]
  if {![llength $track]} {
    return
  }
  set centre [expr {([lindex $track 0] + [lindex $track 1]) / 2}]
  set text "$kind of $name, x [um $x0] to [um $x1] at y [um $y0] to [um $y1] um, on the track at [um $centre] um"
  if {$kind eq "supply"} {
    lappend supply_faults $text
  } else {
    lappend signal_faults $text
  }
}

if {[llength $tracks]} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              check_reserved supply [$net getName] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] \
                [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          check_reserved supply [$net getName] [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer_name x0 y0 x1 y1
      if {$layer_name eq $reserved_layer} {
        check_reserved [expr {$kind eq "segment" ? "wire" : $kind}] [$net getName] $x0 $x1 $y0 $y1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          check_reserved pin [$bterm getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]
        }
      }
    }
  }

  # Instance pins and obstructions are not traced, so a master with shapes on the layer stops the check.
  set used_masters {}
  foreach inst [$block getInsts] {
    dict set used_masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $used_masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $layer} {
        lappend signal_faults "master $name has $reserved_layer shapes, which this check does not trace"
        break
      }
    }
  }
}
verdict reserved-wires [format "%d reserved %s tracks; %s shapes checked: wire %d, via %d, patch %d, pin %d" \
  [llength $tracks] $reserved_layer $reserved_layer [dict get $counts wire] [dict get $counts via] \
  [dict get $counts patch] [dict get $counts pin]] $signal_faults
verdict reserved-supply [format "%d supply shapes on %s, straps and via landings" [dict get $counts supply] $reserved_layer] \
  $supply_faults

finish check_rules $checked_db
