.. ---------------------------------------------------------------------------
.. r09_route_headroom.rst    Route headroom, port buffers and bank registers
.. ---------------------------------------------------------------------------

==========================================
r09: route headroom and the bank registers
==========================================

Run r09 took the flow from synthesis to the routed and filled database at
d37f6aa (merged as dade8f2), at four threads up to global route and eight
for detailed route, with the clock trees and power grid of r07. It changed
five things against r07, each from a measured cause.

1. Synthesis keeps one copy of the threshold registers in each bank
   (``setattr keep`` ahead of ``synth``). In r07 ``opt_merge`` had made them
   one flop in bank 0 that drove all four banks and set the worst path.
   The netlist has 15,915 flops (15,873 before).
2. Every switching port gets a buffer at its pin (``buffer_ports``, 377
   input and 335 output buffers), and repair runs without buffer removal.
3. The setup margin over the estimates is 20 ps. On r07, the 200 worst
   endpoints lost 10.6 ps of setup slack on average from the global-route
   estimate to sign-off's extracted wires, and 22 ps at the tenth
   percentile. Hold lost 8.8 ps at the tenth percentile, which the 10 ps
   hold margin covers, so that margin stays.
4. Global route holds M2 to M7 back by 0.50, 0.45, 0.30, 0.20, 0.15 and
   0.10 in place of a flat 0.25, and runs in its resistance-aware mode.
   With the flat value the router filled M2 and M3 and left M7 almost
   empty, because the lower layers never ran out of capacity.
5. ``scan_en`` has no case value in the shift mode, so its tree is timed.

Layer use and the first detailed-route passes are given in the following
table (runs/congestion_grt.png is the demand map of r06 and r07,
runs/congestion_r09_grt.png that of r09).

======================================= ================ ================
Figure                                  r07              r09
======================================= ================ ================
global route demand M2 / M3             34.7% / 40.2%    37.9% / 45.0%
global route demand M6 / M7             14.6% / 0.9%     18.8% / 6.2%
routed wire on M2 + M3                  366,873 um       196,926 um
routed wire on M6 / M7                  53,421 / 2,788   137,479 / 108,368
routed wire in all                      641,250 um       648,525 um
vias                                    906,903          1,014,947
detailed route markers by pass          27,405, 3,813,   20,003, 1,823,
                                        2,736, 90, 7, 0  1,060, 23, 1, 0
detailed route time, peak memory        1 h 30, 31.2 GB  1 h 28, 32.5 GB
global route WNS / hold (estimates)     -0.9 / 12.5 ps   16.5 / 14.6 ps
hold cells (scan input / functional)    1,686 / 4,266    1,765 / 4,638
======================================= ================ ================

The demand ratio of M2 and M3 rises at global route because their
capacity was cut, while the routed wire on them halves. Hold cells were
counted by ``scripts/hold_cells.tcl`` on the global-route database. Most
serve functional paths. The free-running registers (1,612 of 15,915) are
clocked about 63 ps after the gated ones in r07's trees, so paths from a
gated register into a free-running one need delay. The clock trees
rebuilt after this run change that structure and were not part of it.

Sign-off ran on the routed database (``signoff run
signoff/tegu_bin.toml -D stage=8_drt``, 31 minutes at eight threads). The
verdict lines::

    FAIL  electrical   9 of 14 items passed
    FAIL  slack        29 of 36 items passed
    OPEN  ir           0 of 2 items passed
    FAIL  clocks       11 of 16 items passed
    FAIL  goals        0 of 2 items passed
    FAIL  record       16 of 18 items passed
    SIGNOFF FAIL tegu_bin (not signed off): 22 passed; failed: slack, clocks,
      electrical, goals, record; open: ir

The figures against r07 are given in the following table.

========================= ============================ ============================
Item                      r07                          r09
========================= ============================ ============================
setup SS                  -20.6 ps, 70 endpoints       -3.3 ps, 3 endpoints
hold SS / FF              -1.5 / +0.3 ps               -11.3 / -11.1 ps, scan_in[14]
slew SS                   167 pins, worst 0.516 ns     92 pins, worst 0.394 ns
port buffers              14 ports without             pass
port-register skew clk    57.5 ps (own check)          80.9 ps at one register, fail
clock slew TT             102.4 ps, 2,080 pins         133.6 ps, 2,704 pins
IR drop VDD / VSS         2.37% / 3.16%                2.42% / 3.20% (r07's grid)
die area                  38,878 um2                   38,956 um2, fail
trunk shapes below M5     665                          622
========================= ============================ ============================

The floorplan still sized its core from the netlist, so the larger netlist
grew the die past the frozen outline. The floorplan now holds the frozen
outline. The hold misses lie on one scan input path at every corner and
the ECO stage, which should repair them on extracted wires, was not run.
Drc, lvs, routing, power (gatesim, mutants and coverage on the testbench
of d37f6aa) pass. The record item fails because the shift mode now times
the scan enable tree (85,145 endpoints against 67,994 recorded).

Not run: the ECO stage, the own checks other than the rule check, and the
hand-off views. The clock trees, power grid and floorplan changes that
were merged after d37f6aa are not in this run.
