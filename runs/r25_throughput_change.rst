.. ---------------------------------------------------------------------------
.. r25_throughput_change.rst    Throughput change, model to placement
.. ---------------------------------------------------------------------------

=====================================================================
r24 to r28: the throughput change from the model to placement
=====================================================================

Release 1.1 missed sign-off's throughput goal: the sustained workload
measured 1,904 tile updates per 1,000 cycles against 1,990. This record
covers the change that closes it, from the reference model to the placed
block. Run r24 is synthesis, floorplan and placement of the first RTL of
the change (before the mode unit fix of section 4), at 4 threads. Run r25
is ``make final`` in a fresh clone of 14cdbd2 at 12 threads, the flow of
the release build, judged here at placement.

1 Model
=======

The reference model was made to follow the RTL cycle by cycle and to
replay the testbench's own triangles. It then gave 1,905 for the design
before the change (testbench 1,904) and 1,980 for the chained-issue
attempt of the specification's section 13.5 (testbench 1,980), both on
seed 1. With chained issue and a pending table of 8, about 90% of the
append-lane stalls came with both lanes missing and one free line, the
second spare line being a queued line that waits for the port. Releasing
the line that the port takes in the same cycle removed 86% of them for a
few gates, and a pending table of 12 removed the rest of the loss. The
model's figures are given in the Tegu-BIN specification, section 13.5.

2 Review and RTL
================

The specification's changed sections and an RTL plan were reviewed before
the RTL was written. The review found R-1 to R-6 (Tegu-BIN design review),
among them the sequence compare in front of the release (R-1, about
-430 ps), a line allocated at its take left queued (R-3) and a staged
write presented after a core reset (R-5). A first form of the R-5 fix,
which let the staged write complete, failed the locked testbench's
reset_core and reset_all runs (``AXI4 write ... presented after a core
reset``), so the core reset now discards the staged write with the
write-combining buffer. The locked testbench's mesh run measures 2,000
against its check of 1,500, which states the bound of the design before
chained issue, and stands as a listed miss.

3 Area
======

The change costs about 920 um2 of scan-netlist cells, against about 330
um2 of room within the 1-point margin. Three steps, each measured by
synthesis and the floorplan's utilization figure, recover the rest
(specification, section 13.5), as the following table shows.

=================================== ============ ============ ============
Figure                              r18          r24          r25
=================================== ============ ============ ============
synthesis cells                     68,318       65,396       65,236
synthesis area (um2)                9,870.6      9,703.8      9,700.1
flops                               15,915       15,813       15,821
floorplan cells (um2)               11,031.6     10,857.7     10,856.8
starting utilization                52.11%       51.65%       51.64%
=================================== ============ ============ ============

4 Placement
===========

The place stage reported the following lines for r24 and r25::

    r24: place  slow  wns    -19.6 ps  tns      -57.4 ps  hold     30.4 ps
    r25: place  slow  wns     -9.1 ps  tns       -9.1 ps  hold     30.3 ps

r24's second-worst paths ran from a hold FIFO's read pointer through its
32-entry read and the grant logic to the pending table (-15.3 ps at
``u_mode_unit.pending_valid[11]``). The head slot of each hold FIFO now
comes from a register (14cdbd2), and in r25 the same endpoints have
+29.3 ps. The worst path of r25, -9.1 ps from ``u_cov_walk.step_y[18]``
to ``u_cov_walk.edge_fail[4]``, lies in the walker, whose logic did not
change. Release 1.1 had -2.6 ps on the same kind of path at this stage
and closed it later in the flow. The worst path of each group named for
the change is given in the following table (r25, slow corner, estimated
wires).

======================================= ============= ===========================================
Group                                   Slack (ps)    Worst path
======================================= ============= ===========================================
bank loop, SRAM output to result        +20.0 to      ``u_bank2.u_count_ram`` ``rd_out[0]`` to
register, banks 0 to 3                  +112.8        ``result_tail[51]``
bank loop to the allocation flop (R-2)  +276.6        bank 3, SRAM output to ``allocate_taken``
chunk registers                         +26.2         frame start to ``following_chunk[31]``
chain select, same-word bit to issue    +599.3        ``u_bank1.update_same_word`` to the tail
                                                      SRAM's ``ce_in``
list writer allocation (R-1)            +49.1         lane register ``bin[7]`` to
                                                      ``line_slots[15]``
list writer line state and order queue  +32.8         lane register ``bin[7]`` to
                                                      ``order_index[18]``
