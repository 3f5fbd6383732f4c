.. ---------------------------------------------------------------------------
.. r34_release.rst    Release 1.2.1 rebuilt by one make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==========================================================================
r34: release 1.2.1 rebuilt by one ``make signoff`` from a clean checkout
==========================================================================

Run r34 is one ``make signoff`` of bb0fd47 from a clean checkout. bb0fd47
differs from the release commit 2765286 only in the README, the record
of runs r31 to r33 and the run table; its RTL, constraints, flow and
checks are 2765286's. The run rebuilt every stage from synthesis to the
GDS, the swap stage with its route of the listed net among them, made
the pictures and hand-off views, ran every own check and ran sign-off.
Sign-off ended SIGNOFF PASS and every own check passed. It is the build
of release 1.2.1.

1 How it ran
============

A fresh clone of bb0fd47 beside the locked limits, with its build folder
a link to a new, empty folder and with HOME an empty folder, ran
``make signoff SIGNOFF_THREADS=12`` from 22:57:25 to 03:06:19 (4 h 09)
and was not stopped or helped by hand. In its first 45 minutes one
sign-off run of ``--only drc`` (3 cores) on run r32's GDS, and then one
CI run at the lowest CPU priority, ran beside it; both had ended before
its trunk route began. Nothing else ran beside it.

======================== ========== ======================================
Stage                    Ended      Figures of the stage's own report
======================== ========== ======================================
synthesis                22:58:13   65,809 cells
floorplan, grid, global  23:00:29   starting utilization 51.77%
placement
placement                23:04:36   setup +18.9 ps at SS, 74,285 cells
clock stage              23:25:37   setup +9.3 ps at SS, hold 9.3 ps at FF
global route             23:42:20   setup +20.6 ps at SS, hold 9.8 ps at
                                    FF, overflow 0
trunk route              00:09:41   2 passes (13.5 and 27.2 min), 0
                                    violations, 0 shapes outside the
                                    pin-access windows, peak 18.1 GB
detailed route           00:59:44   markers 21,923, 2,156, 1,222, 30, 6,
                                    6, 0 in 43.3 min, peak 32.9 GB;
                                    trunk wires unchanged
ECO stage                01:45:23   one round: 506 scan and 304
                                    functional hold cells, 21 slew
                                    buffers, 62 wire cells, 4 resized;
                                    route 40.2 min, peak 33.8 GB;
                                    setup +15.7 ps at SS, hold 5.8 ps at
                                    FF, 1 slew miss
swap stage               02:11:10   1 listed net routed again (1 marker
                                    of its own before, 0 after; 0
                                    violations; trunk wires unchanged;
                                    12.2 min, peak 32.6 GB); 1 driver to
                                    SLVT, 0 slew misses, 81,549 cells
GDS, pictures            02:11:36
hand-off views           02:20:40
sign-off                 02:36:50   SIGNOFF PASS, 29 groups
own checks               03:06:19   21 targets, every one passed
======================== ========== ======================================

The machine ran slower than for r31 (2 h 37 for the same work): the
detailed route took 43.3 min against 27.7, and its CPU time was 7 h 39.

