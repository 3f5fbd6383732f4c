#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_flush_enable.py    Damage: chain 7 flop 400 without scan enable
# ---------------------------------------------------------------------------

import damage
import scan_flush

# The chain still traces, so only the simulation can see that this flop captures D while shifting.
arguments = damage.options("scan_flush_enable")
netlist = damage.gate_sim.Netlist(arguments.netlist)
flop = scan_flush.trace_chains(netlist)[7]["flops"][400]
print(f"scan_flush_enable: SE of {flop} tied low")

with open(arguments.netlist) as handle:
    text = damage.gate_sim.rewire(handle.read(), flop, "SE", "1'b0")
damage.expect_failure("scan_flush_enable", arguments, text, "scan_flush", r"^scan_flush: FAIL chains 7$")
