.. ---------------------------------------------------------------------------
.. r16_release.rst    Release 1.1 build of 79a5d34 from a fresh clone
.. ---------------------------------------------------------------------------

==============================================
r16: release 1.1 build from a fresh clone
==============================================

Run r16 is ``make signoff`` in a fresh clone of 79a5d34, placed beside the
locked limits, at 12 threads (``SIGNOFF_THREADS``), with build/ on an
empty folder and an empty HOME. It started at 13:27:48 and ran without a
stop from synthesis to sign-off, which it ended at 18:35:52 (5 h 08). No
other run shared the machine until its last own checks: the pictures of
section 6 (KLayout, one thread, under a minute each) and one read of
final.odb (section 7.2) ran beside its ECO stage and checks, and from
18:27 the trunk stage of section 7.1 ran beside its last hand-off
checks. Its flow differs from release 1.0's (r12, 33d4042) in four
places, each judged on a whole-block run before this build:

* The clock stage keeps the loads of one trunk net apart, so that the
  pin-access openings of two pins of one net never touch (r14).
* A trunk route stage between global and detailed route routes the 384
  trunk nets alone behind a fence on M2 to M4, with M7 closed, and
  routes any net whose wire leaves its pin-access windows again in a
  session of its own (r14, r15).
* The detailed route and the ECO stage keep the trunk wires fixed; the
  ECO stage routes a trunk net that its repairs change again by the
  trunk stage's own step (r15, ``make trunk-eco-trial``).
* The ECO stage repairs to 15 ps of setup and 12 ps of hold margin (10
  and 10 in r12), for the spread between two builds (r14, section 5).

1 Flow to global route
======================

Synthesis gave r12's netlist (the same file, byte for byte), and the
floorplan and place stages gave r12's reports. The clock stage and
global route gave r14's reports, which were made in the working checkout
from r12's placed database; every report of the two stages is the same
file. The figures are given in the following table.

=================================== ==================== ====================
Figure                              r12 (release 1.0)    r16 (release 1.1)
=================================== ==================== ====================
synthesis cells                     68,318               68,318
floorplan utilization (with taps)   52.6%                52.6%
place WNS SS                        -2.6 ps              -2.6 ps
trunk pins closer than the opening  (not measured)       562 placed, 0 spread
  spacing to a pin of the same net                       (278 loads moved)
clock stage WNS SS / hold FF        +21.4 / 8.3 ps       +19.8 / 8.8 ps
global route WNS SS / hold FF       +20.3 / 8.5 ps       +20.5 / 10.0 ps
global route overflow               0                    0
cells at global route               86,913               86,906
=================================== ==================== ====================

The stages took the following times: synthesis 1 min, floorplan, supply
grid and global placement 3 min, placement 6 min, clock stage 16 min,
global route 20 min. The trunk route stage started 46 minutes after the
clone.

2 Trunk route stage
===================

The stage's log::

    trunk openings: 0.122 um in x and 0.076 um in y around each pin box
    trunk openings: 37 widened to the nearest M5 track clear of the supply straps
    trunk route: 384 of 384 trunk nets to route, 81736 signal nets and 45397 cells away from the openings removed, 41517 cells kept
    trunk route: 3324 openings, 18771 fence rectangles on M2, M3, M4
    trunk route: pass 1: clknet_5_24_0_clk M4 from 84.480,122.400 to 84.600,122.424 outside its pin-access windows
    trunk route: pass 1: clknet_3_5_0_clk_regs M4 from 132.000,66.720 to 132.120,66.744 outside its pin-access windows
    trunk route: pass 1: 0 violations, 2 markers against the fence alone, 116 shapes off M5-M6 outside their net's openings on 55 nets, 2 outside the pin-access windows on 2 nets, 27.7 min
    trunk route: pass 2 reroutes clknet_3_5_0_clk_regs, clknet_5_24_0_clk, 18458 fence rectangles
    trunk route: pass 2: 0 violations, 0 markers against the fence alone, 110 shapes off M5-M6 outside their net's openings on 53 nets, 0 outside the pin-access windows on 0 nets, 42.2 min
    trunk route: 0 violations, 0 markers against the fence alone, 0 nets without wire, 110 wire shapes off M5-M6 outside the openings, 0 outside the pin-access windows, 2 passes, 42.2 min, peak 18.7 GB at 12 threads
    trunk fix: wires of 384 trunk nets fixed

