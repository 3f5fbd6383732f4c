# ---------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed block and final views
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
set_thread_count $thread_count

# A failed run must leave no final view behind.
foreach view {final.odb final.def final.v} {
  file delete -force $build_dir/$view
}

read_libraries
read_db $build_dir/8_drt.odb
set_dont_use $dont_use_cells
read_repair_libraries
set ::clock_tree_built 1

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc log_step {name} {
  global step_start
  set now [clock milliseconds]
  set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
  puts [format "eco step %-18s %7.1f min  peak %5.1f GB" $name [expr {($now - $step_start) / 60000.0}] \
    [expr {$peak / 1048576.0}]]
  set step_start $now
}
set step_start [clock milliseconds]

# Each corner is extracted from the written database in a session of its own, both at once, and read back.
proc extract_corners {database stage} {
  global build_dir corner_names corner_code platform_dir
  set jobs {}
  foreach corner $corner_names {
    set code [dict get $corner_code $corner]
    set spef $build_dir/$stage.$code.spef
    set log  $build_dir/$stage.extract.$code.log
    set ::env(EXTRACT_DB)    $database
    set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
    set ::env(EXTRACT_SPEF)  $spef
    set ::env(THREADS)       1
    # The kit's rule file holds a single model, which serves the slow and the fast corner alike.
    set ::env(EXTRACT_MODEL) 0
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

  # Unread inputs and the tree's dummy loads drive nothing and carry no parasitics.
  set block [ord::get_db_block]
  tee -variable annotation -quiet "report_parasitic_annotation -report_unannotated"
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
      lappend missing $name
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    error "$stage: [llength $missing] loaded nets without extracted parasitics"
  }
}

proc report_electrical {stage} {
  global build_dir
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  set line [format "%-12s slew %5d  cap %5d" $stage $slew $cap]
  puts $line
  set channel [open $build_dir/$stage.electrical.rpt w]
  puts $channel $line
  close $channel
  return [expr {$slew + $cap}]
}

# Pins of each signal net with their cell, master, place and orientation
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[join [$inst getLocation] ,][$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# New cells by the repair that made them, hold buffers by the pin their chain ends on
proc report_new_cells {round masters} {
  set block [ord::get_db_block]
  set counts [dict create resized 0 removed 0]
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict incr counts removed
    } elseif {[[$inst getMaster] getName] ne $master} {
      dict incr counts resized
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
      continue
    }
    if {![regexp {^hold} $name]} {
      if {![regexp {^[a-z_]+} $name kind]} {
        set kind other
      }
      dict incr counts $kind
      continue
    }
    set kind hold_functional
    set chain [list $inst]
    while {[llength $chain]} {
      set chain [lassign $chain buffer]
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^hold} [$load getName]]} {
          lappend chain $load
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          set kind hold_scan
        }
      }
    }
    dict incr counts $kind
  }
  dict for {kind count} $counts {
    puts [format "eco round %d cells %-16s %5d" $round $kind $count]
  }
}

proc write_views {} {
  global build_dir
  write_db  $build_dir/eco.odb
  write_def $build_dir/eco.def
}

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------

# The SPEF is read before the SDC, since the port delays take their reference register from the
# clock arrivals at read time.
extract_corners $build_dir/8_drt.odb eco_before
read_sdc_strict constraints/tegu_bin.func.sdc
report_corners eco_before
report_electrical eco_before
log_step extraction

source flow/tegu_bin/flow_constraints.tcl
set_wire_parasitics
source flow/tegu_bin/rules.tcl
report_corners eco_flow
set spef_stage eco_before

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# Each round routes every net again (see below), which takes about as long as the routing stage, so the
# stage makes one round. Routing every net moves the slack of paths that the repair did not touch: in
# run r11 the worst setup slack at SS went from 9.5 ps after the repair to 7.3 ps on the new extraction.
# Two builds of the same commit also ended 4.2 ps apart in setup at SS (+8.6 and +4.4 ps) and 1.9 ps
# apart in hold at FF (+8.0 and +6.1 ps) after repairs to 10 ps, so the margins carry that spread on top.
set eco_rounds       1
set eco_setup_margin 15
set eco_hold_margin  12
set eco_slew_margin  5

proc corner_slacks {} {
  global corner_names
  return [lmap corner $corner_names {
    list [sta::worst_slack_scene $corner max] [sta::worst_slack_scene $corner min]}]
}

