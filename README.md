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

![Layout of run r16's final database: cell density, SRAM macros, M8/M9 power straps, clock trunks and pins (flow/lib/overview_image.py)](runs/layout_r16.png)

Release 1.1 is commit 79a5d34. Its build, run r16 (runs/r16_release.rst), is
`make signoff` in a fresh clone of that commit beside the locked limits, at
12 threads, from synthesis to the GDS, the hand-off views, every own check
and `signoff run`, without a stop (4 h 00 to final.odb, 5 h 08 in all).
**The block is not signed off.** Sign-off ends SIGNOFF FAIL: the
routing and lvs groups fail on one short, between the clk root net and
the M5 pin of the port `s_axil_awaddr[4]` beside the clk port, and on
one M4 corner spacing that the router left unreported; the throughput
goal stays open with 1,904 of 1,990 tile updates per 1,000 cycles. The
other 26 groups pass: setup, hold and slew close in both modes at every
corner (setup +17.3 ps at SS, hold +9.2 ps at SS and +9.7 ps at FF, no
pin over the slew limit), and so do clocks, IR drop, DRC, equivalence,
gate-level runs, mutants and coverage. The own rule check passes on the
final database and on the delivered DEF: no clock trunk shape below M5
outside pin access (818 in release 1.0), no padding overlap and no wire
on a reserved track. Of the two exit criteria of the specification, the
clean rule check is met, and sign-off against every target is not. The
RTL is frozen (commit 089ab0a), with one threshold register per bank kept
apart in synthesis. Release 1.0 was commit 33d4042, built by run r12
(runs/r12_release.rst).

The short came from the trunk route stage, which routes the trunks in a
reduced copy of the database without the other signal nets and, with
them, without their port pins (runs/r16_release.rst, section 7). Main
has moved past release 1.1 in the flow in two places: the trunk route stage keeps
the pins of the removed ports as obstructions and stops on any trunk
wire on or beside another net's port pin (abd309e), and
`make trunk-image` draws the trunk wire by layer in a window of the
final DEF (6d16cfc). Run r17, the trunk stage alone with the fix on
r16's global-route database, left 0 trunk shapes at another net's port
pin and changed 2 of the 384 trunk wires. No release build has been made
with the fix.

| Release 1.0 (r12) | Release 1.1 (r16) |
|---|---|
| ![Clock trunk wire of run r12 by layer, x 10 to 25 um, y 50 to 65 um](runs/trunk_window_r12.png) | ![Clock trunk wire of run r16 by layer, x 10 to 25 um, y 50 to 65 um](runs/trunk_window_r16.png) |

The clock trunk wire by layer in one 15 x 15 um window (`make
trunk-image`, flow/lib/trunk_image.py, from each release's final DEF). In
r12 the router ran trunk wire on M3 and M4 between close pins; in r16
the trunks run on M5 and M6, and their wire below M5 is the via stack at
each pin, drawn under the M5 wire.

## Targets and results

The figures below come from run r16 at 79a5d34: sign-off from `signoff run
signoff/tegu_bin.toml` on its final database, run by `make signoff` beside
its own checks (runs/r16_release.rst, section 6), the other figures from
the own checks of the same `make signoff`. runs/runs.csv lists every run
with its commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup +17.3 ps at SS in both modes | r16 sign-off, 79a5d34 |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | +9.2 ps at SS, +14.9 ps at TT, +9.7 ps at FF in both modes | r16 sign-off, 79a5d34 |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 1,904 (miss); the chained-issue attempt measured 1,980 and is not part of the design (specification, section 13.5) | bench at 089ab0a RTL, r16 sign-off |
| Size | about 50,000 placed cells and 8 macros | 63,302 cells in sign-off's count (buffers and ties aside), 87,775 at the final stage with hold and clock buffers, 8 macros | r16 |
| Starting utilization | 52% | 52.11% at the floorplan (own design-figures check) | r16 |
| Outline | about 1.2:1, frozen at RTL freeze (die at most 38,878 um2) | die 214.272 x 181.440 um (38,878 um2) | r16 sign-off |
| Scan chains | at most 1,000 flops | 20 chains, 264 to 824 flops | own checks of r16 |
| SLVT share | at most 25% of instances | 0.96% | own checks of r16 |
| Clock insertion delay | at most 350 ps at every sink | 310.4 ps (clk), 285.2 ps (reg_clk), on the hand-off SPEF at SS | own checks of r16 |
| reg_clk mean insertion | within 20 ps of clk | 1.9 ps after clk at SS, 12.5 ps after it at FF | own checks of r16 |
| Clock slew | at most 60 ps at TT | 41.8 ps | r16 sign-off |
| Port-register skew | 62.5 ps for clk | 25.9 ps at SS (largest distance of a port register from the mean) | r16 sign-off |
| Slew | 0.32 ns on extracted wires | no pin over; worst 0.315 ns at SS | r16 sign-off |
| Power | sustained workload at SS | 87.2 mW | r16 sign-off |
| Static IR drop | at most 2% per rail | 0.64% VDD, 0.67% VSS, worst at bank 2's 256x64 SRAM | r16 sign-off |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | clean: 0 trunk shapes below M5 outside pin access (818 in r12), padding and reserved tracks clean | own rule check of r16, also on the delivered DEF |
| Routing, DRC, LVS | no marker | the router reported 0 violations, but sign-off's routing check finds 4 markers: 1 short of clk to the pin of s_axil_awaddr[4] with 2 cut spacings at it, and 1 M4 corner spacing; lvs fails on the same short (miss); drc (258 rules) passes | r16 sign-off |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (three survivors listed in doc/verification.rst) | r16 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | r16 sign-off |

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
- Global route without overflow, detailed route with no violation that
  the router reports, fill, and the GDS streamed with the kit's layer map
  (flow/tegu_bin/).
- Full `signoff run` in both modes at every corner on a routed block
  (runs r07, r09 to r12, r16), with every open item listed in
  signoff/pending.
- Own checks with damage scripts: routed rule check, clock insertion and
  port-register skew, SLVT share, scan chains and starting utilization
  (scripts/, tests/), each run on the routed block.

Closed since r07, each measured on the run named:

- One threshold register per bank and a buffer at every port (sign-off's
  port_buffers item passes, r09 to r16). The buffers of the 30 constant
  outputs stand at their pins, each with its own tie cell (r12, r16).
- Setup, hold and slew on extracted wires in both modes at every corner
  (r16: setup +17.3 ps at SS, hold +9.2 ps at SS and +9.7 ps at FF, worst
  slew 0.315 ns). The ECO stage repairs on its own extraction, which
  agrees with sign-off's (r16: 17.3 against 17.28 ps setup at SS, 9.7
  against 9.73 ps hold at FF), with 15 ps of setup and 12 ps of hold
  margin, estimates the nets it changes from their placement, and routes
  every net but the fixed trunks again from its guides (r16: 832 hold
  cells, 634 of them on scan inputs; 74 minutes at 12 threads, 0 router
  violations, trunk wires unchanged).
- Clock trees with no sink on a trunk net and gate clones spanning at most
  20 um, all insertion under 350 ps, reg_clk's mean within 20 ps of clk's
  (r11, r12, r16). The scan enable tree is built at 24 loads a net, and no
  SE pin is over the slew limit (r11, r12, r16).
- Clock trunks on M5 and M6 only (r16): the clock stage keeps the loads of
  one trunk net apart (562 trunk pins too close as placed, 0 after), and a
  trunk route stage routes the 384 trunk nets alone behind a fence on M2
  to M4 with openings sized from the via stack to M5, routes a net with
  wire outside its pin-access windows again in a session of its own, and
  fixes the wires for the signal route and the ECO. The rule check finds
  no trunk shape below M5 outside pin access on r16's final database and
  its delivered DEF (818 in r12). How insertion, skew and clock slew moved
  is in runs/r16_release.rst, section 5 (clk about 4 ps earlier, reg_clk
  5 ps later, clock slew 41.8 against 44.6 ps).
- Power grid with M8 over M6 and an M5 grid over each SRAM, within the
  drop limit (r10 to r16), with DRC and LVS clean up to r12.
- The floorplan holds the frozen outline (die 38,878 um2).
- Route headroom from graded layer adjustments and resistance-aware global
  route (r09). Congestion maps before and after are in runs/.
- Hand-off views (`make handoff`): GDS, DEF, LEF abstract with the reserved
  M7 tracks open, Liberty and SPEF at SS, TT and FF, resolved SDC for each
  mode and corner, scan chains; each read back by its consumer and each
  damaged copy caught, on r16's final database. doc/integration.rst is the
  datasheet for chip integration.
- Bench runs of the unbalanced mesh (1,500) and large triangle (1,001), a
  test that kills the walker mutant, and a core_status unit run in CI for
  an event against a clear in the same cycle.
- Scan enable is timed in the shift mode as a core-clock input.
- The M7 usage of r10 (12,102 um against 101,067 um in r12) came from its
  scan enable nets of up to 239 pins, whose repair in the global-route
  stage left guides with almost no M7; 4130c02 limits those nets to 24
  loads (r14, section 4).
- Repeatability: the release build r16 repeated earlier builds file for
  file through the detailed route (section 8 of its record).

Open (the throughput goal and the sign-off misses of release 1.1 are rows in signoff/pending):

- The sustained workload reaches 1,904 tile updates per 1,000 cycles
  against 1,990. Of three attempts (specification, section 13.5), chained
  issue measured 1,980 on the bench, limited by the list writer's free
  lines, for 3,761 more cells that put starting utilization about 2 points
  over its margin in the frozen outline, so it is not part of the design.
- Release 1.1 fails sign-off's routing and lvs groups. One short joins
  the clk root net to the M5 pin of `s_axil_awaddr[4]` beside the clk port:
  the trunk route stage ran without the pins of the ports it had removed
  with their nets. The fix is in the flow (abd309e) and ran on the trunk
  stage alone (r17: 0 trunk shapes at other nets' port pins); no release
  build has been made with it. One M4 corner
  spacing between `_038228_` and `clknet_leaf_31_clk`, a min-area patch
  0.03 um from a via pad, was left by the ECO stage's route, which reported
  0 violations; its cause was not examined and it has no fix.
- What a rebuild repeats: r16, a clean build of 79a5d34, gave r12's
  synthesis netlist byte for byte and r12's placement reports, r14's clock
  stage and global route reports, r15's trunk wires byte for byte and
  r15's detailed route log line for line (runs/r16_release.rst, section
  8). Two clean builds of 33d4042 had diverged in the detailed route
  (final setup +8.6 and +4.4 ps at SS), and the cause of that divergence
  was not found; the ECO stage has not been built twice from the same
  database, so whether it repeats is not known. The ECO margins (15 ps of
  setup, 12 ps of hold) cover the spread seen then (4.2 and 1.9 ps).
- The size is about 63,300 cells in sign-off's count, and 87,800 with hold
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
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, then every own check beside `signoff run signoff/tegu_bin.toml`, at 12 threads (outside CI; release 1.1 took 5 h 08, release 1.0 5 h 36 with sign-off after the own checks) |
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
