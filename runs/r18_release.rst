.. ---------------------------------------------------------------------------
.. r18_release.rst    Second release 1.1 build, of ea6a4db from a fresh clone
.. ---------------------------------------------------------------------------

==================================================
r18: second release 1.1 build from a fresh clone
==================================================

Run r18 is ``make signoff`` in a fresh clone of ea6a4db, placed beside the
locked limits, at 12 threads (``SIGNOFF_THREADS``), with build/ on an
empty folder and an empty HOME. It started at 19:44:10 and ran without
a stop from synthesis to sign-off, which it ended at 01:01:26 (5 h 17). Its sign-off run ended
SIGNOFF FAIL on five pending rows that no longer had anything under them,
so make signoff exited with status 1 after every own check had passed
(section 6). Release 1.1 is commit 8ef06c0, which removes those rows
and changes nothing else that the flow or sign-off reads.

Its flow differs from release build r16's (79a5d34) in one place: the
trunk route stage keeps the pins of the ports whose nets it removes as
obstructions, and stops on any trunk wire on or within spacing of another
net's port pin (abd309e, judged alone in r17). The other commits since
r16 change the pictures (6d16cfc) and the documents only.

Other work shared the machine during this build, each with its own
folder. Runs r19 to r22 ran with their OOM score raised, so that the
kernel would stop them first; the probes of the router's check command
and the second sign-off run did not:

* 19:46 to 19:53, during synthesis and placement: the router's check
  command on boxes of r16's final database (section 9). A check of the
  whole die grew to 48 GB and was stopped by the kernel; the build was
  not touched.
* 19:55 to 20:37, from placement to the start of the trunk stage: run
  r19, a router session over r16's final database at 8 threads (section
  9). It was stopped by hand when the machine reached 45 GB in use as the
  trunk stage began.
* 20:41 to 20:49, during pass 1 of the trunk stage: run r20, the final
  views step of the new route check stage on r16's final database at 4
  threads (section 9).
* 23:05 to 23:15, during the ECO stage's route: run r21, two probes of
  the ECO's repair on r16's routed database at 2 threads each (section
  10).
* From 00:08, beside the hand-off and sign-off: run r22, the route step
  of the same stage on this build's final database at 8 threads and the
  lowest CPU priority, until the kernel stopped it (section 9).
* From 00:44, beside the last own checks: the second sign-off run of
  section 6, and the trunk window picture (KLayout, one thread, under a
  minute).

1 Flow to global route
======================

Synthesis gave r16's netlist (the same file, byte for byte), and every
report of the floorplan, place, clock and global-route stages is r16's
file (place, clock-stage and global-route timing, size, path and hold
reports, cts.trunk_pins.rpt, cts.latency.rpt, scan_chains.txt). The
figures are therefore r16's: place WNS -2.6 ps at SS; clock stage +19.8
ps at SS and 8.8 ps hold at FF, with 562 of 3,322 trunk pins too close as
placed and 0 after the spread (278 loads moved); global route +20.5 ps
at SS and 10.0 ps hold at FF, 0 overflow, 86,906 cells.

The stages took the following times: synthesis 1 min, floorplan, supply
grid and global placement 4 min, placement 6 min, clock stage 16 min,
global route 23 min. The trunk route stage started 51 minutes after the
clone.

2 Trunk route stage
===================

The stage's log::

    trunk openings: 0.122 um in x and 0.076 um in y around each pin box
    trunk openings: 37 widened to the nearest M5 track clear of the supply straps
    trunk route: 384 of 384 trunk nets to route, 81736 signal nets and 45397 cells away from the openings removed, 41517 cells kept, 759 port pins of other nets kept as obstructions
    trunk route: 3324 openings, 18771 fence rectangles on M2, M3, M4
    trunk route: pass 1: clknet_5_24_0_clk M4 from 84.480,122.400 to 84.600,122.424 outside its pin-access windows
    trunk route: pass 1: clknet_3_5_0_clk_regs M4 from 132.000,66.720 to 132.120,66.744 outside its pin-access windows
    trunk route: pass 1: 0 violations, 2 markers against the fence alone, 116 shapes off M5-M6 outside their net's openings on 55 nets, 2 outside the pin-access windows on 2 nets, 34.3 min
    trunk route: pass 2 reroutes clknet_3_5_0_clk_regs, clknet_5_24_0_clk, 18458 fence rectangles
    trunk route: pass 2: 0 violations, 0 markers against the fence alone, 110 shapes off M5-M6 outside their net's openings on 53 nets, 0 outside the pin-access windows on 0 nets, 55.9 min
    trunk route: 0 violations, 0 markers against the fence alone, 0 nets without wire, 110 wire shapes off M5-M6 outside the openings, 0 outside the pin-access windows, 2 passes, 55.9 min, peak 19.1 GB at 12 threads
    trunk route: 0 trunk shapes on or within spacing of another net's port pin
    trunk fix: wires of 384 trunk nets fixed
    trunk fix: 0 trunk shapes on or within spacing of another net's port pin

