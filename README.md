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

![Layout of run r12's final database: cell density, SRAM macros, M8/M9 power straps, clock trunks and pins (flow/lib/overview_image.py)](runs/layout_r12.png)

Release 1.0 is commit 33d4042. Its build, run r12 (runs/r12_release.rst), is
`make signoff` in a fresh clone of that commit beside the locked limits, at
12 threads, from synthesis to the GDS, the hand-off views, every own check
and `signoff run`, without a stop. **The block is not signed off.** Sign-off
ends SIGNOFF OPEN (28 groups pass, goals open): setup, hold and slew close
in both modes at every corner (setup +8.6 ps at SS, hold +8.0 ps at FF, no
pin over the slew limit), and the throughput goal stays open with 1,904 of
1,990 tile updates per 1,000 cycles. The own rule check fails on 818 clock
trunk shapes below M5; every other own check passes. Of the two exit
criteria of the specification, sign-off in both modes at both corners
against every target and a clean rule check, neither is met. The RTL is
frozen (commit 089ab0a), with one threshold register per bank kept apart in
synthesis.

Main has moved past release 1.0 in the flow only. The clock stage keeps
the loads of one trunk net apart, a trunk route stage routes the 384
clock trunk nets alone behind a fence on M2 to M4 and fixes their wires
before the signal route, and the ECO stage keeps those wires and repairs
to 15 ps of setup and 12 ps of hold margin. The trunk route stage routes
any net whose wire leaves its pin-access windows again, in a session of
its own, with the other trunks fixed and the other nets' openings closed.
Run r15 (runs/r15_trunk_reroute.rst, stage of b404dee) took r14's
global-route database through that stage and the detailed route: the
first pass left 2 trunk shapes outside the windows, the second 0, and
the signal route around the fixed trunks ended with 0 router violations
(82 minutes, 33.9 GB at 12 threads). The rule check passes on the routed
block, against 818 trunk shapes in release 1.0. The ECO stage's reroute
of a changed trunk net was run on purpose (`make trunk-eco-trial`) and
passed; the ECO stage itself did not run on r15, and no release build has
been made with these changes, so the figures below are release 1.0's.

## Targets and results

The figures below come from run r12 at 33d4042: sign-off from `signoff run
signoff/tegu_bin.toml` on its final database, whose report in the make's
own run and in a second run started by hand is the same item for item
(runs/r12_release.rst, section 4), the other figures from the own checks of
the same `make signoff`. runs/runs.csv lists every
run with its commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup +8.6 ps at SS in both modes | r12 sign-off, 33d4042 |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | +14.2 ps at SS, +14.1 ps at TT, +8.0 ps at FF in both modes | r12 sign-off, 33d4042 |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 1,904 (miss); the chained-issue attempt measured 1,980 and is not part of the design (specification, section 13.5) | bench at 089ab0a RTL, r12 sign-off |
| Size | about 50,000 placed cells and 8 macros | 63,302 cells in sign-off's count (buffers and ties aside), 87,191 at the final stage with hold and clock buffers, 8 macros | r12 |
| Starting utilization | 52% | 52.11% at the floorplan (own design-figures check) | r12 |
| Outline | about 1.2:1, frozen at RTL freeze (die at most 38,878 um2) | die 214.272 x 181.440 um (38,878 um2) | r12 sign-off |
| Scan chains | at most 1,000 flops | 20 chains, 264 to 824 flops | own checks of r12 |
| SLVT share | at most 25% of instances | 0.85% | own checks of r12 |
| Clock insertion delay | at most 350 ps at every sink | 310.6 ps (clk), 280.7 ps (reg_clk), on the hand-off SPEF at SS | own checks of r12 |
| reg_clk mean insertion | within 20 ps of clk | 7.4 ps ahead of clk at SS, 5.5 ps after it at FF | own checks of r12 |
| Clock slew | at most 60 ps at TT | 44.6 ps | r12 sign-off |
| Port-register skew | 62.5 ps for clk | 23.9 ps at SS (largest distance of a port register from the mean) | r12 sign-off |
| Slew | 0.32 ns on extracted wires | no pin over; worst 0.316 ns at SS | r12 sign-off |
| Power | sustained workload at SS | 87.2 mW | r12 sign-off |
| Static IR drop | at most 2% per rail | 0.64% VDD, 0.67% VSS, worst at bank 2's 256x64 SRAM | r12 sign-off |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | padding and reserved tracks clean; 818 trunk shapes below M5 (miss) | own rule check of r12, also on the delivered DEF |
| Routing, DRC, LVS | no marker | 0 router violations; drc (258 rules), lvs and routing pass | r12 sign-off |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (three survivors listed in doc/verification.rst) | r12 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | r12 sign-off |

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
  the insertion limit on extracted wires.
- Global route without overflow, detailed route with no violation, fill,
  and the GDS streamed with the kit's layer map (flow/tegu_bin/).
- Full `signoff run` in both modes at every corner on a routed block
  (runs r07, r09 to r12), with every open item listed in signoff/pending.
- Own checks with damage scripts: routed rule check, clock insertion and
  port-register skew, SLVT share, scan chains and starting utilization
  (scripts/, tests/), each run on the routed block.

Closed since r07, each measured on the run named:

- One threshold register per bank and a buffer at every port (sign-off's
  port_buffers item passes, r09 to r12). The buffers of the 30 constant
  outputs stand at their pins, each with its own tie cell (r12).
- Setup, hold and slew on extracted wires in both modes at every corner
  (r12: setup +8.6 ps at SS, hold +8.0 ps at FF, worst slew 0.316 ns). The
  ECO stage repairs on its own extraction, which agrees with sign-off's
  (r12: 8.55 against 8.6 ps setup at SS, 7.97 against 8.0 ps hold at FF),
  with 10 ps of margin, estimates the nets it changes from their placement,
  and routes every net again from its guides (231 hold cells, 146 of them
  on scan inputs; 71 minutes at 12 threads, 0 violations).
- Clock trees with no sink on a trunk net and gate clones spanning at most
  20 um, all insertion under 350 ps, reg_clk's mean within 20 ps of clk's
  (r11, r12). The scan enable tree is built at 24 loads a net, and no SE
  pin is over the slew limit (r11, r12).
- Power grid with M8 over M6 and an M5 grid over each SRAM, within the
  drop limit with DRC and LVS clean (r10 to r12).
- The floorplan holds the frozen outline (die 38,878 um2).
- Route headroom from graded layer adjustments and resistance-aware global
  route (r09). Congestion maps before and after are in runs/.
- Hand-off views (`make handoff`): GDS, DEF, LEF abstract with the reserved
  M7 tracks open, Liberty and SPEF at SS, TT and FF, resolved SDC for each
  mode and corner, scan chains; each read back by its consumer and each
  damaged copy caught, on r12's final database. doc/integration.rst is the
  datasheet for chip integration.
- Bench runs of the unbalanced mesh (1,500) and large triangle (1,001), a
  test that kills the walker mutant, and a core_status unit run in CI for
  an event against a clear in the same cycle.
- Scan enable is timed in the shift mode as a core-clock input.
- The M7 usage of r10 (12,102 um against 101,067 um in r12) came from its
  scan enable nets of up to 239 pins, whose repair in the global-route
  stage left guides with almost no M7; 4130c02 limits those nets to 24
  loads (r14, section 4).

Open (each is a row in signoff/pending, apart from the M7 figure):

- The sustained workload reaches 1,904 tile updates per 1,000 cycles
  against 1,990. Of three attempts (specification, section 13.5), chained
  issue measured 1,980 on the bench, limited by the list writer's free
  lines, for 3,761 more cells that put starting utilization about 2 points
  over its margin in the frozen outline, so it is not part of the design.
- 818 clock-trunk shapes below M5 in release 1.0 (r12). The detailed
  router joins close pins of one trunk net on M2 to M4
  (runs/r13_trunk_fence.rst). The fourth attempt, the trunk route stage now
  in the flow, gives 0 shapes and 0 router violations on the whole block
  after its second pass (r15), through the detailed route only. A release
  build with the stage has not been made.
- Two clean builds of 33d4042 diverged in the detailed route (final setup
  +8.6 and +4.4 ps at SS). The detailed route repeats exactly for a given
  database at any thread count (r14, section 5), and the cause of the
  divergence was not found. A rebuild gave the same slack at every stage
  through global route, and the routed stages repeat only within that
  spread (4.2 ps of setup, 1.9 ps of hold), which the ECO margins now
  cover.
- The size is about 63,300 cells in sign-off's count, and 87,200 with hold
  and clock buffers, against the planned 50,000.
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
machine it passed at 7045365 (11 steps, `.ci/run`, which calls `make ci
THREADS=8`, from a clean clone with an empty HOME, in about 19 minutes).

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make trunk`, `make route`, `make final` | flow stages in build/tegu_bin (`THREADS=8` by default); `final` runs the ECO and writes final.odb, final.def, final.v, final.gds and the pictures |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, then every own check beside `signoff run signoff/tegu_bin.toml`, at 12 threads (outside CI; release 1.0 took 5 h 36 without the trunk stage, which adds about an hour) |
| `make check-rules`, `clock-report`, `design-figures`, `scan-flush`, `four-state` | own checks of the final views; each has a `-fault` target that must see it fail on damaged copies |
| `make core-status`, `make core-status-fault` | unit run of core_status in Icarus, and the same run on a copy where the clear wins, which must fail |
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
