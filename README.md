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

![Layout of run r18's final database: cell density, SRAM macros, M8/M9 power straps, clock trunks and pins (flow/lib/overview_image.py)](runs/layout_r18.png)

Main carries the throughput change of release 1.2, which is not yet
built or signed off. Chained issue lets a bank take one tile update a
cycle through a run of one SRAM word, the list writer releases the line
that the AXI4 port takes in the same cycle, and the pending table holds
12 bins (specification, section 13.5). The testbench's sustained
workload measures 2,016 tile updates per 1,000 cycles on seed 1 and 2,008
to 2,031 on seeds 1 to 10, against the goal of 1,990 (commit 47cce72).
Three measured steps recover the change's area, and starting utilization
is 51.70% in the frozen outline (run r28). Placement of 47cce72 in the
release flow gives +19.7 ps at the slow corner (run r28), after two RTL
fixes of paths that the development runs r25 to r27 showed
(runs/r25_throughput_change.rst). The figures below are release 1.1's,
from its build r18, except where a row names 47cce72 or a later run.

Release 1.1 is commit 8ef06c0. Its build is run r18
(runs/r18_release.rst): `make signoff` in a fresh clone of ea6a4db beside
the locked limits, at 12 threads, from synthesis to the GDS, the hand-off
views, every own check and `signoff run`, without a stop (4 h 12 to
final.odb, 5 h 17 in all). 8ef06c0 differs from ea6a4db only in
signoff/pending and a run record: in a clone of 8ef06c0 over r18's build,
make finds every flow stage's content stamp unchanged (it would only
stream the GDS and draw the pictures again, whose rules go by file
dates). Sign-off of r18's
final database from a fresh clone of 8ef06c0 ends **SIGNOFF OPEN**: 28
groups pass, and the throughput goal (1,904 of 1,990 tile updates per
1,000 cycles) is the only open item, so **the block is not signed off**.
Setup, hold and slew close in both modes at every corner (setup +11.8 ps
at SS, hold +20.7 ps at SS and +10.1 ps at FF, no pin over the slew
limit), and clocks, IR drop, DRC, LVS and routing (no marker, short or
open), equivalence, gate-level runs, mutants and coverage pass. The
sign-off run inside r18's `make signoff`, at ea6a4db, had ended SIGNOFF
FAIL with the same figures, only because ea6a4db still listed five
pending rows for release build r16's short and corner spacing, under
which nothing failed any more; 8ef06c0 removes them. So the release was
not made by one `make signoff` of its own commit: its build was made
from ea6a4db, whose flow, constraints and RTL are the same files. The own rule check passes on the final database and on
the delivered DEF: no clock trunk shape below M5 outside pin access (818
in release 1.0), no padding overlap and no wire on a reserved track. The
RTL of release 1.1 was frozen at commit 089ab0a, with one threshold
register per bank kept apart in synthesis, and the RTL of release 1.2 is
frozen at 47cce72 with the same outline. Release 1.0 was commit 33d4042, built by run r12
(runs/r12_release.rst).

A first build of release 1.1, run r16 of 79a5d34 (runs/r16_release.rst),
failed sign-off on one short that the trunk route stage made between the
clk root net and the pin of the port `s_axil_awaddr[4]`, and on one M4
corner spacing that the ECO stage's route left without counting it. The
trunk route stage now keeps the pins of the ports whose nets it removes
and stops on any trunk wire at another net's port pin (abd309e), and
r18 has neither marker. Why the router left r16's corner spacing
uncounted is not known (runs/r18_release.rst, section 9).

| Release 1.0 (r12) | Release 1.1 (r18) |
|---|---|
| ![Clock trunk wire of run r12 by layer, x 10 to 25 um, y 50 to 65 um](runs/trunk_window_r12.png) | ![Clock trunk wire of run r18 by layer, x 10 to 25 um, y 50 to 65 um](runs/trunk_window_r18.png) |