The wires of both passes and the kept wires (7_trunk.wires,
7_trunk.pass2.wires, 7_trunk.kept.wires) are r17's files, byte for byte:
against r16, the clk root net's via stack stands clear of the pin of
``s_axil_awaddr[4]``, and ``clknet_5_24_0_clk`` differs; the other 382
trunk wires are r16's. The stage took 55.9 minutes against 37.1 in r17
and 42.2 in r16 for the same work. Its first pass took 34.3 minutes
against 22.9 in r17; run r20 used up to 6 of the 15 cores for 8 minutes
of it, which does not account for the whole difference, and run times
have varied before for identical work (r16, section 8).

3 Detailed route around the fixed trunks
========================================

The signal route kept every trunk wire (``drt trunks: wires of 384 trunk
nets unchanged``) and ended with 0 violations. The route figures are
given in the following table.

=================================== ==================== ====================
Figure                              r16                  r18
=================================== ==================== ====================
markers by pass                     22,766 2,002 1,132   22,778 2,030 1,115
                                    27 5 5, 1 (12        16 4 4 0
                                    passes), 0
detailed route time, CPU time       1 h 01, 10 h 43      1 h 04, 11 h 23
peak memory                         33.7 GB              33.9 GB
routed wire                         638,966 um           638,977 um
M5 / M6 / M7 wire                   113,056 / 74,863 /   113,065 / 74,851 /
                                    22,866 um            22,867 um
estimate after route, setup SS      -0.6 ps              -0.6 ps
estimate after route, hold FF       -4.1 ps              -4.1 ps
=================================== ==================== ====================

The stage, with reading, fill and reports, ran from 21:31 to 22:48.

4 ECO stage
===========

The stage's log::

    eco_before slow  wns     15.2 ps  tns        0.0 ps  hold      1.3 ps
    eco_before fast  wns    240.5 ps  tns        0.0 ps  hold     -3.3 ps
    eco_before   slew    31  cap     0
    eco step extraction             2.6 min  peak   2.4 GB
    eco step repair_1               3.3 min  peak   3.4 GB
    eco round 1 cells resized              2
    eco round 1 cells removed              0
    eco round 1 cells hold_scan          633
    eco round 1 cells hold_functional    198
    eco round 1 cells wire                26
    eco round 1 cells load_slew            9
    eco round 1: 1712 nets to route again, 0 of them clock trunk nets
    eco round 1 global route overflow 0 (H 0, V 0)
    eco round 1: wires of 80873 nets destroyed, every net but the fixed trunks routed from its guides
    eco round 1: wires of 384 trunk nets unchanged by the route
    eco step detailed_route_1      61.7 min  peak  34.9 GB
    eco_round1 slow  wns     11.8 ps  tns        0.0 ps  hold     21.1 ps
    eco_round1 fast  wns    240.5 ps  tns        0.0 ps  hold     10.1 ps
    eco_round1   slew     0  cap     0
    final  cells  87772  cell area   13006.3 um2  utilization  57.4%

