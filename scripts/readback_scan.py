#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# readback_scan.py    Hand-off scan chains against the delivered netlist
# ---------------------------------------------------------------------------

import argparse
import contextlib
import io
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import scan_flush

CHAIN_LIMIT = 1000

started = time.time()
failures = 0
verdicts = 0


def verdict(name, summary, faults):
    global failures, verdicts
    verdicts += 1
    if not faults:
        print(f"pass  {name:<18} {summary}")
        return
    failures += 1
    print(f"FAIL  {name:<18} {len(faults)} {'fault' if len(faults) == 1 else 'faults'}; {summary}")
    for fault in faults[:5]:
        print(f"      {'':<18} {fault}")
    if len(faults) > 5:
        print(f"      {'':<18} and {len(faults) - 5} more")


def finish(checked):
    seconds = time.time() - started
    if failures:
        print(f"readback_scan: {failures} of {verdicts} checks failed on {checked} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"readback_scan: all {verdicts} checks passed on {checked} ({seconds:.0f} s)")
    sys.exit(0)


# ---------------------------------------------------------------------------
# Scan DEF
# ---------------------------------------------------------------------------

# Only the statements that a scan DEF holds are accepted; anything else is a fault.
def read_scan_def(path):
    chains = []
    faults = []
    declared = None
    chain = None
    state = "header"
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            where = f"line {number}"
            if state == "header":
                if re.fullmatch(r'(VERSION \S+|DIVIDERCHAR "."|BUSBITCHARS "\S+"|DESIGN \S+|UNITS DISTANCE MICRONS \d+) ;', line):
                    continue
                match = re.fullmatch(r"SCANCHAINS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    state = "chains"
                    continue
            elif state == "chains":
                match = re.fullmatch(r"- (\S+)", line)
                if match:
                    chain = {"name": match.group(1), "start": None, "stop": None, "flops": []}
                    chains.append(chain)
                    continue
                match = re.fullmatch(r"\+ START PIN (\S+)", line)
                if match and chain is not None:
                    chain["start"] = match.group(1)
                    continue
                if line == "+ ORDERED" and chain is not None:
                    continue
                match = re.fullmatch(r"(\S+) \( IN SI \) \( OUT QN \)", line)
                if match and chain is not None:
                    chain["flops"].append(match.group(1).replace("\\", ""))
                    continue
                match = re.fullmatch(r"\+ STOP PIN (\S+) ;", line)
                if match and chain is not None:
                    chain["stop"] = match.group(1)
                    chain = None
                    continue
                if line == "END SCANCHAINS":
                    state = "end"
                    continue
            elif state == "end" and line == "END DESIGN":
                state = "done"
                continue
            faults.append(f"{where}: unexpected '{line[:80]}'")
    if state != "done":
        faults.append("file ends before END DESIGN")
    if declared != len(chains):
        faults.append(f"SCANCHAINS {declared} with {len(chains)} chains")
    return chains, faults


# chain, clock, ports and length from the header lines, then chain position instance
def read_table(path):
    header = {}
    order = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"#\s+(\d+)\s+(\w+)\s+(\S+)\s+(\S+)\s+(\d+)\s*", line)
            if match:
                header[int(match.group(1))] = (match.group(2), match.group(3), match.group(4), int(match.group(5)))
                continue
            if line.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+)\s*", line)
            if not match:
                faults.append(f"line {number}: unparsed '{line.strip()[:80]}'")
                continue
            chain, position = int(match.group(1)), int(match.group(2))
            flops = order.setdefault(chain, [])
            if position != len(flops):
                faults.append(f"line {number}: position {position} of chain {chain} out of order")
            flops.append(match.group(3))
    return header, order, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    options = parser.parse_args()
    for path in (options.scan_def, options.table, options.netlist):
        if not os.path.isfile(path):
            print(f"readback_scan: no file {path}")
            sys.exit(1)

    chains, faults = read_scan_def(options.scan_def)
    lengths = [len(chain["flops"]) for chain in chains]
    for index, chain in enumerate(chains):
        if chain["start"] != f"scan_in[{index}]" or chain["stop"] != f"scan_out[{index}]":
            faults.append(f"{chain['name']} runs from {chain['start']} to {chain['stop']}")
        if not chain["flops"] or len(chain["flops"]) > CHAIN_LIMIT:
            faults.append(f"{chain['name']} holds {len(chain['flops'])} flops")
    verdict("scan-def", f"{len(chains)} chains, {sum(lengths)} flops, {min(lengths, default=0)} to "
            f"{max(lengths, default=0)} per chain", faults)

    # The netlist is traced afresh from each scan input, through buffers and inverters.
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            netlist = gate_sim.Netlist(options.netlist)
            traced = scan_flush.trace_chains(netlist)
        faults = []
    except (SystemExit, gate_sim.NetlistError, OSError) as error:
        traced = []
        faults = [output.getvalue().strip() or str(error)]
    for index, entry in enumerate(traced):
        if index >= len(chains):
            faults.append(f"chain {index} of the netlist is not in the scan DEF")
            continue
        listed = chains[index]["flops"]
        if listed != entry["flops"]:
            first = next((position for position, (mine, theirs) in enumerate(zip(listed, entry["flops"]))
                          if mine != theirs), min(len(listed), len(entry["flops"])))
            faults.append(f"chain {index} differs from the netlist at position {first} "
                          f"({len(listed)} listed, {len(entry['flops'])} traced)")
    verdict("netlist-order", f"{len(traced)} chains traced in {os.path.basename(options.netlist)}", faults)

    header, order, faults = read_table(options.table)
    for index, chain in enumerate(chains):
        if order.get(index) != chain["flops"]:
            faults.append(f"chain {index} of the table differs from the scan DEF")
        if index not in header or header[index][1:] != (chain["start"], chain["stop"], len(chain["flops"])):
            faults.append(f"header of chain {index} is {header.get(index)}")
        elif traced and index < len(traced) and [header[index][0]] != traced[index]["clocks"]:
            faults.append(f"chain {index} is listed on {header[index][0]}, traced on {traced[index]['clocks']}")
    if len(order) != len(chains):
        faults.append(f"{len(order)} chains in the table, {len(chains)} in the scan DEF")
    verdict("table", f"{len(order)} chains, clocks {', '.join(sorted({entry[0] for entry in header.values()}))}",
            faults)

    finish(options.scan_def)


if __name__ == "__main__":
    main()
