.. ---------------------------------------------------------------------------
.. r11_release_build.rst    Release build: make signoff from a fresh clone
.. ---------------------------------------------------------------------------

==============================================
r11: release build from a fresh clone
==============================================

Run r11 is ``make signoff`` in a fresh clone of 57a32b0, placed beside the
locked limits, at eight threads, with build/ on an empty folder. It ran
without a stop from synthesis to sign-off. Its flow differs from r10's in
three places, each made from a measurement of r10:

* The clock stage builds the scan enable tree with at most 24 loads a net.
  In r10, built without a fanout limit, nets of up to 128 SE pins of cloned
  clock gates read 232 ps at the far pin on global-route estimates and up
  to 487 ps once extracted (limit 320 ps). The limit is lifted after the
  tree, so that it binds no data net.
* The clock stage aims reg_clk's mean 18 ps ahead of clk's on its estimate,
  since routing took 17.4 ps from clk's mean in r10 and left reg_clk's as
  it was.
* The ECO stage keeps one free site on each side of its new cells.

1 Flow to the routed database
=============================

The stage figures are given in the following table. The slack figures up to
global route are the flow's estimates, and those of the routed database
come from the ECO stage's own extraction.

=================================== ==================== ====================
Figure                              r10                  r11
=================================== ==================== ====================
synthesis cells                     68,318               68,318
floorplan utilization (with taps)   52.6%                52.6%
place WNS SS                        -2.6 ps              -2.6 ps
scan enable tree                    no fanout limit      1,166 buffers in 416
                                                         nets (112 slew, 317
                                                         fanout misses found)
reg_clk minus clk mean, estimate    +2.9 ps              -16.5 ps (aim -18)
hold cells at the clock stage       not recorded         5,932
global route WNS SS / hold FF       +19.6 / 9.8 ps       +20.2 / 9.2 ps
global route overflow               0                    0
cells at global route               85,946               86,912
first detailed-route pass markers   13,648               12,095
detailed route passes to 0          7                    7
detailed route time, peak memory    1 h 22, 32.5 GB      1 h 28, 33.9 GB
routed wire, on M7                  634,417, 12,102 um   645,143, 101,285 um
extracted WNS SS / hold FF          +2.4 / -4.8 ps       -15.6 / -1.2 ps
extracted slew misses (flow view)   135                  48
=================================== ==================== ====================

The 48 slew misses on the routed database are data pins (the worst 357 ps
at SS); no SE pin of a clock gate is among them.

The detailed router put 101,285 um on M7, against 12,102 um in r10 with the
same route stage and nearly the same global-route demand on M7 (5.27% of
its resources against 5.02%). The cause of r10's low figure was not found.

2 ECO stage at 57a32b0
======================

The stage extracted each corner in a session of its own and repaired on
the extracted wires, as the following lines of its log show::

    eco_before slow  wns    -15.6 ps  tns      -47.1 ps  hold      1.7 ps
    eco_before fast  wns    241.4 ps  tns        0.0 ps  hold     -1.2 ps
    eco_before   slew    48  cap     0
    eco round 1 cells resized              3
    eco round 1 cells hold_functional     45
    eco round 1 cells hold_scan          135
    eco round 1 cells wire                35
    eco round 1 cells load_slew            9
    eco round 1: 436 nets to route again
    eco round 1 global route overflow 0 (H 0, V 0)
    [ERROR DRT-1231] Pin u_list_writer.u_port.address_store\[392\]$_DFF_P_/SE does not have access point
    eco round 1: no access point at u_list_writer.u_port.address_store\[392\]$_DFF_P_/SE, net net2967 routed again

The detailed route of the 436 changed nets stopped 5 minutes into its first
pass with DRT-1231 at the SE pin of a flop, as in both rounds of r10. The
padding of the new cells did not prevent it. The stage then destroyed that
net's wires and ran the route again in the same session. That second route
began with 1,090 violations, reached 299 in its fourth pass, and spent no
time in its later passes, which left the 299 (159 shorts, 108 end-of-line
keep-outs, 19 spacing and 13 others on M2 and M3, spread over the block).
The stage failed on them, make deleted the ECO's views, and ``make
signoff`` stopped without final.odb, so the hand-off, the own checks and
``signoff run`` did not run. The session's memory peaked at 35.4 GB.

Hold cells by class in this round: 135 on scan inputs and 45 on functional
paths (r10: 141 and 151).

In r10 the same retry in the same session had routed clean, so the retry
is not reliable. 381ef5b therefore changes the ECO stage to route every net
again from its guides after the repair (the routing stage, which starts
from guides alone, has not met DRT-1231 in r06 to r11), in one round, with
10 ps of setup margin in place of 5 since every net's wires change.

3 ECO stage at 381ef5b and sign-off
===================================

The make was started again in the same clone at 381ef5b, which changes
only the ECO stage; the content stamps of every earlier stage were
unchanged, so make rebuilt none of them. The stage's log::

    eco round 1: 452 nets to route again
    eco round 1 global route overflow 0 (H 0, V 0)
    eco round 1: wires of 81881 nets destroyed, every net routed from its guides
    eco step detailed_route_1     103.3 min  peak  34.6 GB
    eco_round1 slow  wns      7.3 ps  tns        0.0 ps  hold     -1.1 ps
    eco_round1 fast  wns    240.5 ps  tns        0.0 ps  hold     -2.6 ps
    eco_round1   slew     2  cap     0
    eco: misses left after 1 rounds

The route of every net went 11,895 markers in its first pass to 0, and make
wrote final.odb, final.gds, the pictures and the hand-off views. The
repair's 10 ps of hold margin did not survive the new route at one scan
input, and two data drivers stayed over the slew limit.

``signoff run signoff/tegu_bin.toml`` on stage final (27 minutes) ended
SIGNOFF FAIL on slack and electrical with the pending list of 381ef5b::

    fail hold/func/FF: -0.002645 ns, flush$_SDFFE_PP0P_/QN to u_bank0.append_data[39]$_DFF_P_/SI; 1 of 35121 endpoints miss
    fail slew/func/SS: 2 pins over; worst _115294_/Y 0.3421 ns, _115296_/Y 0.3256 ns

The same endpoint misses by 1.2, 0.9 and 2.6 ps at SS, TT and FF in both
modes. Setup, clocks, IR drop, DRC, LVS, routing, equiv, gatesim, power and
record passed. With those eight misses listed in signoff/pending, a second
run on the same database ended::

    SIGNOFF OPEN tegu_bin (not signed off): 26 passed; open: slack, electrical, goals

The make's own ``signoff run``, which read the same updated pending list,
ended SIGNOFF OPEN as well, and ``make signoff`` failed because the rule
check failed.

Own checks in ``make signoff``: check-rules FAIL (822 trunk shapes below
M5; padding and reserved tracks clean) and check-rules-handoff FAIL (the
same on the delivered DEF); every fault script, clock-report, design-figures
(SLVT 0.91%, chains 264 to 824, utilization 52.11%), scan-flush,
four-state, core-status, check-handoff and check-handoff-fault pass. The
clock report in make reads estimated wires; run by hand on the hand-off
SPEF it gives insertion at most 310.8 ps (clk) and 279.2 ps (reg_clk) at SS
and reg_clk's mean 8.4 ps ahead of clk's (limit 20), which closes the mean
difference.

This run is not release 1.0: its ECO stage came from 381ef5b, not from the
commit the clone started at, and the block is not signed off.
