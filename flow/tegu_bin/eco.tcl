# ---------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed block and final views
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count

read_libraries
read_db $build_dir/8_drt.odb
set_dont_use $dont_use_cells
read_repair_libraries
set ::clock_tree_built 1
read_sdc_strict constraints/tegu_bin.func.sdc
source flow/tegu_bin/flow_constraints.tcl
set_wire_parasitics
source flow/tegu_bin/rules.tcl

set block [ord::get_db_block]
set rc_rules $platform_dir/rcx_patterns.rules

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# extract_parasitics drops the router's patches from the database, so every view of the layout is
# written before it: here for the routed database as it stands, again below after a repair round.
proc write_layout_views {} {
  global build_dir
  write_db  $build_dir/final.odb
  write_def $build_dir/final.def
}
write_layout_views

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
report_corners eco_before
set setup_slack [sta::worst_slack_scene slow max]
set hold_slack  [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

# Only new and resized cells move; every net whose pins changed is routed again.
if {$setup_slack < 0 || $hold_slack < 0} {
  set before [net_signatures]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin_ps

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after [net_signatures]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets after the ECO route"
  }

  filler_placement [fill_masters]
  global_connect
  check_placement -verbose
  write_layout_views
  extract_parasitics -ext_model_file $rc_rules
} else {
  puts "eco: nothing to repair"
}

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

report_corners final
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
write_verilog -remove_cells $physical_only $build_dir/final.v
