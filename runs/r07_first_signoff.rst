.. ---------------------------------------------------------------------------
.. r07_first_signoff.rst    First routed block and full sign-off run
.. ---------------------------------------------------------------------------

==============================
r07: first full sign-off run
==============================

Run r07 is ``make signoff`` (eight threads) in a clean clone at commit
a7d6a18, with the ECO stage of 32c9291 pulled in before that stage began.
Synthesis came from the same clone's earlier build (its inputs had not
changed). Floorplan to global route repeated r06 exactly, and detailed
route with fill completed this time. The ECO stage then stopped, so
``make signoff`` ended before final.odb, and the full sign-off run was made
on the routed and filled database (``signoff run signoff/tegu_bin.toml -D
stage=8_drt``, with the GDS streamed from it by ``make
build/tegu_bin/8_drt.gds``).

1 Detailed route
================

Detailed route converged in 1 h 30 min at a peak of 31.2 GB. The
violations after each pass are given in the following table.

=================== ==========
Pass                Violations
=================== ==========
0th optimization    19,353
1st optimization    3,178
2nd optimization    2,357
3rd optimization    69
4th guides tiles    7
5th guides tiles    7
6th stubborn tiles  0
=================== ==========

Signal wire is 641,250 um with 906,903 vias: 119,353 um on M2, 247,522 on
M3, 133,419 on M4, 84,748 on M5, 53,421 on M6 and 2,789 on M7. Fill of
every flavour placed without error (the DPL-0050 stop of r06 is gone).
The routed picture is route.png (M4 to M7, with cell outlines).

2 ECO stage
===========

The ECO stage extracts the routed block with the platform's RC rules and
repairs any negative slack. Its own extraction read::

    eco_before slow  wns     72.9 ps  tns        0.0 ps  hold    -53.2 ps
    eco_before fast  wns    336.1 ps  tns        0.0 ps  hold    -32.2 ps

Hold repair placed 344 cells (948 endpoints, worst -53.2 ps down to
-4.5 ps, all on scan inputs), and the incremental global route of the 688
changed nets then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

A second trial let the incremental route pass its congestion on to the
detailed router. The router then held 1,257,079 violations at 30% of its
first pass and was stopped, and the trial was not kept. Sign-off's
extraction disagrees with the stage's own: sign-off finds -1.5 ps of hold
at one endpoint where the stage saw -53.2 ps at 948, and -20.6 ps of setup
where the stage saw +72.9 ps. The stage is open (pending row eco_stage).

3 Sign-off
==========

The first run ended ``SIGNOFF FAIL``, with 22 checks passed. Drc, lvs, routing,
placement, grid, equiv, gatesim, power, crossings, structure and
constrained passed on the routed block. The failed items are given in the
following table, and each is a row in signoff/pending.

=============================== ================================================
Item                            Figure
=============================== ================================================
slack setup/func/SS             -20.6 ps, 70 endpoints, -294 ps in all
slack hold/func/SS, shift/SS    -1.5 ps at one scan input
electrical slew/func/SS, shift  167 pins over 0.32 ns, worst 0.516 ns
electrical port_buffers         14 ports reach logic with no buffer
clocks slew/func/TT, shift      2,080 of 15,873 clock pins over 60 ps, worst
                                102.4 ps
ir drop/VDD, drop/VSS           2.37% and 3.16% against 2%, at u_bank1's
                                256x64 SRAM
goals bench_updates_per_kcycle  1,904 against 1,990 (already pending)
record                          no row in runs/signoff.csv yet
=============================== ================================================

The worst setup path runs from ``u_bank0.threshold_last[2]`` across the die
into bank 3's record store (r07_worst_paths.txt). Synthesis merged the four
banks' equal threshold registers into one flop, and the launching clock
branch arrives 63 ps after the capturing one. Power on the sustained
workload at the slow corner is 84.9 mW, of which 70.4 mW is in the
SRAMs. The deck ran on 84 of the die's 418 windows with no marker outside
the rules that stock blocks break.

A second run at 536359d, with the pending list above and ``--record``,
gave the same figures, ended ``SIGNOFF OPEN`` and wrote runs/signoff.csv
(r07_signoff.txt has its verdict lines).

Sign-off's SS and FF SPEF, read into a session set up as the ECO stage's,
give -20.6 ps of setup, -294.3 ps in all and -1.5 ps of hold at the slow
corner, exactly sign-off's figures. Setting the platform's via resistances
on the database before the stage's own extraction changed nothing. The
difference therefore lies in the stage's own extraction, whose cause is
not yet found, and the next ECO round is to read SPEF from an extraction
in a session of its own, as sign-off makes it.

4 Own checks
============

The own checks read the routed database and its netlist, and the clock
report used sign-off's SS and FF SPEF (r07_own_checks.txt). Their figures
are given in the following table.

================================ ============ ===========================
Check                            Limit        r07 routed
================================ ============ ===========================
worst insertion, slow            350 ps       323.1 ps (clk), 302.1 ps
                                              (reg_clk)
reg_clk mean less clk mean       20 ps        +19.1 ps
port-register skew, clk          sign-off     57.5 ps
SLVT share                       25%          0.94%
scan chains                      1,000        264 to 822
starting utilization             52%          51.95%
padding overlap                  none         none
reserved M7 tracks               none         none (signal and supply)
trunk wire below M5              none         665 shapes on 154 nets
================================ ============ ===========================

The insertion miss of r05 and r06 was a global-route estimate: with
extracted wires every sink lies under 350 ps. The trunk-layer faults are
open. Of the 154 nets, 31 also drive registers or a dummy load, and the
router gives the clock layer range only to clock nets without a register
pin, so it routes them as leaf nets. The others lose M6 where signal wires
fill it, and run on M4 there. Global-route trials on r05's database kept
every net without a register pin on M5 and M6 with the signal layers held
to M2 to M5 and the clock cells fixed during incremental placement, for
about 3 ps of worst slack at the first global route. That change is not
yet in the flow.

Each damage script was caught on this database, and the scan flush and
four-state run passed on its netlist and failed on their damaged copies.
