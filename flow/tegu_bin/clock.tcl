# ---------------------------------------------------------------------------
# clock.tcl    Clock trees, SRAM clock hookup and timing repair
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
set_thread_count $thread_count

read_libraries
read_db $build_dir/5_place.odb
set_dont_use $dont_use_cells
read_sdc_strict constraints/tegu_bin.func.sdc
source flow/tegu_bin/flow_constraints.tcl
set_wire_parasitics
source flow/tegu_bin/rules.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of the flops, so the SRAM clock
# pins are taken off before the tree is built and hung on the nearest free-running leaf net afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [clock_root $net] ne "clk"} {
    error "[$inst getName] clock pin is not on clk"
  }
  $pin disconnect
  lappend sram_pins $pin
}
puts "took [llength $sram_pins] SRAM clock pins off the tree"

# ---------------------------------------------------------------------------
# Clock gate clones
# ---------------------------------------------------------------------------

# The tree builder puts a subtree of two or three buffer levels below each gate, which puts the gated
# registers up to 60 ps beyond the 350 ps cap. Each gate is cloned so that no copy drives more than
# 16 registers, and only the root nets get a tree, so every gate drives its registers itself. A copy's
# registers also span at most 20 um (half perimeter), because a wider group gives over 60 ps of clock
# slew at the typical corner.
set gate_master  [[ord::get_db] findMaster ICGx3_ASAP7_75t_$primary_suffix]
set gate_cluster 16
set gate_span    [expr {20 * $dbu}]

proc split_group {located size span} {
  set xs     [lmap item $located {lindex $item 0}]
  set ys     [lmap item $located {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count  [llength $located]
  set parts  [expr {int(ceil(double($count) / $size))}]
  if {$parts <= 1 && $width + $height <= $span} {
    return [list $located]
  }
  set parts  [expr {max($parts, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $located]
  set cut    [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_group [lrange $sorted $cut end] $size $span]]
}

set gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  set located {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend located [list $x $y $iterm]
    }
  }
  set clusters [split_group $located $gate_cluster $gate_span]
  if {[llength $clusters] == 1} {
    continue
  }
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $gate_master [$inst getName]_clone$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
global_connect
puts "clock gates: $gates, $clones clones added"

# Placement repairs the scan enable net for load and slew only, and its tree of 16,000 loads is built
# here. Its nets are held to 24 loads each: in run r10, built without a fanout limit,
# nets of up to 128 scan enable pins spread over the cloned gates of the mode unit read 232 ps of slew at
# the far pin on global-route estimates and up to 487 ps once extracted (the limit is 320), since the
# estimate undercounts the resistance of long M2 and M3 runs. The limit is lifted again afterwards, so
# that it binds no data net.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
set_max_fanout 100000 [current_design]
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Dummy loads are left out, because each one would sit on a leaf net and make it drive a buffer
# as well as registers.
clock_tree_synthesis \
  -clk_nets                     {clk reg_clk} \
  -root_buf                     BUFx16f_ASAP7_75t_$primary_suffix \
  -buf_list                     [list BUFx8_ASAP7_75t_$primary_suffix BUFx12f_ASAP7_75t_$primary_suffix] \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 20 \
  -macro_clustering_size        8 \
  -macro_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ---------------------------------------------------------------------------
# Registers off the trunk nets
# ---------------------------------------------------------------------------

# A tree net that drives buffers or gates as well as registers hands its registers to a buffer of
# their own, so that only the last buffer level and the gates drive sinks.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_suffix]
set rehung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_loads 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || ([string match ICG* [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK")} {
      incr tree_loads
    } else {
      lappend sinks $iterm
    }
  }
  if {!$tree_loads || ![llength $sinks]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$rehung]
  set leaf   [odb::dbNet_create $block clock_leaf_$rehung]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  puts "[$net getName] drives [llength $sinks] sinks and $tree_loads tree loads, sinks moved to [$buffer getName]"
  incr rehung
}
global_connect
puts "clock leaves: $rehung buffers added for registers on trunk nets"

# ---------------------------------------------------------------------------
# SRAM clock hookup
# ---------------------------------------------------------------------------

proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Leaf buffers of clk: every load a flop, and no clock gate above.
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]
      && [clock_root $net] eq "clk"} {
    lappend leaf_buffers $driver
  }
}
if {![llength $leaf_buffers]} {
  error "no free-running clk leaf buffers"
}

