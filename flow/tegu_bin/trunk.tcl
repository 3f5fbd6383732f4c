# ---------------------------------------------------------------------------
# trunk.tcl    Clock trunk route ahead of the signal nets
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
source scripts/check_lib.tcl
set_thread_count $thread_count

set trunk_step $::env(TRUNK_STEP)
set source_db  [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "$build_dir/7_grt.odb"}]
set target     [expr {[info exists ::env(TRUNK_OUT)] ? $::env(TRUNK_OUT) : "$build_dir/7_trunk"}]
set started    [clock milliseconds]

read_db $source_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set nets  [trunk_nets]
if {![llength $nets]} {
  error "no clock trunk nets in $source_db"
}
set trunk [dict create]
foreach net $nets {
  dict set trunk [$net getName] $net
}

# ---------------------------------------------------------------------------
# Trunk nets alone
# ---------------------------------------------------------------------------

# The detailed router joins close pins of one trunk net on M2 to M4, because that is cheaper than the
# climb to M5 and back (run r13). The trunks are therefore routed here before any signal net, with M2
# to M4 closed except at pin access and M7 closed, and their wires are fixed for the signal route.
if {$trunk_step eq "route"} {
  set margin [trunk_access_margin]
  lassign $margin margin_x margin_y
  puts [format "trunk openings: %.3f um in x and %.3f um in y around each pin box" \
    [expr {$margin_x / 1000.0}] [expr {$margin_y / 1000.0}]]

  # Supply shapes on M5 by 5 um bins of y
  set m5        [$tech findLayer M5]
  set m5_tracks [lsort -integer [[$block findTrackGrid $m5] getGridX]]
  set m5_pad    [lindex [via_pad $tech VIA45 M5] 0]
  set m5_space  [layer_clearance $m5]
  set m4_reach  [expr {[lindex [via_pad $tech VIA45 M4] 0] + [layer_clearance [$tech findLayer M4]] \
    + int(ceil([[$tech findLayer M4] getArea] * 1e6 / [[$tech findLayer M4] getWidth]))}]
  set supply_bin [expr {5 * [$block getDefUnits]}]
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
        for {set by [expr {[$box yMin] / $supply_bin}]} {$by <= [$box yMax] / $supply_bin} {incr by} {
          dict lappend supply $by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Nearest M5 track whose via pad clears every supply shape on M5 beside the opening
  proc free_m5_track {x y0 y1} {
    upvar m5_tracks tracks m5_pad pad m5_space space supply supply supply_bin bin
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

  # The margin assumes a free M5 track within half a pitch of the pin. Where supply straps and their
  # via stacks take those tracks, the opening reaches in x to the nearest free track instead, with room
  # for the M4 pad beyond the V4 on it.
  set die [$block getDieArea]
  set openings {}
  set net_openings [dict create]
  set to_route 0
  set widened  0
  set half_pitch [expr {[$m5 getPitch] / 2}]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      incr to_route
    }
    foreach box [trunk_pin_boxes $net] {
      lassign $box label x0 y0 x1 y1
      set ox0 [expr {$x0 - $margin_x}]
      set ox1 [expr {$x1 + $margin_x}]
      set oy0 [expr {$y0 - $margin_y}]
      set oy1 [expr {$y1 + $margin_y}]
      set track [free_m5_track [expr {($x0 + $x1) / 2}] $oy0 $oy1]
      if {$track eq ""} {
        error "no free M5 track near trunk pin $label"
      }
      if {$track < $x0 - $half_pitch || $track > $x1 + $half_pitch} {
        set ox0 [expr {min($ox0, $track - $m4_reach)}]
        set ox1 [expr {max($ox1, $track + $m4_reach)}]
        incr widened
      }
      set opening [list [expr {max([$die xMin], $ox0)}] [expr {max([$die yMin], $oy0)}] \
        [expr {min([$die xMax], $ox1)}] [expr {min([$die yMax], $oy1)}]]
      lappend openings $opening
      dict lappend net_openings [$net getName] $opening
    }
  }
  puts "trunk openings: $widened widened to the nearest M5 track clear of the supply straps"

  # Other signal nets go, and so do the cells that lie over closed layers only: away from the openings
  # the trunks run on M5 and M6, where standard cells have no shapes. That cuts the router's shape count
  # and run time to a fraction of a full route.
  set removed_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} {
      continue
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }

  set bin_size [expr {5 * [$block getDefUnits]}]
  set keep     [$block getDefUnits]
  set bins     [dict create]
  foreach opening $openings {
    lassign $opening x0 y0 x1 y1
    for {set bx [expr {($x0 - $keep) / $bin_size}]} {$bx <= ($x1 + $keep) / $bin_size} {incr bx} {
      for {set by [expr {($y0 - $keep) / $bin_size}]} {$by <= ($y1 + $keep) / $bin_size} {incr by} {
        dict lappend bins $bx,$by [list [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] [expr {$y1 + $keep}]]
      }
    }
  }
  proc near_opening {box} {
    upvar bins bins bin_size bin_size
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach area [dict get $bins $bx,$by] {
          lassign $area ax0 ay0 ax1 ay1
          if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set removed_cells 0
  set kept_cells    0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [near_opening [$inst getBBox]]} {
      incr kept_cells
      continue
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  puts "trunk route: $to_route of [llength $nets] trunk nets to route, $removed_nets signal nets and\
    $removed_cells cells away from the openings removed, $kept_cells cells kept"

  set fence_layers {M2 M3 M4}
  set fence [trunk_fence $openings $fence_layers]

  # The fence stands for no metal, so the router is told to space from it as from a minimum-width wire.
  # Counted at its own width it would take the wide-metal spacing (0.072 um on M4) and crowd the openings.
  foreach obstruction $fence {
    $obstruction setEffectiveWidth [[[$obstruction getBBox] getTechLayer] getWidth]
  }
  puts "trunk route: [llength $openings] openings, [llength $fence] fence rectangles on [join $fence_layers {, }]"

  # The router takes its layer range from set_routing_layers (its own layer options are refused with
  # DRT-0509), so the range ends at M6 to close M7.
  set_routing_layers -signal M2-M6 -clock $clock_layers
  detailed_route -output_drc $target.drc.rpt -droute_end_iter 64 -or_seed 42 -drc_report_iter_step 4 -verbose 1

  # A marker between one trunk net and the fence alone, other than a short, says only that a wire in an
  # opening comes closer to the fence's edge than the fence's own spacing. The fence stands for no metal
  # and goes after this step, and any wire outside an opening is counted below, so such markers are
  # reported and not counted as violations. The signal route checks every trunk wire against real shapes.
  set channel [open $target.drc.rpt]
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
    error "unparsed markers in $target.drc.rpt"
  }
  set bare {}
  set outside 0
  set m5 [[$tech findLayer M5] getRoutingLevel]
  set m6 [[$tech findLayer M6] getRoutingLevel]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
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
        if {$outside < 20} {
          puts [format "trunk route: %s %s %s from %.3f,%.3f to %.3f,%.3f outside its net's openings" [$net getName] \
            $layer_name $kind [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
        }
        incr outside
      }
    }
  }
  set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
  puts [format "trunk route: %d violations, %d markers against the fence alone, %d nets without wire, %d wire\
    shapes off M5-M6 outside the openings, %.1f min, peak %.1f GB at %d threads" $markers $fence_markers \
    [llength $bare] $outside \
    [expr {([clock milliseconds] - $started) / 60000.0}] [expr {$peak / 1048576.0}] $thread_count]
  # Shapes outside the openings are listed, and the rule check on the routed block judges them against
  # its pin-access window.
  write_db $target.route.odb
  if {$markers || [llength $bare]} {
    error "trunk route left $markers violations and [llength $bare] nets without wire"
  }
  trunk_write_wires $nets $target.wires
}

# ---------------------------------------------------------------------------
# Trunk wires fixed in the full database
# ---------------------------------------------------------------------------

if {$trunk_step eq "fix"} {
  set names [trunk_read_wires $target.wires]
  if {[lsort $names] ne [lsort [dict keys $trunk]]} {
    error "the trunk wires name [llength $names] nets, the database has [dict size $trunk] trunk nets"
  }
  puts "trunk fix: wires of [llength $names] trunk nets fixed"
  write_db $target.odb
}
