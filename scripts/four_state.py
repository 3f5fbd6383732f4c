#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state.py    Four-state reset simulation of the gate netlist
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_COUNT = 8
CLEAR_CYCLES = 256
TIME_LIMIT_S = 600


def fail(message):
    gate_sim.fail("four_state", message)


def write_header(path, srams):
    def vector(pin, prefix=""):
        names = [f"{prefix}dut.{gate_sim.verilog_name(name)}.{pin}" for name in reversed(srams)]
        return "{" + ", ".join(names) + "}"

    with open(path, "w") as handle:
        handle.write(f"localparam int SRAMS = {len(srams)};\n")
        handle.write(f"wire [SRAMS - 1:0] sram_ce = {vector('ce_in')};\n")
        handle.write(f"wire [SRAMS - 1:0] sram_we = {vector('we_in')};\n")
        handle.write(f"wire [SRAMS - 1:0] sram_address_parity = {vector('addr_in', '^')};\n")
        handle.write(f"wire [SRAMS - 1:0] sram_data_parity = {vector('wd_in', '^')};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/tegu_bin/final.v")
    parser.add_argument("--work", default="build/sims/four_state")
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
    srams = sorted(netlist.instances_of(r"^fakeram_256x(64|128)$"))
    if len(srams) != SRAM_COUNT:
        fail(f"{len(srams)} SRAM macros in the netlist, not {SRAM_COUNT}")
    write_header(os.path.join(work, "four_state_srams.svh"), srams)
    sources = [os.path.join(ROOT, "tests/reset/four_state_tb.sv"), netlist_path, models,
               os.path.join(ROOT, "sim/fakeram_256x64.v"), os.path.join(ROOT, "sim/fakeram_256x128.v")]
    image = os.path.join(work, "four_state.vvp")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        compile_command = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", "-I", work, *sources]
        gate_sim.run("four_state", compile_command, log, work, TIME_LIMIT_S)
        output = gate_sim.run("four_state", ["vvp", "-n", image], log, work, TIME_LIMIT_S)

    summary = re.search(r"^four_state released (\d+) ready (-?\d+) cycles (\d+)$", output, re.M)
    signals = re.findall(r"^signal (.+?) samples (\d+) unknown (\d+) first (-?\d+)$", output, re.M)
    if not summary:
        fail("the testbench did not finish")
    released, ready, cycles = map(int, summary.groups())
    sampled = {name for name, *_ in signals}
    required = ["prim_ready", "irq"]
    required += [f"sram {index} {pin}" for index in range(SRAM_COUNT) for pin in ("ce_in", "we_in")]
    missing = [name for name in required if name not in sampled]
    if missing:
        fail(f"never sampled: {' '.join(missing)}")

    # SRAM pins by instance name
    print()
    print(f"{'signal':<40} {'samples':>7} {'unknown':>7}  first unknown")
    unknown = []
    for name, samples, count, first in signals:
        match = re.fullmatch(r"sram (\d+) (\w+)", name)
        if match:
            name = f"{srams[int(match.group(1))]}.{match.group(2)}"
        print(f"{name:<40} {samples:>7} {count:>7}  {'-' if int(first) < 0 else f'cycle {first}'}")
        if int(count):
            unknown.append(name)
    print()
    print(f"resets released at cycle {released}, prim_ready high {ready} cycles later, {cycles} cycles run")

    problems = []
    if unknown:
        problems.append(f"unknown after reset: {' '.join(unknown)}")
    if ready < 0:
        problems.append("prim_ready never rose")
    elif ready < CLEAR_CYCLES:
        problems.append(f"prim_ready rose {ready} cycles after reset, inside the clear walk")
    if problems:
        fail(", ".join(problems))
    print(f"four_state: PASS {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
