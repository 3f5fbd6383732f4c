# ---------------------------------------------------------------------------
# chain_too_long.tcl    Damage: chain 1 joined onto the end of chain 0
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

set first [lindex [dict get [trace_chain 1] flops] 0]
set last  [lindex [dict get [trace_chain 0] flops] end]
set scan_input [$first findITerm SI]
$scan_input disconnect
$scan_input connect [output_net $last]
puts "joined chain 1 at [$first getName] onto chain 0 after [$last getName]"
puts "expect scan-chains"
write_db $::env(FAULT_DB)
