.. ---------------------------------------------------------------------------
.. r14_trunk_route.rst    Trunk route stage on the whole block
.. ---------------------------------------------------------------------------

==============================================
r14: trunk route stage on the whole block
==============================================

Run r14 takes the flow from r12's placed database (stages up to
5_place.odb copied from r12, whose inputs are unchanged) through the clock
stage and global route of a629257, the new trunk route stage of 4d18db6
and the detailed route of 29e1b8a, at 12 threads in the working checkout. It judges the trunk route before a
release build. Run r13 found the cause of the trunk shapes below M5: the
detailed router joins close pins of one trunk net on M2 to M4, because
that costs less than a climb to M5.

1 Method
========

1.1 Pin-access openings
-----------------------

The trunk route closes M2 to M4 except in an opening around each trunk pin
box, and closes M7. The opening is the reach of the via stack from an M1
pin to M5 plus the fence clearance, computed by
``trunk_access_margin`` from the kit's technology data. V1 sits on the
pin, V2 may lie half an M3 pitch away in x, V3 half an M4 pitch away in y
and V4 half an M5 pitch away in x. Each pad spans its two vias and is
stretched to the layer's minimum area. The clearance is the largest of the
layer's spacing, end-of-line and end-to-end rules. The figures are given
in the following table (nm).

===== ============ ============ ========= ========= ======== ========
Layer Pad along    Pad across   Offset    Clearance Reach x  Reach y
===== ============ ============ ========= ========= ======== ========
M2    32           9            18 (x)    31        63       40
M3    41           9            24 (y)    31        58       72
M4    64 (area)    12           24 (x)    40        122      76
===== ============ ============ ========= ========= ======== ========

The opening is therefore 0.122 um in x and 0.076 um in y around the pin
box, well inside the rule check's window of 0.5 um. Two openings of one
net stay apart, with a fence strip of M4's minimum width between them,
when the pin boxes are 0.268 um apart in x or 0.176 um apart in y. The
fence is given M4's minimum width as its design-rule width, because the
router would otherwise space wires from it as from wide metal (0.072 um
on M4) and crowd the openings.

1.2 Trunk loads apart
---------------------

The clock stage makes every cell with a pin on a trunk net FIRM, moves
each load (gate clone or buffer, never a net's driver) that stands closer
than that separation to another pin of its net to the nearest row
position where all of its trunk pins clear it, and lets the detailed
placement move the other cells out of the way. On r14's placed tree the
distance from each trunk pin to the nearest pin of the same net (gap
between the pin boxes) moved as the following table shows
(build/tegu_bin/cts.trunk_pins.rpt).

==================== ============ ============
Nearest pin (um)     Placed       Spread
==================== ============ ============
0 to 0.1             10           0
0.1 to 0.2           484          0
0.2 to 0.3           333          356
0.3 to 0.5           434          904
0.5 to 1.0           675          686
1.0 to 2.0           475          466
2.0 to 5.0           621          619
over 5.0             292          293
closer than the      562          0
separation
==================== ============ ============

The clock stage moved 278 loads. The detailed placement that followed
moved other cells by 1.9 um at most (664 um in all). The following table
compares the estimates of the clock and global-route stages with r12's.

=============================== ============ ============
Figure                          r12          r14
=============================== ============ ============
clock stage, setup at SS        +21.4 ps     +19.8 ps
clock stage, hold at FF         +8.3 ps      +8.8 ps
global route, setup at SS       +20.3 ps     +20.5 ps
global route, hold at FF        +8.5 ps      +10.0 ps
global route overflow           0            0
cells after global route        86,913       86,906
=============================== ============ ============

The clock stage of r14 ran before two procedures used only by later
stages were appended to flow/lib/trunk.tcl, and its content stamp was
brought up to date by hand, so that make did not build the stage again.

2 Trunk route
=============

The trunk route stage (flow/tegu_bin/trunk.tcl) copies 7_grt.odb, removes
the 81,736 signal nets and the 45,397 cells that lie more than 1 um from
every opening, closes M2 to M4 outside the 3,324 openings with 18,771
fence rectangles a layer, and routes the 384 trunk nets with the layer
range M2 to M6. Their wires are then written as text and replayed as FIXED
wires into 7_grt.odb, non-default rules included, which gives
7_trunk.odb. The route took the following course at 12 threads, run alone
apart from a rule check.

==================================== ============================================
Figure                               Trunk route
==================================== ============================================
markers by pass                      949, 37, 11, 4, 4, 2, then 2 or 3 to pass 64
markers left                         2, both between one trunk wire and the fence
wire by layer                        M3 55 um, M4 194 um, M5 5,006 um, M6 4,241 um
run time, peak memory                34.2 min in the router, 34.7 min in all, 18.7 GB
shapes outside their own net's       116 (listed in the log, 20 of them by name)
openings
==================================== ============================================

Three tries came before this one, each stopped or failed for a reason
that the stage now handles:

* Without the design-rule width on the fence, and without wider openings
  at the supply straps, the route kept 20 to 28 markers from the seventh
  pass on. They lay where M5 supply straps and their via stacks took the
  M5 tracks beside a pin, so the stack had to reach a free track on M4
  outside the opening, and where a wire came closer to the fence than its
  wide-metal spacing. The stage now widens 37 openings to the nearest free
  M5 track.
* Two runs ended in the stage's own checks after the route (a variable
  name reused for the marker count, and shapes outside the openings
  counted as a failure) and wrote no wires. The stage now writes the
  trunk-only database before its checks, and leaves the shapes outside the
  openings to the rule check.

