.. ---------------------------------------------------------------------------
.. r15_trunk_reroute.rst    Trunk reroute passes on the whole block
.. ---------------------------------------------------------------------------

================================================
r15: trunk reroute passes on the whole block
================================================

Run r15 takes run r14's global-route database (7_grt.odb, unchanged)
through the trunk route stage of b404dee and the detailed route, at 12
threads in the working checkout, with `make route THREADS=12`, each
stage run alone on the machine. It judges the trunk route before a
release build. Run r14 left 2 trunk shapes below M5 outside the
pin-access window of the Tegu-BIN specification, section 11: M4 steps of
0.12 um between two M5 tracks, made in the opening of another net's pin
(clknet_5_24_0_clk at 84.5,122.4 um and clknet_3_5_0_clk_regs at
132.0,66.7 um).

1 Method
========

The stage's first pass is r14's: the 384 trunk nets routed alone, M2 to
M4 closed except at the 3,324 openings, M7 closed. After it, the stage
lists each trunk net's wire below M5 (and on M7) that no pin-access
window of the same net holds, with the window of the specification (the
pin box grown by 0.5 um), as the rule check does. Each net so listed is
routed again in a further pass, up to three:

* every other trunk net's wire is replayed as FIXED;
* the fence is rebuilt to close M2 to M4 everywhere except the rerouted
  nets' own openings and the other trunk nets' shapes, each grown by the
  spacing that the router keeps from the fence (below), so that another
  net's opening is closed to the rerouted net and what stays open around
  another net's wire is narrower than a wire beside it needs;
* nets whose openings come within M4's minimum width of each other's
  wait for separate passes, since nets routed together share their
  openings;
* each pass runs the router in an openroad session of its own
  (TRUNK_STEP=reroute) on a copy of the trunk-only database, and the
  stage replays the rerouted wires.

The code is in flow/lib/trunk_route.tcl (openings, stray shapes, window
faults, reroute set and fence) and flow/tegu_bin/trunk.tcl.

2 Tries before the run
======================

Three tries came first; what each showed is now in the stage.

* Reroute of every net with wire outside its own openings, in the same
  session as the first pass, on r14's trunk-only database
  (runs/r15_trunk_reroute/reroute_strays_same_session.tcl). The 55 nets
  with 116 such shapes were routed again: markers 126, 14, 16, 12, ...
  ending at 0 violations and 1 marker against the fence, 20.0 min. It
  left 28 shapes on 16 nets outside their own openings, several of them
  new on nets that had none before, because nets routed together share
  their openings: a buffer's input and output pins lie side by side, and
  both nets' openings were open to both. None of the 28 lay outside the
  pin-access window. A third pass of that kind was stopped, and so was a
  driver that rerouted only the 2 faulty nets at 3 threads, since the
  stage below did the same at 12.
* The stage, with the reroute in the same session as the first pass, and
  the other nets' shapes grown by the layer's clearance (0.040 um on M4).
  Pass 2 kept 4 markers against the fence to the router's last pass.
  They stood between a fixed trunk via pad and a fence edge 0.051 um away
  (clknet_3_1_0_clk_regs at 39.586,78.336 and clknet_3_6_0_clk_regs at
  115.186,115.968 um), marked against 0.072 um: where fence rectangles
  meet, the router merges them and spaces wires from the merged shape as
  from wide metal, whatever effective width the rectangles carry. The
  stage now grows the other nets' shapes by M4's wide-metal spacing
  (0.072 um) and was started again.
* The stage as above with the wider growth. Its pass 2 rerouted both
  faulty nets. clknet_5_24_0_clk came out inside its windows, but
  clknet_3_5_0_clk_regs came back with the same M4 step at 132.000,66.720
  um, which the new fence covers (a fence rectangle from 130.756 to 132.109
  um in x over that spot, computed again in a scratch session), with 0
  violations, and the 4 markers stood again at the first pass's fence
  edges (39.586 um), where the new fence has none (its edge lies at 39.565
  um). A second detailed_route in one session therefore kept the first
  pass's fence. The run was stopped in its third pass; each further pass
  now runs in a session of its own.