On its own extraction the routed database started with +15.2 ps of setup
at SS (r16: +15.6) and -3.3 ps of hold at FF (r16: -3.1), with 31 slew
nets. The repair added 831 hold buffers (633 on scan inputs, 198 on
functional paths; r16: 832) and 35 slew buffers. No repair touched a
trunk net. The route of every net but the fixed trunks went from 22,954
markers in its first pass to 0 in its seventh (22,954, 2,152, 1,171, 46,
1, 1, 0), in 56 minutes of routing and 9 h 48 of CPU time, with a peak
of 34.9 GB by the stage's measure (35.7 GB in the router's own last
line), and left the 384 trunk wires unchanged. After the route the worst
setup slack was +11.8 ps at SS (r16: +17.3) and the worst hold +10.1 ps
at FF (r16: +9.7), with no pin over the slew or capacitance limit, so
one round sufficed. The setup repair had found no endpoint within its
15 ps margin, and the route alone took the worst setup from +15.2 to
+11.8 ps. The routed wire came to 639,495 um, 22,862 um of it on M7.
make wrote final.odb at 23:56, 4 h 12 after the start (r16: 4 h 00).

5 Clock trees before and after the trunk wiring
===============================================

r16's record (section 5) compares the clock trees of release 1.0 (r12)
with r16's. This build has r16's clock trees on the placement estimate
(the same cts.latency.rpt) and r17's trunk wires, which differ from
r16's in two nets. The figures come from ``make clock-report`` on the
hand-off SPEF of each build (the same 15,923 sinks, late arrival of the
rising edge, no derates) and from sign-off's clocks group.

==================================== ============== ============== ==============
Figure                               r12 (1.0)      r16            r18
==================================== ============== ============== ==============
clk insertion at SS, max / mean /    310.6 / 278.7  310.4 / 274.5  310.5 / 274.5
min                                  / 222.5 ps     / 221.0 ps     / 220.7 ps
clk insertion at FF, max / mean /    192.5 / 165.0  192.4 / 162.4  192.5 / 162.1
min                                  / 131.6 ps     / 131.8 ps     / 131.0 ps
reg_clk insertion at SS, max /       280.7 / 271.3  285.2 / 276.4  285.4 / 276.5
mean / min                           / 260.6 ps     / 266.9 ps     / 266.8 ps
reg_clk insertion at FF, max /       181.7 / 170.5  185.7 / 174.9  185.8 / 175.0
mean / min                           / 160.9 ps     / 166.1 ps     / 166.1 ps
reg_clk mean minus clk mean, SS/FF   -7.4 / +5.5 ps +1.9 / +12.5   +2.0 / +12.9
                                                    ps             ps
clk spread at SS (max - min)         88.1 ps        89.4 ps        89.8 ps
clk port registers at SS, range      255.6 to 304.0 251.4 to 298.8 251.7 to 299.0
                                     ps             ps             ps
clk port registers, largest          25.4 ps        24.3 ps        24.5 ps
distance from the mean (own report)
clock slew at TT (sign-off)          44.6 ps        41.8 ps        41.3 ps        
clk port-register skew at SS         23.9 ps        25.9 ps        26.2 ps        
(sign-off, largest distance from
the mean)
==================================== ============== ============== ==============

Per sink against r16, clk's insertion at SS moved by -1.8 to +1.8 ps
(median 0.0) and reg_clk's by -0.3 to +0.4 ps: the two changed trunk
nets and the different signal route around them move the tree by under
2 ps. Against release 1.0 (r12), clk's insertion at SS moved by -11.3 to
+1.7 ps (median -4.2 ps, tenth and ninetieth percentiles -7.3 and -0.9
ps) and at FF by -8.2 to +1.2 ps (median -2.8 ps); reg_clk's at SS by
+4.0 to +6.7 ps (median +5.1 ps) and at FF by +3.2 to +5.7 ps. r16's
record gives the reasons as far as they were examined. The largest
insertion stays under the 350 ps limit (310.5 ps at SS), and reg_clk's
mean lies 2.0 ps after clk's at SS, within the 20 ps limit.

6 Hand-off, own checks and sign-off
===================================

make wrote the GDS at 00:02 and the hand-off views by 00:12, 16 minutes
after final.odb. The own checks of ``make signoff`` gave the following
verdicts.

======================================== =========================================
Check                                    Result
======================================== =========================================
check-rules                              pass; 0 trunk shapes below M5 outside
                                         pin access; padding, reserved wires and
                                         supply clean
check-rules-handoff                      pass; the same figures on the delivered
                                         DEF
clock-report (hand-off SPEF)             pass; clk max 310.5 ps, reg_clk max 285.4
                                         ps at SS, reg_clk mean 2.0 ps after clk's
