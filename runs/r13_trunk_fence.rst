.. ---------------------------------------------------------------------------
.. r13_trunk_fence.rst    Clock trunks below M5: cause and fenced route
.. ---------------------------------------------------------------------------

==============================================
r13: clock trunks below M5, cause and fenced route
==============================================

Run r13 reads the trunk shapes below M5 on run r11's databases and tries a
route that keeps the trunks off M2 to M4 away from their pins. It ran on
copies of r11's final.odb and 8_drt.odb beside the release run r12, at
three threads. The scripts of the trial are kept in runs/r13_trunk_fence/
and are not part of the flow.

1 Cause
=======

The rule check finds 822 trunk shapes below M5 on r11's final.odb and 793
on its 8_drt.odb. Both databases hold the same 18,051 trunk guides, and in
every gcell with a trunk pin the guides stack from the pin layer up to M5,
so the shapes are not made by missing guides. Each trunk shape of final.odb
was read back, and the shapes below M5 were grouped by connection. The
groups are given in the following table (823 shapes, one more than the
check, which also takes a window around the clk port).

=============================================== ====== ====== ==================
Pattern                                         Groups Shapes M2 / M3 / M4 / M7
=============================================== ====== ====== ==================
two or more pins of the net joined below M5     312    571    66 / 288 / 217 / 0
(of which whole nets never reaching M5)         25     91
one pin, run on M4 to the net's M5 line         81     117    1 / 18 / 98 / 0
no pin, M5 track change made on M4              106    123    0 / 3 / 120 / 0
M7 hop                                          12     12     0 / 0 / 0 / 12
=============================================== ====== ====== ==================

The 384 trunk nets have 3,322 pins, 2,443 of them CLK pins of cloned clock
gates, and 305 nets are a BUFx8 leaf driver with eight gates. The 25 nets
that never reach M5 lie within boxes of 1.6 to 4.7 um by 1.4 to 3.9 um.

The following table compares the 1,164 gate CLK pins in faulty groups with
the 1,279 clean ones (window: the pin's box widened by 0.5 um).

=================================================== =========== ===========
Condition                                           Faulty pins Clean pins
=================================================== =========== ===========
no M2 to M4 guide stack in the pin's gcell          0           0
no free M5 track in the window at pin height        0           0
supply M5 strap in the window                       35%         31%
M5 tracks in the window taken by other nets         34%         29%
no free M4 track within 0.1 um of pin height        11%         9%
another pin of the same net within 1.2 um           93%         41%
=================================================== =========== ===========

Blocked tracks and guides therefore do not explain the shapes. The
detailed router joins pins of the same trunk net that lie close together on
M2 to M4, because that path is cheaper than a climb to M5, a run there and
a second climb. The trunk nets are typed CLOCK, and the router does not
confine them to the clock layers M5-M6; this is why the first attempt
(clock layers M5-M6) changed nothing. The ECO stage, which routes every
net again, added 29 shapes (793 to 822).

2 Fenced trunk route
====================

The trial closes M2 to M4 to the trunks between pins. The trunk nets are
copied alone into a database (trunk_only.tcl) and routed with M2, M3 and
M4 blocked except in a hole around each trunk pin, with the layer range
M2-M6 (route_trunks.tcl; -bottom_routing_layer and -top_routing_layer are
refused with DRT-0509 in this OpenROAD). Their wires are then replayed as
FIXED into the database with the signal nets (dump_wires.tcl,
transplant.tcl), and the signal nets are routed around them with the flow's
router options. Replaying final.odb's own trunk wires gives 822 shapes
again, so the replay is faithful.

The whole block could not be routed beside the release run, as the
following table shows.

=============================== =========== =========== ==================================
Route of the 384 trunk nets     Pass 1 marks Peak memory End
=============================== =========== =========== ==================================
no fence                        535         21.1 GB     stopped in pass 2 after 26 min
fence 0.3 um                    524         21.3 GB     stopped in pass 2 after 44 min, when
                                                        r12's route needed the memory
=============================== =========== =========== ==================================

A window of the block, x 5 to 35 um and y 40 to 70 um, was cut out with
its 39 whole trunk nets and 2,877 signal nets (clip.tcl) and routed in
full. The trunk counts below come from the rule check's trunk rule run on
a list of those 39 nets, since the window holds no clock port.

=============================================== ============ ============ ======== ========
Database                                        Trunk shapes Route marks  Time     Peak
=============================================== ============ ============ ======== ========
r11 8_drt.odb, the same 39 nets                 81           0            flow     flow
r11 final.odb, the same 39 nets                 94           0            flow     flow
window, every net routed at once (control)      96           0            11.4 min 3.4 GB
window, trunks alone, fence 0.3 um              32           0            2.2 min  2.0 GB
window, signals around the fixed trunks         32           0            12.0 min 3.1 GB
=============================================== ============ ============ ======== ========

All 32 shapes left join pins of one net that lie less than 0.6 um apart,
where the two holes merge. With holes of 0.06 um, 40 such pin pairs would
merge in the whole block against 1,116 at 0.3 um. The window route with
0.06 um holes was started, reached 8.8 GB, and was stopped by hand when
r12's ECO route left 2 GB of memory; it was not run again.

3 Outcome
=========

The fenced route cut the window's trunk shapes below M5 from 96 (the same
window routed at once, as in the flow) to 32, with 0 router violations. It is the third attempt at the trunk rule, and
it is not in the flow: a stage between global and detailed route would
need a trunk-only route of the whole block (at least 44 minutes and 21 GB
at three threads, unfinished), and the ECO stage would have to keep the
fixed trunk wires in place of routing every net again. Whether the signal
nets of the whole block still route to 0 violations around fixed trunks
was not established.

One window run was ended by hand while r12's detailed route needed the
memory, and was run again. The window's own padding and reserved-track
verdicts fail for reasons of the cut (no pin-dense cell inside it, and
reserved M7 tracks counted from the die's west edge), and were not used.
