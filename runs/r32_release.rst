.. ---------------------------------------------------------------------------
.. r32_release.rst    Release 1.2.1 build: via enclosure at the M7 strap ends
.. ---------------------------------------------------------------------------

=====================================================================
r31 and r32: release 1.2.1 build, via enclosure at the M7 strap ends
=====================================================================

Release 1.2.1 changes the power grid's M7-to-M8 via arrays and routes one
gated clock net again in the swap stage. Its RTL, outline, pins and every
other stage are release 1.2's. This record gives the fault, the own check
that measures it, the clean build of the new grid (run r31), the one
marker that build left, and the build that sign-off passes (run r32).

The release database was later rebuilt by one ``make signoff`` of
bb0fd47 from a clean checkout, run r34 (runs/r34_release.rst), with the
same final DEF and netlist as r32 and SIGNOFF PASS. That run is the
release build.

1 The fault
===========

The M7 power straps are one track wide (32 nm) and end at the outer
edges of the first and last M8 straps of their net, near the south and
north edges of the die (y = 2.36 and 5.06 um, 176.76 and 179.46 um). The
grid generator fills each M7-M8 crossing, 32 nm by 1.6 um, with a column
of V7 cuts at the kit's pitch of 78 nm: 21 cuts, with 4 nm left at each
end. Inside a strap the strap itself encloses the end cuts. At a strap's
end the last cut has 4 nm of M7 beyond it and none at its sides, where
the kit's rule V7.M7.EN.1 wants 11 nm on two opposite sides.

The own check ``scripts/check_via_enclosure.py`` (section 2) found 164
such cuts on the grid of 19ae220 (3_pdn.odb of the flow as it was,
streamed to GDS), for example::

    FAIL  V7.M7.EN.1   164 faults; 56826 V7 cuts; worst opposite pair 4 nm against 11 nm
          V7 at (203.664, 176.740) um: left 0 right 0 bottom 11 top 4 nm; best opposite pair 4 nm against 11 nm

Among them are the cuts at (3.728, 5.080), (70.544, 2.380) and
(141.968, 179.440) um. Every other rule that the check reads passed on
that grid, and on every later GDS of this record.

Sign-off's drc runs the kit flow's deck on 84 of the die's 418 windows of
10 um. The windows of its usual draw, which was the same in r31 and r32,
span y = 18.5 to 172.5 um by the cells in them, so they hold none of the
164 cuts; release 1.2's drc (run r30) passed. Run on the placement of the
flow as it was (5_place.odb and its GDS) with ``--only drc --seed 79``,
the deck reported 45 V7.M7.EN.1 markers in the windows of that draw, at
the strap ends, (3.728, 5.080) um among them. Whether the deck sees every
such cut on a routed layout was not tried.

2 The own check
===============

``make check-via-enclosure`` reads every cut of a GDS (``VIA_GDS``, the
final GDS by default), flattened, for the nine rules of the kit's deck of
the form "minimum enclosure of a via by a metal on at least two opposite
sides": V2.M2.EN.1 and V3.M3.EN.1 (5 nm), V3.M4.EN.2, V4.M4.EN.1,
V5.M5.EN.1, V6.M6.EN.1 and V7.M7.EN.1 (11 nm), V8.M8.EN.1 and V8.M9.EN.2
(20 nm). A cut passes if the merged metal covers the cut grown by the
figure in x, or grown by it in y. A failing cut is measured side by side:
the largest enclosure, on the layout's 0.25 nm grid, that the metal
covers along the whole side. A cut that is not a rectangle, a missing
layer, a rule without cuts or an unread GDS fails. V1.M1.EN.1 (two
figures in one rule) and V9.PAD.EN.2 (no pad layer) are not read.

It was seen to fail:

* on the grid of 19ae220, as section 1 gives;
* on the generated test layout (``make check-via-enclosure-cases``,
  tests/cases/via_enclosure_cases.py): eight cuts for each rule, of which
  five fail (end 0.25 nm short, flush end, corner, short edge, no metal)
  and three pass (end at the figure, wide metal, two abutting shapes). It
  reports exactly the 45 lines of tests/cases/via_enclosure_expected.txt,
  which tests/cases/via_enclosure_expected.py writes from the case table
  without the check's code;
* on a copy of the GDS whose top-most M7 strap is cut off 4 nm past its
  last cut (``make check-via-enclosure-fault``, tests/vias/strap_end.py):
  0 faults before, 1 after, at (3.728, 179.420) um with top 4 nm.

3 The fix
=========

``add_pdn_connect -layers {M7 M8}`` has a cut pitch of 80 nm in y
(flow/tegu_bin/pdn.tcl, 720fe8a). Each array has 20 cuts, with 24 nm left
at each end, so the end cut of a strap has 24 nm of M7 beyond it. The
grid then has 54,120 V7 cuts (56,826 before) and the check passes on it.
Placement of the new grid is the same as before: the DEF of 5_place.odb
differs only in the via definition (``via7_8_32_1600_20_1_78_80``, 20
cuts, in place of ``..._21_1_78_78``), compared with the grid's special
nets set aside.