design-figures                           pass; SLVT 0.96%, chains 264 to 824,
                                         utilization 52.11%
scan-flush, four-state, core-status      pass
check-handoff                            pass; every view read back by its consumer
every -fault target                      pass (each damaged input caught)
======================================== =========================================

The rule check on final.odb reads::

    pass  routing            82969 of 82986 signal nets carry wires
    note  clock-network      384 trunk nets, 2558 leaf nets, 15923 sinks, 0 other loads from clk and reg_clk
    pass  trunk-layers       384 trunk nets (0 without wire), 9472.7 um on M5-M6, 11624 pin-access shapes within 0.5 um, 29874 via shapes
    pass  padding            40 pin-dense cells of 69 kit masters, one site (0.054 um) each side
    pass  reserved-wires     837 reserved M7 tracks; M7 shapes checked: wire 4976, via 9908, patch 531, pin 0
    pass  reserved-supply    5494 supply shapes on M7, straps and via landings
    check_rules: all 5 checks passed on build/tegu_bin/final.odb (149 s)

``signoff run signoff/tegu_bin.toml``, which ``make signoff`` ran beside
its own checks on stage final from 00:12 to 00:38, ended::

    FAIL  lvs          7 of 8 items passed, 655 s
            fail pending/shorts: nothing fails under the pending row tegu_bin:lvs:shorts: remove the row
    FAIL  routing      5 of 9 items passed, 1394 s
            fail pending/shorts: nothing fails under the pending row tegu_bin:routing:shorts: remove the row
            fail pending/rules/Short/M5: nothing fails under the pending row tegu_bin:routing:rules/Short/M5: remove the row
            fail pending/rules/Lef58CutSpacingTable/V5: nothing fails under the pending row tegu_bin:routing:rules/Lef58CutSpacingTable/V5: remove the row
            fail pending/rules/Corner_Spacing/M4: nothing fails under the pending row tegu_bin:routing:rules/Corner_Spacing/M4: remove the row
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL tegu_bin (not signed off): 26 passed; failed: routing, lvs; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The routing and lvs groups failed only on the pending rows that release
commit ea6a4db still carried for r16's short and corner spacing: their
own items passed (``rules: 0 violations``, ``shorts: 0 shorts``, ``opens:
0 of 82986 signal nets open``; lvs ``shorts: 0 shorts``, ``opens: 0 of
82988 nets open``). Commit 8ef06c0 removes those five rows and changes
nothing else that sign-off or the flow reads (signoff/pending, and r16's
record). ``signoff run signoff/tegu_bin.toml --out
build/signoff_8ef06c0`` from a fresh clone of 8ef06c0 beside the locked
limits, with build/ on this build's folder, then judged the same final
database and views, and ended::

    PASS  lvs          7 of 7 items passed, 499 s
    PASS  routing      5 of 5 items passed, 1099 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_updates_per_kcycle: 1904 (at least 1990) [open: 1904 of 1990 (frozen design): ...]
    SIGNOFF OPEN tegu_bin (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 00:44 to 01:07, beside the last own checks of ``make
signoff``. In that clone, over this build's folder, ``make -n final``
found every flow stage's content stamp unchanged, so no yosys or openroad
stage would run again; it would stream the GDS and draw the pictures
again, since those rules go by file dates and the clone's scripts are
newer than the build's files (the stamps were compared before and after,
and did not change).

