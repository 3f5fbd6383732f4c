.. ---------------------------------------------------------------------------
.. r10_clean_build.rst    Clean make signoff with the new trees and grid
.. ---------------------------------------------------------------------------

=============================================
r10: clean build with the new trees and grid
=============================================

Run r10 is ``make signoff`` in a fresh clone placed beside the locked
limits, at eight threads, with build/ on an empty folder. It is the first
routed run of the clock trees, power grid, frozen floorplan and ECO stage
that were changed after r09. It started at e50108e. Once 8_drt.odb was
written the make was stopped by hand and resumed at f5ab6ee, which changes
only the ECO stage (congestion let through to the detailed route with its
overflow logged, antenna repair after the ECO route). The content stamps of
every stage up to detailed route were unchanged, so make rebuilt none of
them.

1 Flow to the routed database
=============================

The stage figures are given in the following table. The slack figures up to
global route are the flow's estimates, and those of the routed database
come from the ECO stage's own extraction.

=================================== ================ ================
Figure                              r09              r10
=================================== ================ ================
floorplan utilization (with taps)   not recorded     52.6%
place WNS SS                        +0.2 ps          -2.6 ps
clock gate clones                   r07's trees      2,164
reg_clk minus clk mean, estimate    (old trees)      +2.9 ps
global route WNS SS / hold FF       +16.5 / 9.1 ps   +19.6 / 9.8 ps
global route overflow               0                0
hold cells, scan input / functional 1,765 / 4,638    2,554 / 3,914
cells at global route               84,404           85,946
first detailed-route pass markers   20,003           13,648
detailed route time, peak memory    1 h 28, 32.5 GB  1 h 22, 32.5 GB
routed wire, M7                     648,525, 108,368 634,417, 12,102 um
routed, extracted WNS SS / hold FF  -3.3 / -11.1 ps  +2.4 / -4.8 ps
=================================== ================ ================

The trees now hang every sink from a last-level buffer or a clock gate, and
the gate clones span at most 20 um. The functional share of the hold cells
fell by 724 and the scan share rose by 789.

M7 carries a ninth of r09's wire. The global-route guides hold 13,046 um on
M7, so the drop comes from global route, not from the detailed router. The
layer adjustments and the M7 straps are unchanged from r09, and the cause
was not found in this run.

2 ECO stage
===========

The stage extracts each corner in a session of its own, reads both back,
repairs, and routes the changed nets again. Its first round is given in
the following lines of its log::

    eco_before slow  wns      2.4 ps  tns        0.0 ps  hold      3.8 ps
    eco_before fast  wns    222.3 ps  tns        0.0 ps  hold     -4.8 ps
    eco_before   slew   135  cap     0
    eco round 1 cells hold_functional    151
    eco round 1 cells hold_scan          141
    eco round 1 cells wire                28
    eco round 1 cells load_slew            8
    eco round 1: 644 nets to route again
    eco round 1 global route overflow 0 (H 0, V 0)
    eco round 1: no access point at u_list_writer.g_lane\[0\].link\[12\]$_DFF_P_/SE, net net1742 routed again
    eco step detailed_route_1      68.7 min  peak  33.3 GB
    eco_round1 slow  wns     10.7 ps  tns        0.0 ps  hold     15.9 ps
    eco_round1 fast  wns    221.8 ps  tns        0.0 ps  hold      7.7 ps
    eco_round1   slew   131  cap     0

The first detailed route stopped with DRT-1231 on a scan enable pin of an
untouched flop, and the stage destroyed that net's wires and ran it again,
which ended with 0 violations. The first round's database was written with
fill.

Because slew misses remained, a second round began (82 hold cells and 5
slew cells, 171 nets). Its detailed route stopped with DRT-1231 at an SI pin
in its third pass, and the stage restarted the route from its first pass.
That restart would have taken about another hour, so the stage was stopped
by hand and final.odb was not written (pending row eco_stage). The first
round's database (eco.odb and eco.def, kept as eco_r1) was streamed to GDS
with the flow's stream script and its netlist written with
flow/lib/write_netlist.tcl.

