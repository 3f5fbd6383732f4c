# ---------------------------------------------------------------------------
# design_figures.tcl    SLVT share, scan chains and starting utilization
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl

set checked_db   $::env(CHECK_DB)
set floorplan_db [env_or FLOORPLAN_DB [file dirname $checked_db]/2_floorplan.odb]
set slvt_limit   0.25
read_db $checked_db
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic, so the share is taken without them; the share with them is shown beside it.
set cells      0
set slvt       0
set all_cells  0
set all_slvt   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind   [cell_kind $master]
  if {$kind eq "macro"} {
    continue
  }
  set is_slvt [regexp {_SL$} [$master getName]]
  incr all_cells
  incr all_slvt $is_slvt
  if {$kind in {fill tap}} {
    continue
  }
  incr cells
  incr slvt $is_slvt
}
set faults {}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
if {!$cells} {
  lappend faults "no standard cells"
} elseif {$share > $slvt_limit} {
  lappend faults [format "%.1f%% of the standard cells are SLVT, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
verdict slvt-share [format "%d of %d cells SLVT (%.2f%%) without fill, decap and taps; %d of %d (%.2f%%) with them" \
  $slvt $cells [expr {100 * $share}] $all_slvt $all_cells [expr {$all_cells ? 100.0 * $all_slvt / $all_cells : 0}]] $faults

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set faults  {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set expected [expr {$chain == $scan_reg_chain ? "reg_clk" : "clk"}]
  set trace    [trace_chain $chain]
  set flops    [dict get $trace flops]
  lappend faults {*}[dict get $trace faults]
  set clocks {}
  foreach inst $flops {
    dict set chained [$inst getName] $chain
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [catch {clock_root $clock_net} root]} {
      set root none
    }
    dict incr clocks $root
  }
  if {![llength $flops]} {
    lappend faults "chain $chain holds no flops"
    lappend lengths 0
    continue
  }
  lappend lengths [llength $flops]
  if {[llength $flops] > $scan_chain_limit} {
    lappend faults "chain $chain holds [llength $flops] flops, limit $scan_chain_limit"
  }
  if {[dict keys $clocks] ne [list $expected]} {
    lappend faults "chain $chain mixes clocks: [join [lmap {root count} $clocks {expr {"$count on $root"}}] {, }]; expected $expected only"
  }
  set last [[lindex $flops end] getName]
  foreach pattern $scan_avoid_last {
    if {[string match $pattern $last]} {
      lappend faults "chain $chain ends on synchronizer stage $last"
    }
  }
  # The last flop may also drive a functional output; only the scan outputs count.
  set outputs [lsearch -all -inline [dict get $trace outputs] scan_out*]
  if {$outputs ne [list "scan_out\[$chain\]"]} {
    lappend faults "chain $chain reaches [expr {[llength $outputs] ? [join $outputs {, }] : "no scan output"}], expected scan_out\[$chain\]"
  }
  note chain-$chain "[llength $flops] flops on [join [dict keys $clocks] { and }], last $last"
}

set scan_flops 0
set outside    0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} {
    incr outside
    if {$outside <= 3} {
      lappend faults "[$inst getName] is in no chain"
    }
  }
}
if {$outside > 3} {
  lappend faults "[expr {$outside - 3}] more scan flops are in no chain"
}
verdict scan-chains [format "%d chains, %d of %d scan flops chained, %d to %d per chain, limit %d" $scan_chain_count \
  [dict size $chained] $scan_flops [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_chain_limit] \
  $faults

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------

# Read into a database of its own, beside the checked one: the scan netlist and the macros over the core.
set faults {}
if {[catch {
  set start [odb::dbDatabase_create]
  odb::read_db $start $floorplan_db
  set start_block [[$start getChip] getBlock]
} message]} {
  lappend faults "cannot read $floorplan_db: $message"
  verdict utilization "no floorplan database" $faults
  finish design_figures $checked_db
}
set start_core  [$start_block getCoreArea]
set core_area   [expr {double([$start_core dx]) * [$start_core dy]}]
set cell_area   0.0
set macro_area  0.0
set plain_flops 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set kind   [cell_kind $master]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$kind eq "macro"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$kind ni {fill tap}} {
    set cell_area [expr {$cell_area + $area}]
    if {$kind eq "flop" && [$master findMTerm SI] eq "NULL"} {
      incr plain_flops
    }
  }
}
if {$plain_flops} {
  lappend faults "$plain_flops flops of the floorplan netlist are not scan flops"
}
set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0.0}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
  lappend faults [format "starting utilization %.2f%%, target %.0f%% +- %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}
set dbu [$start_block getDefUnits]
verdict utilization [format "%.2f%% at the floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}]] $faults

finish design_figures $checked_db
