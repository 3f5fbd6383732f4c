# ---------------------------------------------------------------------------
# route.tcl    Global and detailed routing with repair
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
set_thread_count $thread_count
set route_step $::env(ROUTE_STEP)

read_libraries
read_db $build_dir/[expr {$route_step eq "global" ? "6_cts.odb" : "7_trunk.odb"}]
set_dont_use $dont_use_cells
read_repair_libraries
set ::clock_tree_built 1
read_sdc_strict constraints/tegu_bin.func.sdc
source flow/tegu_bin/flow_constraints.tcl
set_wire_parasitics
source flow/tegu_bin/rules.tcl

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------

if {$route_step eq "global"} {
  # With one flat adjustment the router filled M2 and M3 and left M7 almost empty (run r07: M7 0.9% used,
  # 19,353 markers in the first detailed-route pass). The lower layers, crowded by pin access, are held back
  # harder, and the resistance-aware mode moves long nets up to M6 and M7.
  foreach {layer adjustment} {M2 0.50 M3 0.45 M4 0.30 M5 0.20 M6 0.15 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # -------------------------------------------------------------------------
  # Clock trunk tracks
  # -------------------------------------------------------------------------

  # The clock stage routed the trunk nets on M5 and M6 alone, ahead of every signal net, and left their
  # guides in the database, because this router gives its clock layers only to nets without a register
  # or clock gate pin. Those guides replace the router's own for these nets before the database is
  # written. Region adjustments along the trunks are not used: each took a fixed 4 to 8 tracks from its
  # cell whatever the value given, and the route still had overflow after 196 iterations.
  set block [ord::get_db_block]
  set trunk_guides {}
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    dict set trunk_guides [$net getName] pins [llength [$net getITerms]]
    dict set trunk_guides [$net getName] guides [lmap guide $guides {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
    }]
  }
  if {![dict size $trunk_guides]} {
    error "6_cts.odb holds no trunk guides"
  }
  puts "grt trunks: guides of [dict size $trunk_guides] nets from the clock stage"

  pin_access
  global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $build_dir/grt.congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_corners grt_first

  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/grt.repair_design.congestion.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin_ps -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/grt.repair_timing.congestion.rpt

  repair_antennas -ratio_margin 30
  check_antennas -report_file $build_dir/grt.antenna.rpt
  check_placement -verbose

  # Trunk guides of the clock stage
  dict for {name entry} $trunk_guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != [dict get $entry pins]} {
      error "trunk net $name changed after the clock stage"
    }
    $net clearGuides
    foreach guide [dict get $entry guides] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested terminal jumper
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsConnectedToTerm $terminal
      $restored setIsJumper $jumper
    }
  }
  puts "grt trunks: guides of [dict size $trunk_guides] nets restored"

  estimate_parasitics -global_routing
  report_corners grt
  report_size grt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/grt.paths.rpt
  report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $build_dir/grt.hold.rpt
  check_constrained
  check_supplies
  write_db $build_dir/7_grt.odb
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

if {$route_step eq "detail"} {
  if {![grt::have_routes]} {
    error "no global routes in 7_trunk.odb"
  }

  # The signal nets are routed around the fixed trunk wires, which must come out unchanged.
  set trunk_nets [trunk_nets]
  set trunk_pins [lmap net $trunk_nets {llength [$net getITerms]}]
  set route_options [list -output_drc $build_dir/drt.drc.rpt -droute_end_iter 64 -or_seed 42 \
    -drc_report_iter_step 8 -verbose 1]
  detailed_route {*}$route_options

  if {[repair_antennas -ratio_margin 30]} {
    if {[lmap net $trunk_nets {llength [$net getITerms]}] ne $trunk_pins} {
      error "antenna repair added diodes to clock trunk nets"
    }
    detailed_route {*}$route_options
  }
  check_antennas -report_file $build_dir/drt.antenna.rpt
  if {![design_is_routed]} {
    error "unrouted nets after detailed route"
  }
  write_db $build_dir/8_drt_unfilled.odb
  trunk_write_wires $trunk_nets $build_dir/8_drt.wires
  if {[llength [set differ [trunk_wire_differences $build_dir/7_trunk.wires $build_dir/8_drt.wires]]]} {
    error "the detailed route changed the fixed wires of [llength $differ] trunk nets (7_trunk.wires,\
      8_drt.wires): [lrange $differ 0 9]"
  }
  puts "drt trunks: wires of [llength $trunk_nets] trunk nets unchanged"

  filler_placement [fill_masters]
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing
  report_corners drt
  report_size drt
  check_supplies
  write_db $build_dir/8_drt.odb
}
