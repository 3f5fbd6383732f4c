# ---------------------------------------------------------------------------
# sram_clock_ocv.tcl    Damage: one SRAM clock over 350 ps only with OCV
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl

read_libraries
read_db $::env(CHECK_DB)
read_repair_libraries
set block [ord::get_db_block]

# Timing as the clock report sets it up, without derates
set ::clock_tree_built 1
read_sdc_strict constraints/tegu_bin.func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set routed [grt::have_routes]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
unset_timing_derate

proc late_rise {pin_name} {
  tee -variable report -quiet [list report_arrival -scene slow -digits 3 $pin_name]
  foreach line [split $report \n] {
    if {[regexp {^\(clk \^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
      return $late
    }
  }
  error "no rising clk arrival at $pin_name"
}

# Earliest SRAM clock
set sram NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set arrival [late_rise "[$inst getName]/clk"]
  if {$sram eq "NULL" || $arrival < $base} {
    set sram $inst
    set base $arrival
  }
}

# Buffers go in front of its clock pin until the SRAM lies between 336 and 348 ps before derates, so over
# 350 ps only with the 5% late derate. A BUFx4f drives the pin, and BUFx2 cells go in ahead of it, each
# adding about 10 ps; where the last one overshoots, a stronger size of it is tried. Each step is read on
# the placement estimate, which the short nets at the pin leave close to the report's own.
set low    336.0
set high   348.0
set pin    [$sram findITerm clk]
set tree   [$pin getNet]
set added  {}
set pin_name "[$sram getName]/clk"
lassign [$pin getAvgXY] found x y
estimate_parasitics -placement
set start [late_rise $pin_name]
set total $base
set size  4f
set head  $pin
while {$total < $low && [llength $added] < 80} {
  set index  [expr {[llength $added] / 2}]
  set cell   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$primary_suffix] \
    sram_clock_ocv_$index]
  $cell setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_ocv_net_$index]
  $net setSigType CLOCK
  $head disconnect
  $head connect $net
  [$cell findITerm Y] connect $net
  [$cell findITerm A] connect $tree
  set head [$cell findITerm A]
  lappend added $cell $net
  estimate_parasitics -placement
  set total [expr {$base + [late_rise $pin_name] - $start}]
  set size 2
}
foreach size {3 4 4f 5 6f 8 10 12 12f 16f 24} {
  if {$total <= $high} {
    break
  }
  $cell swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$primary_suffix]
  estimate_parasitics -placement
  set total [expr {$base + [late_rise $pin_name] - $start}]
}
if {$total < $low || $total > $high} {
  error [format "%s clock at %.1f ps, outside %.0f to %.0f ps" $pin_name $total $low $high]
}

# After global routing every net needs a guide, or the report cannot load the routes.
if {$routed} {
  set guide_layer [[ord::get_db_tech] findLayer M2]
  foreach {cell cell_net} $added {
    set box  [$cell getBBox]
    set area [odb::Rect]
    $area init [$box xMin] [$box yMin] [$box xMax] [expr {max([$box yMax], $y + 1)}]
    odb::dbGuide_create $cell_net $guide_layer $guide_layer $area 0
  }
}
global_connect
puts [format "%d cells before %s: %.1f ps before derates, %.1f ps with 5%% late derate" \
  [expr {[llength $added] / 2}] $pin_name $total [expr {$total * 1.05}]]
puts "expect insertion-clk"
write_db $::env(FAULT_DB)
