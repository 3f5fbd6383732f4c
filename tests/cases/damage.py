# ---------------------------------------------------------------------------
# damage.py    Damaged netlist copies and the expected check failure
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_sim


def options(name):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/tegu_bin/final.v")
    parser.add_argument("--work", default=f"build/sims/cases/{name}")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.netlist):
        print(f"{name}: no netlist {arguments.netlist}")
        sys.exit(1)
    os.makedirs(arguments.work, exist_ok=True)
    return arguments


# The check must fail on the damaged netlist with a line that matches expected.
def expect_failure(name, arguments, text, check, expected):
    damaged = os.path.join(arguments.work, "damaged.v")
    with open(damaged, "w") as handle:
        handle.write(text)
    command = [sys.executable, os.path.join(ROOT, "scripts", f"{check}.py"), "--netlist", damaged,
               "--work", os.path.join(arguments.work, check)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.work, f"{check}.log"), "w") as log:
        log.write(result.stdout)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if result.returncode == 0:
        print(f"{name}: {check} passed a damaged netlist")
        sys.exit(1)
    if not verdict.startswith(f"{check}: FAIL") or not re.search(expected, result.stdout, re.M):
        print(f"{name}: {check} failed, but its output does not match {expected}")
        print(verdict)
        sys.exit(1)
    print(f"{name}: caught")
    print(f"  {verdict}")