The wires of both passes and the kept wires (7_trunk.wires,
7_trunk.pass2.wires, 7_trunk.kept.wires) are the same files as r15's,
byte for byte. The stage took 42.2 minutes against r15's 57.9 for the
same work. Its peak of 18.7 GB is that of the stage's own session; while
pass 2 ran in its own session, the parent session stayed resident, and
the machine had 34 GB in use (``free``), which the stage's log does not
report.

3 Detailed route around the fixed trunks
========================================

The signal route kept every trunk wire (``drt trunks: wires of 384 trunk
nets unchanged``) and ended with 0 violations. Its log is r15's line for
line, apart from the time and memory lines, and its trunk wires
(8_drt.wires) and reports are the same files. The route figures are
given in the following table.

=================================== ==================== ====================
Figure                              r12 (release 1.0)    r16 (release 1.1)
=================================== ==================== ====================
markers by pass                     20,439 1,949 1,196   22,766 2,002 1,132
                                    23 1 1 0             27 5 5, 1 (12
                                                         passes), 0
detailed route time, CPU time       1 h 02               1 h 01, 10 h 43
peak memory                         35.6 GB              33.7 GB
routed wire                         640,561 um           638,966 um
M5 / M6 / M7 wire                   (not recorded) /     113,056 / 74,863 /
                                    101,067 um on M7     22,866 um
estimate after route, setup SS      (not recorded)       -0.6 ps
estimate after route, hold FF       (not recorded)       -4.1 ps
=================================== ==================== ====================

The route took 61 minutes and 10 h 43 of CPU time, where r15 took 81.6
minutes and 14 h 10 for the same work, and r14 61.7 minutes and 10 h 56.

4 ECO stage
===========

The stage's log::

    eco_before slow  wns     15.6 ps  tns        0.0 ps  hold      1.4 ps
    eco_before fast  wns    240.5 ps  tns        0.0 ps  hold     -3.1 ps
    eco_before   slew    31  cap     0
    eco step extraction             3.3 min  peak   2.4 GB
    eco step repair_1               3.6 min  peak   3.4 GB
    eco round 1 cells resized              2
    eco round 1 cells removed              0
    eco round 1 cells hold_scan          634
    eco round 1 cells hold_functional    198
    eco round 1 cells wire                26
    eco round 1 cells load_slew           11
    eco round 1: 1717 nets to route again, 0 of them clock trunk nets
    eco round 1 global route overflow 0 (H 0, V 0)
    eco round 1: wires of 80871 nets destroyed, every net but the fixed trunks routed from its guides
    eco round 1: wires of 384 trunk nets unchanged by the route
    eco step detailed_route_1      73.6 min  peak  35.2 GB
    eco_round1 slow  wns     17.3 ps  tns        0.0 ps  hold     13.2 ps
    eco_round1 fast  wns    238.8 ps  tns        0.0 ps  hold      9.7 ps
    eco_round1   slew     0  cap     0
    final  cells  87775  cell area   13006.6 um2  utilization  57.4%