The clock trunk wire by layer in one 15 x 15 um window (`make
trunk-image`, flow/lib/trunk_image.py, from each release's final DEF). In
r12 the router ran trunk wire on M3 and M4 between close pins; in r18
the trunks run on M5 and M6, and their wire below M5 is the via stack at
each pin, drawn under the M5 wire.

## Targets and results

The figures below come from run r18 (ea6a4db, release 1.1 = 8ef06c0): sign-off from `signoff run
signoff/tegu_bin.toml` on its final database, run by `make signoff` beside
its own checks and again from a clone of 8ef06c0 (runs/r18_release.rst,
section 6; both runs gave the same figures), the other figures from the
own checks of the same `make signoff`. runs/runs.csv lists every run with
its commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup +11.8 ps at SS in both modes | r18 sign-off, ea6a4db |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | +20.7 ps at SS, +16.9 ps at TT, +10.1 ps at FF in both modes | r18 sign-off, ea6a4db |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 2,016 on seed 1, 2,008 to 2,031 on seeds 1 to 10 (release 1.1: 1,904, a miss) | bench at 47cce72 |
| Size | about 50,000 placed cells and 8 macros | 63,302 cells in sign-off's count (buffers and ties aside), 87,772 at the final stage with hold and clock buffers, 8 macros | r18 |
| Starting utilization | 52% | 51.70% at the floorplan (own design-figures check); release 1.1: 52.11% | r28 (47cce72), r18 |
| Outline | about 1.2:1, frozen at RTL freeze (die at most 38,878 um2) | die 214.272 x 181.440 um (38,878 um2) | r18 sign-off |
| Scan chains | at most 1,000 flops | 20 chains, 264 to 824 flops | own checks of r18 |
| SLVT share | at most 25% of instances | 0.96% | own checks of r18 |
| Clock insertion delay | at most 350 ps at every sink | 310.5 ps (clk), 285.4 ps (reg_clk), on the hand-off SPEF at SS | own checks of r18 |
| reg_clk mean insertion | within 20 ps of clk | 2.0 ps after clk at SS, 12.9 ps after it at FF | own checks of r18 |
| Clock slew | at most 60 ps at TT | 41.3 ps | r18 sign-off |
| Port-register skew | 62.5 ps for clk | 26.2 ps at SS (largest distance of a port register from the mean) | r18 sign-off |
| Slew | 0.32 ns on extracted wires | no pin over; worst 0.317 ns at SS | r18 sign-off |
| Power | sustained workload at SS | 87.2 mW | r18 sign-off |
| Static IR drop | at most 2% per rail | 0.64% VDD, 0.67% VSS, worst at bank 2's 256x64 SRAM | r18 sign-off |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | clean: 0 trunk shapes below M5 outside pin access (818 in r12), padding and reserved tracks clean | own rule check of r18, also on the delivered DEF |
| Routing, DRC, LVS | no marker | routing: 0 violations, 0 shorts, 0 opens; lvs: 0 shorts, 0 opens; drc (258 rules) passes | r18 sign-off |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (three survivors listed in doc/verification.rst) | r18 sign-off; same counts at 47cce72 (CI at d010c40) |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | r18 sign-off and 47cce72 (CI at d010c40) |

## What is closed and what is open

Closed:

- Specification, interface datasheet, design review table, Murphi models of
  the list protocol and the bank pipeline (`make model`), and the Python
  reference model (doc/, model/).
- RTL at full size, frozen at 47cce72 with the outline above: four banks
  with chained issue, eight SRAM macros, the coverage unit with 12 edge
  evaluators, the 4x4 crossbar, the list writer with 8 write-combining
  lines and its AXI4 port with a staging register and 40 outstanding
  writes, the mode unit with a 12-bin pending table and a 64-record hold
  buffer, frame control, and the register file (rtl/). Release 1.1's
  RTL (089ab0a) had an 8-bin table, a 96-record hold buffer and 48
  outstanding writes, without chained issue.
- Self-checking testbench with twelve runs and two further throughput
  runs, the large triangle at its bound and the unbalanced mesh, now a
  listed miss; a directed testbench of 13 runs for the throughput change;
  mutants and coverage pass, both in CI (tb/, doc/verification.rst). A
  unit run of core_status checks that an event wins over a clear in the
  same cycle. Gate-level runs from random starts passed on release 1.1's
  synthesis and routed netlists (r18) and have not run on release 1.2.
- Scan: 20 chains stitched by location and reordered by clock leaf after
  the clock trees. A scan flush through every chain and a four-state reset
  run on the gate netlist, each seen to fail on damaged netlists, in CI on
  the placed netlist and run on the routed one.
- Clock trees of the project's own structure (cloned clock gates, SRAM
  clock buffers at the leaf level, reg_clk padded to clk's mean), within
  the insertion limit on extracted wires.
- Global route without overflow, detailed route and ECO route with no
  violation that the router reports, fill, and the GDS streamed with the
  kit's layer map (flow/tegu_bin/). In r18 sign-off's routing check found
  no marker either.
- Full `signoff run` in both modes at every corner on a routed block
  (runs r07, r09 to r12, r16, r18), with every open item listed in
  signoff/pending.
- Own checks with damage scripts: routed rule check, clock insertion and
  port-register skew, SLVT share, scan chains and starting utilization
  (scripts/, tests/), each run on the routed block.

Closed since r07, each measured on the run named:

- One threshold register per bank and a buffer at every port (sign-off's
  port_buffers item passes, r09 to r18). The buffers of the 30 constant
  outputs stand at their pins, each with its own tie cell (r12, r16, r18).
- Setup, hold and slew on extracted wires in both modes at every corner
  (r18: setup +11.8 ps at SS, hold +20.7 ps at SS and +10.1 ps at FF,
  worst slew 0.317 ns). The ECO stage repairs on its own extraction, which
  agrees with sign-off's (r18: 11.8 against 11.79 ps setup at SS, 10.1
  against 10.14 ps hold at FF), with 15 ps of setup and 12 ps of hold
  margin, estimates the nets it changes from their placement, and routes
  every net but the fixed trunks again from its guides (r18: 831 hold
  cells, 633 of them on scan inputs; 62 minutes at 12 threads, 0 router
  violations, trunk wires unchanged). The 12 ps hold margin, against 10
  ps in release 1.0, accounts for almost all of the growth from 231 to
  832 hold cells: r16's repair at r12's margins gives 228 (run r21,
  runs/r18_release.rst, section 10).
