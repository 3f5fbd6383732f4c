.. ---------------------------------------------------------------------------
.. r03_first_placement.rst    First placement of the full design
.. ---------------------------------------------------------------------------

==========================
r03: first placement
==========================

Run r03 took commit 3a774ee from a clean clone through ``make place THREADS=6``
(synthesis, floorplan, power grid, scan swap and stitch, global placement,
detailed placement and repair at the SS and FF corners). It took about
24 minutes.

Run r02, a global placement made while the flow was brought up, on the RTL
before the chain change and not from a commit, stopped in the scan stitch::

    Error: place.tcl, 34 scan chain 0 holds 1041 flops

The design has about 15,600 flops on ``clk``, which 15 chains cannot hold
at 1,000 flops each. The RTL and constraints were changed to 20 chains
(19 on ``clk``, 1 on ``reg_clk``), and r03 stitched them::

    scan chain  0  clk      822 flops
    scan chain 18  clk      813 flops
    scan chain 19  reg_clk  264 flops

The floorplan and the placed figures are shown in the following table.

========================= =====================================
Item                      r03
========================= =====================================
core                      210.8 x 177.1 um (1.19:1)
die                       214.3 x 181.4 um
starting utilization      51.9% (floorplan), 53.0% placed
cells                     73,773 at the floorplan, 75,271 placed
worst setup, slow         -20.1 ps (TNS -45.3 ps)
worst setup, fast         +214.3 ps
worst hold                +17.9 ps slow, +8.7 ps fast
========================= =====================================

The worst setup paths are in the walker and edge setup. The worst one loads
a walker lane from the edge setup's lane constant through a 42-bit add that
synthesis mapped as a chain of majority gates (r03_worst_paths.txt).
The next ones are the walker's row step and the AXI4 write port's send
counter behind ``m_axi_awready``. All lie within the 62 ps that the
placement target allows. Timing at this stage has ideal clocks, estimated
parasitics, 40 ps of uncertainty and the 5% derates.

The picture (place.png) shows the bank tiles in the east half, the logic
of the front end in the west and the list writer and mode unit between
them. The bank channels and the gaps between the macros of a column hold
logic.

Not yet run on this database: clock tree, routing, the manufacturability
rule check, sign-off timing and power.