On its own extraction the routed database started with +15.6 ps of setup
at SS (r12: -4.5 ps) and -3.1 ps of hold at FF (r12: -2.1 ps), with 31
slew nets. The repair, to 15 ps of setup and 12 ps of hold margin, found
no setup endpoint, 834 hold endpoints and 20 slew nets, and added 832
hold buffers (634 on scan inputs, 198 on functional paths; r12 added 231
with a 10 ps margin) and 37 slew buffers. No repair touched a trunk
net, so the stage's trunk reroute step did not run. The route of every
net but the fixed trunks went from 23,299 markers in its first pass to 0
in its nineteenth (23,299, 2,106, 1,099, 13, 2, 2, then 1 for twelve
passes), in 73.6 minutes and 11 h 41 of CPU time, with a peak of 35.2 GB
by the stage's measure (36.0 GB in the router's own last line); it left
the 384 trunk wires unchanged. After the route the worst hold slack was 9.7 ps at FF, below the repair's 12 ps but
positive, setup +17.3 ps at SS, and no pin was over the slew or
capacitance limit, so one round sufficed. The routed wire came to 639,468
um, 22,832 um of it on M7. make wrote final.odb at 17:28, 4 h 00 after
the start (r12: 3 h 36 without the trunk stage).

5 Clock trees before and after the trunk wiring
===============================================

Release 1.0 (r12) and this build have the same clock trees on the
placement estimate: the clock stage's latency report
(build/tegu_bin/cts.latency.rpt) differs by at most 1.1 ps (clk 128.6 to
353.7 ps rising against 128.5 to 353.7, reg_clk 154.5 to 302.9 against
154.1 to 301.8), though the spread of the trunk loads moved 278 cells.
The movement on extracted wires below is therefore mainly the trunk
wiring's; the coupling of the different signal route was not separated
from it. In r12 the router joined close trunk pins on M2 to M4,
and in r16 each trunk pin climbs to M5 and the trunk runs on M5 and M6.
The figures come from ``make clock-report`` on the hand-off SPEF of each
build (the same 15,923 sinks, late arrival of the rising edge, no
derates) and from sign-off's clocks group.

==================================== ================== ==================
Figure                               r12 (release 1.0)  r16 (release 1.1)
==================================== ================== ==================
clk insertion at SS, max / mean /    310.6 / 278.7 /    310.4 / 274.5 /
min                                  222.5 ps           221.0 ps
clk insertion at FF, max / mean /    192.5 / 165.0 /    192.4 / 162.4 /
min                                  131.6 ps           131.8 ps
reg_clk insertion at SS, max /       280.7 / 271.3 /    285.2 / 276.4 /
mean / min                           260.6 ps           266.9 ps
reg_clk insertion at FF, max /       181.7 / 170.5 /    185.7 / 174.9 /
mean / min                           160.9 ps           166.1 ps
reg_clk mean minus clk mean, SS/FF   -7.4 / +5.5 ps     +1.9 / +12.5 ps
clk spread at SS (max - min)         88.1 ps            89.4 ps
clk port registers at SS, range      255.6 to 304.0 ps  251.4 to 298.8 ps
clk port registers, largest          25.4 ps            24.3 ps
distance from the mean (own report)
reg_clk port registers at SS, range  260.6 to 280.7 ps  266.9 to 285.2 ps
clock slew at TT (sign-off)          44.6 ps            41.8 ps
clk port-register skew at SS         23.9 ps            25.9 ps
(sign-off, largest distance from
the mean)
==================================== ================== ==================

Per sink, clk's insertion at SS moved by -11.4 to +2.4 ps (median -4.2
ps, tenth and ninetieth percentiles -7.5 and -0.6 ps), and at FF by -8.0
to +1.8 ps (median -2.6 ps): the clk trunks got faster. Where on the tree
the gain is largest, and by which wire, was not examined. reg_clk's
insertion at SS moved by +4.0 to +6.7 ps (median +5.0 ps), and at FF by
+3.2 to +5.6 ps. Its 12 trunk nets now climb to M5 at every pin, and
the likely cause is that r12's router had joined neighbouring pins on M2
to M4 with shorter wire; this was reasoned, not measured net by net.
reg_clk's mean therefore went from 7.4 ps ahead of clk's to 1.9 ps
after it at SS, within the 20 ps limit either way. The largest insertion
stays under the 350 ps limit (310.4 ps at SS).

