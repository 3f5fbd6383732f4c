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

The design is **not signed off**. The RTL is frozen (commit 089ab0a). The
flow runs from RTL through detailed route, fill and GDS from a clean clone
(run r07), and the full `signoff run` on that routed block ends
SIGNOFF OPEN: every failed item is listed in signoff/pending, setup by
20.6 ps, hold by 1.5 ps at one scan input, slew at 167 pins, clock slew at
the typical corner, 14 unbuffered ports and IR drop of 3.16% against 2%.
The power grid has since been redesigned (run r08), and sign-off's power
and ir items give 0.64% and 0.67% on r07's routed block with the new grid.
The ECO stage that should mend the timing misses stops in its incremental
route, so `make signoff` ends before the final database.

## Targets and results

The figures below come from the runs named in the table; runs/runs.csv lists
them with their commits, and runs/r07_first_signoff.rst describes the last.
Sign-off figures of r07 are from `signoff run signoff/tegu_bin.toml -D
stage=8_drt` on the routed and filled database of a7d6a18.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup -20.6 ps at SS (70 endpoints, miss), +160.7 ps at TT, +224.6 ps at FF | r07 sign-off, a7d6a18 |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | -1.5 ps at SS on one scan input (miss), +0.3 ps at FF | r07 sign-off, a7d6a18 |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 1,904 (miss, see below) | r07 sign-off bench, a7d6a18 |
| Size | about 50,000 placed cells and 8 macros | 76,702 placed cells (82,652 with taps) and 8 macros | r07, a7d6a18 |
| Starting utilization | 52% | 51.95% at the floorplan, 55.6% routed | r07, a7d6a18 |
| Outline | about 1.2:1 | core 210.816 x 177.120 um, die 214.272 x 181.440 um | r07, a7d6a18 |
| Scan chains | at most 1,000 flops | 20 chains, longest 822 flops | own checks of r07, a7d6a18 |
| SLVT share | at most 25% of instances | 0.94% | own checks of r07, a7d6a18 |
| Clock insertion delay | at most 350 ps at every sink | 323.1 ps (clk), 302.1 ps (reg_clk), extracted | own checks of r07, a7d6a18 |
| reg_clk mean insertion | within 20 ps of clk | +19.1 ps | own checks of r07, a7d6a18 |
| Power | sustained workload at SS | 84.9 mW (70.4 mW in the SRAMs) | r07 sign-off, a7d6a18 |
| Static IR drop | at most 2% per rail | 0.64% VDD, 0.67% VSS at one SRAM, estimate (2.37% and 3.16% in r07) | r08 sign-off power and ir on r07's routed block with the new grid |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | padding and reserved tracks clean; 665 trunk shapes below M5 (miss) | own checks of r07, a7d6a18 |
| Routing, DRC, LVS | no marker | 0 router violations; drc, lvs and routing pass | r07 sign-off, a7d6a18 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | r07 sign-off, a7d6a18 |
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

Open (each is a row in signoff/pending):

- Setup misses by 20.6 ps at the slow corner (70 endpoints). The worst
  path starts at a threshold register that synthesis shared among the four
  banks, and its clock branch arrives 63 ps after the capturing one.
- Hold misses by 1.5 ps on one scan input, 167 pins exceed the slow
  corner's slew limit, and 14 ports reach logic with no buffer. The ECO
  stage that should repair them on extracted wires stops with GRT-0116 in
  its incremental route, and its own extraction disagrees with sign-off's
  (hold -53.2 ps against -1.5 ps). Read into the stage's session,
  sign-off's SPEF gives sign-off's slow-corner slack exactly, so the
  difference lies in the stage's extraction. `make signoff` therefore ends before
  final.odb; the full sign-off run used the routed database.
- Clock slew at the typical corner is up to 102 ps at 2,080 clock pins
  against sign-off's 60 ps.
- The power grid of run r08 (0.64% and 0.67% static drop) has not yet
  been through detailed routing, DRC and LVS. It was measured on r07's
  routed block with its supply wires rebuilt.
- 665 clock-trunk wire shapes lie below M5 away from pins, on 154 of 226
  trunk nets. The router keeps only clock nets without a register pin on
  M5 and M6, and moves runs to M4 where signal wires fill M6.
- The sustained workload reaches 1,904 tile updates per 1,000 cycles against
  1,990. Banks idle while the walker waits for another bank's full queue,
  because a random triangle covers each tile of its square with a
  probability of only about 0.73. The reference model predicted 1,910 to
  1,938 for the planned sizes.
- The size is about 76,700 placed cells against the planned 50,000
  (doc/specification.rst, runs/r01_first_synthesis.rst).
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
machine it took about 18 minutes at de62c84.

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
