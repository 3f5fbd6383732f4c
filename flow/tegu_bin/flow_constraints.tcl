# ---------------------------------------------------------------------------
# flow_constraints.tcl    Flow-only additions to the functional constraints
# ---------------------------------------------------------------------------

# Scan enable is left free in the flow, so that hold repair also sees the shift paths into SI and SE.
# Its setup is timed as in the shift mode, whose 10,000 ps cycle less its 4,000 ps input delay leaves
# 6,000 ps. Against the functional 1,250 ps cycle that is an input delay of -4,750 ps, so hold repair on
# the scan enable tree stops where the shift-mode setup would fail.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max -4750 [get_ports scan_en]
