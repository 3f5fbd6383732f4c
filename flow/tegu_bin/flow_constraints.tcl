# ---------------------------------------------------------------------------
# flow_constraints.tcl    Flow-only additions to the functional constraints
# ---------------------------------------------------------------------------

# Scan enable is left free in the flow, so that hold repair also sees the shift paths into SI. It is a
# constant in both signed-off modes, so its setup is not repaired.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
