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

The design is **not signed off**. It is placed (run r03); clock trees,
routing, GDS and the full sign-off run are still open.

## Targets and results

The figures below come from the runs named in the table; runs/runs.csv lists
them with their commits.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1250 ps at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup -20.1 ps after placement (ideal clocks, estimated wires) | r03, 3a774ee |
| Hold | no negative slack at SS and FF, 8 ps uncertainty | +17.9 ps SS, +8.7 ps FF after placement | r03, 3a774ee |
| Throughput | 1,990 tile updates per 1,000 cycles on the sustained workload | 1,904 (miss, see below) | bench workload in the CI run, a92ecef |
| Size | about 50,000 placed cells and 8 macros | 75,271 placed cells and 8 macros | r03, 3a774ee |
| Starting utilization | 52% | 51.9% at the floorplan, 53.0% placed | r03, 3a774ee |
| Outline | about 1.2:1 | core 210.8 x 177.1 um, die 214.3 x 181.4 um | r03, 3a774ee |
| Scan chains | at most 1,000 flops | 20 chains, longest 822 flops | r03, 3a774ee |
| SLVT share | at most 25% of instances | 0% at synthesis | r01, 3a774ee |
| Clock insertion delay | at most 350 ps, reg_clk within 20 ps of clk | not measured (no clock tree yet) | |
| Static IR drop | at most 2% per rail | not measured | |
| Manufacturability rules | no trunk below M5, no padding overlap, no wire on a reserved M7 track | rules applied in the flow; the routed check is not written yet | |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | signoff-mutants2, 125929b |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | signoff-coverage, a92ecef |

## What is closed and what is open

Closed:

- Specification, interface datasheet, design review table, Murphi models of
  the list protocol and the bank pipeline (`make model`), and the Python
  reference model (doc/, model/).
- RTL at full size: four banks, eight SRAM macros, the coverage unit with 12
  edge evaluators, the 4x4 crossbar, the list writer with 8 write-combining
  lines and its AXI4 port, the mode unit with an 8-bin pending table and a
  96-record hold buffer, frame control, and the register file (rtl/).
- Self-checking testbench with twelve runs, all passing; mutants and
  coverage pass (tb/, doc/verification.rst).
- Flow from RTL through detailed placement with scan swap and stitch, the
  power grid and the manufacturability settings; placed slow-corner timing
  within 5% of the period (flow/, constraints/, runs/).

Open:

- The sustained workload reaches 1,904 tile updates per 1,000 cycles against
  1,990. Banks idle while the walker waits for another bank's full queue,
  because a random triangle covers each tile of its square with a
  probability of only about 0.73. The reference model predicted 1,910 to
  1,938 for the planned sizes. The miss is listed in signoff/pending.
- The size is about 75,000 placed cells against the planned 50,000
  (doc/specification.rst, runs/r01_first_synthesis.rst).
- Clock trees, routing, the routed rule check, GDS, the hand-off views and the
  full `signoff run` in both modes and corners are not done, and RTL freeze
  is not declared.
- The gate-level, scan-shift and four-state simulations are not written.
  `edge_setup.sv` does not elaborate in Icarus 13, which the four-state run
  will need.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and scripts/check_floorplan.tcl), `signoff run --early` on the
placed database, and the floorplan check against each damaged database in
tests/faults. It ends with a line `ci: N passed, N failed`. On this machine it took
about 13 minutes at a92ecef.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | flow stages in build/tegu_bin (`THREADS=8` by default) |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make model` | both Murphi models (installs rumur), outside CI |
| `make check-floorplan` | floorplan and scan targets on the placed database |

A stage reruns when the content of its inputs changes. build/ may be a link
to a folder outside the checkout.

## Tools

The project needs yosys with read_slang, OpenROAD, Verilator, KLayout, GNU make,
Python 3, the ASAP7 kit and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, and `signoff`, the sign-off command, which judges every result.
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
| scripts/, tests/ | floorplan check and its damage scripts, CI steps |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review, models, verification |
| runs/ | run table, run records, layout picture, report excerpts |
