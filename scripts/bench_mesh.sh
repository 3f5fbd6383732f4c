#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench_mesh.sh    Locked bench's mesh run, a listed miss
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

work="${1:-build/sims/bench_mesh}"
mkdir -p "$work"

# Build as the sign-off bench check does
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module tegu_bin_tb --Mdir "$work/obj" -o bench -j 4 sim/icg_model.sv sim/fakeram_256x64.v sim/fakeram_256x128.v \
  $rtl $bench > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "bench_mesh: build failed"; exit 1; }

"$work/obj/bench" +test=mesh +seed=13 +period_ns=1.25 > "$work/mesh.log" 2>&1
tail -1 "$work/mesh.log"

# The run's rate check is the frozen design's bound of 1,500. Chained issue
# runs the case at the direct stream's bound of 2,000, which signoff/pending
# lists. Any other failure, or a rate below the goal, fails this step.
rate=$(sed -n 's/^FIGURE updates_per_kcycle \([0-9]*\)$/\1/p' "$work/mesh.log")
others=$(grep "^BENCH FAIL" "$work/mesh.log" | grep -v "mesh: [0-9]* tile updates per 1000 cycles, bound 1500" \
  | grep -v "^BENCH FAIL [0-9]* checks failed")
if [ -z "$rate" ]; then
  echo "bench_mesh: no rate figure"
  exit 1
fi
if [ -n "$others" ]; then
  echo "$others"
  echo "bench_mesh: failures beyond the listed rate check"
  exit 1
fi
if grep -qx "BENCH PASS" "$work/mesh.log"; then
  echo "bench_mesh: passes at $rate, so the listed miss in signoff/pending is stale"
  exit 1
fi
if [ "$rate" -lt 1990 ]; then
  echo "bench_mesh: $rate updates per 1000 cycles, below the listed 2000"
  exit 1
fi
echo "bench_mesh: listed miss, $rate updates per 1000 cycles against the run's check of 1500"