AXI4 ready inputs                       +190.7        ``m_axi_awready`` to the output clock gate
pending table (section 4)               +29.3         ``pending_sent[0]`` to ``pending_valid[0]``
======================================= ============= ===========================================

The chain select stays far from the loop, because its decision comes
from flops. The list writer's allocation has +49.1 ps where release 1.1
had +11.8 ps at sign-off, and the AXI4 ready inputs have +190.7 ps where
they had +3.6 ps at placement (r18), since the take now uses registered
state only.

5 Clock trees and global route
==============================

The clock and global-route stages of r25 reported the following lines,
against r18's at the same stages (+19.8 ps and 8.8 ps hold at FF after the
clock stage, +20.5 ps and 10.0 ps after the global route)::

    cts trunk pins: 289 of 2652 close before, 144 loads moved, 0 not placed, 0 close after
    cts    slow  wns     20.2 ps  tns        0.0 ps  hold     16.0 ps
    cts    fast  wns    188.8 ps  tns        0.0 ps  hold      8.4 ps
    grt    slow  wns      1.6 ps  tns        0.0 ps  hold     17.1 ps
    grt    fast  wns    194.2 ps  tns        0.0 ps  hold      8.9 ps

``reg_clk`` was padded to 7.3 ps of ``clk``'s mean, and the largest
estimated insertion was 364.6 ps at a bank 1 SRAM (r18's estimate at this
stage, 353.7 ps, became 310.5 ps on the extracted hand-off wires). The
global route had no overflow. Its worst path ran from the frame shadow
(``shadow_pool_base[10]``) through the two 26-bit adds of a bank's slice
base and following chunk to ``u_bank1.following_chunk[31]``, at +1.6 ps
with 35 ps of clock skew against it. The frame start loaded the following
chunk from the shadow in the same cycle as the next chunk. Since ec0b569
the following chunk is loaded from the next chunk plus one in every cycle
without an allocation, one cycle after the frame start, which leaves one
adder on that path. The next paths, at +2.7 to +7.6 ps, run from
``m_axi_wready`` to the clones of the AXI4 port's output clock gate, as in
release 1.1's clock stage.

6 Trunk route stage
===================

The trunk route stage routed 319 trunk nets (384 in r18) and needed three
of its four passes, where r18 needed two. Pass 1 left 7 shapes outside the pin-access windows
on 7 nets, pass 2 rerouted 6 of them and left 1, and pass 3 rerouted the
last, a ``reg_clk`` padding net whose opening lay beside another's near
the south edge::

    trunk route: pass 1: 0 violations, 0 markers against the fence alone, 98 shapes off M5-M6 outside their net's openings on 53 nets, 7 outside the pin-access windows on 7 nets, 13.6 min
    trunk route: pass 2: 0 violations, 0 markers against the fence alone, 88 shapes off M5-M6 outside their net's openings on 47 nets, 1 outside the pin-access windows on 1 nets, 28.7 min
    trunk route: pass 3: 0 violations, 0 markers against the fence alone, 82 shapes off M5-M6 outside their net's openings on 46 nets, 0 outside the pin-access windows on 0 nets, 35.6 min
    trunk route: 0 trunk shapes on or within spacing of another net's port pin

A shape left after the fourth pass would not stop the stage, and the rule
check would fail on it, so the number of passes is a risk for the release
build.

The detailed route around the fixed trunks then ended without a marker,
in seven passes and 57.8 minutes at 12 threads with a peak of 33.3 GB,
and left every trunk wire as the trunk stage had fixed it::

    drt trunks: wires of 319 trunk nets unchanged
    drt    slow  wns     -0.6 ps  tns       -1.1 ps  hold      0.3 ps
    drt    fast  wns    210.9 ps  tns        0.0 ps  hold     -7.3 ps

The router's marker counts by pass were 21,901, 2,010, 1,067, 18, 4, 4
and 0 (r18: 22,778 to 0 in seven passes). Setup and hold before the ECO
stage are close to r18's (-0.6 ps and -4.1 ps at the same stage).

On its own extraction the ECO stage found -38.3 ps at the slow corner,
where r18 had +15.2 ps, and 137 slew misses::

    eco_before slow  wns    -38.3 ps  tns     -581.1 ps  hold      0.8 ps
    eco_before   slew   137  cap     0

