#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_flush_cut.py    Damage: scan chain 3 cut at position 100
# ---------------------------------------------------------------------------

import damage
import scan_flush

arguments = damage.options("scan_flush_cut")
netlist = damage.gate_sim.Netlist(arguments.netlist)
flop = scan_flush.trace_chains(netlist)[3]["flops"][100]
print(f"scan_flush_cut: SI of {flop} tied low")

with open(arguments.netlist) as handle:
    text = damage.gate_sim.rewire(handle.read(), flop, "SI", "1'b0")
damage.expect_failure("scan_flush_cut", arguments, text, "scan_flush", r"^scan_flush: FAIL chain 3 after")