6 Hand-off, own checks and sign-off
===================================

``make -j2 handoff`` wrote every view by 17:48, 20 minutes after
final.odb (the GDS and the pictures came first). The own checks of
``make signoff`` gave the following verdicts.

======================================== =========================================
Check                                    Result
======================================== =========================================
check-rules                              pass; 0 trunk shapes below M5 outside
                                         pin access; padding, reserved wires and
                                         supply clean
check-rules-handoff                      pass; the same figures on the delivered
                                         DEF
clock-report (hand-off SPEF)             pass; clk max 310.4 ps, reg_clk max 285.2
                                         ps at SS, reg_clk mean 1.9 ps after clk's
design-figures                           pass; SLVT 0.96%, chains 264 to 824,
                                         utilization 52.11%
scan-flush, four-state, core-status      pass
check-handoff                            pass; every view read back by its consumer
every -fault target                      pass (each damaged input caught)
======================================== =========================================

The rule check on final.odb reads::

    pass  routing            82972 of 82989 signal nets carry wires
    note  clock-network      384 trunk nets, 2558 leaf nets, 15923 sinks, 0 other loads from clk and reg_clk
    pass  trunk-layers       384 trunk nets (0 without wire), 9474.1 um on M5-M6, 11625 pin-access shapes within 0.5 um, 29876 via shapes
    pass  padding            40 pin-dense cells of 69 kit masters, one site (0.054 um) each side
    pass  reserved-wires     837 reserved M7 tracks; M7 shapes checked: wire 4944, via 9854, patch 548, pin 0
    pass  reserved-supply    5494 supply shapes on M7, straps and via landings
    check_rules: all 5 checks passed on build/tegu_bin/final.odb (130 s)

``signoff run signoff/tegu_bin.toml``, which ``make signoff`` ran beside
its own checks on stage final, ended::

    FAIL  lvs          6 of 7 items passed, 687 s
            fail shorts: 1 shorts: clk to s_axil_awaddr[4]
    FAIL  routing      3 of 7 items passed, 1670 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _038228_ and clknet_leaf_31_clk at 37.633 59.220 um
            fail rules/Lef58CutSpacingTable/V5: 2 in .../routing/violations.txt: clk and s_axil_awaddr[4] at 111.996 0.112 um, clk and s_axil_awaddr[4] at 111.996 0.176 um
            fail rules/Short/M5: 1 in .../routing/violations.txt: clk and s_axil_awaddr[4] at 111.996 0.112 um
            fail shorts: 1 shorts: clk to s_axil_awaddr[4] on M5 at 111.996 0.112 um
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL tegu_bin (not signed off): 26 passed; failed: routing, lvs; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed; the worst item of each measured group was::

    pass setup/func/SS: 0.017276 ns (at least 0), u_list_writer.line_valid[6]$_SDFFE_PP0P_/QN to u_list_writer.g_line[5].g_slot[2].u_slot_gate.u_icg_clone1/ENA
    pass hold/func/SS: 0.009248 ns (at least 0), scan_in[16] to u_bank3.result_tail[25]$_SDFFE_PP0P_/SI
    pass hold/func/TT: 0.014853 ns (at least 0), scan_in[16] to u_bank3.result_tail[25]$_SDFFE_PP0P_/SI
    pass hold/func/FF: 0.009725 ns (at least 0), u_bank2.result_tail[53]$_SDFFE_PP0P_/QN to u_bank2.u_tail_ram.u_macro/wd_in[53]
    pass setup/shift/SS: 0.64136 ns (at least 0), scan_en to u_list_writer.u_port.address_store[1273]$_DFF_P_/SE
    pass slew/func/SS: 0 pins over; worst _097950_/Y 0.3153 ns (at most 0.32)
    pass slew/func/TT: 41.753 ps (at most 60), u_prim_in.skid_word[69]$_DFF_P_/CLK; 0 of 15915 pins over
    pass port_skew/func/SS/clk: 0.025949 ns (at most 0.0625), u_list_writer.line_sequence[31]$_DFFE_PP_/CLK at 0.2921, mean 0.2662; 0 of 698 port registers over
    pass drop/VDD: 0.64429 % (at most 2), 4.06 mV at u_bank2.u_count_ram.u_macro (142.712, 23.328)
    pass drop/VSS: 0.66619 % (at most 2), 4.2 mV at u_bank2.u_count_ram.u_macro (142.712, 22.944)
    pass total: 87.21 mW on the run test=workload,seed=1, mode func, corner SS
    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    pass lines: 99.476 % (at least 90), 1140 of 1146 covered
    pass branches: 98.276 % (at least 90), 399 of 406 covered

