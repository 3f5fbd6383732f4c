# ---------------------------------------------------------------------------
# tegu_bin.shift.sdc    Scan shift mode constraints, ps and fF
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan enable has no case value here. It is timed as an input of the core clock, so its tree to every scan
# flop and clock gate must settle within the shift cycle, capture and shift paths alike.

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*]
                                 s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready
                                 scan_in[19]}]
set register_outputs [get_ports {irq s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                                 s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] scan_out[19]}]
set core_inputs  [get_ports -filter "direction == input" {prim_* direct_* m_axi_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2]
                  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports -filter "direction == output" {prim_* direct_* m_axi_* scan_out[0] scan_out[1] scan_out[2]
                  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                  scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

# Core clock ports
set_input_delay  {*}$core_outside -min 0 $core_inputs
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 4000 $core_outputs

# Register clock ports
set_input_delay  {*}$register_outside -min 0 $register_inputs
set_input_delay  {*}$register_outside -max 4000 $register_inputs
set_output_delay {*}$register_outside -min 0 $register_outputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
