# Tegu-BIN

Tegu-BIN (`tegu_bin`) is the hybrid immediate/tiled primitive binner of one
geometry pipe of a mobile GPU. It takes one primitive per cycle from triangle
setup on a 288-bit link, finds the 32 x 32-pixel tiles that each primitive
covers, and for each covered tile either appends the primitive to its bin's
list in memory over a 128-bit AXI4 write master, or, once the bin has crossed
the programmed threshold, sends it to the rasterizer on a 96-bit direct
stream. Four bin banks, each with a 256x64 and a 256x128 SRAM macro, take two
tile updates per cycle between them. It is one flat block on ASAP7 with an
800 MHz core clock and a 400 MHz register clock (AXI4-Lite).

![Layout of run r07 at detailed route, before the ECO: cell density, SRAM macros, M8/M9 power straps, clock trunks and pins](runs/layout_r07.png)

The design is **not signed off**. The RTL is frozen (commit 089ab0a), with
one threshold register per bank kept apart in synthesis. The flow runs from
RTL through detailed route, fill and GDS, and the last full `signoff run` on
a routed block (run r09, commit d37f6aa, routed database before the ECO
stage) ends SIGNOFF FAIL with its misses listed in signoff/pending: setup by
3.3 ps at three endpoints, hold by 11.3 ps on one scan input path, slew at
92 pins, clock slew and one port register's skew, IR drop with the old
grid, and a die grown past the frozen outline. The clock trees, the power
grid, the floorplan (held to the frozen outline) and the ECO stage's
extraction were changed after r09 and have not yet been through a routed
run, so `make signoff` has not yet reached the final database.

## Targets and results

The figures below come from the runs named in the table; runs/runs.csv lists
them with their commits, and runs/r09_route_headroom.rst describes the last.
Sign-off figures of r09 are from `signoff run signoff/tegu_bin.toml -D
stage=8_drt` on the routed and filled database of d37f6aa.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup -3.3 ps at SS (3 endpoints, miss) before the ECO stage | r09 sign-off, d37f6aa |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | -11.3 ps at SS, -11.1 ps at FF on one scan input path (miss) | r09 sign-off, d37f6aa |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 1,904 (miss); the chained-issue attempt measured 1,980 and is not part of the design (specification, section 13.5) | bench at 089ab0a RTL |
| Size | about 50,000 placed cells and 8 macros | 84,404 cells with taps, clock and repair cells, and 8 macros | r09, d37f6aa |
| Starting utilization | 52% | 52.6% at the floorplan with taps, r09's scan netlist in the frozen outline (own design-figures check not run on it) | floorplan of 4f1ec70 |
| Outline | about 1.2:1, frozen at RTL freeze (die at most 38,878 um2) | die 214.272 x 181.440 um held by the floorplan since 4f1ec70; r09 grew it to 38,956 um2 (miss) | r09, 4f1ec70 |
| Scan chains | at most 1,000 flops | 20 chains, longest 822 flops | own checks of r07, a7d6a18 |
| SLVT share | at most 25% of instances | 0.94% | own checks of r07, a7d6a18 |
| Clock insertion delay | at most 350 ps at every sink | 323.1 ps (clk), 302.1 ps (reg_clk), extracted | own checks of r07, a7d6a18 |
| reg_clk mean insertion | within 20 ps of clk | +19.1 ps | own checks of r07, a7d6a18 |
| Power | sustained workload at SS | 84.9 mW (70.4 mW in the SRAMs) | r07 sign-off, a7d6a18 |
| Static IR drop | at most 2% per rail | 2.42% VDD, 3.20% VSS with r07's grid (r09, miss); 0.64% and 0.67% with the new grid on r07's routed cells, estimate | r09 sign-off; r08 |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | padding and reserved tracks clean; 622 trunk shapes below M5 (miss) | own rule check of r09 |
| Routing, DRC, LVS | no marker | 0 router violations; drc, lvs and routing pass; M7 carries 108,368 of 648,525 um | r09 sign-off, d37f6aa |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (the walker mutant is caught) | signoff mutants at 128f2ba |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | r07 sign-off, a7d6a18 |

## What is closed and what is open

Closed:

- Specification, interface datasheet, design review table, Murphi models of
  the list protocol and the bank pipeline (`make model`), and the Python
  reference model (doc/, model/).
- RTL at full size, frozen at 089ab0a with the outline above: four banks,
  eight SRAM macros, the coverage unit with 12 edge evaluators, the 4x4
  crossbar, the list writer with 8 write-combining lines and its AXI4 port,
  the mode unit with an 8-bin pending table and a 96-record hold buffer,
  frame control, and the register file (rtl/).
- Self-checking testbench with twelve runs and two further throughput
  runs (unbalanced mesh at 1,500 and large triangle at 1,001 updates per
  1,000 cycles, each at its bound), all passing; mutants and coverage
  pass, both in CI (tb/, doc/verification.rst). A unit run of core_status
  checks that an event wins over a clear in the same cycle. Gate-level runs
  from random starts pass on the synthesis and routed netlists.
- Scan: 20 chains stitched by location and reordered by clock leaf after
  the clock trees. A scan flush through every chain and a four-state reset
  run on the gate netlist, each seen to fail on damaged netlists, in CI on
  the placed netlist and run on the routed one.
- Clock trees of the project's own structure (cloned clock gates, SRAM
  clock buffers at the leaf level, reg_clk padded to clk's mean), within
  the insertion and matching limits on extracted wires.
- Global route without overflow, detailed route with no violation, fill,
  and the GDS streamed with the kit's layer map (flow/tegu_bin/).