3 Trunk route
=============

The stage ran from r14's 7_grt.odb. Its first pass repeated r14's
exactly: the same markers by pass and the same 2 shapes outside the
windows. The following table gives the stage's course at 12 threads.

==================================== ============================================
Figure                               r15 trunk route
==================================== ============================================
pass 1, markers by router pass       949, 37, 11, 4, 4, 2, then 2 or 3 to pass 64
pass 1, result                       0 violations, 2 markers against the fence
                                     alone, 116 shapes outside their own net's
                                     openings on 55 nets, 2 outside the
                                     pin-access windows on 2 nets, 35.3 min
pass 2, rerouted                     clknet_3_5_0_clk_regs, clknet_5_24_0_clk;
                                     18,458 fence rectangles
pass 2, markers by router pass       4, 0
pass 2, result                       0 violations, 0 markers against the fence,
                                     110 shapes outside their own net's openings
                                     on 53 nets, 0 outside the pin-access windows
run time, peak memory                57.9 min in all (pass 2 22.6 min); 19.8 GB
                                     in the stage's session, 20.2 GB in pass 2's
==================================== ============================================

The same first pass took 24.4 min in the first try (beside a 3-thread
trial), 29.5 min in the second and 35.3 min here, with the same result
each time; the spread was not examined. Its last
58 router passes repair 2 markers against the fence alone, which the
router cannot clear, so the stage spends about half of the first pass on
them.

The rule check on 7_trunk.odb, whose trunks are routed and whose signal
nets are not, reads::

    pass  trunk-layers       384 trunk nets (0 without wire), 9474.1 um on M5-M6,
                             11625 pin-access shapes within 0.5 um, 29876 via shapes
    pass  padding            40 pin-dense cells of 69 kit masters, one site (0.054 um) each side
    pass  reserved-wires     837 reserved M7 tracks; M7 shapes checked: wire 0, via 0, patch 0, pin 0

4 Detailed route around the fixed trunks
========================================