The 116 shapes outside the openings of their own net lie in openings of
other trunk pins, since every opening is open to every trunk net. The
rule check on 7_trunk.odb, whose trunks are routed and whose signal nets
are not, reads::

    FAIL  trunk-layers       2 faults; 384 trunk nets (0 without wire), 9471.6 um on M5-M6,
                             11624 pin-access shapes within 0.5 um, 29878 via shapes
          clk trunk net clknet_5_24_0_clk: M4 segment from 84.480,122.400 to 84.600,122.424 um,
                             0.72 um from its nearest pin
          clk trunk net clknet_3_5_0_clk_regs: M4 segment from 132.000,66.720 to 132.120,66.744 um,
                             2.26 um from its nearest pin

So 2 trunk shapes below M5 are left against r12's 818. Both are M4 steps
of 0.12 um between two M5 tracks, made in the opening of another net's
pin. The second lies beside the supply strap at x = 131.7 um, in one of
the widened openings. They can be closed by a second pass that routes
the nets concerned again with the openings of other nets' pins closed to
them. That pass was not written in this run.

3 Detailed route around the fixed trunks
========================================

The route stage read 7_trunk.odb and routed the signal nets around the
fixed trunk wires with the flow's router options, alone on the machine.
The trunk wires written after the route were equal to those of the trunk
stage, net by net ("drt trunks: wires of 384 trunk nets unchanged" in
8_drt.log). The following table compares the route with r12's.

==================================== ================= =================
Figure                               r12               r14
==================================== ================= =================
markers by pass                      20439, 1949,      22767, 2006, 1129,
                                     1196, 23, 1, 1, 0 23, 5, 5, 1 (12
                                                       passes), 0
router violations at the end         0                 0
detailed route time, peak memory     62.3 min, 35.6 GB 61.7 min, 33.7 GB
routed wire                          640,561 um        638,972 um
M5 / M6 / M7 wire                    92,740 / 132,925  113,053 / 74,844
                                     / 101,067 um      / 22,866 um
estimate after route, setup SS       not recorded      -0.6 ps
estimate after route, hold FF        not recorded      -4.1 ps
trunk shapes below M5 (rule check)   818 (final.odb)   2 (8_drt.odb)
==================================== ================= =================

The rule check on 8_drt.odb reads::

    pass  routing            82103 of 82120 signal nets carry wires
    FAIL  trunk-layers       2 faults; 384 trunk nets (0 without wire), 9471.6 um on M5-M6,
                             11624 pin-access shapes within 0.5 um, 29878 via shapes
    pass  padding            40 pin-dense cells of 69 kit masters, one site (0.054 um) each side
    pass  reserved-wires     837 reserved M7 tracks; M7 shapes checked: wire 4968, via 9881, patch 520, pin 0
    pass  reserved-supply    5494 supply shapes on M7, straps and via landings

The two faults are the two of section 2, so the signal route added none.
The slack figures after the route are the global-route estimate on the
routed database, which the ECO stage replaces with its own extraction.
M7 carries 22,866 um here against 101,067 um in r12, with the same global
route stage. The trunks no longer take M5 and M6 guides of their own in
the signal route, which may explain part of it, but that was not
examined.

4 M7 usage in r10 and r12
=========================

Run r10's routed database carried 12,102 um on M7 and r12's 101,067 um,
with the same route stage. The change that moved it is 4130c02, which
makes the clock stage build the scan enable tree at 24 loads a net. It is
the only change before routing between r10's commit (e50108e) and r11's
(57a32b0), and route.tcl, setup.tcl, flow.tcl, rules.tcl, pdn.tcl and
floorplan.tcl are the same at e50108e and 33d4042.