4 Run r31: make signoff of 720fe8a from a clean clone
======================================================

``make signoff`` of 720fe8a ran in a fresh clone beside the locked
limits, with an empty build folder and an empty HOME, at 12 threads,
from 16:39:27 to 19:16:47 (2 h 37), on a machine that ran faster than
for r30. The stages ended as follows.

======================== ========== ======================================
Stage                    Ended      Figures of the stage's own report
======================== ========== ======================================
synthesis                16:40:14   65,809 cells, 9,747.9 um2
floorplan, grid, global  16:42:30   starting utilization 51.77%
placement
placement                16:45:53   setup +18.9 ps at SS, 74,285 cells
clock stage              17:01:42   setup +9.3 ps at SS, hold 9.3 ps at FF
global route             17:12:41   setup +20.6 ps at SS, hold 9.8 ps at
                                    FF, overflow 0
trunk route              17:30:54   2 passes, 0 violations, 0 shapes
                                    outside the pin-access windows,
                                    peak 17.9 GB
detailed route           18:03:13   markers 21,923, 2,156, 1,222, 30, 6,
                                    6, 0 in 27.7 min, peak 32.7 GB;
                                    trunk wires unchanged
ECO stage                18:36:34   one round: 506 scan and 304
                                    functional hold cells, 21 slew
                                    buffers, 62 wire cells, 4 resized;
                                    route 29.6 min, peak 34.1 GB, 0
                                    violations by the router's count;
                                    setup +15.7 ps at SS, hold 5.8 ps at
                                    FF, 1 slew miss
swap stage, final views  18:40:59   1 driver to SLVT, 0 slew misses,
                                    81,549 cells
GDS and pictures         18:41
======================== ========== ======================================

The stage reports through the global route are those of run r30. The
detailed route's marker counts differ from r30's (21,912, 2,166, 1,215,
27, 5, 5, 0), so the new via arrays changed the router's work, and the
later stages differ.

Every own check passed, the via enclosure check among them (0 faults).
Sign-off failed one group::

    FAIL  routing      4 of 5 items passed, 764 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: clknet_leaf_132_clk and u_list_writer.u_port.g_address[11].entry_clock_clone4 at 170.425 117.204 um
    SIGNOFF FAIL tegu_bin (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

In final.def the gated clock net ends its M4 wire at x = 170.364 um with
a V4 via and a patch from 170.387 to 170.414 um (y 117.168 to 117.192
um), and the fixed trunk wire of clknet_leaf_132_clk has a V4 pad from
x = 170.437 um (y 117.216 to 117.240 um). The convex corners stand 23
nm apart in x and 24 nm in y, 33 nm, against M4's corner spacing of 40
nm. The router's checker (``drt::check_drc``) on a box of 16 x 15 um
around the place reported this marker among 32; the other 31 lie at the
box's edges or are of kinds that sign-off did not report, as with r16's
(runs/r18_release.rst, section 9).

5 The swap stage routes listed nets again
=========================================

A trial on r31's final.odb (8 threads) destroyed the gated net's wire
and ran the router with the ECO's options, every other wire kept. The
router went over the die in 12.4 min and ended at 0 violations. The
checker's box then held the same 31 other markers and not this one, and
of the 76,763 nets of the DEF only the gated net's statements changed.

The swap stage (flow/tegu_bin/fix.tcl, abb6725) now does this for each
net of its list, on 9_eco.odb before the swaps, and extracts from the
result. It stops if a listed net is missing or has no wire or guides,
and unless the router reports 0 violations, every net is routed, the
trunk wires are unchanged, and the checker finds no marker naming the
net in a box 5 um beyond its pins. The list holds the one net.

6 Run r32: make signoff of abb6725 over r31's folder
====================================================

In a clone of abb6725 over r31's build folder, ``make signoff`` (12
threads) ran the swap stage and all after it, from 19:37:33 to 20:26:38.
The content stamps of every earlier stage were unchanged, so nothing
before the swap stage ran. The stage reported::

    fix: u_list_writer.u_port.g_address\[11\].entry_clock_clone4, 1 markers of its own before the route
    fix: u_list_writer.u_port.g_address\[11\].entry_clock_clone4 routed again, 0 markers of its own
    fix: 1 nets routed again, 0 violations, wires of 315 trunk nets unchanged
    fix: 1 drivers swapped, 0 slew misses left
    final  slow  wns     15.7 ps  tns        0.0 ps  hold     14.4 ps
    final  fast  wns    239.3 ps  tns        0.0 ps  hold      5.8 ps

The route took 6.2 min at 12 threads, with a peak of 32.5 GB. final.def
differs from r31's only in the gated net's statements, which are those
of the trial of section 5. Every own
check passed (check-rules, clock-report, design-figures, scan-flush,
four-state, core-status, check-handoff, check-rules-handoff, the via
enclosure check, its test layout and its damaged copy, each with its
fault target, and bench-mesh on its listed failure). Sign-off ended::

    PASS  routing      5 of 5 items passed, 701 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tegu_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ==================================================================
