# ---------------------------------------------------------------------------
# final.tcl    Route check of the ECO's routed database, and the final views
# ---------------------------------------------------------------------------
#
# FINAL_STEP=route  The detailed router runs once more, in a session of its own, over the ECO stage's
#                   routed database (9_eco.odb), and writes 10_recheck.odb.
# FINAL_STEP=views  Extraction of both corners, the final timing reports, and final.odb, final.def and
#                   final.v from 10_recheck.odb.
#
# Why: the ECO stage's route of release build r16 ended with 0 violations by the router's own count, yet
# sign-off found an M4 corner spacing (0.038 um against 0.040) between a min-area patch of a signal net
# and the fixed via pad of a trunk net. Why the router did not count it was not found. A router session
# started on a routed database begins with a pass over every region of the die, which checks the wires
# as they stand and routes again where it finds a marker (run r19, on r16's final database with one
# net's wire removed: 8 markers in that first pass). This stage makes that pass part of the flow: its
# first count says what the ECO's route left behind, and the stage stops unless the router ends at 0
# violations with every trunk wire unchanged. It is the router's own check, not sign-off's; sign-off
# judges the result as before.

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
source flow/lib/views.tcl
set_thread_count $thread_count
set final_step $::env(FINAL_STEP)
set step_start [clock milliseconds]

# The NETS section of a DEF file as a dictionary of net name to its statement
proc def_nets {file} {
  set channel [open $file]
  set nets [dict create]
  set inside 0
  set name ""
  set text ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> next]} {
      if {$name ne ""} {
        dict set nets $name $text
      }
      set name $next
      set text ""
    }
    append text $line \n
  }
  if {$name ne ""} {
    dict set nets $name $text
  }
  close $channel
  if {!$inside} {
    error "$file has no NETS section"
  }
  return $nets
}

# ---------------------------------------------------------------------------
# Route check
# ---------------------------------------------------------------------------

if {$final_step eq "route"} {
  foreach view {10_recheck.odb 10_recheck.def recheck.drc.rpt recheck.wires recheck_before.wires} {
    file delete -force $build_dir/$view
  }
  foreach report [glob -nocomplain $build_dir/recheck.drc.rpt-*] {
    file delete -force $report
  }
  read_db $build_dir/9_eco.odb
  if {![design_is_routed]} {
    error "unrouted nets in 9_eco.odb"
  }
  set trunk_nets [trunk_nets]
  trunk_write_wires $trunk_nets $build_dir/recheck_before.wires

  # The same options as the routing and ECO stages; the first pass's marker count is read from the log.
  set route_log $build_dir/recheck.drt.log
  set route_options [list -output_drc $build_dir/recheck.drc.rpt -droute_end_iter 64 -or_seed 42 -drc_report_iter_step 1 \
    -verbose 1]
  if {[catch {tee -file $route_log [list detailed_route {*}$route_options]} message]} {
    error "route check: detailed route failed: $message"
  }
  set channel [open $route_log]
  set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} [read $channel]] {set count}]
  close $channel
  if {![llength $counts]} {
    error "route check: no violation count in $route_log"
  }
  set channel [open $build_dir/recheck.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel

  if {![design_is_routed]} {
    error "route check: unrouted nets after the route"
  }
  trunk_write_wires $trunk_nets $build_dir/recheck.wires
  if {[llength [set differ [trunk_wire_differences $build_dir/recheck_before.wires $build_dir/recheck.wires]]]} {
    error "route check: the route changed the fixed wires of [llength $differ] trunk nets\
      (recheck_before.wires, recheck.wires): [lrange $differ 0 9]"
  }
  write_db  $build_dir/10_recheck.odb
  write_def $build_dir/10_recheck.def

  # Nets whose DEF statement differs from the ECO stage's
  set before [def_nets $build_dir/9_eco.def]
  set after  [def_nets $build_dir/10_recheck.def]
  set changed {}
  dict for {name text} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $text} {
      lappend changed $name
    }
  }
  if {[dict size $before] != [dict size $after]} {
    error "route check: [dict size $before] nets before the route, [dict size $after] after"
  }

  puts "recheck: first pass over the ECO's routed database: [lindex $counts 0] violations"
  puts "recheck: violations by pass: [join $counts { }]"
  puts "recheck: [llength $changed] nets with other wires than the ECO's: [lrange [lsort $changed] 0 19]"
  puts "recheck: wires of [llength $trunk_nets] trunk nets unchanged by the route"
  puts [format "recheck: %d violations at the end, %.1f min, peak %.1f GB at %d threads" $markers \
    [expr {([clock milliseconds] - $step_start) / 60000.0}] [session_peak_gb] $thread_count]
  if {$markers} {
    error "route check: $markers violations after the route (recheck.drc.rpt)"
  }
}

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

if {$final_step eq "views"} {
  # A failed run must leave no final view behind.
  foreach view {final.odb final.def final.v} {
    file delete -force $build_dir/$view
  }
  read_libraries
  read_db $build_dir/10_recheck.odb
  set_dont_use $dont_use_cells
  read_repair_libraries
  set ::clock_tree_built 1

  # As in the ECO stage: the SPEF before the SDC, then the flow's constraints
  extract_corners $build_dir/10_recheck.odb final
  read_sdc_strict constraints/tegu_bin.func.sdc
  source flow/tegu_bin/flow_constraints.tcl
  set_wire_parasitics
  source flow/tegu_bin/rules.tcl

  # Back to the functional mode as signed off, with scan enable held low
  set_case_analysis 0 [get_ports scan_en]
  report_corners final
  report_electrical final
  report_size final
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
    > $build_dir/final.setup_slow.rpt
  report_checks -path_delay max -group_path_count 5 -digits 1 -corner fast > $build_dir/final.setup_fast.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow > $build_dir/final.hold_slow.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $build_dir/final.hold_fast.rpt
  check_supplies

  set physical_only {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
        lappend physical_only [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build_dir/final_views.v
  write_def $build_dir/final_views.def
  file copy -force $build_dir/10_recheck.odb $build_dir/final_views.odb
  foreach view {odb def v} {
    file rename -force $build_dir/final_views.$view $build_dir/final.$view
  }
  puts [format "final: views written, %.1f min" [expr {([clock milliseconds] - $step_start) / 60000.0}]]
}