The stage's extraction agrees with sign-off's on that database to within
0.3 ps: setup at SS 10.7 against 10.667 ps, hold 15.9 against 16.167 ps at
SS and 7.7 against 7.66 ps at FF.

3 Sign-off
==========

``signoff run signoff/tegu_bin.toml -D stage=eco_r1`` ran on the first
round's database (28 minutes at eight threads), with the pending list of
f5ab6ee. The verdict lines::

    FAIL  electrical   7 of 13 items passed
    FAIL  slack        36 of 43 items passed
    FAIL  ir           2 of 4 items passed
    FAIL  clocks       16 of 21 items passed
    FAIL  goals        1 of 3 items passed
    FAIL  record       13 of 18 items passed
    SIGNOFF FAIL tegu_bin (not signed off): 23 passed; failed: ir, slack,
      clocks, electrical, goals, record

Slack, ir and clocks failed only on pending rows that no longer had a
failure under them. Drc, lvs, routing, equiv, gatesim, power, crossings,
placement, grid and the rest passed. The figures against r09 are given in
the following table.

========================= ============================ ============================
Item                      r09 (before the ECO)         r10 (ECO round 1)
========================= ============================ ============================
setup SS                  -3.3 ps, 3 endpoints         +10.7 ps
hold SS / TT / FF         -11.3 / -9.4 / -11.1 ps      +16.2 / +13.8 / +7.7 ps
slew SS / TT / FF         92 / 0 / 4 pins              130 / 125 / 129 pins
port-register skew clk    80.9 ps, fail                33.0 ps at SS (limit 62.5)
clock slew TT             133.6 ps, 2,704 pins         49.2 ps, 0 pins
IR drop VDD / VSS         2.42% / 3.20%                0.64% / 0.67%
die area                  38,956 um2, fail             38,878 um2
power                     84.9 mW (r07)                87.2 mW, 70.4 mW in SRAMs
========================= ============================ ============================

Every slew miss but two is an SE pin of a cloned clock gate in the mode
unit's hold entries or the list writer's AXI4 port. The clock stage gives
each clone its original's scan enable net, so one such net reaches up to
119 SE pins (net9094 from load_slew9094, BUFx16f, 0.49 ns at SS). The ECO's
design repair took the count only from 135 to 131.

The record item failed on the figures that the changes since r07 moved
(cell area 12,732 against 12,145 um2, power, setup slack, exceptions and
timed endpoints). A second run on the same database with the updated
pending list and ``--record`` (66cda7d, 29 minutes, sharing the machine
with a CI check for part of it) wrote runs/signoff.csv and ended::

    OPEN  electrical   7 of 13 items passed
    OPEN  goals        1 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tegu_bin (not signed off): 26 passed; open: electrical, goals

4 Own checks
============

The own checks ran on the first round's database with the stage's SPEF:

* ``check-rules``: padding, reserved wires and reserved supply pass; 652
  trunk shapes below M5 (622 in r09). Most are short runs at buffer pins,
  and some are detours, such as a 22.5 um M3 run on delaynet_0_.
* ``clock-report``: insertion at SS at most 315.6 ps (clk) and 305.7 ps
  (reg_clk); reg_clk's mean is 21.3 ps after clk's against 20. The clock
  stage balanced them to 2.9 ps on its own estimate, and extraction took
  17 ps from clk's mean and 1 ps from reg_clk's.
* ``design-figures``: 20 chains of 264 to 824 flops, utilization 52.11%
  at the floorplan.
* ``scan-flush`` and ``four-state`` on the netlist pass.

Not run on r10: the damage scripts of these checks (each was seen to fail
on r07), the hand-off views and their read-back, and the rule check on the
delivered DEF.
