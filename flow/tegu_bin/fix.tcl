# ---------------------------------------------------------------------------
# fix.tcl    Listed nets routed again, and flavour swaps for slew misses, on the routed block
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
set_thread_count $thread_count

foreach view {final.odb final.def final.v} {
  file delete -force $build_dir/$view
}

read_libraries
read_db $build_dir/9_eco.odb
read_repair_libraries
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Nets routed again
# ---------------------------------------------------------------------------

# Each net listed here is routed again alone, from its guides, with every other wire kept. The router ends
# the ECO stage's route at 0 violations by its own count, where sign-off's routing check, which runs the
# router's checker afresh, finds a corner spacing on M4 between a min-area patch of this gated clock net
# and the pad of a V4 via on the fixed trunk wire of clknet_leaf_132_clk (33 nm against 40 nm). Routed
# again, the net takes another path. The list holds nets of the layout that this flow builds, and the
# stage stops if one is missing.
set route_again {
  {u_list_writer.u_port.g_address\[11\].entry_clock_clone4}
}

# Markers of the router's checker that name NET, in a box 5 um larger than the net's pins all round.
# The checker also reports markers of other nets at the box's edges; those are not counted.
proc net_markers {net file} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
  }
  set margin [expr {5 * [[ord::get_db_block] getDefUnits]}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  drt::check_drc -box [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]] -output_file $file
  set channel [open $file]
  set report [read $channel]
  close $channel
  set name [string map {\\ {}} [$net getName]]
  set count 0
  foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    if {[lsearch -exact [string map {\\ {}} $sources] net:$name] >= 0} {
      incr count
    }
  }
  return $count
}

set trunk [trunk_nets]
trunk_write_wires $trunk $build_dir/fix.before.wires
set again {}
foreach name $route_again {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
    error "fix: net $name to route again is not in 9_eco.odb, or has no wire or no guides"
  }
  puts "fix: $name, [net_markers $net $build_dir/fix.markers_before.rpt] markers of its own before the route"
  lappend again $net
}
if {[llength $again]} {
  foreach net $again {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $build_dir/fix.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  set channel [open $build_dir/fix.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers || ![design_is_routed]} {
    error "fix: $markers violations, or unrouted nets, after the route"
  }
  trunk_write_wires $trunk $build_dir/fix.after.wires
  if {[llength [set differ [trunk_wire_differences $build_dir/fix.before.wires $build_dir/fix.after.wires]]]} {
    error "fix: the route changed the fixed wires of [llength $differ] trunk nets: [lrange $differ 0 9]"
  }
  foreach net $again {
    if {[set left [net_markers $net $build_dir/fix.markers_after.rpt]]} {
      error "fix: [$net getName] has $left markers of its own after the route ($build_dir/fix.markers_after.rpt)"
    }
    puts "fix: [$net getName] routed again, 0 markers of its own"
  }
  puts "fix: [llength $again] nets routed again, 0 violations, wires of [llength $trunk] trunk nets unchanged"
}
write_db $build_dir/fix_route.odb

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# One session a corner, both at once, as in the ECO stage
set jobs {}
foreach corner $corner_names {
  set code [dict get $corner_code $corner]
  set spef $build_dir/fix.$code.spef
  set log  $build_dir/fix.extract.$code.log
  set ::env(EXTRACT_DB)    $build_dir/fix_route.odb
  set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
  set ::env(EXTRACT_SPEF)  $spef
  set ::env(EXTRACT_MODEL) 0
  set ::env(THREADS)       1
  file delete -force $spef
  lappend jobs [open "|openroad -exit -no_init flow/lib/extract.tcl >& $log" w] $corner $spef $log
}
foreach {job corner spef log} $jobs {
  if {[catch {close $job} message]} {
    error "extraction of the $corner corner failed ($log): $message"
  }
}
foreach {job corner spef log} $jobs {
  read_spef -corner $corner $spef
}

# The SPEF is read before the SDC, since the port delays take their reference register from the
# clock arrivals at read time.
set ::clock_tree_built 1
read_sdc_strict constraints/tegu_bin.func.sdc
report_corners fix_before

proc slew_pins {} {
  tee -variable report -quiet {report_check_types -max_slew -violators -digits 3}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc corner_slacks {} {
  global corner_names
  return [lmap corner $corner_names {
    list [sta::worst_slack_scene $corner max] [sta::worst_slack_scene $corner min]}]
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# A net that the routes leave a few ps over the slew limit is driven harder by the SLVT flavour of its
# driver. The flavours share footprint and pins, so no wire changes and the extraction stays valid.
# Run r29 left two such nets, each a single-drive scan flop's output with a 95 um run to an inverter.
set before_slacks [corner_slacks]
set pins [slew_pins]
set swapped {}
foreach pin_name $pins {
  set net        [get_nets -of_objects [get_pins $pin_name]]
  set driver_pin [get_pins -of_objects $net -filter "direction == output"]
  set driver     [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
  if {[dict exists $swapped [$driver getName]]} {
    continue
  }
  set master [[$driver getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]]
  if {$faster eq "NULL" || [$faster getName] eq $master} {
    puts "fix: $pin_name, driver [$driver getName] ($master) has no faster flavour"
    continue
  }
  $driver swapMaster $faster
  dict set swapped [$driver getName] [list $master [$faster getName]]
  puts "fix: $pin_name over the slew limit, driver [$driver getName] from $master to [$faster getName]"
}

# A swap that would leave a corner with a new miss, or a worse one, is not kept.
set after_slacks [corner_slacks]
foreach before [concat {*}$before_slacks] after [concat {*}$after_slacks] {
  if {$after < 0 && $after < $before} {
    error "fix: the swaps leave slacks $after_slacks against $before_slacks"
  }
}
puts "fix: [dict size $swapped] drivers swapped, [llength [slew_pins]] slew misses left"

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# Back to the functional mode as signed off, with scan enable held low
set_case_analysis 0 [get_ports scan_en]
report_corners final
set line [format "%-12s slew %5d  cap %5d" final [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $line
set channel [open $build_dir/final.electrical.rpt w]
puts $channel $line
close $channel
report_size final
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $build_dir/final.setup_slow.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 -corner fast > $build_dir/final.setup_fast.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $build_dir/final.hold_slow.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $build_dir/final.hold_fast.rpt

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_db  $build_dir/fix.odb
write_def $build_dir/fix.def
write_verilog -remove_cells $physical_only $build_dir/fix.v
foreach view {odb def v} {
  file rename -force $build_dir/fix.$view $build_dir/final.$view
}
