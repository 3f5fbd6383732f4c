# ---------------------------------------------------------------------------
# floorplan.tcl    Outline, bank tiles, pins, rows and taps
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $dont_use_cells
read_sdc_strict constraints/tegu_bin.func.sdc

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDefUnits]

# ---------------------------------------------------------------------------
# Outline from the scan netlist
# ---------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$database findMaster SDFH$drive$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen, so utilization follows the netlist and is judged against its target.
set core_width    $core_width_um
set core_height   $core_height_um
set die_width     [expr {$core_width + 2 * $core_margin_x_um}]
set die_height    [expr {$core_height + 2 * $core_margin_y_um}]
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x_um $core_margin_y_um [expr {$core_margin_x_um + $core_width}] \
                   [expr {$core_margin_y_um + $core_height}]]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# M2 follows the cell grid: six tracks 36 nm apart inside each 270 nm row and one on the row edge.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

source flow/tegu_bin/rules.tcl

# ---------------------------------------------------------------------------
# Bank tiles
# ---------------------------------------------------------------------------

# Column A holds banks 0 (north) and 2 (south), column B banks 1 and 3. In a tile the two macros face each other
# across the channel: the west one mirrored (MY) so that its pins, on the left edge of the master, face east.
set core         [$block getCoreArea]
set core_west    [expr {double([$core xMin]) / $dbu}]
set core_east    [expr {double([$core xMax]) / $dbu}]
set core_south   [expr {double([$core yMin]) / $dbu}]
set core_north   [expr {double([$core yMax]) / $dbu}]
set column_pitch 48.0

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
    error "macro [$inst getName] belongs to no bank"
  }
  if {[dict exists $macros $bank $master]} {
    error "bank $bank has two $master macros"
  }
  dict set macros $bank $master $inst
}
if {[lsort [dict keys $macros]] ne {0 1 2 3}} {
  error "expected banks 0 to 3, found [dict keys $macros]"
}

set macro_width  [expr {double([[[dict get $macros 0 fakeram_256x64] getMaster] getWidth]) / $dbu}]
set tile_width   [expr {2 * $macro_width + $bank_channel_um}]
set column_b     [expr {$core_east - $direct_strip_um - $tile_width}]
set column_a     [expr {$column_b - $column_pitch}]
puts [format "bank columns at x %.3f and %.3f um" $column_a $column_b]

foreach {bank column side} [list 0 $column_a north 2 $column_a south 1 $column_b north 3 $column_b south] {
  set west_master [expr {$side eq "north" ? "fakeram_256x64" : "fakeram_256x128"}]
  set east_master [expr {$side eq "north" ? "fakeram_256x128" : "fakeram_256x64"}]
  set west_x [expr {floor($column / 0.432) * 0.432}]
  set east_x [expr {$west_x + round(($macro_width + $bank_channel_um) / 0.432) * 0.432}]
  foreach {master x orientation} [list $west_master $west_x MY $east_master $east_x R0] {
    set inst   [dict get $macros $bank $master]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y      [expr {$side eq "north" ? $core_north - $height : $core_south}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "bank %d %-16s %-3s at %8.3f %8.3f" $bank $master $orientation $x $y]
  }
}

# ---------------------------------------------------------------------------
# Rows, halos and taps
# ---------------------------------------------------------------------------

# Rows are cut back around each macro, which is what keeps cells out of its halo.
foreach bank [dict keys $macros] {
  foreach inst [dict values [dict get $macros $bank]] {
    set halo [expr {round($macro_halo_um * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell -distance $tap_distance_um -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set edges [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    prim_*        { dict lappend edges west $name }
    direct_*      { dict lappend edges east $name }
    m_axi_*       { dict lappend edges north $name }
    s_axil_* - irq - clk - reg_clk - rst_n - reg_rst_n - scan_* { dict lappend edges south $name }
    default       { error "port $name has no edge" }
  }
}

# AXI4 pins sit over the list writer and the register slave's over the register file, west of the banks.
set north_span [format "%.3f-%.3f" [expr {$core_west + 20}] [expr {$column_a + 8}]]
set south_span [format "%.3f-%.3f" [expr {$core_west + 20}] [expr {$column_a + 8}]]
set_io_pin_constraint -pin_names [dict get $edges west]  -region left:*
set_io_pin_constraint -pin_names [dict get $edges east]  -region right:*
set_io_pin_constraint -pin_names [dict get $edges north] -region top:$north_span
set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:$south_span
place_pins -hor_layers $pin_layers_west_east -ver_layers $pin_layers_north_south -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

set scan_step swap
source flow/tegu_bin/scan.tcl

report_size floorplan
write_db $build_dir/2_floorplan.odb
