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

![Placed layout, run r03](runs/place.png)

The design is **not signed off**. The RTL is frozen (commit 089ab0a). The
flow runs from RTL through clock trees and global route from a clean clone;
the first detailed route converged to no violations but stopped in fill
placement before it wrote a database (run r06), so there is no routed
database, GDS or full sign-off run yet.

## Targets and results

The figures below come from the runs named in the table; runs/runs.csv lists
them with their commits. Figures at the clock stage and global route use
estimated wires.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup -0.9 ps (TNS -1.5 ps) at global route | r06, 443859a |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | +12.5 ps SS, +9.9 ps FF at global route | r06, 443859a |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 1,904 (miss, see below) | bench workload in the CI run, a92ecef |
| Size | about 50,000 placed cells and 8 macros | 82,652 cells and 8 macros at global route (75,271 placed) | r06, 443859a |
| Starting utilization | 52% | 51.95% at the floorplan, 55.6% at global route | r06 (443859a); own checks of a3a9c2d on r05 (0b4e3b7) |
| Outline | about 1.2:1 | core 210.816 x 177.120 um, die 214.272 x 181.440 um | r03, 3a774ee |
| Scan chains | at most 1,000 flops | 20 chains, longest 822 flops | own checks of a3a9c2d on r05 (0b4e3b7) |
| SLVT share | at most 25% of instances | 0.42% at global route | own checks of a3a9c2d on r05 (0b4e3b7) |
| Clock insertion delay | at most 350 ps at every sink | 347.9 ps at the clock stage, 357.4 ps at global route (miss: 15 registers of prim_in) | own checks of a3a9c2d on r05 (0b4e3b7) |
| reg_clk mean insertion | within 20 ps of clk | +12.4 ps | own checks of a3a9c2d on r05 (0b4e3b7) |
| Static IR drop | at most 2% per rail | not measured (no routed database) | |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | padding and reserved tracks clean before detailed route; clock-net guides reach M4 (open) | own checks of a3a9c2d on r05 (0b4e3b7) |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | signoff-mutants2, 125929b |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | signoff-coverage, a92ecef |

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
- Self-checking testbench with twelve runs, all passing; mutants and
  coverage pass, both in CI (tb/, doc/verification.rst). Gate-level runs
  from random starts pass on the placed netlist after a bench fix.
- Scan: 20 chains stitched by location and reordered by clock leaf after
  the clock trees. A scan flush through every chain and a four-state reset
  run on the gate netlist, each seen to fail on damaged netlists, both in
  CI on the placed netlist.
- Clock trees of the project's own structure (cloned clock gates, SRAM
  clock buffers at the leaf level, reg_clk padded to clk's mean), global
  route without overflow, and the stages for detailed route, ECO, fill and
  GDS (flow/tegu_bin/).
- Own checks with damage scripts: routed rule check, clock insertion and
  port-register skew, SLVT share, scan chains and starting utilization
  (scripts/, tests/).

Open:

- No routed database, GDS or full `signoff run`. Run r06's detailed route
  reached 0 violations in 1 h 43 min and then stopped in fill placement
  (DPL-0050); the fill and a routed checkpoint are fixed in cfe7b27 and
  have not run since. The ECO stage ran once on an unrouted copy only.
  `make signoff` rebuilds from a clean checkout and has not yet finished.
- Clock insertion is 357.4 ps at global route against 350 ps (15
  registers of prim_in), and the skew of clk's port registers is about
  70 ps.
- The global-route guides of the clock nets reach M4 (4,648 boxes), so the
  M5 and M6 layer range does not hold the trunks; the rule check finds
  trunk wire below M5 on a routed cut-out.
- The sustained workload reaches 1,904 tile updates per 1,000 cycles against
  1,990. Banks idle while the walker waits for another bank's full queue,
  because a random triangle covers each tile of its square with a
  probability of only about 0.73. The reference model predicted 1,910 to
  1,938 for the planned sizes. The miss is listed in signoff/pending.
- The size is about 82,700 cells at global route against the planned 50,000
  (doc/specification.rst, runs/r01_first_synthesis.rst).
- `scripts/check_floorplan.tcl` reads wires through a call that this
  OpenROAD lacks, so it serves placed databases only.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and scripts/check_floorplan.tcl), `signoff run --early` on the
placed database, the floorplan check against each damaged database in
tests/faults, and the scan flush, the four-state run and its damaged copy
on the placed netlist. It ends with a line `ci: N passed, N failed`. On this
machine it took about 17 minutes at a3a9c2d.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages in build/tegu_bin (`THREADS=8` by default); `final` runs the ECO and writes final.odb, final.def, final.v, final.gds and the pictures |
| `make signoff` | from a clean checkout: the flow to GDS, every own check, then `signoff run signoff/tegu_bin.toml`, all at eight threads (outside CI, several hours) |
| `make check-rules`, `clock-report`, `design-figures`, `scan-flush`, `four-state` | own checks of the final views; each has a `-fault` target that must see it fail on damaged copies |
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