The worst endpoints were entries of the ERROR_ADDR store in the AXI4
port, from the list writer's head queue (``order_index``) through the
line address mux to 40 x 28 store flops. The store is now written at the
take from that mux, where release 1.1 wrote it a cycle later from the AW
register, so the mux output drives 1,120 flop inputs. The repair resized
9 cells and reached +17.9 ps on that extraction. Loading the store one
cycle after the take from a register would take the mux off the path,
and was not done in this session.

After its one round of repair and the route of every signal net again,
the ECO stage ended with misses::

    eco: misses left after 1 rounds
    final  slow  wns     -9.8 ps  tns      -23.2 ps  hold     14.2 ps
    final  fast  wns    201.4 ps  tns        0.0 ps  hold     10.5 ps
    final        slew     2  cap     0

The three failing endpoints are bank 2's loop, from the count SRAM's
output to ``result_tail[60]``, ``[92]`` and ``[124]`` (-9.8, -7.9 and
-5.5 ps). The SRAM's clock arrives at 300.1 ps and the result register's
at 251.8 ps, so the tree costs the loop 48 ps. Clocking the SRAMs earlier
would give the loop that time back, at the cost of the paths into the
SRAMs. On r25's final database with its extraction, those paths have at
least 290 ps of setup slack at the slow corner (the ``ce_in`` pins of
banks 1 and 3) and 11.4 to 18.6 ps of hold slack at the fast corner,
which an earlier SRAM clock would raise. The ERROR_ADDR store path was no
longer among the failing ones.

7 Two more RTL fixes, runs r26 to r28
=====================================

Runs r26 and r27 placed ec0b569, the RTL with the fix of section 5, at 4
and at 12 threads. Both gave the same placement report, to the last
digit, so the placement does not depend on the thread count::

    r26: place  slow  wns    -25.7 ps  tns      -32.6 ps  hold     30.3 ps
    r27: place  slow  wns    -25.7 ps  tns      -32.6 ps  hold     30.3 ps

The worst path was the 33-bit ripple of the walker's lane add in edge
setup (``u_edge_setup.lane_constant[67]`` to
``u_cov_walk.walk_lanes[461]``, 30 carry stages), a path that the change
did not touch and that r18's placement had at -2.6 ps. The small netlist
change of ec0b569 had moved it by 23 ps. Run r26 went on through the
global route: +19.8 ps at SS and 10.0 ps of hold at FF, with the path of
section 5 gone from the worst paths. The add is now split at bit 17 and
its upper half computed for both carries (47cce72). The new module was
proved equal to the old one with yosys (``equiv_induct``, 4,397 of 4,397
cells proven), and a copy with a wrong upper carry left 192 cells
unproven. Run r28 placed 47cce72 at 12 threads::

    r28: place  slow  wns     19.7 ps  tns        0.0 ps  hold     30.7 ps

The worst path of each group in r28 is given in the following table.

======================================= ============= ===========================================
Group                                   Slack (ps)    Worst path
======================================= ============= ===========================================
bank loop, SRAM output to result        +22.1 to      ``u_bank3.u_count_ram`` ``rd_out[6]`` to
register, banks 0 to 3                  +62.2         ``result_count[28]``
bank loop to the allocation flop (R-2)  +250.8        bank 1
chunk registers                         +22.7         ``shadow_slice_chunks[0]`` to bank 2's
                                                      ``next_chunk[28]``
chain select, same-word bit to issue    +465.2        ``u_bank1.update_same_word`` to the bank's
                                                      read stage
list writer allocation (R-1)            +116.7        lane register ``bin[2]`` to
                                                      ``line_valid[0]``
list writer eviction and numbering      +22.7         lane register ``bin[2]`` to
                                                      ``lane_sequence[7]``
AXI4 ready inputs                       +195.1        ``m_axi_awready`` to ``line_write``
pending table                           +22.9         a beat candidate to ``pending_valid[1]``
walker lane add, block's worst path     +19.7         ``u_edge_setup.lane_constant[1]`` to
                                                      ``u_cov_walk.walk_lanes[40]``
======================================= ============= ===========================================

The synthesis of 47cce72 has 65,390 cells and 9,721.7 um2, 21.6 um2 more
than ec0b569, and starting utilization is 51.70%. Every run of both
testbenches passes on it with the RTL assertions live.

8 Not run
=========

Hand-off views, own checks and sign-off were not run on r25, which is
14cdbd2 without the fixes of ec0b569 and 47cce72. Runs r27 and r28 stopped at
placement, and r26 at the global route. No release build of the
change has been made, and neither gate-level runs nor equivalence were
run on its netlists.