Every other group passed in both runs; the worst item of each measured
group was::

    pass setup/func/SS: 0.011793 ns (at least 0), u_list_writer.line_valid[6]$_SDFFE_PP0P_/QN to u_list_writer.g_line[5].g_slot[2].u_slot_gate.u_icg_clone1/ENA
    pass hold/func/SS: 0.020656 ns (at least 0), s_axil_wdata[26] to u_reg_file.wdata_pin[26]$_DFF_P_/D
    pass hold/func/TT: 0.016946 ns (at least 0), s_axil_wdata[26] to u_reg_file.wdata_pin[26]$_DFF_P_/D
    pass hold/func/FF: 0.01014 ns (at least 0), u_bank2.result_tail[53]$_SDFFE_PP0P_/QN to u_bank2.u_tail_ram.u_macro/wd_in[53]
    pass setup/shift/SS: 0.64424 ns (at least 0), scan_en to u_list_writer.u_port.address_store[309]$_DFF_P_/SE
    pass slew/func/SS: 0 pins over; worst u_list_writer.u_port.g_address[10].u_gate.u_icg_clone8/ENA 0.3166 ns (at most 0.32)
    pass slew/func/TT: 41.349 ps (at most 60), u_prim_in.skid_word[68]$_DFF_P_/CLK; 0 of 15915 pins over
    pass port_skew/func/SS/clk: 0.026191 ns (at most 0.0625), u_list_writer.line_sequence[31]$_DFFE_PP_/CLK at 0.2922, mean 0.266; 0 of 698 port registers over
    pass drop/VDD: 0.64429 % (at most 2), 4.06 mV at u_bank2.u_count_ram.u_macro (142.712, 23.328)
    pass drop/VSS: 0.66619 % (at most 2), 4.2 mV at u_bank2.u_count_ram.u_macro (142.712, 22.944)
    pass total: 87.21 mW on the run test=workload,seed=1, mode func, corner SS
    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    pass lines: 99.476 % (at least 90), 1140 of 1146 covered
    pass branches: 98.276 % (at least 90), 399 of 406 covered

The ECO stage's own extraction agrees with sign-off on setup (+11.8 ps at
SS against 11.79) and hold at FF (+10.1 ps against 10.14); its hold at
SS is +21.1 ps against 20.66.

7 What failed
=============

Nothing in the design failed. The first sign-off run failed on five
pending rows under which nothing failed any more (section 6), which
ea6a4db still carried; release 1.1 is therefore commit 8ef06c0, which
removes them and changes nothing else that the flow or sign-off reads. The short of r16 is gone: the clk root
net's via stack stands clear of the pin of ``s_axil_awaddr[4]`` (r17's
trunk wires), and sign-off's routing and lvs groups find no short. Sign-off
found no corner spacing nor any other routing marker in this build, so
r16's corner spacing did not recur; its cause is still not known
(section 9).

8 Repeatability
===============

This build repeats r16 file for file through the global route, and r17
(the trunk stage alone, from r16's 7_grt.odb) in the trunk wires. Its
detailed route differs from r16's, since two trunk wires differ, and its
ECO is the first from this detailed route, so neither could be compared
with an earlier run. r16 and r18 start the ECO from nearly the same
database (the same cells and 382 of 384 trunk wires) and end it 5.5 ps
apart in setup at SS (+17.3 and +11.8 ps) and 0.4 ps in hold at FF (+9.7
and +10.1 ps), more than the 4.2 ps of setup spread between two builds
of release 1.0 that set the ECO's margins (r14, section 5). The 15 ps
setup margin left 11.8 ps here. Run times did not repeat: the trunk stage
took 55.9 minutes (r16: 42.2), the detailed route 64 (r16: 61) and the
ECO's route 62 (r16: 74).


9 The corner spacing of r16, and a route check stage
====================================================

r16's one M4 corner spacing lies between a min-area patch of the signal
net ``_038228_`` and the M4 landing pad of a V4 via of the fixed trunk
wire of ``clknet_leaf_31_clk`` (r16's record, section 7.2, as corrected).
The ECO stage routed ``_038228_`` again (its wire in 8_drt.odb and in
final.odb differ, with the same pins), and its route ended with 0
violations by the router's own count.

The router's check command (``drt::check_drc``) on a 15 x 15 um box of
r16's final database around the spot reported the corner spacing, in
20 s and 2.8 GB. On 40 x 40 um boxes it took about 40 s and 10 GB each,
and it also reported markers along lines about 3.99 um (7 routing cells)
apart, single-net spacings among them, that sign-off did not report; on
the whole die it grew past 48 GB and was stopped by the kernel. The flow
does not use that command as a check.

Run r19 started the router (``detailed_route`` with the flow's options,
8 threads) in a fresh session on r16's final database, with the wire of
``_038228_`` removed. After pin access (7.9 minutes), its first pass went
over every region of the die in 17.0 minutes, with a peak of 31.9 GB,
and ended with 8 markers; the session was stopped by hand during its
second pass to leave the memory to this build's trunk stage, so which
markers these were, and whether the router cleared them, is not known.

That first pass is the router checking a routed database as it stands.
A route check stage was written to make it part of the flow, between the
ECO stage and the final views. It is kept in runs/r20_route_check/ as a
record and is not in the flow: final.tcl and views.tcl, and flow.patch,
the change to the Makefile and the ECO stage (``git diff`` against
ea6a4db). It has two steps:

* ``FINAL_STEP=route`` runs the router once more, in a session of its
  own, over the ECO stage's routed database (9_eco.odb in the patch),
  with the same options as the routing and ECO stages and a marker report
  after every pass. Its log gives the first pass's count (what the ECO's
  route left behind), the count by pass, and the nets whose wires differ
  from the ECO's (by their DEF statements). It stops unless the router
  ends at 0 violations, every net is routed and every trunk wire is
  unchanged.
* ``FINAL_STEP=views`` extracts both corners from the result in sessions
  of their own and writes the final reports and final.odb, final.def and
  final.v, which the ECO stage writes now.

Run r20 ran the views step on r16's final database (4 threads, 8.3
minutes). final.v and final.def came out byte for byte as r16's, and the
setup and hold reports at SS and FF gave sign-off's figures: hold +9.2
ps at SS, where the ECO session's own report had said 13.2 ps (sign-off:
9.248; its worst hold path at SS runs from the port ``scan_in[16]``).
The port delays take their reference register's clock arrival when the
SDC is read. The ECO session read the SDC over the extraction from
before its repair and route, and the views session reads it over the
final extraction, as sign-off does; this was reasoned from the scripts
and the worst path, not traced further.