- Clock trees with no sink on a trunk net and gate clones spanning at most
  20 um, all insertion under 350 ps, reg_clk's mean within 20 ps of clk's
  (r11, r12, r16, r18). The scan enable tree is built at 24 loads a net,
  and no SE pin is over the slew limit (r11, r12, r16, r18).
- Clock trunks on M5 and M6 only (r16, r18): the clock stage keeps the loads of
  one trunk net apart (562 trunk pins too close as placed, 0 after), and a
  trunk route stage routes the 384 trunk nets alone behind a fence on M2
  to M4 with openings sized from the via stack to M5, routes a net with
  wire outside its pin-access windows again in a session of its own, and
  fixes the wires for the signal route and the ECO. The trunk route keeps
  the pins of the ports whose nets it removes and stops on any trunk wire
  at another net's port pin (r16's short). The rule check finds no trunk
  shape below M5 outside pin access on r18's final database and its
  delivered DEF (818 in r12). How insertion, skew and clock slew moved
  is in runs/r16_release.rst, section 5, and runs/r18_release.rst,
  section 5 (clk about 4 ps earlier and reg_clk 5 ps later than in r12,
  clock slew 41.3 against 44.6 ps).
- Power grid with M8 over M6 and an M5 grid over each SRAM, within the
  drop limit (r10 to r18), with DRC and LVS clean (r12, r18).
- The floorplan holds the frozen outline (die 38,878 um2).
- Route headroom from graded layer adjustments and resistance-aware global
  route (r09). Congestion maps before and after are in runs/.
- Hand-off views (`make handoff`): GDS, DEF, LEF abstract with the reserved
  M7 tracks open, Liberty and SPEF at SS, TT and FF, resolved SDC for each
  mode and corner, scan chains; each read back by its consumer and each
  damaged copy caught, on r18's final database. doc/integration.rst is the
  datasheet for chip integration.
- Bench runs of the unbalanced mesh and the large triangle (1,002 at
  47cce72), a test that kills the walker mutant, and a core_status unit
  run in CI for an event against a clear in the same cycle.
- The throughput goal on the testbench (2,016 at 47cce72, section 13.5 of
  the specification): the reference model follows the RTL cycle by cycle
  and replays the testbench's triangles (1,905 against 1,904 before the
  change), the change was reviewed before its RTL (cases R-1 to R-6 of
  the design review), both Murphi models cover it (`make model`, 26
  faulty copies caught), and a directed testbench of 13 runs covers the
  review findings and the models' traces in the coverage and mutant
  checks.
- Repeatability of the ECO stage: run again from r18's routed database
  at 12 threads, it gave r18's final database, DEF, netlist, wires and
  reports byte for byte (run r23, runs/r23_eco_repeat.rst).
- The GDS, DEF writes, pictures and hand-off views go by the content of
  their scripts, as the flow stages do, so a fresh clone over a build
  redoes nothing (1f42057).
