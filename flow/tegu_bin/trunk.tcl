# ---------------------------------------------------------------------------
# trunk.tcl    Clock trunk route ahead of the signal nets
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
source flow/lib/trunk_route.tcl
source scripts/check_lib.tcl
set_thread_count $thread_count

set trunk_step $::env(TRUNK_STEP)
set source_db  [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "$build_dir/7_grt.odb"}]
set target     [expr {[info exists ::env(TRUNK_OUT)] ? $::env(TRUNK_OUT) : "$build_dir/7_trunk"}]
set started    [clock milliseconds]
# Route passes at most: the first over every trunk net, the others over nets with wire outside their
# pin-access windows
set trunk_passes 4

read_db $source_db
set block [ord::get_db_block]
# Wire below M5 counts as pin access within 0.5 um of a pin of the same net (Tegu-BIN specification,
# section 11)
set pin_window [expr {round(0.5 * [$block getDefUnits])}]
set tech  [ord::get_db_tech]
# A further pass reads a trunk-only database, whose leaf nets are gone, and is given its nets by name.
if {$trunk_step ne "reroute"} {
  set nets [trunk_nets]
  if {![llength $nets]} {
    error "no clock trunk nets in $source_db"
  }
  set trunk [dict create]
  foreach net $nets {
    dict set trunk [$net getName] $net
  }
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

  # Openings, widened where supply straps take the M5 tracks beside a pin (trunk_openings)
  lassign [trunk_openings $nets $margin] net_openings widened
  set openings [concat {*}[dict values $net_openings]]
  set to_route 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      incr to_route
    }
  }
  puts "trunk openings: $widened widened to the nearest M5 track clear of the supply straps"

  # Other signal nets go, and so do the cells that lie over closed layers only: away from the openings
  # the trunks run on M5 and M6, where standard cells have no shapes. That cuts the router's shape count
  # and run time to a fraction of a full route.
  set port_pins [trunk_port_pins $trunk]
  set removed_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} {
      continue
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }

  trunk_port_obstructions $port_pins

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
    $removed_cells cells away from the openings removed, $kept_cells cells kept,\
    [llength $port_pins] port pins of other nets kept as obstructions"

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

  proc report_pass {pass markers fence_markers strays faults} {
    set count 0
    dict for {name shapes} $strays {
      incr count [llength $shapes]
    }
    set fault_count 0
    dict for {name shapes} $faults {
      foreach shape $shapes {
        if {[incr fault_count] <= 20} {
          lassign $shape layer_name x0 y0 x1 y1
          puts [format "trunk route: pass %d: %s %s from %.3f,%.3f to %.3f,%.3f outside its pin-access windows" \
            $pass $name $layer_name [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
        }
      }
    }
    puts [format "trunk route: pass %d: %d violations, %d markers against the fence alone, %d shapes off M5-M6\
      outside their net's openings on %d nets, %d outside the pin-access windows on %d nets, %.1f min" $pass \
      $markers $fence_markers $count [dict size $strays] $fault_count [dict size $faults] \
      [expr {([clock milliseconds] - $::started) / 60000.0}]]
  }
  lassign [trunk_route_markers $target.drc.rpt $trunk] markers fence_markers
  set strays [trunk_strays $nets $net_openings]
  set faults [trunk_window_faults $nets $pin_window]
  report_pass 1 $markers $fence_markers $strays $faults

  # Where openings of two trunk nets overlap (a buffer's input and output pins, close pins of a parent
  # and a child net), the first pass may run a net's wire through the other net's opening. Within the
  # pin-access window that is pin access by the rule; a net with wire outside its windows is routed
  # again, with every other trunk wire fixed and the other nets' openings closed
  # (trunk_reroute_fence). Nets whose openings come close to each other wait for separate passes,
  # since nets routed together share their openings (trunk_reroute_set).
  #
  # Each further pass runs the router in a session of its own (TRUNK_STEP=reroute) on a copy of this
  # database: a second detailed_route in one session kept the first pass's fence and wires (run r15:
  # the rerouted net came back with the same wire through the new fence, and markers stood at the old
  # fence's edges), so the new fence was not seen.
  set gap [[$tech findLayer M4] getWidth]
  for {set pass 2} {$pass <= $trunk_passes && [dict size $faults] && !$markers} {incr pass} {
    set reroute [trunk_reroute_set [lsort [dict keys $faults]] $net_openings $gap]
    set fence [trunk_reroute_setup $nets $reroute $net_openings $fence $fence_layers $target.kept.wires]
    puts "trunk route: pass $pass reroutes [join $reroute {, }], [llength $fence] fence rectangles"
    write_db $target.pass$pass.odb
    set ::env(TRUNK_STEP)    reroute
    set ::env(TRUNK_DB)      $target.pass$pass.odb
    set ::env(TRUNK_REROUTE) $reroute
    set ::env(TRUNK_PASS)    $pass
    if {[catch {exec openroad -exit -no_init flow/tegu_bin/trunk.tcl >& $target.pass$pass.log} message]} {
      error "trunk route pass $pass failed ($target.pass$pass.log): $message"
    }
    file delete $target.pass$pass.odb
    if {[lsort [trunk_read_wires $target.pass$pass.wires]] ne [lsort $reroute]} {
      error "trunk route pass $pass wrote wires of other nets than [join $reroute {, }]"
    }
    lassign [trunk_route_markers $target.pass$pass.drc.rpt $trunk] markers fence_markers
    set strays [trunk_strays $nets $net_openings]
    set faults [trunk_window_faults $nets $pin_window]
    report_pass $pass $markers $fence_markers $strays $faults
  }
  set bare {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  set outside 0
  dict for {name shapes} $strays {
    incr outside [llength $shapes]
  }
  set window_faults 0
  dict for {name shapes} $faults {
    incr window_faults [llength $shapes]
  }
  set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
  puts [format "trunk route: %d violations, %d markers against the fence alone, %d nets without wire, %d wire\
    shapes off M5-M6 outside the openings, %d outside the pin-access windows, %d passes, %.1f min, peak %.1f GB\
    at %d threads" $markers $fence_markers [llength $bare] $outside $window_faults [expr {$pass - 1}] \
    [expr {([clock milliseconds] - $started) / 60000.0}] [expr {$peak / 1048576.0}] $thread_count]
  set port_faults [trunk_port_faults $nets $port_pins]
  trunk_report_port_faults "trunk route" $port_faults
  # Shapes left outside the windows are listed, and the rule check on the routed block judges them.
  write_db $target.route.odb
  if {$markers || [llength $bare] || [llength $port_faults]} {
    error "trunk route left $markers violations, [llength $bare] nets without wire and [llength $port_faults]\
      shapes at other nets' port pins"
  }
  trunk_write_wires $nets $target.wires
}

# ---------------------------------------------------------------------------
# One further pass, in a session of its own
# ---------------------------------------------------------------------------

# Reads the trunk-only database that the route step set up for the pass (other trunk wires fixed, the
# rerouted nets without wire, the pass's fence in place), routes it with the same options and writes
# the wires of the rerouted nets.
if {$trunk_step eq "reroute"} {
  set pass    $::env(TRUNK_PASS)
  set reroute {}
  foreach name $::env(TRUNK_REROUTE) {
    lappend reroute [$block findNet $name]
  }
  set_routing_layers -signal M2-M6 -clock $clock_layers
  detailed_route -output_drc $target.pass$pass.drc.rpt -droute_end_iter 64 -or_seed 42 -drc_report_iter_step 4 \
    -verbose 1
  trunk_write_wires $reroute $target.pass$pass.wires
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
  # The full database has every port again, so the trunk wire is checked against their pins once more.
  set port_faults [trunk_port_faults $nets [trunk_port_pins $trunk]]
  trunk_report_port_faults "trunk fix" $port_faults
  if {[llength $port_faults]} {
    error "[llength $port_faults] trunk shapes on or within spacing of another net's port pin"
  }
  write_db $target.odb
}
