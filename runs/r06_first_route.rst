.. ---------------------------------------------------------------------------
.. r06_first_route.rst    First global and detailed route of the full design
.. ---------------------------------------------------------------------------

==========================
r06: first route
==========================

Run r06 is ``make signoff`` (eight threads) in a clean clone, started at
commit 0b4e3b7 and continued from the placed database at 443859a after the
clock stage stopped with CTS-0118 (the SLVT views, read before the tree,
gave the tree builder a dummy load with no layout). Synthesis to detailed
placement repeated r03 exactly.

The stage figures are given in the following table.

======================= ============ ============ ============ ============
Item                    r03 place    r06 clock    r06 global   r06 detailed
                                                  route        route
======================= ============ ============ ============ ============
cells                   75,271       82,396       82,652       not written
utilization             53.0%        55.5%        55.6%
worst setup, slow       -20.1 ps     -1.6 ps      -0.9 ps
total negative, slow    -45.3 ps     -2.5 ps      -1.5 ps
worst hold, slow        +17.9 ps     +10.1 ps     +12.5 ps
worst hold, fast        +8.7 ps      +7.9 ps      +9.9 ps
hold buffers            0            5,233        213 more
SLVT share              0%           0.4%         0.4%
======================= ============ ============ ============ ============

Global route had no overflow. Usage was 35% on M2, 40% on M3, 21% on M4,
17% on M5, 15% on M6 and 0.9% on M7 (congestion_grt.png, the demand of the
global-route guides in tiles of 8 x 8 GCells; the densest tiles are in
the bank channels and the edge evaluators). The worst setup path at global
route is the walker lane add (r06_worst_paths_grt.txt).

Detailed route converged in 1 h 43 min at a peak of 31 GB::

    0th optimization  27405 violations
    1st optimization   3813
    2nd optimization   2736
    3rd optimization     90
    4th guides tiles      7
    6th stubborn tiles    0

The stage then stopped before it wrote anything::

    [ERROR DPL-0050] No fillers found for RVTN.

Fill was given in the primary flavour only, and each implant needs its
own fill cells. The fix (cfe7b27) fills with every flavour present and
writes the routed database before fill. The learning route that ran
alongside, on a database of r05, was stopped by the kernel's
out-of-memory killer in its first iteration when a second router ran
beside it.

The project's own checks read the clock-stage database of r05 and its
global route, made in the same build with the global-route step of
443859a, with placement or global-route parasitics. Their figures are
given in the following table.

================================ ============ ============ =============
Check                            Limit        r05 clock    r05 global
                                                           route
================================ ============ ============ =============
worst insertion, slow            350 ps       347.9 ps     357.4 ps
reg_clk mean less clk mean       20 ps        +10.0 ps     +12.4 ps
port-register skew, clk          sign-off     66.6 ps      70.2 ps
SLVT share                       25%          0%           0.42%
scan chains                      1,000        264 to 822   264 to 822
starting utilization             52%          51.95%       51.95%
padding overlap, reserved tracks none         none         none
================================ ============ ============ =============

At global route 15 registers of ``prim_in`` lie over 350 ps. The
global-route guides of the clock nets also hold 4,648 M4 boxes, so the
clock layer range of M5 and M6 does not keep the trunks off M4; a routed
cut-out of that database shows 444 trunk wire shapes below M5 away from
pins. Both are open.

Not run: detailed route to a written database, the ECO, GDS, the routed
rule check on the whole block and sign-off.
