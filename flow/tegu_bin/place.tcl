# ---------------------------------------------------------------------------
# place.tcl    Placement, scan stitching and timing repair
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count
set place_step $::env(PLACE_STEP)

read_libraries
read_db $build_dir/[expr {$place_step eq "global" ? "3_pdn.odb" : "4_gpl.odb"}]
set_dont_use $dont_use_cells
read_sdc_strict constraints/tegu_bin.func.sdc
set_wire_parasitics
source flow/tegu_bin/rules.tcl

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

if {$place_step eq "global"} {
  global_placement -timing_driven -routability_driven -density $place_density -skip_io

  set scan_step stitch
  source flow/tegu_bin/scan.tcl

  estimate_parasitics -placement
  report_corners gpl
  report_size gpl
  check_constrained
  check_macros
  check_supplies 0
  write_db $build_dir/4_gpl.odb
}

# ---------------------------------------------------------------------------
# Repair and detailed placement
# ---------------------------------------------------------------------------

if {$place_step eq "detail"} {
  # Every port that switches gets a buffer at its pin, scan enable included, so its case value is lifted.
  source flow/tegu_bin/flow_constraints.tcl
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
  detailed_placement

  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  report_corners repair_design

  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin_ps -skip_buffer_removal
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  estimate_parasitics -placement
  report_corners place
  report_size place
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build_dir/place.paths.rpt
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $build_dir/place.hold.rpt
  check_constrained
  check_macros
  check_supplies
  write_db $build_dir/5_place.odb
}
