#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state_ready.py    Damage: prim_ready flop loses its reset
# ---------------------------------------------------------------------------

import re

import damage

# The flop behind prim_ready takes its own QN as D and never leaves the unknown state it starts in.
arguments = damage.options("four_state_ready")
netlist = damage.gate_sim.Netlist(arguments.netlist)
net = "prim_ready"
while net in netlist.driver:
    instance, _ = netlist.driver[net]
    master = netlist.cells[instance][0]
    if master.startswith("SDF"):
        break
    if not re.match(r"^(BUF|INV|HB)", master):
        print(f"four_state_ready: prim_ready is driven through {master} {instance}")
        raise SystemExit(1)
    net = netlist.net(instance, "A")
else:
    print("four_state_ready: no flop drives prim_ready")
    raise SystemExit(1)
print(f"four_state_ready: D of {instance} tied to its own QN")

with open(arguments.netlist) as handle:
    text = damage.gate_sim.rewire(handle.read(), instance, "D", netlist.net(instance, "QN"))
damage.expect_failure("four_state_ready", arguments, text, "four_state",
                      r"^four_state: FAIL unknown after reset: prim_ready")