- Scan enable is timed in the shift mode as a core-clock input.
- The M7 usage of r10 (12,102 um against 101,067 um in r12) came from its
  scan enable nets of up to 239 pins, whose repair in the global-route
  stage left guides with almost no M7; 4130c02 limits those nets to 24
  loads (r14, section 4).
- Repeatability: the release builds r16 and r18 repeated earlier builds
  file for file through the detailed route and the trunk stage (section 8
  of each record).

Open (the mesh run is the one row in signoff/pending):

- Release 1.2: no `make signoff` of the throughput change has been made.
  Development runs r25 to r28 took the change through placement (r28,
  47cce72: +19.7 ps at SS), and r25 (14cdbd2) through the clock trees,
  global route, trunk route (three passes) and detailed route (0
  markers) and the ECO stage, which ended at -9.8 ps at SS and 2 slew
  misses: bank 2's loop from its count SRAM to the result register, with
  the SRAM clocked 48 ps after that register
  (runs/r25_throughput_change.rst). Clocking the SRAMs earlier is the
  next step before the release build. Until a release build, the clock,
  route, ECO, hand-off and sign-off figures above are release 1.1's.
- The locked testbench's mesh run checks the rate of the design before
  chained issue, 1,500 tile updates per 1,000 cycles, and fails at 2,000,
  the direct stream's bound. It runs alone in CI (`scripts/bench_mesh.sh`)
  and is listed in signoff/pending.
- What a rebuild repeats: r18, a clean build of ea6a4db, gave r16's
  synthesis netlist byte for byte and every report of r16 through the
  global route, and r17's trunk wires byte for byte; r16 had repeated
  r12, r14 and r15 in the same way (runs/r16_release.rst and
  runs/r18_release.rst, section 8), and the ECO stage repeats from one
  routed database (r23). Two clean builds of 33d4042 had diverged in the
  detailed route (final setup +8.6 and +4.4 ps at SS), and the cause of
  that divergence was not found. r16 and r18, whose ECO stages started
  from different routed databases, ended 5.5 ps apart in setup at SS
  (+17.3 and +11.8 ps); the 15 ps setup margin left +11.8 ps.
- The router left one M4 corner spacing in r16 without counting it, and
  why is not known; r18 had none. A route check stage that runs the
  router once more over the ECO's database in a fresh session was written
  and tried in part (runs/r18_release.rst, section 9, with its scripts in
  runs/r20_route_check/), and is not in the flow.
- The size is about 63,300 cells in sign-off's count, and 87,800 with hold
  and clock buffers, against the planned 50,000.
- `scripts/check_floorplan.tcl` reads wires through a call that this
  OpenROAD lacks, so it serves placed databases only.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's self-test, the core_status unit run and its
damaged copy, `signoff run --only
lock,design,bench,coverage,mutants` (with the large run and the directed
testbench in coverage and mutants), the locked mesh run alone as a listed
miss (`scripts/bench_mesh.sh`), the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and scripts/check_floorplan.tcl), `signoff run --early` on the
placed database, the floorplan check against each damaged database in
tests/faults, and the scan flush, the four-state run and its damaged copy
on the placed netlist. It ends with a line `ci: N passed, N failed`. On this
machine it passed at d010c40 (12 steps, `.ci/run`, which calls `make ci
THREADS=8`, from a clean clone with an empty HOME, in about 18 minutes,
beside a flow run at 12 threads).

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make trunk`, `make route`, `make final` | flow stages in build/tegu_bin (`THREADS=8` by default); `final` runs the ECO and writes final.odb, final.def, final.v, final.gds and the pictures |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, then every own check beside `signoff run signoff/tegu_bin.toml`, at 12 threads (outside CI; release 1.1's build took 5 h 17, release 1.0's 5 h 36 with sign-off after the own checks) |
| `make check-rules`, `clock-report`, `design-figures`, `scan-flush`, `four-state` | own checks of the final views; each has a `-fault` target that must see it fail on damaged copies |
| `make core-status`, `make core-status-fault` | unit run of core_status in Icarus, and the same run on a copy where the clear wins, which must fail |
| `make bench-mesh` | the locked testbench's mesh run alone, which passes only on its listed failure (scripts/bench_mesh.sh) |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make model` | both Murphi models (installs rumur), outside CI |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make trunk-eco-trial`, `make trunk-eco-trial-fault` | the ECO stage's reroute of a changed trunk net, run on purpose on 7_trunk.odb for the nets in `TRIAL_NETS`, and its check seen to fail on a damaged copy (outside CI, about half an hour) |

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
