# ---------------------------------------------------------------------------
# chain_mixed_clocks.tcl    Damage: a reg_clk flop spliced into chain 0
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

proc relink {inst net} {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

set core_chain     [dict get [trace_chain 0] flops]
set register_chain [dict get [trace_chain $scan_reg_chain] flops]
set moved    [lindex $register_chain 50]
set before   [lindex $core_chain 99]
set after    [lindex $core_chain 100]

# Out of the register chain, then between two core flops
relink [lindex $register_chain 51] [output_net [lindex $register_chain 49]]
relink $moved [output_net $before]
relink $after [output_net $moved]
puts "moved [$moved getName] from chain $scan_reg_chain to chain 0 after [$before getName]"
puts "expect scan-chains"
write_db $::env(FAULT_DB)