Lock passed (2 of 2), since the clone stood beside the locked limits, and
record passed (18 of 18). The sign-off run took 28 minutes.

The ECO stage's own extraction agrees with sign-off: +17.3 ps of setup at
SS against 17.28, and 9.7 ps of hold at FF against 9.73.

7 What failed
=============

7.1 A short between the clk root net and the pin of s_axil_awaddr[4]
--------------------------------------------------------------------

The ports ``clk`` (x 112.092 um) and ``s_axil_awaddr[4]`` (x 111.996 um)
have M5 pins on neighbouring M5 tracks at the south edge. The trunk route
stage routes the clk root net, from its port to the first buffer, with
the other trunk nets, in a reduced copy of the database from which every
other signal net was removed. Destroying a net in OpenDB destroys its
ports too, so the pin of ``s_axil_awaddr[4]`` was not in the reduced
database, and the router placed a via stack of clk on that track, over
where the pin stands (M5 from 111.984,0.068 to 112.008,0.220 um). The
detailed route then joined the port's net to its pin, which made the
short. Neither the detailed route nor the ECO's route reported it (0
violations), and the rule check does not look for shorts. r15's trunk
wires, which are the same, carry the same short; r15 was not signed off.

The fix, in flow/lib/trunk_route.tcl and flow/tegu_bin/trunk.tcl (abd309e,
after this build's commit):

* the pins of every port of a removed net are kept as obstructions in the
  reduced database, so the trunk route and its further passes route
  around them (``trunk_port_pins``, ``trunk_port_obstructions``);
* the route step and the fix step check every trunk wire shape against
  the port pins of the other nets, overlap or closer than the layer's
  minimum spacing, and stop the stage on any (``trunk_port_faults``).

The check was seen to fail on this build's trunk wires: the fix step of
the new code, run on r16's 7_grt.odb with r16's 7_trunk.wires, ended::

    trunk fix: clk M5 from 111.984,0.068 to 112.008,0.220 within spacing of the pin of port s_axil_awaddr[4]
    trunk fix: clk M5 from 111.984,0.053 to 112.008,0.107 within spacing of the pin of port s_axil_awaddr[4]
    trunk fix: 2 trunk shapes on or within spacing of another net's port pin
    Error: trunk.tcl, 262 2 trunk shapes on or within spacing of another net's port pin

Run r17 then ran the trunk stage of abd309e alone in the working checkout
(``make trunk THREADS=12``) from r14's 7_grt.odb, which is r16's (section
8). Its log::

    trunk route: 384 of 384 trunk nets to route, 81736 signal nets and 45397 cells away from the openings removed, 41517 cells kept, 759 port pins of other nets kept as obstructions
    trunk route: pass 1: 0 violations, 2 markers against the fence alone, 116 shapes off M5-M6 outside their net's openings on 55 nets, 2 outside the pin-access windows on 2 nets, 22.9 min
    trunk route: pass 2: 0 violations, 0 markers against the fence alone, 110 shapes off M5-M6 outside their net's openings on 53 nets, 0 outside the pin-access windows on 0 nets, 37.1 min
    trunk route: 0 violations, 0 markers against the fence alone, 0 nets without wire, 110 wire shapes off M5-M6 outside the openings, 0 outside the pin-access windows, 2 passes, 37.1 min, peak 18.2 GB at 12 threads
    trunk route: 0 trunk shapes on or within spacing of another net's port pin
    trunk fix: wires of 384 trunk nets fixed
    trunk fix: 0 trunk shapes on or within spacing of another net's port pin

Against r16's wires, 2 of the 384 nets changed: clk, whose via stack now
stands clear of the neighbouring pin, and clknet_5_24_0_clk, which pass 2
routes again; the other 382 are the same line for line. The detailed
route, the ECO stage and sign-off were not run on r17, so whether the
short is gone from a signed-off build is not yet shown.

7.2 A corner spacing on M4
--------------------------

The ECO stage's route left one M4 corner spacing between ``_038228_``
and the leaf net ``clknet_leaf_31_clk`` at 37.633,59.220 um, which the
router itself did not report. Read from final.odb, the shapes are a
min-area patch of ``_038228_`` on M4 (x 37.648 to 37.681, y 59.184 to
59.208 um) and an M4 via pad of ``clknet_leaf_31_clk`` (x 37.573 to
37.619, y 59.232 to 59.256 um), 0.029 um apart in x and 0.024 um in y,
corner to corner. Neither net has a non-default rule. Why the router left
it unreported was not examined, and no fix was made; the ECO stage has
no repair for a marker that the router does not report.

Correction, made after this build: an earlier version of this section
said that neither net is a trunk net. ``clknet_leaf_31_clk``, which drives
eight gate clones, is one of the 384 trunk nets: its wire is FIXED in
final.def and listed in 8_drt.wires and eco.wires, and the pad is the M4
landing of a V4 via of that fixed wire (VIA45 at 37.596,59.244 um). The
patch of ``_038228_`` appears twice in final.def, as two identical RECT
statements; 54 of the 166,648 RECT statements in final.def repeat the
statement before them.

8 Repeatability
===============

This build is the first clean build with the trunk stage, and it repeats
the earlier runs, each made in the working checkout from the database of
the stage before, file for file:

=============================== =============================================
Stage                           Same as
=============================== =============================================
synthesis                       r12's 1_synth.v, byte for byte
floorplan, place                r12's size and timing reports
clock stage                     r14's reports, cts.trunk_pins.rpt included
global route                    r14's reports
trunk route                     r15's 7_trunk.wires, 7_trunk.pass2.wires and
                                7_trunk.kept.wires, byte for byte; the same
                                log lines apart from times
detailed route                  r15's log line for line apart from times and
                                memory, its trunk wires (8_drt.wires) and
                                reports
=============================== =============================================

So a rebuild from a clean checkout repeats every stage through the
detailed route exactly, here at 12 threads. The ECO stage has been built
only once from this database, so whether it repeats is not known. The
divergence between two clean builds of 33d4042 in the detailed route
(r14, section 5) did not recur, and its cause is still not known. Run
times did not repeat: the trunk stage took 42.2 minutes against 57.9 in
r15, and the detailed route 61 against 81.6 minutes.

9 Not run, not checked, and noticed
===================================

* The ECO stage's trunk reroute did not run, since no repair touched a
  trunk net; it was run on purpose in r15 (``make trunk-eco-trial``).
* The ECO stage's second route in one session (after an antenna repair
  that changes the design, or in a second round) did not run: the kit
  has no diode cell, and one round sufficed.
* The hold repair added 832 buffers against r12's 231, with a 12 ps
  margin against 10 ps and a worst hold of -3.1 ps against -2.1 ps before
  it. Which share comes from the margin and which from the new clock
  wiring was not measured.
* 110 trunk shapes lie outside their own net's openings but inside their
  windows, in other nets' openings, as in r15; the rule counts them as
  pin access.
* The trunk stage's log gives the peak of its own session (18.7 GB);
  while pass 2 ran in a session of its own, the machine had 34 GB in use.
* The SRAMs have a typical view only and no layout; every figure through
  them is an estimate, as in every run.