Item                            r32
=============================== ==================================================================
setup, func, SS                 +15.7 ps, ``u_list_writer.line_valid[6]`` to the enable of a
                                line slot's clock gate
setup, shift, SS                +764.1 ps
hold, SS, TT and FF             +14.7 ps, +10.8 ps and +5.8 ps, both modes
slew                            0 pins over; worst 0.316 ns at SS (limit 0.32)
clock slew, TT                  45.3 ps (limit 60)
port-register skew, clk, SS     26.3 ps (limit 62.5)
static drop                     0.91% VDD (at a repair buffer), 0.67% VSS
power, workload at SS           86.7 mW
routing, DRC, LVS               0 violations, 0 shorts, 0 opens; 258 DRC rules pass on 84 windows
wire                            630,648 um, 883,905 vias on signal nets
equivalence, gate-level runs    6 of 6, 24 of 24
coverage                        99.7% lines, 98.5% branches
mutants                         28 of 30, 19 of 20
cells, sign-off's count         60,915
goals                           2,016 tile updates per 1,000 cycles (at least 1,990)
=============================== ==================================================================

The own checks gave 325.4 ps (clk) and 295.3 ps (reg_clk) of insertion
delay at SS with the 5% derate on the hand-off SPEF, reg_clk's mean 0.2
ps before clk's at SS and 10.1 ps after it at FF, starting utilization
51.77%, SLVT 1.24% of cells, 20 chains of 264 to 819 flops, and a clean
rule check (315 trunk nets, 837 reserved tracks, 3,778 M7 wire shapes,
5,494 M7 supply shapes). The via enclosure check passed on all 1,001,609
cuts of V2 to V8 of the final GDS::

    pass  V2.M2.EN.1   501174 V2 cuts, each enclosed by 5 nm of M2 on two opposite sides
    pass  V3.M3.EN.1   170751 V3 cuts, each enclosed by 5 nm of M3 on two opposite sides
    pass  V3.M4.EN.2   170751 V3 cuts, each enclosed by 11 nm of M4 on two opposite sides
    pass  V4.M4.EN.1   102609 V4 cuts, each enclosed by 11 nm of M4 on two opposite sides
    pass  V5.M5.EN.1   27997 V5 cuts, each enclosed by 11 nm of M5 on two opposite sides
    pass  V6.M6.EN.1   15598 V6 cuts, each enclosed by 11 nm of M6 on two opposite sides
    pass  V7.M7.EN.1   54120 V7 cuts, each enclosed by 11 nm of M7 on two opposite sides
    pass  V8.M8.EN.1   129360 V8 cuts, each enclosed by 20 nm of M8 on two opposite sides
    pass  V8.M9.EN.2   129360 V8 cuts, each enclosed by 20 nm of M9 on two opposite sides

The layout picture (runs/layout_r32.png) is the same file as r30's: it
draws neither the V7 cuts nor the wire of a single signal net.

7 Beside the run
================

A CI run (``.ci/run``) from a clean clone of abb6725 with an empty HOME
ran from 20:33 to 20:49 beside run r33 and the run below, and passed its
16 steps, the four new ones among them (the grid's GDS, the via
enclosure check on it, its test layout and its damaged copy).

``signoff run signoff/tegu_bin.toml --record`` in the clone of abb6725
over r32's folder ran from 20:32 to 20:52 and ended SIGNOFF PASS (28
groups; record not judged, since the run writes it). It wrote
runs/signoff.csv: setup 0.01565 ns, hold 0.005778 ns, power 86.7261 mW,
cell area 12,271.7 um2 and wire 630,648 um, in place of release 1.2's
0.011426 ns, 0.006062 ns, 86.7242 mW, 12,271.4 um2 and 630,554 um; the
other recorded figures are unchanged.

``signoff run signoff/tegu_bin.toml`` from a fresh clone of 2765286
(the release commit, with r32's figures in runs/signoff.csv) beside the
locked limits, over r32's build folder, ran from 20:53 to 21:08 and
ended SIGNOFF PASS with the record compared (``record 18 of 18 items
passed``; 29 groups passed). In that clone ``make -n final`` found no
flow stage to run.

8 Unchecked and noticed
=======================

* r32 is not one ``make signoff`` from an empty folder: stages before
  the swap stage come from r31, whose flow files are the same as
  abb6725's for those stages (the content stamps agreed). A clean build
  of abb6725, run r33, started at 19:37 in a fresh clone beside r32, at
  the lowest CPU priority and with its OOM score raised so that it would
  be the first process stopped. The kernel stopped it at 20:38, halfway
  through the first pass of its detailed route, out of memory, while a
  CI run and a sign-off run with ``--record`` ran beside it. It gave no
  result, and no clean build of abb6725 has run to its end.
* Sign-off's DRC judges every rule other than the nine via enclosure
  rules on its windows only; the rows near the north and south edges are
  outside its usual draw.
* Why the router does not count a corner spacing against a fixed trunk
  wire is not known. The swap stage's list names the net of this layout.
* Hold at FF is +5.8 ps, under the ECO stage's 12 ps margin, as in
  release 1.2 (+6.1 ps).
