#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh    Continuous-integration steps with a pass and fail count
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
build="build/tegu_bin"
passed=0
failed=0
failures=()

# One step: name, then the command; its output goes to build/ci/NAME.log
step() {
    local name="$1"
    shift
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -25 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

# Reference model
step reference_model python3 model/reference.py selftest

# Event over clear in core_status, and its failure on a copy where the clear wins
step core_status make --no-print-directory core-status
step core_status_fault make --no-print-directory core-status-fault

# Function: lock, design, bench, coverage and mutants on the RTL
step signoff_function signoff run signoff/tegu_bin.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Locked mesh run, a listed miss in signoff/pending
step bench_mesh bash scripts/bench_mesh.sh

# Flow through global placement, with its own checks
step flow_global_place make --no-print-directory ci-flow THREADS="$threads"

# Constraints and taps on the placed database
step signoff_early signoff run signoff/tegu_bin.toml --early "$build/4_gpl.odb"

# The floorplan check fails on each damaged copy
step floorplan_faults make --no-print-directory check-floorplan-fault CHECK_DB="$build/4_gpl.odb" THREADS="$threads"

# Via enclosure on the power grid's GDS, the check's test layout, and a damaged copy of the grid
step pdn_gds make --no-print-directory "$build/3_pdn.gds" THREADS="$threads"
step via_enclosure make --no-print-directory check-via-enclosure VIA_GDS="$build/3_pdn.gds"
step via_enclosure_cases make --no-print-directory check-via-enclosure-cases
step via_enclosure_fault make --no-print-directory check-via-enclosure-fault VIA_GDS="$build/3_pdn.gds"

# Scan flush and four-state reset on the placed netlist, and the four-state run on its damaged copy
step placed_netlist env NETLIST_DB="$build/4_gpl.odb" NETLIST="$build/4_gpl.v" openroad -exit -no_init flow/lib/write_netlist.tcl
step scan_flush make --no-print-directory scan-flush NETLIST="$build/4_gpl.v"
step four_state make --no-print-directory four-state NETLIST="$build/4_gpl.v"
step four_state_fault make --no-print-directory four-state-fault NETLIST="$build/4_gpl.v"

for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