The global router's own M7 demand after its first pass is nearly the same
in the three runs, and so are the layer capacities. What differs is the
set of guides that the stage writes after its repairs, which the detailed
router follows. The following lines come from each run's 7_grt.log and
8_drt.log.

::

    r10  [INFO GRT-0002] Maximum degree: 239
    r10  M7              637165         32003            5.02%             0 /  0 /  0
    r11  [INFO GRT-0002] Maximum degree: 28
    r11  M7              637165         33571            5.27%             0 /  0 /  0
    r12  [INFO GRT-0002] Maximum degree: 25
    r12  M7              637165         33682            5.29%             0 /  0 /  0
    r10  [INFO DRT-0036] M7 guide region query size = 1340.
    r11  [INFO DRT-0036] M7 guide region query size = 31441.
    r12  [INFO DRT-0036] M7 guide region query size = 31523.

The guides of each 7_grt.odb and the routed wire of each 8_drt.odb on the
upper layers are given in the following table (um, guide span counted as
the longer side of each guide box).

=========== ============ ============ ============ ============ ============ ============
Layer       r10 guides   r11 guides   r12 guides   r10 wire     r11 wire     r12 wire
=========== ============ ============ ============ ============ ============ ============
M5          132,464      177,092      175,150      114,536      94,647       92,740
M6          74,594       219,546      217,739      68,291       134,570      132,925
M7          13,046       133,420      133,236      12,102       101,285      101,067
=========== ============ ============ ============ ============ ============ ============

r10's clock stage left 15 scan enable nets of 103 to 239 pins, which the
global router's log lists as large nets and which the stage's
repair_design rebuffers. Global routes run again on copies of the clock
stages' databases (2 threads, without pin_access) showed where the runs
part. The first global route wrote about 20,000 um of M7 guide for both
r10's and r11's database. After repair_design and the incremental route
that follows, r10's copy held 13,600 um and r11's 123,492 um. With r10's
15 large scan enable nets kept out of that repair_design, r10's own
database gave 121,602 um, in r11's range. The incremental route after a
repair of nets over 100 pins therefore writes guides that leave M7 almost
empty. Why the router does so was not established (its source is not on
this machine), and no full route of r10's database with those nets held
was run.

5 Repeatability
===============

A second clean build of 33d4042 at 12 threads gave r12's slack at every
stage through global route and diverged in the detailed route (first-pass
markers 20,464 against 20,439, final setup +4.4 against +8.6 ps at SS,
hold +6.1 against +8.0 ps at FF). That build's databases are not on this
machine, so the two could not be compared. The following was measured on
the 30 x 30 um window of run r13 and on r12's databases.

* The window, routed with the flow's router options at 1, 2, 3, 4 and 8
  threads (twice each at 4 and 8), gave the same wires on all 2,916 nets
  and the same router log, marker counts by pass included (681, 94, 78, 2,
  2, 0).
* pin_access run twice on r12's 7_grt.odb at 4 threads gave the same
  preferred access point on all 293,658 pins, equal to those stored by
  r12's 12-thread run.
* The first global_route, run twice on r12's 7_grt.odb, gave the same
  929,249 guides in the same database order.
* The router depends on the order of a net's guides in the database, not
  only on their shapes. With each net's guides reversed, one net of the
  window was routed differently and the third pass's progress counts
  changed. Sorting the guides before the route removed that dependence.

The detailed route is therefore repeatable for a given database at any
thread count, and the divergence was not reproduced. Its source, which
could lie in guide order or in an effect that only the whole block shows,
is open, and it was not pinned. The ECO stage now repairs setup to 15 ps
and hold to 12 ps of margin, in place of 10 ps each, so that the measured
spread of 4.2 ps in setup and 1.9 ps in hold lies within the margin.

6 Not run or not checked
========================

The following were not run or not checked in r14.

* The ECO stage did not run on r14, so its handling of the fixed trunks
  (their wires kept, a changed trunk net routed again by the trunk step)
  is written but not exercised, and there is no final database, no GDS
  and no sign-off run of this flow.
* No extraction was made of r14, so how insertion delay, skew and clock
  slew moved with the new trunk wiring is not measured.
* The second trunk pass that would close the last 2 shapes was not
  written.
* The release build of the new flow was not started, since the route did
  not give 0 trunk shapes below M5.
* The build whose detailed route diverged from r12's is not on this
  machine, and no full-block detailed route was repeated. The window
  routes ran outside the flow's session (no libraries, SDC or rules
  loaded).
* For the M7 figure, the global routes were run again without pin_access
  at 2 threads, and no full route of r10's database with its large scan
  enable nets held was made.