proc timing_misses {} {
  global corner_names
  set misses 0
  foreach corner $corner_names {
    if {[sta::worst_slack_scene $corner max] < 0 || [sta::worst_slack_scene $corner min] < 0} {
      incr misses
    }
  }
  return [expr {$misses + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set round 0
while {[timing_misses] && $round < $eco_rounds} {
  incr round
  remove_fillers

  # Nets that the repairs change must be estimated again from their placement. Without an estimate source
  # the repairs kept the extracted parasitics of a net whose loads they had moved: in run r11, repair_design
  # left flush's output net one SI pin but its 24 fF of extracted wire, so hold repair saw 36 ps of slack on
  # that path, which missed by 2.6 ps at FF once routed. Placement estimates set the source, and the
  # extracted parasitics are read again over them; the slack must then equal the extracted slack.
  set extracted_slacks [corner_slacks]
  estimate_parasitics -placement
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/$spef_stage.[dict get $corner_code $corner].spef
  }
  foreach extracted [concat {*}$extracted_slacks] again [concat {*}[corner_slacks]] {
    if {abs($extracted - $again) > 1e-13} {
      error "slack after the extracted parasitics were read again ([concat {*}[corner_slacks]]) is not the\
        extracted slack ($extracted_slacks)"
    }
  }
  report_corners eco_repair_view_$round

  set before [net_signatures]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
  log_step repair_$round

  # Only new and resized cells move. New cells keep one site free on each side: in run r10 the detailed
  # route stopped twice with DRT-1231 (no access point) at SE and SI pins of untouched flops beside new
  # hold buffers, and each stop costs the route's passes up to it.
  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $masters $name]} {
      lappend added [sta::find_instance $name]
    }
  }
  if {[llength $added]} {
    set_placement_padding -instances $added -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_new_cells $round $masters
  log_step place_$round

  set after [net_signatures]
  set trunk [dict create]
  foreach net [trunk_nets] {
    dict set trunk [$net getName] $net
  }
  set changed 0
  set changed_trunks {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {[dict exists $trunk $name]} {
        lappend changed_trunks $name
      }
      incr changed
    }
  }
  puts "eco round $round: $changed nets to route again, [llength $changed_trunks] of them clock trunk nets"
  # Congestion is let through to the detailed route, which is the judge (0 violations or the stage fails);
  # the global overflow is written to the log, and any overflow is a miss of the stage.
  tee -variable grt_report "global_route -end_incremental -allow_congestion -verbose"
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $grt_report -> \
        overflow_h overflow_v overflow]} {
    error "no congestion report from the ECO global route"
  }
  puts "eco round $round global route overflow $overflow (H $overflow_h, V $overflow_v)"
  log_step global_route_$round

  # Every net is routed again from its guides. Routing only the changed nets stopped with DRT-1231 (a pin
  # without access point) at SE and SI pins of flops in both rounds of run r10 and in run r11, and in r11
  # the route run again in the same session after that stop ended with 299 violations, so that make wrote
  # no final.odb. The routing stage, which starts from guides alone, has not met DRT-1231.
  # Trunk nets keep their fixed wires. One that the repairs changed is routed again by the trunk stage's
  # own step, in a session of its own on a copy of this database, and its new wires are fixed here.
  set trunk_wires $build_dir/7_trunk.wires
  if {[llength $changed_trunks]} {
    write_db $build_dir/eco_trunk_in.odb
    set ::env(TRUNK_STEP) route
    set ::env(TRUNK_DB)   $build_dir/eco_trunk_in.odb
    set ::env(TRUNK_OUT)  $build_dir/eco_trunk
    if {[catch {exec openroad -exit -no_init flow/tegu_bin/trunk.tcl >& $build_dir/eco_trunk.log} message]} {
      error "trunk route of [join $changed_trunks {, }] failed ($build_dir/eco_trunk.log): $message"
    }
    set trunk_wires $build_dir/eco_trunk.wires
    puts "eco round $round: trunk nets routed again, [llength [trunk_read_wires $trunk_wires]] trunk wires fixed"
  }

  set route_log $build_dir/eco.drt.log
  set route_options [list -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
  proc destroy_signal_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL" && ![trunk_wire_fixed $wire]} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    return $destroyed
  }
  puts "eco round $round: wires of [destroy_signal_wires] nets destroyed, every net but the fixed trunks routed\
    from its guides"
  if {[catch {tee -file $route_log [list detailed_route {*}$route_options]} message]} {
    error "ECO detailed route failed: $message"
  }
  set trunk_pins [lmap name [dict keys $trunk] {llength [[dict get $trunk $name] getITerms]}]
  if {[repair_antennas -ratio_margin 30]} {
    if {[lmap name [dict keys $trunk] {llength [[dict get $trunk $name] getITerms]}] ne $trunk_pins} {
      error "antenna repair added diodes to clock trunk nets"
    }
    detailed_route {*}$route_options
  }
  check_antennas -report_file $build_dir/eco.antenna.rpt
  trunk_write_wires [dict values $trunk] $build_dir/eco.wires
  if {[llength [set differ [trunk_wire_differences $trunk_wires $build_dir/eco.wires]]]} {
    error "the ECO route changed the fixed wires of [llength $differ] trunk nets ($trunk_wires, eco.wires): [lrange $differ 0 9]"
  }
  puts "eco round $round: wires of [dict size $trunk] trunk nets unchanged by the route"
  if {![design_is_routed]} {
    error "unrouted nets after the ECO route"
  }
  set channel [open $build_dir/eco.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} {
    error "$markers violations after the ECO route"
  }
  log_step detailed_route_$round

  filler_placement [fill_masters]
  global_connect
  check_placement -verbose
  write_views
  extract_corners $build_dir/eco.odb eco_round$round
  set spef_stage eco_round$round
  report_corners eco_round$round
  report_electrical eco_round$round
  log_step extraction_$round
}
if {!$round} {
  puts "eco: nothing to repair"
  write_views
} elseif {[timing_misses]} {
  puts "eco: misses left after $round rounds"
}

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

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
write_verilog -remove_cells $physical_only $build_dir/eco.v
foreach view {odb def v} {
  file rename -force $build_dir/eco.$view $build_dir/final.$view
}
