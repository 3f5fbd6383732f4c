#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_flush.py    Scan chain trace and flush simulation on gates
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUFFERS = re.compile(r"^(BUF|HB|assign$)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
CHAINS = 20
TIME_LIMIT_S = 900


def fail(message):
    gate_sim.fail("scan_flush", message)


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

# Scan flops and scan outputs that a net reaches through buffers and inverters
def reach(netlist, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.cells[instance][0]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", instance, inversions))
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                output = netlist.net(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + bool(INVERTERS.match(master))))
    return found


# Port or cell at the root of a clock net, through buffers, inverters and clock gates
def clock_source(netlist, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        if net in netlist.ports:
            cache[net] = net
            break
        if net not in netlist.driver:
            cache[net] = "undriven"
            break
        instance, _ = netlist.driver[net]
        master = netlist.cells[instance][0]
        if BUFFERS.match(master) or INVERTERS.match(master):
            net = netlist.net(instance, "A")
        elif CLOCK_GATES.match(master):
            net = netlist.net(instance, "CLK")
        else:
            cache[net] = master
            break
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def trace_chains(netlist):
    chains = []
    clocks = {}
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            targets = reach(netlist, net)
            flop_targets = [target for target in targets if target[0] == "flop"]
            port_targets = [target for target in targets if target[0] == "port"]
            where = f"chain {chain} after {flops[-1]}" if flops else f"chain {chain} at scan_in[{chain}]"
            if len(flop_targets) + len(port_targets) != 1:
                names = ", ".join(target[1] for target in targets) or "nothing"
                fail(f"{where} reaches {names}")
            kind, name, path_inversions = (flop_targets or port_targets)[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"{where} ends at {name}")
                break
            if name in on_chain:
                fail(f"{where} loops back to {name}")
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            net = netlist.net(name, "QN")
            if net is None:
                fail(f"{name} has no QN net")
        if not flops:
            fail(f"chain {chain} holds no flops")
        sources = sorted({clock_source(netlist, netlist.net(flop, "CLK"), clocks) for flop in flops})
        chains.append({"flops": flops, "inversions": inversions, "clocks": sources})

    expected_clock = ["clk"] * (CHAINS - 1) + ["reg_clk"]
    for chain, entry in enumerate(chains):
        if entry["clocks"] != [expected_clock[chain]]:
            fail(f"chain {chain} is clocked by {', '.join(entry['clocks'])}, not {expected_clock[chain]}")
    scan_flops = set(netlist.instances_of(r"^SDF"))
    missing = sorted(scan_flops - on_chain)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    return chains


# ---------------------------------------------------------------------------
# Flush simulation
# ---------------------------------------------------------------------------

def write_header(path, chains, shifts):
    lengths = ", ".join(f"32'd{len(entry['flops'])}" for entry in reversed(chains))
    inverts = "".join(str(entry["inversions"] % 2) for entry in reversed(chains))
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SHIFTS = {shifts};\n")
        handle.write(f"localparam bit [32 * CHAINS - 1:0] LENGTHS = {{{lengths}}};\n")
        handle.write(f"localparam bit [CHAINS - 1:0] INVERT = {len(chains)}'b{inverts};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/tegu_bin/final.v")
    parser.add_argument("--work", default="build/sims/scan_flush")
    parser.add_argument("--margin", type=int, default=32)
    options = parser.parse_args()
    if not os.path.isfile(options.netlist):
        fail(f"no netlist {options.netlist}")
    netlist_path = os.path.abspath(options.netlist)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    start = time.time()
    models = os.path.join(work, "asap7_cells.v")
    try:
        netlist = gate_sim.Netlist(netlist_path)
        gate_sim.cell_models(models, netlist)
    except (OSError, gate_sim.NetlistError) as error:
        fail(str(error))
    chains = trace_chains(netlist)
    with open(os.path.join(work, "scan_chains.txt"), "w") as handle:
        for chain, entry in enumerate(chains):
            for position, flop in enumerate(entry["flops"]):
                handle.write(f"{chain} {position} {entry['clocks'][0]} {flop}\n")
    print(f"{'trace':<8} {time.time() - start:6.1f} s")

    # Every bit of a pattern as long as the chain plus the margin leaves the chain and is compared.
    shifts = 2 * max(len(entry["flops"]) for entry in chains) + options.margin
    write_header(os.path.join(work, "scan_chains.svh"), chains, shifts)
    sources = [os.path.join(ROOT, "tests/scan/scan_flush_tb.sv"), netlist_path, models,
               os.path.join(ROOT, "sim/fakeram_256x64.v"), os.path.join(ROOT, "sim/fakeram_256x128.v")]
    image = os.path.join(work, "scan_flush.vvp")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", "-I", work, *sources]
        gate_sim.run("scan_flush", compile_command, log, work, TIME_LIMIT_S)
        output = gate_sim.run("scan_flush", ["vvp", "-n", image], log, work, TIME_LIMIT_S)

    rows = re.findall(r"^flush chain (\d+) checked (\d+) errors (\d+) first (-?\d+)$", output, re.M)
    results = {int(row[0]): tuple(map(int, row[1:])) for row in rows}
    if "flush done" not in output or len(results) != len(chains):
        fail("the testbench did not finish")

    print()
    print("chain  clock    flops  inversions  checked  errors  first error")
    failed = []
    for chain, entry in enumerate(chains):
        checked, errors, first = results[chain]
        print(f"{chain:5d}  {entry['clocks'][0]:<7} {len(entry['flops']):6d}  {entry['inversions']:10d}  "
              f"{checked:7d}  {errors:6d}  {'-' if first < 0 else f'shift {first}'}")
        if errors or checked < len(entry["flops"]) + options.margin:
            failed.append(str(chain))
    print()
    if failed:
        fail(f"chains {' '.join(failed)}")
    print(f"scan_flush: PASS {len(chains)} chains, {shifts} shifts, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
