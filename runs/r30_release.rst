.. ---------------------------------------------------------------------------
.. r30_release.rst    Release 1.2 build from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
r30: release 1.2 build from a clean checkout
==============================================

Release 1.2 is superseded by release 1.2.1 (runs/r32_release.rst): its
power grid, rebuilt from its scripts, has 164 V7 cuts with 4 nm of M7
beyond them at the ends of the M7 straps, against the 11 nm of
V7.M7.EN.1. They lie outside the drc windows of sign-off's usual draw
(those of runs r31 and r32); this run's windows were not kept.

Run r30 is one ``make signoff`` of 4641033 in a fresh clone beside the
locked limits, at 12 threads (``SIGNOFF_THREADS``), with build/ on an
empty folder and an empty HOME. 4641033 differs from the release commit
26f28e6 in documents and run records only. The run started at 02:55:58
and was not stopped or helped by hand: it rebuilt every stage from
synthesis to the GDS, the ECO and swap stages included, wrote the
hand-off views, ran every own check and ran ``signoff run
signoff/tegu_bin.toml`` beside them. It ended at 07:33:17, 4 h 37 min
after its start, with no error. Sign-off ended SIGNOFF PASS, and every
own check passed (section 4).

1 Stages
========

The stages ended at the times in the following table. The same stages
took about a quarter less time in run r29 on the same machine; the
router's pin access alone took 46.9 CPU minutes here against 33.0 there
for the same work, so the machine ran slower, not the flow.

======================== ========== ======================================
Stage                    Ended      Figures of the stage's own report
======================== ========== ======================================
synthesis                02:57:35   65,809 cells, 9,747.9 um2
floorplan, grid, global  03:02:02   starting utilization 51.77%
placement
placement                03:08:31   setup +18.9 ps at SS, 74,285 cells
clock stage              03:35:01   setup +9.3 ps at SS, hold 9.3 ps at FF
global route             03:52:10   setup +20.6 ps at SS, hold 9.8 ps at
                                    FF, overflow 0
trunk route              04:24:11   2 passes, 0 violations, 0 shapes
                                    outside the pin-access windows,
                                    peak 17.5 GB
detailed route           05:25:17   markers 21,912, 2,166, 1,215, 27, 5,
                                    5, 0 in 52.3 min, peak 32.9 GB;
                                    trunk wires unchanged
ECO stage                06:29:53   one round: 502 scan and 305
                                    functional hold cells, 22 slew
                                    buffers, 61 wire cells, 4 resized;
                                    route 58.1 min, peak 33.9 GB;
                                    setup +11.4 ps at SS, hold 6.1 ps at
                                    FF, 2 slew misses
swap stage, final views  06:38:33   2 drivers to SLVT, 0 slew misses,
                                    81,546 cells, slacks unchanged
GDS and pictures         06:40
======================== ========== ======================================

Each stage's output was compared with run r29's, built from 58bc296
(through the ECO stage) and 2eb5895 (from the swap stage on) over one
folder. 1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_gpl.odb, 5_place.odb
and 6_cts.odb are the same byte for byte. From 7_grt.odb on the
databases differ: 7_grt.odb in 679 of its 87,705,063 bytes, with every
report of the stage the same. The trunk wires (7_trunk.wires) and the
detailed route's wires (8_drt.wires) are the same, and so are the ECO
stage's 9_eco.def and 9_eco.v and the final final.def and final.v. The
GDS differs, and its content was not compared. The layout picture is
the same file as r29's; it is committed as runs/layout_r30.png.

2 Sign-off
==========

``signoff run signoff/tegu_bin.toml`` ran from 06:48 to 07:10
beside the own checks and ended as follows::

    PASS  slack        36 of 36 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  drc          3 of 3 items passed, 1035 s
    PASS  routing      5 of 5 items passed, 1172 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tegu_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of report.json has the same text as in r29's sign-off, apart
from the build folder named in five of them, and every recorded figure
is the same, so runs/signoff.csv is unchanged. The RTL simulation took
4.8 s against 4.4 s. The worst items are therefore those of run r29's
record, section 5:

=============================== ==================================================================
Item                            r30
=============================== ==================================================================
setup, func, SS                 +11.4 ps, ``u_bank2.u_count_ram.u_macro/rd_out[23]`` to
                                ``u_bank2.g_record_entry[2].store[28]``
setup, shift, SS                +763.4 ps
hold, SS, TT and FF             +14.9 ps, +11.1 ps and +6.1 ps, both modes
slew                            0 pins over; worst 0.312 ns at SS (limit 0.32)
clock slew, TT                  44.8 ps (limit 60)
port-register skew, clk, SS     26.1 ps (limit 62.5)
static drop                     0.91% VDD, 0.67% VSS
power, workload at SS           86.7 mW
routing, DRC, LVS               0 violations, 0 shorts, 0 opens; 258 DRC rules pass
equivalence, gate-level runs    6 of 6, 24 of 24
coverage                        99.7% lines, 98.5% branches
mutants                         28 of 30, 19 of 20
cells, sign-off's count         60,915
goals                           2,016 tile updates per 1,000 cycles (at least 1,990)
=============================== ==================================================================

3 Beside the run
================

A CI run (``.ci/run``) from a clean clone of 1edb4ed with an empty HOME
ran from 06:39 to 06:56, at 8 threads under nice with its OOM score
raised, while the build wrote its views and ran its own checks. It
passed its 12 steps. Nothing else ran on the machine during the build.

4 Own checks
============

The own checks of ``make signoff`` gave the following results::

    check-rules: pass
    check-rules-fault: pass
    clock-report: pass
    clock-report-fault: pass
    design-figures: pass
    design-figures-fault: pass
    scan-flush: pass
    scan-flush-fault: pass
    four-state: pass
    four-state-fault: pass
    core-status: pass
    core-status-fault: pass
    check-handoff: pass
    check-handoff-fault: pass
    check-rules-handoff: pass
    check-rules-handoff-fault: pass
    bench-mesh: pass

bench-mesh passes on the listed failure of the locked mesh run (2,000
against its check of 1,500), as the README describes.

The clock report on the hand-off SPEF gave, as in r29::

    pass  insertion-clk      15565 sinks at slow: max 324.9, mean 289.5, min 253.5 ps; 0 over 350 ps
    pass  insertion-reg_clk  264 sinks at slow: max 295.8, mean 290.1, min 284.0 ps; 0 over 350 ps
    pass  mean-difference    reg_clk mean minus clk mean 0.6 ps at slow, limit 20 ps

The design figures gave starting utilization 51.77%, SLVT 1.24% of
cells and 20 chains of 264 to 819 flops; the rule check found 315 trunk
nets with no shape below M5 outside pin access, padding and reserved
tracks clean. Every damaged copy of the fault targets was caught.

5 Unchecked and noticed
=======================

* The GDS was not compared with r29's.
* Why two clean builds of one flow gave the same files here, while two
  clean builds in run r14 ended 4.2 ps apart, is not known.
* The misses and weaknesses of release 1.2 stand as run r29's record
  gives them: hold at FF (+6.1 ps) and setup at SS (+11.4 ps) under the
  ECO stage's margins, the drop at VDD at a repair buffer (not
  examined), and the locked mesh run as a listed miss.