The swap stage reported::

    fix: u_list_writer.u_port.g_address\[11\].entry_clock_clone4, 1 markers of its own before the route
    fix: u_list_writer.u_port.g_address\[11\].entry_clock_clone4 routed again, 0 markers of its own
    fix: 1 nets routed again, 0 violations, wires of 315 trunk nets unchanged
    fix: _085421_/A over the slew limit, driver u_list_writer.g_lane\[0\].entry\[1\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    fix: 1 drivers swapped, 0 slew misses left
    final  slow  wns     15.7 ps  tns        0.0 ps  hold     14.4 ps
    final  fast  wns    239.3 ps  tns        0.0 ps  hold      5.8 ps

2 Against runs r31 and r32
==========================

The build folder of r31 and r32 was kept, so r34's files were compared
with it:

* 1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_gpl.odb and 6_cts.odb are the
  same byte for byte. 5_place.odb and 7_grt.odb differ in bytes, with
  every figure of their stage reports the same (the folder's 5_place.odb
  was written again by a placement comparison after r31).
* The trunk wires (7_trunk.wires, 7_trunk.kept.wires) and the detailed
  route's wires (8_drt.wires) are the same byte for byte, and so are
  the router's marker counts of each pass.
* The ECO stage's 9_eco.def and 9_eco.v are r31's byte for byte.
* final.def and final.v are r32's byte for byte. final.gds differs in
  its bytes (its time stamps) and KLayout's layout comparison finds the
  two the same (206 cells).
* Of the hand-off views, the DEF, scan DEF, netlist, LEF, Liberty at SS,
  TT and FF and the scan chains are the same byte for byte. The SPEF
  files differ only in their date line. The resolved SDCs at SS hold the
  same lines, two of them (the SRAM derates) in another order.
* Every item of sign-off's report has the same text as in r32's, apart
  from the build folder's path and the record group, which r32 compared
  with release 1.2's figures and r34 with r32's.

So runs/signoff.csv, which sign-off wrote from r32, holds r34's figures
too, and it is unchanged. The layout picture is byte for byte r32's
(runs/layout_r32.png).

3 Sign-off and own checks
=========================

Sign-off ended::

    PASS  routing      5 of 5 items passed, 819 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tegu_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ==================================================================
Item                            r34
=============================== ==================================================================
setup, func, SS                 +15.7 ps (0.01565 ns)
setup, shift, SS                +764.1 ps
hold, SS, TT and FF             +14.7 ps, +10.8 ps and +5.8 ps (0.005778 ns), both modes
slew                            0 pins over; worst 0.316 ns at SS (limit 0.32)
clock slew, TT                  45.3 ps (limit 60)
port-register skew, clk, SS     26.3 ps (limit 62.5)
static drop                     0.91% VDD (at a repair buffer), 0.67% VSS
power, workload at SS           86.7 mW (86.726)
routing, DRC, LVS               0 violations, 0 shorts, 0 opens; 258 DRC rules pass on 84 windows
wire                            630,648 um
equivalence, gate-level runs    6 of 6, 24 of 24
coverage                        99.7% lines, 98.5% branches
mutants                         28 of 30, 19 of 20
cells, sign-off's count         60,915
goals                           2,016 tile updates per 1,000 cycles (at least 1,990)
=============================== ==================================================================

Every own-check target passed: check-rules, clock-report,
design-figures, scan-flush, four-state, core-status, check-handoff,
check-rules-handoff and check-via-enclosure, each with its fault
target, check-via-enclosure-cases, and bench-mesh, which passes on the
locked mesh run's listed failure (2,000 updates per 1,000 cycles
against its check of 1,500). Their figures are r32's:

* insertion delay at SS with the 5% derate on the hand-off SPEF: clk at
  most 325.4 ps (mean 289.7), reg_clk at most 295.3 ps; reg_clk's mean
  0.2 ps before clk's at SS;
* starting utilization 51.77%, SLVT 940 of 75,599 cells (1.24%), 20
  chains of 264 to 819 flops;
* the via enclosure check passed on all 1,001,609 cuts of V2 to V8 of the
  final GDS, 54,120 of them V7;
* the scan flush passed through 20 chains in 1,670 shifts (201 s), and
  the four-state run raised ``prim_ready`` 261 cycles after the resets.

4 Beside the run
================

``signoff run signoff/tegu_bin.toml --only drc -j 3`` in a clone of main
over r32's build folder ran from 22:58 to 23:18 (1,159 s) with signoff
1.6d, to try again the item that signoff/pending lists under
via_enclosure. It passed and noted that the deck ran on 84 of the die's
418 windows; its 84 windows have the same bounds as those of r31's
draw. So the item stays as it was.

A CI run (``.ci/run``) from a clean clone of 016ebaf with an empty HOME
ran from 23:24 to 23:41 at the lowest CPU priority and passed its 16
steps.

After the run's records were committed, a CI run from a clean clone of
f09519c with an empty HOME passed its 16 steps (03:11 to 03:27), and
``signoff run signoff/tegu_bin.toml -j 6`` from a fresh clone of f09519c
beside the locked limits, over r34's build folder, ended SIGNOFF PASS
with the record compared (``record 18 of 18 items passed``; 29 groups
passed), from 03:11 to 03:42. In that clone ``make -n final`` found
nothing to do.

5 Unchecked and noticed
=======================

* Sign-off's DRC judges every rule other than the nine via enclosure
  rules on its windows only; the rows near the north and south edges are
  outside its draw.
* Hold at FF is +5.8 ps, under the ECO stage's 12 ps margin.
* Why the router does not count a corner spacing against a fixed trunk
  wire is not known. The swap stage's list names the net of this layout,
  and r34 shows that the list serves inside a clean build of it.
