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

  set die [$block getDieArea]
  set openings {}
  set to_route 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      incr to_route
    }
    foreach box [trunk_pin_boxes $net] {
      lassign $box label x0 y0 x1 y1
      lappend openings [list [expr {max([$die xMin], $x0 - $margin_x)}] [expr {max([$die yMin], $y0 - $margin_y)}] \
        [expr {min([$die xMax], $x1 + $margin_x)}] [expr {min([$die yMax], $y1 + $margin_y)}]]
    }
  }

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

  set channel [open $target.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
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
      foreach opening $openings {
        lassign $opening ox0 oy0 ox1 oy1
        if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
  puts [format "trunk route: %d violations, %d nets without wire, %d wire shapes off M5-M6 outside the openings,\
    %.1f min, peak %.1f GB at %d threads" $markers [llength $bare] $outside \
    [expr {([clock milliseconds] - $started) / 60000.0}] [expr {$peak / 1048576.0}] $thread_count]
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
