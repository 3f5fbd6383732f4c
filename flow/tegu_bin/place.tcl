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
  source flow/tegu_bin/flow_constraints.tcl

  # Constant outputs
  # Synthesis ties them through one tie cell and gives each port its own buffer (hilomap -singleton, then
  # insbuf). buffer_ports leaves such ports alone, and global placement put the buffers beside the tie
  # cell: in run r11 those of direct_data[46] and [94] stood 200 um from their pins and broke the slew
  # limit at SS. Each such buffer gets a tie cell of its own, and both move to the port's pin.
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set tie   ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie     [$iterm getInst]
        set tie_pin [[$iterm getMTerm] getName]
      }
    }
    if {$tie eq ""} {
      continue
    }

    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ stem
    set new_tie [odb::dbInst_create $block [$tie getMaster] tie_$stem]
    set new_net [odb::dbNet_create $block tie_${stem}_net]
    $input disconnect
    $input connect $new_net
    [$new_tie findITerm $tie_pin] connect $new_net

    set pin [$bterm getBBox]
    foreach inst [list $buffer $new_tie] {
      set master [$inst getMaster]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr moved

    set old_net [[$tie findITerm $tie_pin] getNet]
    if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  puts "constant outputs: $moved buffers moved to their pins, each with its own tie cell"

  # Port buffers
  # Every port that switches gets a buffer at its pin, scan enable included, so its case value is lifted.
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
