.. ---------------------------------------------------------------------------
.. r12_release.rst    Release build of 33d4042 from a fresh clone
.. ---------------------------------------------------------------------------

==============================================
r12: release build from a fresh clone
==============================================

Run r12 is ``make signoff`` in a fresh clone of 33d4042, placed beside the
locked limits, at 12 threads, with build/ on an empty folder. It ran
without a stop from synthesis to sign-off. Its flow differs from r11's in
two places, each found on r11's databases before the run:

* The place stage moves the buffers of constant outputs to their pins,
  each with its own tie cell.
* The ECO stage estimates the nets that its repairs change from their
  placement, in place of keeping their extracted parasitics.

1 Causes found on run r11's databases
=====================================

1.1 Slew at two output ports
----------------------------

The two drivers over the slew limit in r11, ``_115294_`` and
``_115296_``, are BUFx2 cells that drive the constant outputs
``direct_data[46]`` and ``direct_data[94]``. Synthesis ties 30 constant
outputs through one tie cell and gives each port its own buffer
(hilomap -singleton, then insbuf). buffer_ports leaves such ports alone,
and global placement put their buffers beside the shared tie cell, which
stood near the west edge. The report of r11's final database on the
hand-off SPEF::

    _115294_ BUFx2_ASAP7_75t_L at 13068 175230
     Wire capacitance: 47.693
     Load pins
      direct_data[46] output port pin 4.000 (214, 90)

The buffer stood about 200 um from its pin at the east edge, so its wire
gave 0.342 ns at SS. The ECO's design repair left it, because the repair
kept that net's extracted parasitics (section 1.2). The place stage now
gives each such buffer a tie cell of its own and moves both to the port's
pin before legalisation. On r11's global-placement database this moved 30
buffers (the four read back after legalisation stood 2.0 to 4.4 um from
their pins) and left the shared tie cell without loads, so it was removed.

1.2 Hold at one scan input
--------------------------

The hold miss of r11, ``flush`` to ``u_bank0.append_data[39]`` SI, had 36.6
ps of slack at FF on the routed database before the ECO. ``flush``'s QN
then drove seven loads, with a slew of 131 ps. The ECO's design repair
moved six of them behind a buffer and left QN the SI pin alone, but the
timer kept the net's extracted parasitics (24.5 fF of wire), since the
stage had no estimate source after reading the SPEF (EST-0027 in its log).
Hold repair therefore saw the old slack and added no buffer. Once routed,
the net had 2.8 fF, QN switched in 34 ps, and the path missed by 2.6 ps.

The ECO stage now runs estimate_parasitics -placement before the repairs
and reads the extracted SPEF again over it, so every unchanged net keeps
its extracted parasitics and every changed net is estimated from its
placement. The stage checks that the slack after the second read equals
the extracted slack. The same steps on r11's routed database gave the
following, by a script run outside the flow::

    D_spef_again fast  wns    241.4 ps  tns        0.0 ps  hold     -1.2 ps
    E_after_design: flush/QN  3 fanout  4.0 fF  27.5 ps slew, slack 1.2 ps
    F_after_hold: hold10076/Y on the path, slack 17.6 ps
    F_after_hold slow  wns     12.6 ps  tns        0.0 ps  hold     14.4 ps
    F_after_hold fast  wns    241.4 ps  tns        0.0 ps  hold     10.0 ps

A first version of the change ran estimate_parasitics ahead of
remove_fillers, and global_route -start_incremental then stopped with
EST-0104 (inconsistent parasitics state); the estimate now follows
remove_fillers in the round. The stage's own steps up to the detailed
route were run on r11's routed database with that order (177 hold
buffers, 449 nets to route again, no global-route overflow) and stopped
there by hand.

2 Flow to the routed database
=============================

The stage figures are given in the following table. The slack figures up to
global route are the flow's estimates, and those of the routed database
come from the ECO stage's own extraction.

=================================== ==================== ====================
Figure                              r11 (8 threads)      r12 (12 threads)
=================================== ==================== ====================
synthesis cells                     68,318               68,318
floorplan utilization (with taps)   52.6%                52.6%
place WNS SS                        -2.6 ps              -2.6 ps
hold cells at the clock stage       5,932                5,932
reg_clk minus clk mean, estimate    -16.5 ps (aim -18)   -16.5 ps (aim -18)
clock stage WNS SS / hold FF        +21.4 / 8.3 ps       +21.4 / 8.3 ps
global route WNS SS / hold FF       +20.2 / 9.2 ps       +20.3 / 8.5 ps
global route overflow               0                    0
cells at global route               86,912               86,913
detailed route markers by pass      12,095 1,666 973 24  20,439 1,949 1,196 23
                                    2 2 0                1 1 0
detailed route time, peak memory    1 h 28, 33.9 GB      1 h 02, 35.6 GB
routed wire, on M7                  645,143, 101,285 um  640,561, 101,067 um
extracted WNS SS / hold FF          -15.6 / -1.2 ps      -4.5 / -2.1 ps
extracted slew misses (flow view)   48                   49
=================================== ==================== ====================

