# ---------------------------------------------------------------------------
# clock.tcl    Clock trees, SRAM clock hookup and timing repair
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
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
# 16 nearby registers, and only the root nets get a tree, so every gate drives its registers itself.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_$primary_suffix]
set gate_cluster 16

proc split_by_location {iterms groups} {
  set located {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $x $y $iterm]
  }
  set strips [expr {int(ceil(sqrt($groups)))}]
  set located [lsort -integer -index 0 $located]
  set per_strip [expr {int(ceil(double([llength $located]) / $strips))}]
  set clusters {}
  for {set start 0} {$start < [llength $located]} {incr start $per_strip} {
    set strip [lsort -integer -index 1 [lrange $located $start [expr {$start + $per_strip - 1}]]]
    set strip_groups [expr {max(1, int(round(double($groups) * [llength $strip] / [llength $located])))}]
    set size [expr {int(ceil(double([llength $strip]) / $strip_groups))}]
    for {set first 0} {$first < [llength $strip]} {incr first $size} {
      lappend clusters [lrange $strip $first [expr {$first + $size - 1}]]
    }
  }
  return $clusters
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
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_cluster} {
    continue
  }
  set groups [expr {int(ceil(double([llength $sinks]) / $gate_cluster))}]
  set index 0
  foreach cluster [split_by_location $sinks $groups] {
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

# Scan enable is a constant in both signed-off modes, so placement left its 16,000 loads unbuffered.
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

clock_tree_synthesis \
  -clk_nets                     {clk reg_clk} \
  -root_buf                     BUFx16f_ASAP7_75t_$primary_suffix \
  -buf_list                     [list BUFx8_ASAP7_75t_$primary_suffix BUFx12f_ASAP7_75t_$primary_suffix] \
  -sink_clustering_enable \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 20 \
  -macro_clustering_size        8 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets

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

# Each SRAM gets a buffer of its own beside its clock pin, a sibling of the nearest leaf buffer, so that
# it is clocked at the leaf level of the register tree.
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
  puts [format "SRAM clock %s from %s, beside %s" [$macro getName] [$buffer getName] [$best getName]]
  incr sram_index
}
global_connect

source flow/tegu_bin/scan_order.tcl

# ---------------------------------------------------------------------------
# Register clock balance
# ---------------------------------------------------------------------------

# reg_clk has a few hundred sinks and a shallow tree, so buffers are added at its root until its mean
# insertion at the slow corner lies within a few ps of clk's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_buffer BUFx4_ASAP7_75t_$primary_suffix
set balance_step 24
set reg_port     [$block findBTerm reg_clk]
lassign [$reg_port getFirstPinLocation] found reg_x reg_y
set reg_x    [expr {$reg_x / double($dbu)}]
set reg_y    [expr {$reg_y / double($dbu) + 2.0}]
for {set added 0} {$added < 24} {incr added} {
  set core_mean [mean_clock_arrival clk slow]
  set reg_mean  [mean_clock_arrival reg_clk slow]
  set gap       [expr {$core_mean - $reg_mean}]
  puts [format "clock balance: clk %.1f ps, reg_clk %.1f ps, gap %.1f ps" $core_mean $reg_mean $gap]
  if {$gap < $balance_step / 2.0} {
    break
  }
  set root [$reg_port getNet]
  insert_buffer -buffer_cell $delay_buffer -net [get_nets [$root getName]] -location [list $reg_x $reg_y] \
    -buffer_name reg_clk_delay_$added -net_name reg_clk_delayed_$added
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
detailed_placement

# ---------------------------------------------------------------------------
# Repair against the built tree
# ---------------------------------------------------------------------------

# The SLVT views are read only now, because the tree builder picks its dummy loads from every library
# read and finds no layout for them in a database made without SLVT (CTS-0118).
read_repair_libraries
source flow/tegu_bin/rules.tcl
read_sdc_strict constraints/tegu_bin.func.sdc
source flow/tegu_bin/flow_constraints.tcl
estimate_parasitics -placement
report_corners cts_built

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_size cts
report_clock_latency -clock [all_clocks] -digits 1 > $build_dir/cts.latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/cts.paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $build_dir/cts.hold.rpt
check_constrained
check_macros
check_supplies
write_db $build_dir/6_cts.odb