The route stage read 7_trunk.odb and routed the signal nets around the
fixed trunk wires with the flow's router options, alone on the machine
apart from the rule check of 7_trunk.odb (21 s). The trunk wires after
the route were equal to those of the trunk stage, net by net ("drt
trunks: wires of 384 trunk nets unchanged" in 8_drt.log). The following
table compares the route with r14's (runs/r14_trunk_route.rst).

==================================== ================= =================
Figure                               r14               r15
==================================== ================= =================
markers by pass                      22767, 2006,      22766, 2002,
                                     1129, 23, 5, 5,   1132, 27, 5, 5,
                                     1 (12 passes), 0  1 (12 passes), 0
router violations at the end         0                 0
detailed route time, CPU time        61.7 min, 10 h 56 81.6 min, 14 h 10
peak memory                          33.7 GB           33.9 GB
routed wire                          638,972 um        638,966 um
M5 / M6 / M7 wire                    113,053 / 74,844  113,056 / 74,863
                                     / 22,866 um       / 22,866 um
estimate after route, setup SS       -0.6 ps           -0.6 ps
estimate after route, hold FF        -4.1 ps           -4.1 ps
trunk shapes below M5 (rule check)   2                 0
==================================== ================= =================

The route did the same work as r14's, but took 30% more CPU time for it,
as the trunk stage's first pass took longer in each try of this session;
the machine's speed was not examined further. The rule check on
8_drt.odb reads::

    pass  routing            82103 of 82120 signal nets carry wires
    note  clock-network      384 trunk nets, 2558 leaf nets, 15923 sinks, 0 other loads from clk and reg_clk
    pass  trunk-layers       384 trunk nets (0 without wire), 9474.1 um on M5-M6,
                             11625 pin-access shapes within 0.5 um, 29876 via shapes
    pass  padding            40 pin-dense cells of 69 kit masters, one site (0.054 um) each side
    pass  reserved-wires     837 reserved M7 tracks; M7 shapes checked: wire 4967, via 9880, patch 521, pin 0
    pass  reserved-supply    5494 supply shapes on M7, straps and via landings
    check_rules: all 5 checks passed on build/tegu_bin/8_drt.odb (100 s)

The whole-block route therefore gives 0 trunk shapes below M5 outside
pin access and 0 router violations, which the release build needs before
it starts. The slack figures after the route are the global-route
estimate on the routed database, which the ECO stage replaces with its
own extraction.

5 The ECO stage's trunk reroute
===============================

The ECO stage routes a trunk net that its repairs changed again by the
trunk stage's own step, in a session of its own on a copy of its
database. Repairs seldom touch a trunk net, so ``make trunk-eco-trial``
(scripts/trunk_eco_trial.tcl) does it on purpose: it removes the wires of
the named trunk nets from 7_trunk.odb, calls the trunk step as the ECO
stage does, replays the wires and checks that every trunk net has a
wire, that the other trunk nets keep theirs line for line, and that no
wire leaves its pin-access windows. ``make trunk-eco-trial-fault`` adds
an M4 segment 2 um from the pins of a kept net to the rerouted wires and
must see the check fail.

The trial ran on r15's 7_trunk.odb at 7 threads (beside the CI check
for its first 19 minutes), with the wires of clknet_5_24_0_clk (one of the
two nets that r14's first pass left outside its windows) and
clknet_leaf_114_clk removed. Its lines::

    trunk trial: wires of clknet_5_24_0_clk, clknet_leaf_114_clk removed
    trunk route: 0 violations, 0 markers against the fence alone, 0 nets without wire, 112 wire
                 shapes off M5-M6 outside the openings, 0 outside the pin-access windows, 1 passes,
                 25.7 min, peak 17.5 GB at 7 threads
    trunk trial: 1 nets changed (clknet_5_24_0_clk), 0 faults
    trunk trial: PASS

The step routed the 2 nets in its first pass with the other 382 fixed;
clknet_leaf_114_clk came back with its old wire, clknet_5_24_0_clk with a
new one inside its windows, and no second pass was needed, so the
trial did not exercise a further pass under the ECO stage. The damaged
copy failed as it should::

    trunk trial: damaged copy, M4 segment added to clk at y 24.924 um
    trunk trial: FAIL trunk net clk changed, though its wire was kept
    trunk trial: FAIL trunk net clk has 1 shapes outside its pin-access windows: {M4 99948 24912 102972 24936}

The ECO stage itself, with its repairs, extraction and signal route, was
not run.

6 Not run or not checked
========================

The following were not run or not checked in r15.

* The ECO stage did not run on r15 (only its trunk step, section 5), so
  there is no final database, no extraction, no GDS and no sign-off run of
  this flow, and how insertion delay, skew and clock slew moved with the
  new trunk wiring is not measured.
* The release build of the new flow was not started: a make signoff with
  the trunk stage takes about 6.5 h (r12's 5 h 36 and the stage's hour),
  more than was left in this session after the route.
* The ECO stage runs a second detailed_route in its session after an
  antenna repair that changes the design, and in a second ECO round.
  After section 2, such a route may keep the first route's state. The
  antenna repair finds no diode cell in the kit (GRT-0246) and found no
  violation in the ECO log of the last ECO run in this build folder, and
  r12 needed one round only, so neither path has run; it was not changed
  or tried.
* The stage's first pass spends about half its time on 2 markers against
  the fence that the router cannot clear: openings are sized with M4's
  end-of-line clearance (0.040 um), and where fence rectangles meet the
  router asks for the wide-metal spacing (0.072 um). Sizing the openings
  with it would change the clock stage's spread and was not tried.
* 110 trunk shapes lie outside their own net's openings but inside their
  pin-access windows, in openings of other nets' pins. The rule counts
  them as pin access.