- Full `signoff run` in both modes at every corner on the routed block
  (run r07), SIGNOFF OPEN with the pending list, recorded in
  runs/signoff.csv. Drc, lvs, routing, placement, grid, equiv, gatesim,
  power and crossings pass; every failure is listed in signoff/pending.
- Own checks with damage scripts: routed rule check, clock insertion and
  port-register skew, SLVT share, scan chains and starting utilization
  (scripts/, tests/), each run on the routed block.

Closed since r07, each measured on the run named:

- One threshold register per bank (setup at SS from -20.6 ps at 70
  endpoints to -3.3 ps at 3, r09) and a buffer at every port (sign-off's
  port_buffers item passes, r09).
- Route headroom: graded layer adjustments and resistance-aware global
  route moved long nets to M6 and M7 (M7 from 2,788 to 108,368 um, M2 and
  M3 from 57% to 30% of the wire, first detailed-route pass from 27,405 to
  20,003 markers, r09). Congestion maps before and after are in runs/.
- Power grid with M8 over M6 and an M5 grid over each SRAM: 0.64% and 0.67%
  static drop in sign-off on r07's routed cells (r08, runs/ir_map.png).
- Clock trees with no sink on a trunk net, gate clones spanning at most
  20 um, trunks routed on M5 and M6 in the clock stage: at global route on
  r07's placement no trunk guide below M5, TT clock slew at most 51.5 ps
  and reg_clk's mean 1.5 ps from clk's (not yet routed).
- ECO stage extraction in a session of its own for each corner, matching
  sign-off's figures on r07.
- Hand-off views (`make handoff`): GDS, DEF, LEF abstract with the reserved
  M7 tracks open, Liberty and SPEF at SS, TT and FF, resolved SDC for each
  mode and corner, scan chains; each read back by its consumer and each
  damaged copy caught (made on r07's routed database). doc/integration.rst
  is the datasheet for chip integration.
- Bench runs of the unbalanced mesh (1,500) and large triangle (1,001), a
  test that kills the walker mutant, and a core_status unit run in CI for
  an event against a clear in the same cycle.
- Scan enable is timed in the shift mode as a core-clock input.

Open (each is a row in signoff/pending):

- The flow changes made after r09 (clock trees, power grid, frozen
  outline in the floorplan, ECO extraction) have not been through a routed
  run, and `make signoff` has not yet reached final.odb: the ECO stage's
  repair and incremental route are unproven in make.
- Setup -3.3 ps, hold -11.3 ps on one scan input path, 92 slew pins at SS
  and 4 at FF, all before the ECO stage (r09).
- Clock slew at TT (133.6 ps, r09, old trees), port-register skew of one
  clk register (80.9 ps against 62.5, r09), 622 clock-trunk shapes below
  M5 (r09, old trees).
- IR drop 2.42% and 3.20% in r09 with the old grid; the new grid is
  unrouted.
- The die of r09 grew to 38,956 um2 past the frozen 38,878; the floorplan
  now holds the outline.
- The sustained workload reaches 1,904 tile updates per 1,000 cycles
  against 1,990. Of three attempts (specification, section 13.5), chained
  issue measured 1,980 on the bench, limited by the list writer's free
  lines, for 3,761 more cells that put starting utilization about 2 points
  over its margin in the frozen outline, so it is not part of the design.
- The size is about 84,400 cells against the planned 50,000.
- The record of runs/signoff.csv predates timing scan enable in the shift
  mode (exceptions and timed endpoints changed), and is recorded again at
  the next full run.
- `scripts/check_floorplan.tcl` reads wires through a call that this
  OpenROAD lacks, so it serves placed databases only.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's self-test, the core_status unit run and its
damaged copy, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and scripts/check_floorplan.tcl), `signoff run --early` on the
placed database, the floorplan check against each damaged database in
tests/faults, and the scan flush, the four-state run and its damaged copy
on the placed netlist. It ends with a line `ci: N passed, N failed`. On this
machine it took about 17 minutes at 4f1ec70 (11 steps passed).

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages in build/tegu_bin (`THREADS=8` by default); `final` runs the ECO and writes final.odb, final.def, final.v, final.gds and the pictures |
| `make signoff` | from a clean checkout: the flow to GDS, every own check, then `signoff run signoff/tegu_bin.toml`, all at eight threads (outside CI, several hours) |
| `make check-rules`, `clock-report`, `design-figures`, `scan-flush`, `four-state` | own checks of the final views; each has a `-fault` target that must see it fail on damaged copies |
| `make core-status`, `make core-status-fault` | unit run of core_status in Icarus, and the same run on a copy where the clear wins, which must fail |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make model` | both Murphi models (installs rumur), outside CI |
| `make check-floorplan` | floorplan and scan targets on the placed database |

A stage reruns when the content of its inputs changes. build/ may be a link
to a folder outside the checkout.

## Tools

The project needs yosys with read_slang, OpenROAD, Verilator, KLayout, GNU make,
Python 3, the ASAP7 kit and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Icarus Verilog, and `signoff`, the sign-off command, which
judges every result. Only its SIGNOFF PASS signs the block off; the own
checks cover targets that it does not measure.
`make model` also needs rumur (Debian).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | whole-word simulation models of the SRAM macros |
| tb/ | top-level testbench |
| model/ | Murphi models and the Python reference model |
| constraints/ | SDC for the func and shift modes |
| flow/ | Tcl flow library and the block's stage scripts |
| scripts/, tests/ | own checks and gate-level runs with their damage scripts, CI steps |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review, models, verification |
| runs/ | run table, run records, layout picture, report excerpts |