Run r22 started the route step on this build's final database (8
threads, at the lowest CPU priority, from 00:08, beside the hand-off and
sign-off). Its first pass had reached 20% of the die with 0 markers when
the kernel stopped it at 28.3 GB, as its raised OOM score intended, while
sign-off ran. Sign-off found no routing marker in this build (section 6),
so the stage was not needed for it, and it was not put into the flow: its
route step has not run to its end on any database, and on a clean
database it costs a whole-die pass of about 17 minutes and 32 GB.

10 Why the ECO adds 832 hold buffers
====================================

r16's ECO stage added 832 hold buffers, r12's 231. Run r21, two probes, repeated
r16's repair (repair_design, setup repair and hold repair as in the ECO
stage, on r16's 8_drt.odb with its own extraction eco_before.*.spef, 2
threads, nothing routed or written) with two sets of margins:

=================================== ================== ==================
Margins (setup / hold)              15 / 12 ps         10 / 10 ps
=================================== ================== ==================
new hold cells                      832                228
hold at FF after the repair         12.0 ps            10.0 ps
=================================== ================== ==================

The first probe gives r16's count exactly; the second, with r12's
margins, gives 228 against r12's 231. The new clock wiring therefore adds
almost nothing to the hold repair, and the 2 ps of extra hold margin adds
about 600 buffers, for paths whose hold slack lies between 10 and 12 ps
at FF once repaired to 10. How they divide between scan and functional
paths was not counted (634 of r16's 832 stand on scan inputs). The margin
stays at 12 ps, which covers the spread seen
between two builds of release 1.0 (r14, section 5).

11 Not run, not checked, and noticed
====================================

* The ECO stage's trunk reroute did not run, since no repair touched a
  trunk net; it was run on purpose in r15 (``make trunk-eco-trial``).
* The ECO stage's second route in one session (after an antenna repair
  that changes the design, or in a second round) did not run: the kit
  has no diode cell, and one round sufficed.
* Whether the ECO stage repeats from the same routed database is still
  not known: no routed database has been through it twice.
* Why the router left r16's corner spacing uncounted was not found, and
  whether a later build meets another such marker cannot be told in
  advance; the route check stage of section 9 is written but not in the
  flow.
* The ECO session's own report of hold at SS read 13.2 ps in r16 against
  sign-off's 9.2 (section 9); in this build it read 21.1 against 20.66.
* 110 trunk shapes lie outside their own net's openings but inside their
  windows, in other nets' openings, as in r15 and r16; the rule counts
  them as pin access.
* The SRAMs have a typical view only and no layout; every figure through
  them is an estimate, as in every run.