# Each SRAM gets a buffer of its own beside its clock pin, at first a sibling of the nearest leaf buffer.
set sram_buffers {}
set sram_index 0
foreach pin $sram_pins {
  set macro [$pin getInst]
  set macro_box [$macro getBBox]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$sram_index]
  set net    [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set outside [expr {3 * $dbu}]
  set buffer_x [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? [$macro_box xMin] - $outside : [$macro_box xMax] + $outside}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $pin $buffer]
  puts [format "SRAM clock %s from %s, beside %s" [$macro getName] [$buffer getName] [$best getName]]
  incr sram_index
}
global_connect

# An SRAM clocked at the leaf level arrives 40 to 90 ps after the registers, because of its own buffer and
# the run from the leaf net to its pin, and its read path into the result registers then fails (run r25:
# -9.8 ps on the bank loop, the SRAM 48 ps late). The paths into the SRAMs have over 250 ps of setup to
# spare. Each SRAM buffer is therefore fed by a strong tap buffer beside the driver of a net higher up the
# tree, so that the run to the SRAM loads the tap and not the tree. The tap climbs from the level above
# the leaf and stops at the first level at which the SRAM is clocked no later than the mean of clk's
# registers at the slow corner, or at the root. Hung straight on a higher net, the SRAM buffers slowed
# that net's registers by up to 50 ps.
proc late_rise_arrival {pin_name} {
  tee -variable report -quiet [list report_arrival -scene slow -digits 3 $pin_name]
  foreach line [split $report \n] {
    if {[regexp {^\(clk \^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
      return $late
    }
  }
  error "no rising clk arrival at $pin_name"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_suffix]
set sram_taps  {}
set tap_index  0
foreach item $sram_buffers {
  lassign $item pin buffer
  set net    [[$buffer findITerm A] getNet]
  set levels {}
  while {[set driver [net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net   [[$driver findITerm A] getNet]
    set above [net_driver $net]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    lappend levels $net
  }
  if {![llength $levels]} {
    error "[[$pin getInst] getName] has no buffered tree level above its leaf"
  }
  set tap     [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_index]
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$tap_index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  [$tap findITerm Y] connect $tap_net
  $tap setPlacementStatus PLACED
  lappend sram_taps [list $pin $tap $levels]
  incr tap_index
}
global_connect

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set aim [mean_clock_arrival clk slow]
foreach item $sram_taps {
  lassign $item pin tap levels
  set pin_name "[[$pin getInst] getName]/clk"
  set tried {}
  foreach net $levels {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation {*}[[net_driver $net] getLocation]
    estimate_parasitics -placement
    set arrival [late_rise_arrival $pin_name]
    lappend tried [format %.1f $arrival]
    if {$arrival <= $aim} {
      break
    }
  }
  puts [format "SRAM clock %s: tap on %s at %.1f ps, register mean %.1f ps, levels tried %s" $pin_name \
    [$net getName] $arrival $aim [join $tried " "]]
}
estimate_parasitics -placement
foreach item $sram_taps {
  lassign $item pin
  set pin_name "[[$pin getInst] getName]/clk"
  puts [format "SRAM clock %s: %.1f ps, register mean %.1f ps" $pin_name [late_rise_arrival $pin_name] \
    [mean_clock_arrival clk slow]]
}

source flow/tegu_bin/scan_order.tcl

# ---------------------------------------------------------------------------
# Register clock balance
# ---------------------------------------------------------------------------

# reg_clk has a few hundred sinks and a shallow tree, so buffers are added at its root until its mean
# insertion at the slow corner lies within half a step of clk's. The first buffer drives the long run
# to the tree roots and is a strong one, to keep the edge sharp there.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The balance aims reg_clk's mean 18 ps ahead of clk's on this estimate. In run r10, balanced to a gap of
# -2.9 ps here, routing took 17.4 ps from clk's mean and left reg_clk's as it was, so that the extracted
# gap was -21.3 ps against a limit of 20 either way; 18 ps ahead puts the extracted means near the middle.
# The gap returned is measured from that aim.
set balance_aim 18.0

proc clock_gap {} {
  global balance_aim
  set core_mean [mean_clock_arrival clk slow]
  set reg_mean  [mean_clock_arrival reg_clk slow]
  set gap       [expr {$core_mean - $reg_mean}]
  puts [format "clock balance: clk %.1f ps, reg_clk %.1f ps, gap %.1f ps (aim %.1f)" $core_mean $reg_mean $gap $balance_aim]
  return [expr {$gap - $balance_aim}]
}

set first_delay_buffer BUFx12f_ASAP7_75t_$primary_suffix
set delay_buffer       BUFx4_ASAP7_75t_$primary_suffix
set balance_step       24
set reg_port           [$block findBTerm reg_clk]
lassign [$reg_port getFirstPinLocation] found reg_x reg_y
set reg_x [expr {$reg_x / double($dbu)}]
set reg_y [expr {$reg_y / double($dbu) + 2.0}]
set gap   [clock_gap]
for {set added 0} {$added < 24 && $gap >= $balance_step / 2.0} {incr added} {
  set root [$reg_port getNet]
  insert_buffer -buffer_cell [expr {$added ? $delay_buffer : $first_delay_buffer}] \
    -net [get_nets [$root getName]] -location [list $reg_x $reg_y] \
    -buffer_name reg_clk_delay_$added -net_name reg_clk_delayed_$added
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set gap [clock_gap]
}

# Fine step: the newest buffer, which drives only its neighbour in the chain, takes the size that brings
# the two means closest.
if {$added > 1} {
  set newest [[lindex [[$reg_port getNet] getITerms] 0] getInst]
  set best_master [$newest getMaster]
  set best_gap    $gap
  foreach size {2 3 5 6f} {
    $newest swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$primary_suffix]
    estimate_parasitics -placement
    set gap [clock_gap]
    if {abs($gap) < abs($best_gap)} {
      set best_master [$newest getMaster]
      set best_gap    $gap
    }
  }
  $newest swapMaster $best_master
  estimate_parasitics -placement
  puts [format "clock balance: %s is %s, gap %.1f ps" [$newest getName] [$best_master getName] [clock_gap]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Repair against the built tree
# ---------------------------------------------------------------------------

# The SLVT views are read only after the trees, so that no clock cell is taken from them.
read_repair_libraries
source flow/tegu_bin/rules.tcl
read_sdc_strict constraints/tegu_bin.func.sdc
source flow/tegu_bin/flow_constraints.tcl
estimate_parasitics -placement
report_corners cts_built

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -skip_buffer_removal
detailed_placement
optimize_mirroring

# ---------------------------------------------------------------------------
# Trunk loads apart
# ---------------------------------------------------------------------------

# The trunk route opens M2 to M4 only around each trunk pin, by the margin that the via stack to M5
# needs. Where the openings of two pins of one net touch, the router joins the pins below M5 there, as
# it did at the clones of one gate standing side by side. Such loads are moved apart until no two
# openings of a net touch. The trunk cells are FIRM from here on, so that later placement cannot move
# them back or off their routes.
set trunk_nets [trunk_nets]
set tree_cells [dict create]
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    dict set tree_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
foreach inst [dict values $tree_cells] {
  $inst setPlacementStatus FIRM
}
set trunk_separation [trunk_separation [trunk_access_margin]]
set trunk_report $build_dir/cts.trunk_pins.rpt
file delete -force $trunk_report
set close_before [trunk_distance_report $trunk_nets $trunk_separation placed $trunk_report]
lassign [trunk_spread $trunk_nets $trunk_separation] moved unresolved
detailed_placement
set close_after [trunk_distance_report $trunk_nets $trunk_separation spread $trunk_report]
puts "cts trunk pins: $close_before of [llength [concat {*}[lmap net $trunk_nets {$net getITerms}]]] close before,\
  $moved loads moved, $unresolved not placed, $close_after close after"
check_placement -verbose

# ---------------------------------------------------------------------------
# Trunk routes
# ---------------------------------------------------------------------------

# The global router keeps its clock layers only for nets without a register or clock gate pin, and
# otherwise gives clock nets no claim on M6 ahead of signals. The trunk nets (root to the last buffer
# level and the gate inputs) are therefore routed here on their own, on M5 and M6 alone. Their guides
# go into the database for the global route stage.
set trunk_names [lmap net $trunk_nets {$net getName}]
set_routing_layers -signal $clock_layers -clock $clock_layers
set_nets_to_route $trunk_names
global_route -congestion_iterations 100
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "trunk routes: [llength $trunk_names] nets on $clock_layers, [dict size $tree_cells] tree cells FIRM"

estimate_parasitics -placement
report_corners cts
report_size cts
report_clock_latency -clock [all_clocks] -digits 1 > $build_dir/cts.latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/cts.paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $build_dir/cts.hold.rpt
report_checks -path_delay max -from [get_ports scan_en] -digits 1 > $build_dir/cts.scan_enable.rpt
check_constrained
check_macros
check_supplies
write_db $build_dir/6_cts.odb
