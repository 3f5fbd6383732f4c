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

![Layout of run r11's final database: cell density, SRAM macros, M8/M9 power straps, clock trunks and pins (flow/lib/overview_image.py)](runs/layout_r11.png)

The design is **not signed off**, and release 1.0 has not been made. The
RTL is frozen (commit 089ab0a), with one threshold register per bank kept
apart in synthesis.

The last build, run r11 (runs/r11_release_build.rst), is `make signoff`
from a fresh clone of 57a32b0 at eight threads, whose ECO stage failed
(DRT-1231, then 299 violations); it was started again in the same clone at
381ef5b, which changes only the ECO stage (every net routed again from its
guides), and reached final.odb, the GDS and the hand-off views. `signoff
run` on that final database ends SIGNOFF OPEN with the pending list of this
commit: one scan-input hold endpoint (-1.2 ps at SS, -2.6 ps at FF) and two
data drivers over the slew limit (0.342 ns) are open after one attempt, and
the throughput goal after three; setup (+7.3 ps at SS), clocks, IR drop,
DRC, LVS, routing and record pass. The own rule check fails on 822 clock
trunk shapes below M5. No SE pin of a clock gate is over the slew limit any
more, and reg_clk's mean is 8.4 ps ahead of clk's on extracted wires. The
table below still gives r10's figures where r11's were not carried over;
runs/r11_release_build.rst gives r11's. Release 1.0 has not been made.

## Targets and results

The figures below come from the runs named in the table; runs/runs.csv lists
them with their commits, and runs/r10_clean_build.rst describes the last.
Sign-off figures of r10 are from `signoff run signoff/tegu_bin.toml -D
stage=eco_r1` on the ECO's first-round database (routed and filled), made
by the flow of e50108e with the ECO stage of f5ab6ee.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup +10.7 ps at SS in both modes | r10 sign-off, f5ab6ee |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | +16.2 ps at SS, +13.8 ps at TT, +7.7 ps at FF in both modes | r10 sign-off, f5ab6ee |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 1,904 (miss); the chained-issue attempt measured 1,980 and is not part of the design (specification, section 13.5) | bench at 089ab0a RTL |
| Size | about 50,000 placed cells and 8 macros | 80,324 placed cells in sign-off's count (85,946 at global route with taps), 8 macros | r10 |
| Starting utilization | 52% | 52.11% at the floorplan (own design-figures check) | r10, e50108e |
| Outline | about 1.2:1, frozen at RTL freeze (die at most 38,878 um2) | die 214.272 x 181.440 um (38,878 um2) | r10 sign-off |
| Scan chains | at most 1,000 flops | 20 chains, 264 to 824 flops | own checks of r10 |
| SLVT share | at most 25% of instances | 0.81% | own checks of r10 |
| Clock insertion delay | at most 350 ps at every sink | 315.6 ps (clk), 305.7 ps (reg_clk), extracted at SS | own checks of r10 |
| reg_clk mean insertion | within 20 ps of clk | +21.3 ps at SS (miss) | own checks of r10 |
| Clock slew | at most 60 ps at TT | 49.2 ps | r10 sign-off |
| Port-register skew | 62.5 ps for clk | 33.0 ps at SS | r10 sign-off |
| Slew | 0.32 ns on extracted wires | 130 pins over at SS, worst 0.488 ns, all but two on SE pins of cloned clock gates (miss) | r10 sign-off |
| Power | sustained workload at SS | 87.2 mW (70.4 mW in the SRAMs) | r10 sign-off |
| Static IR drop | at most 2% per rail | 0.64% VDD, 0.67% VSS | r10 sign-off |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | padding and reserved tracks clean; 652 trunk shapes below M5 (miss) | own rule check of r10 |
| Routing, DRC, LVS | no marker | 0 router violations; drc, lvs and routing pass | r10 sign-off |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | r10 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | r10 sign-off |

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
  (runs r07, r09 and r10), with every failure listed in signoff/pending and
  runs/signoff.csv recorded from r10. Drc, lvs, routing, placement, grid,
  equiv, gatesim, power and crossings pass.
- Own checks with damage scripts: routed rule check, clock insertion and
  port-register skew, SLVT share, scan chains and starting utilization
  (scripts/, tests/), each run on the routed block.

Closed since r07, each measured on the run named:

- One threshold register per bank and a buffer at every port (sign-off's
  port_buffers item passes, r09 and r10).
- Setup and hold on extracted wires in both modes at every corner (r10:
  setup +10.7 ps at SS, hold +7.7 ps at FF), from a 20 ps setup margin
  before routing and the ECO stage's first round (292 hold and 36 slew
  cells, 644 nets routed again with no violation). The stage's own
  extraction agrees with sign-off's to within 0.3 ps.
- Clock trees with no sink on a trunk net and gate clones spanning at most
  20 um: clock slew 49.2 ps at TT, port-register skew 33.0 ps at SS, all
  insertion under 350 ps (r10).
- Power grid with M8 over M6 and an M5 grid over each SRAM: 0.64% and 0.67%
  static drop (r10), with DRC and LVS clean.
- The floorplan holds the frozen outline (die 38,878 um2, r10).
- Route headroom from graded layer adjustments and resistance-aware global
  route (r09); the first detailed-route pass of r10 had 13,648 markers
  against r07's 27,405. Congestion maps before and after are in runs/.
- Hand-off views (`make handoff`): GDS, DEF, LEF abstract with the reserved
  M7 tracks open, Liberty and SPEF at SS, TT and FF, resolved SDC for each
  mode and corner, scan chains; each read back by its consumer and each
  damaged copy caught (made on r07's routed database, not yet on r10).
  doc/integration.rst is the datasheet for chip integration.
- Bench runs of the unbalanced mesh (1,500) and large triangle (1,001), a
  test that kills the walker mutant, and a core_status unit run in CI for
  an event against a clear in the same cycle.
- Scan enable is timed in the shift mode as a core-clock input.

Open (each is a row in signoff/pending, apart from the M7 figure):

- Hold at one scan input (flush to u_bank0.append_data[39] SI, -2.6 ps at
  FF) and slew at two data drivers (0.342 ns) on r11's final database, one
  attempt each; the ECO stage makes one round, each round routing every net
  again (about 100 minutes). No release 1.0.
- Slew: in r10 about 130 pins over 0.32 ns at SS, TT and FF, all but two
  SE pins of cloned clock gates, on nets of up to 119 SE pins. r11 builds
  the scan enable tree at 24 loads a net, and its routed database has 48
  pins over the limit on the flow's extraction, all data pins (worst 357
  ps), for the ECO's repair; sign-off has not judged r11.
- 652 clock-trunk shapes below M5 (r10). The trunks' guides stay on M5 and
  M6, but the detailed router leaves them at pins and on detours.
- 822 clock-trunk shapes below M5 in r11 (652 in r10).
- M7 carried 12,102 um of r10's routed wire against 108,368 um in r09 and
  101,285 um in r11, with the same route stage and nearly the same
  global-route demand on M7 in r10 and r11; the cause was not found.
- The sustained workload reaches 1,904 tile updates per 1,000 cycles
  against 1,990. Of three attempts (specification, section 13.5), chained
  issue measured 1,980 on the bench, limited by the list writer's free
  lines, for 3,761 more cells that put starting utilization about 2 points
  over its margin in the frozen outline, so it is not part of the design.
- The size is about 80,300 placed cells against the planned 50,000.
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
machine it passed at 57a32b0 (11 steps, `make ci THREADS=4` from a clean
clone with an empty HOME, beside a detailed route).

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