The stages up to the clock tree give r11's figures, since the only change
before routing is the place of 30 constant-output buffers and their tie
cells. The run reached the detailed route 61 minutes after its start, and final.odb
after 3 h 36.

3 ECO stage
===========

The stage's log::

    eco_before slow  wns     -4.5 ps  tns       -8.6 ps  hold      2.2 ps
    eco_before fast  wns    244.3 ps  tns        0.0 ps  hold     -2.1 ps
    eco_before   slew    49  cap     0
    eco_repair_view_1 slow  wns     -4.5 ps  tns       -8.6 ps  hold      2.2 ps
    eco_repair_view_1 fast  wns    244.3 ps  tns        0.0 ps  hold     -2.1 ps
    eco round 1 cells hold_functional     85
    eco round 1 cells hold_scan          146
    eco round 1: 603 nets to route again
    eco round 1 global route overflow 0 (H 0, V 0)
    eco step detailed_route_1      71.2 min  peak  36.3 GB
    eco_round1 slow  wns      8.6 ps  tns        0.0 ps  hold     14.2 ps
    eco_round1 fast  wns    241.9 ps  tns        0.0 ps  hold      8.0 ps
    eco_round1   slew     0  cap     0

The repair found 28 slew nets, 23 setup and 233 hold endpoints, and added
231 hold buffers (146 on scan inputs, 85 on functional paths). The route of
every net went from 20,410 markers in its first pass to 0 in its eighth.
After the route the worst hold slack was 8.0 ps at FF against the repair's
10 ps, and no pin was over the slew or capacitance limit. make wrote
final.odb with 87,191 cells.

4 Hand-off, own checks and sign-off
===================================

``make -j2 handoff`` wrote every view in 13 minutes. The own checks of
``make signoff`` gave the following verdicts.

======================================== =========================================
Check                                    Result
======================================== =========================================
check-rules                              FAIL, 818 trunk shapes below M5; padding,
                                         reserved wires and supply clean
check-rules-handoff                      FAIL, the same on the delivered DEF
clock-report (hand-off SPEF)             pass; clk max 310.6 ps, reg_clk max 280.7
                                         ps at SS, reg_clk mean 7.4 ps ahead
design-figures                           pass; SLVT 0.85%, chains 264 to 824,
                                         utilization 52.11%
scan-flush, four-state, core-status      pass
check-handoff                            pass; every view read back by its consumer
every -fault target                      pass (each damaged input caught)
======================================== =========================================

The clock report now reads the hand-off SPEF in ``make signoff``, where in
r11 it read estimated wires.

``signoff run signoff/tegu_bin.toml`` on stage final gave these figures
(worst item of each)::

    pass setup/func/SS: 0.008551 ns (at least 0), u_bank3.u_count_ram.u_macro/rd_out[35] to u_bank3.result_count[47]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.00797 ns (at least 0), u_list_writer.u_port.address_store[78]$_DFF_P_/QN to u_list_writer.u_port.address_store[106]$_DFF_P_/SI
    pass slew/func/SS: 0 pins over; worst _097950_/Y 0.3157 ns (at most 0.32)
    pass slew/func/TT: 44.604 ps (at most 60), u_prim_in.skid_word[61]$_DFF_P_/CLK; 0 of 15915 pins over
    pass port_skew/func/SS/clk: 0.02392 ns (at most 0.0625), u_mode_unit.g_queue[0].entry[68]$_DFF_P_/CLK at 0.2942, mean 0.2703; 0 of 698 port registers over
    pass drop/VDD: 0.64429 % (at most 2), 4.06 mV at u_bank2.u_count_ram.u_macro (142.712, 23.328)
    pass drop/VSS: 0.66619 % (at most 2), 4.2 mV at u_bank2.u_count_ram.u_macro (142.712, 22.944)
    pass total: 87.23 mW on the run test=workload,seed=1, mode func, corner SS
    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN tegu_bin (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The one open group is the throughput goal (1,904 of 1,990), listed in
signoff/pending after three attempts. Lock passed (2 of 2), since the clone
stood beside the locked limits, and record passed. The figures above are
from a second ``signoff run`` on the same final database, started by hand
at four cores while ``make signoff`` ran its own checks, so that the
records could be written sooner. ``make signoff``'s own run, which
followed its own checks, ended with the same line, and its report gives
the same status and text for all 271 items, apart from the paths of its
output files. make then exited with an error, because the rule check
failed and sign-off did not pass. From the clone's start to that line the
run took 5 h 36.

The block is not signed off: the goal is open, and the rule check fails on
818 trunk shapes below M5 (run r13 gives their cause and the third attempt).
This run is release 1.0.

The hand-off SPEF at SS equals sign-off's apart from its date line, and the
check-handoff endpoints (8.55 ps setup at SS, 7.97 ps hold at FF) equal
sign-off's worst slack. The IR map of this run is runs/ir_map_r12.png.
