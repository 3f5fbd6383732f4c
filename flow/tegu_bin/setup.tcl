# ---------------------------------------------------------------------------
# setup.tcl    Tegu-BIN flow settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design        tegu_bin
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tegu_bin"}]
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Flavours in order of preference; the first gives the flops.
set vt_flavors    {LVT RVT}
set vt_suffix     [dict create LVT L RVT R SLVT SL]

set corner_names  {slow fast}
set corner_code   [dict create slow SS fast FF]

set macro_masters {fakeram_256x64 fakeram_256x128}

proc liberty_files {corner {flavors ""}} {
  global lib_dir vt_flavors corner_code
  set code [dict get $corner_code $corner]
  set files {}
  if {$flavors eq ""} {
    set flavors $vt_flavors
  }
  foreach vt $flavors {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

# The SRAMs have a typical view only, used at both corners.
set macro_liberty {}
set macro_lef     {}
foreach master $macro_masters {
  lappend macro_liberty $lib_dir/$master.lib
  lappend macro_lef     $lef_dir/$master.lef
}

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lef      {}
foreach vt $vt_flavors {
  lappend cell_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

set primary_suffix [dict get $vt_suffix [lindex $vt_flavors 0]]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set clock_period_ps  1250

# The fast RVT view of XOR, XNOR and the half adder has other arcs than the slow one, so those cells are
# taken from LVT only. Fractional drives are barred to ease routing.
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
                      XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R}
set flop_master      DFFHQNx1_ASAP7_75t_$primary_suffix
set tie_high         [list TIEHIx1_ASAP7_75t_$primary_suffix H]
set tie_low          [list TIELOx1_ASAP7_75t_$primary_suffix L]
set abc_driver       BUFx2_ASAP7_75t_$primary_suffix
set abc_load_ff      3.9

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set target_utilization  0.52
set utilization_margin  0.01
set aspect_ratio        1.2
# The core's west edge sits on the 64 nm M7 grid, so that the grid's M7 straps can be centred on tracks.
set core_margin_x_um    1.728

# Outline frozen at RTL freeze: die 214.272 x 181.440 um, sized from the first scan netlist at 52%.
set core_width_um       210.816
set core_height_um      177.120
set core_margin_y_um    2.16
set site_name           asap7sc7p5t
set tap_master          TAPCELL_ASAP7_75t_$primary_suffix
set tap_distance_um     25
set macro_halo_um       2.0
set bank_channel_um     14.0
set direct_strip_um     13.0
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5}

# ---------------------------------------------------------------------------
# Routing layers and rules
# ---------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M5-M6
set top_signal_layer    M7
set reserved_layer      M7
set reserved_period     4

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set power_net   VDD
set ground_net  VSS

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

# From the clock trees on, timing repair may also swap cells to SLVT (at most 25% of instances).
set repair_flavors      {SLVT}
set repair_dont_use     {*x1p*_ASAP7* *xp*_ASAP7* XOR2*_ASAP7_75t_SL XNOR2*_ASAP7_75t_SL HAxp5_ASAP7_75t_SL}

set place_density       0.62

# Margins over the global-route and placement estimates, from run r07: of the 200 worst endpoints at the
# slow corner, extraction took setup slack down by 10.6 ps on average and by 22 ps at the tenth percentile,
# and hold slack by 8.8 ps at the tenth percentile. What remains is left to the ECO stage.
set setup_margin_ps     20
set hold_margin_ps      10
set repair_buffer_cell  BUFx2_ASAP7_75t_$primary_suffix

# Port buffers stay in place through every repair, which therefore runs without buffer removal.
set port_buffer_cell    BUFx4_ASAP7_75t_$primary_suffix

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chain_count    20
set scan_chain_limit    1000
set scan_reg_chain      19
set scan_avoid_last     {*reset_meta*}
