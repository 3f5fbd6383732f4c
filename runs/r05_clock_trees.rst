.. ---------------------------------------------------------------------------
.. r05_clock_trees.rst    Clock tree trials and the chosen structure
.. ---------------------------------------------------------------------------

==========================
r05: clock trees
==========================

The clock stage was brought up on the placed database of r03 in a series
of trial runs of the clock tree builder, each on four threads and stopped
after the tree was built and timed with placement parasitics. Insertion
figures below are at the slow corner, midway between early and late
arrival, as the port budgets count them.

The stock tree (clock gates as synthesized, ICGx1 in RVT, a subtree below
each gate, SRAM clock pins on the tree) gave a mean ``clk`` insertion of
354 ps, above the 350 ps cap for every sink::

    clock balance: clk 354.1 ps, reg_clk 208.3 ps

The clock path of a gated register showed where the time goes. The tree
builder puts the 279 clock gates on one tree and the 1,413 free-running
registers on another, builds a root and a leaf buffer below every gate,
and pads the shallower branches to match the deepest::

    47.4  clk (in)
    37.9  clkbuf_0_clk (BUFx16f)
    26.7  clkbuf_1_0_0_clk
    24.6  clkbuf_2_1_0_clk
    23.5  delaybuf_26_clk
    27.5  clkbuf_3_3__f_clk
    43.2  clkbuf_leaf_10_clk
    22.9  u_tile_xbar.g_bank[0].g_slot[2].u_slot_gate.u_icg/GCLK
    20.3  clkbuf_0_..._slot_clock
    19.5  clkbuf_1_1__f_..._slot_clock

The trials and their results are given in the following table.

===== ================================================= =========== ================
Trial Structure                                         Mean clk    Worst sink
===== ================================================= =========== ================
stock as synthesized                                    354 ps      over 400 ps
A     gates ICGx3, macro clusters of 8 in 30 um          328 ps      386 ps (late)
C     gates ICGx5, macro clusters of 4 in 20 um          338 ps      not read
G     gates cloned to 24 registers, subtrees kept        325 ps      455 ps (SRAM)
H     gates ICGx3 cloned to 16, root nets only           295 ps      343 ps
I     gates ICGx4 cloned to 20, root nets only           295 ps      364 ps (SRAM)
===== ================================================= =========== ================

Trial G moved the gated registers to 300 to 340 ps but left the
free-running ones at up to 380 ps and the SRAMs, hung on the nearest
free-running leaf net up to 88 um away, at up to 455 ps. Trial H is the
chosen structure: every clock gate is cloned so that no copy drives more
than 16 nearby registers (279 gates and 789 clones), the tree is built
for the root nets only, so each gate drives its registers itself, and
each SRAM gets a buffer of its own beside its clock pin, fed from the
input of the nearest free-running leaf buffer. Its sinks spread from
240 to 343 ps.

``reg_clk`` has 264 registers and a shallow tree (mean 172 ps). The stage adds
buffers at its root until the two means lie within half a buffer step::

    clock balance: clk 295.3 ps, reg_clk 282.9 ps, gap 12.3 ps
    clock balance: clk 295.3 ps, reg_clk 307.1 ps, gap -11.8 ps

The first full clock stage on this structure then repaired hold with the
scan enable left free, so that the shift paths are timed as well. It
inserted 11,154 hold buffers, most of them on SI paths between registers
of different clock leaves. The chains were then reordered after the tree
so that the registers of one leaf follow each other in their chain::

    scan reorder: 12337 leaf changes along the chains before, 2474 after

The next full clock stage inserted 5,206 hold buffers. Its figures are
given in the following table; the run read the SLVT views only in later
stages, and the committed stage reads them before its repair.

========================= ================= =================
Item                      r03 (placement)   r05 (clock stage)
========================= ================= =================
cells                     75,271            82,617
utilization               53.0%             55.5%
worst setup, slow         -20.1 ps          -48.1 ps
worst hold, slow and fast +17.9, +8.7 ps    +10.1, +8.3 ps
hold buffers              0                 5,206
========================= ================= =================

The remaining setup misses were the walker lane add and the
``m_axi_awready`` paths into the AXI4 port's output clock gates, whose
clock arrives about 90 ps before the mean. With SLVT cells in the repair,
the release run's clock stage (commit 443859a) ended at -1.6 ps.

Not checked in these trials: routed clock wires and the clock slew limit,
which the routed runs and sign-off read.
