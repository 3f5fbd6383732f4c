.. ---------------------------------------------------------------------------
.. r29_release.rst    Release 1.2 build, of 58bc296 from a fresh clone
.. ---------------------------------------------------------------------------

=============================================
r29: release 1.2 build from a fresh clone
=============================================

Run r29 is ``make signoff`` in a fresh clone of 58bc296, placed beside the
locked limits, at 12 threads (``SIGNOFF_THREADS``), with build/ on an
empty folder and an empty HOME. It started at 21:28:45 and ran without a
stop from synthesis to the end of its ECO stage, at about 00:17. The
rest of the build is described in section 4.

Its commit differs from run r25's (14cdbd2, the last development run to
the ECO stage) in the following.

* The RTL of the throughput change as frozen at 47cce72 (the following
  chunk, the walker's lane add) and the reset edges of the AXI valids
  (683c465): ``m_axi_awvalid`` and ``m_axi_wvalid`` take the raw port
  reset request, and ``s_axil_bvalid`` and ``s_axil_rvalid`` are cleared
  while ``reg_rst_n`` is low, so all four fall after edge 0 of their
  reset instead of edge 2.
* The flow's constraints no longer hold a setup false path from
  ``scan_en``. Its setup is timed in every repair stage with the shift
  mode's budget, 6,000 ps, set as an input delay of -4,750 ps against
  the functional cycle.
* The clock stage feeds each SRAM's clock buffer from a BUFx12f tap beside
  the driver of a net of the register tree, at the lowest level at which
  the SRAM is clocked no later than ``clk``'s register mean at SS
  (58bc296).
* The clock report keeps the SDC's 5% OCV derates when it measures
  insertion delay.

A first start of the build, at 683c465, was stopped by hand in its global
route at 21:22, since its clock stage had hung the SRAM buffers straight
on higher nets of the tree (section 2).

1 Flow to global route
======================

Synthesis gave 65,809 cells and 9,747.9 um2 with 15,821 flops and 252
clock gates (47cce72 in run r28: 65,390 cells, 9,721.7 um2). The stages
took the following times: synthesis 1 min, floorplan, supply grid and
global placement 3 min, placement 4 min, clock stage 19 min, global route
14 min. The figures of each stage's own timing report are given in the
following table, with r25's for comparison.

============================= ================= =================
Stage                         r25 (14cdbd2)     r29 (58bc296)
============================= ================= =================
placement, setup at SS        -9.1 ps           +18.9 ps
clock stage, setup at SS      +20.2 ps          +9.3 ps
clock stage, hold at FF       8.4 ps            9.3 ps
global route, setup at SS     +1.6 ps           +20.6 ps
global route, hold at FF      8.9 ps            9.8 ps
global route overflow         0                 0
cells at global route         83,421            80,656
============================= ================= =================

The clock stage's worst path after repair runs from
``u_core_status.token_dropped_event`` into the DROPPED_TOKENS counter
(+9.3 ps), and the global route's from edge setup into the walker's lanes
(+20.6 ps). No path of the bank loop is among the twenty worst of either
stage. The clock stage inserted 3,187 hold buffers. Repair of the scan
enable tree at 24 loads a net inserted 1,033 buffers in 338 nets.

2 SRAM clocks
=============

At the leaf level the SRAMs were clocked 14 to 95 ps after ``clk``'s
register mean of 292.6 ps on the clock stage's estimate, because of the
run from the leaf net to the pin. Each SRAM buffer now hangs on a BUFx12f
tap placed beside the driver of a higher net. The tap climbs from the
level above the leaf and stops at the first level at which the SRAM is
clocked no later than the register mean. The clock stage's log gives the
levels tried and the final arrivals, in the following table.

============================ ============================ ===================== ==========
SRAM                         Tap net                      Levels tried (ps)     Final (ps)
============================ ============================ ===================== ==========
``u_bank0.u_count_ram``      ``clknet_0_clk_regs``        318.0, 297.9, 276.9   283.1
``u_bank0.u_tail_ram``       ``clknet_0_clk_regs``        322.5, 295.3, 282.4   287.1
``u_bank1.u_count_ram``      ``clk_regs``                 330.2, 319.1, 308.6,  275.6
                                                          274.1
``u_bank1.u_tail_ram``       ``clk_regs``                 335.5, 324.6, 315.0,  280.3
                                                          280.3
``u_bank2.u_count_ram``      ``clknet_1_1_0_clk_regs``    320.8, 281.0          286.1
``u_bank2.u_tail_ram``       ``clknet_1_1_0_clk_regs``    306.2, 273.7          276.9
``u_bank3.u_count_ram``      ``clknet_0_clk_regs``        323.4, 304.5, 288.0   288.0
``u_bank3.u_tail_ram``       ``clknet_1_1_0_clk_regs``    308.2, 286.1          286.1
============================ ============================ ===================== ==========

The first start at 683c465 hung each SRAM buffer straight on the higher
net, one level at a time, until its SRAM was clocked no later than the
mean. The runs to the SRAMs then loaded the upper nets of the tree, which
slowed their other loads, and the SRAMs moved between levels without
settling: after four steps three of the eight were still 13 to 36 ps
after the mean. A trial of the next form, which tried every level for
each SRAM in turn on the same nets, found the leaf-level arrivals of the
later SRAMs 36 to 86 ps later than at the start, since the earlier SRAMs'
runs now loaded the nets above them. That start's clock stage ended at +12.2 ps, and it
was stopped in its global route. A tap beside the net's driver takes the
run off the tree, and the register mean moved by 0.9 ps.

3 Trunk route, detailed route and ECO
=====================================

The trunk route stage routed the 315 trunk nets in two passes (10.8 and
22.1 min at 12 threads, peak 18.3 GB). Pass 1 left 4 shapes outside the
pin-access windows on three nets, two of them tap nets of the SRAM
clocks, and pass 2 left none, with 0 violations and 0 trunk shapes at
another net's port pin::

    trunk route: 0 violations, 0 markers against the fence alone, 0 nets without wire, 104 wire shapes off M5-M6 outside the openings, 0 outside the pin-access windows, 2 passes, 22.1 min, peak 18.3 GB at 12 threads
    trunk fix: 0 trunk shapes on or within spacing of another net's port pin

The detailed route took 39.6 min (peak 32.9 GB) with markers 21,912,
2,166, 1,215, 27, 5, 5 and 0 after its passes, and left the trunk wires
unchanged. Its estimate was -31.2 ps at SS and -31.7 ps of hold at FF.

The ECO stage's extraction before repair gave +17.5 ps at SS, hold -1.3
ps at SS and -4.7 ps at FF, and 126 slew misses. Its one round added 502
hold cells on scan inputs, 305 functional hold cells, 22 slew buffers and
61 wire cells, and resized 4 cells. It routed every net but the fixed
trunks again in 47.6 min (peak 34.0 GB, markers 22,128, 2,016, 1,159, 26,
8, 8 and 0), with the trunk wires unchanged. Its extraction then gave the
figures in the following table, with r25's.

============================= ================= =================
Figure after the ECO stage    r25 (14cdbd2)     r29 (58bc296)
============================= ================= =================
setup at SS                   -9.8 ps           +11.4 ps
hold at SS                    not recorded      +14.7 ps
hold at FF                    +10.5 ps          +6.1 ps
slew misses                   2                 2
cells                         84,200            81,546
============================= ================= =================

The worst setup path now runs from bank 2's count SRAM into its record
FIFO (``u_bank2.g_record_entry[2].store[28]``, +11.4 ps), and the bank
loop into ``result_tail`` is no longer among the twenty worst. The two
slew misses were the QN outputs of two SDFHx1 scan flops of the list
writer (``g_lane[0].entry[1]`` and ``entry[3]``), each with a 95 um run
to an inverter, at 322.6 and 322.4 ps against 320 ps. The ECO stage
makes one round, since each round routes every net again.

4 Swap stage
============

The swap stage (2eb5895, flow/tegu_bin/fix.tcl) takes the ECO stage's
views, kept as 9_eco.odb, .def and .v, extracts them, and swaps the
driver of each net over the slew limit to its SLVT flavour, which has the
same footprint and pins. It refuses a swap that makes a slack worse and
negative. No wire changes, so its extraction serves the final views too::

    fix: _085421_/A over the slew limit, driver u_list_writer.g_lane\[0\].entry\[1\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    fix: _085413_/A over the slew limit, driver u_list_writer.g_lane\[0\].entry\[3\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    fix: 2 drivers swapped, 0 slew misses left
    final  slow  wns     11.4 ps  tns        0.0 ps  hold     14.7 ps
    final  fast  wns    240.5 ps  tns        0.0 ps  hold      6.1 ps

The stage was written after r29's ECO stage had ended, and r29's ``make
signoff`` was stopped by hand at 00:44, during its own checks (the rule
check and the clock report had passed on the views before the swaps).
r29's ECO outputs final.odb, final.def and final.v were then renamed by
hand to 9_eco.odb, .def and .v, the names that the ECO rule gives them
from 2eb5895 on, and ``make signoff`` of 2eb5895 ran over the same
build folder. It found every stage's content stamp unchanged up to the
ECO stage and ran the swap stage, the GDS, the pictures, the hand-off
views, every own check and sign-off. The hand renaming stands in for an
ECO stage run again from the same routed database, which r23 showed to
give the same files byte for byte. A ``make signoff`` from scratch of
the same flow is run r30 (runs/r30_release.rst).

5 Sign-off
==========

``make signoff`` of 2eb5895 ran its ``signoff run`` beside the own checks
from 00:45 and ended SIGNOFF FAIL with 28 groups passed. Its one failure
was the record group, whose figures in runs/signoff.csv were still
release 1.1's (the workload's 1,904 and r18's synthesis cells, cell area,
endpoints and cycles). ``signoff run --record`` from a clone of ad8c35d
over the same folder then wrote runs/signoff.csv, committed in 26f28e6,
and ended SIGNOFF PASS with the same figures. A third run, from a fresh
clone of 26f28e6 over the same folder, compared them (section 8). In
that clone ``make -n final`` found every stage's content stamp unchanged.

The worst item of each measured group is given in the following table.

=============================== ==================================================================
Item                            r29
=============================== ==================================================================
setup, func, SS                 +11.4 ps, ``u_bank2.u_count_ram.u_macro/rd_out[23]`` to
                                ``u_bank2.g_record_entry[2].store[28]``
setup, func, TT and FF          +169.1 ps and +241.0 ps, ``m_axi_awready`` to an output clock gate
setup, shift, SS                +763.4 ps, ``scan_en`` to ``u_prim_in.pin_word[74]/SE``
hold, SS, TT and FF             +14.9 ps, +11.1 ps (``s_axil_araddr[5]``) and +6.1 ps
                                (``u_bank3.update_entry[17]`` to ``append_data[45]``), both modes
slew                            0 pins over; worst 0.312 ns at SS (limit 0.32)
clock slew, TT                  44.8 ps (limit 60)
port-register skew, clk, SS     26.1 ps over 603 registers (limit 62.5)
static drop                     0.91% VDD at a buffer (153.6, 135.3), 0.67% VSS at bank 2's
                                256x64 SRAM
power, workload at SS           86.7 mW
routing, DRC, LVS               0 violations, 0 shorts, 0 opens; 258 DRC rules pass
equivalence, gate-level runs    6 of 6, 24 of 24
coverage                        99.7% lines, 98.5% branches (99.5% and 98.3% by the design's own
                                bench)
mutants                         28 of 30, 19 of 20, the three survivors of release 1.1
cells, sign-off's count         60,915, buffers and ties aside
goals                           2,016 tile updates per 1,000 cycles (at least 1,990)
=============================== ==================================================================

The drop at VDD rose from 0.64% in r18 to 0.91%, and its worst point
moved from bank 2's 256x64 SRAM to ``wire958``, a repair buffer in the
upper middle of the core. The cause was not examined.

6 Own checks
============

Every own check of ``make signoff`` of 2eb5895 passed but
clock-report-fault. The clock report on the hand-off SPEF, which now
keeps the SDC's 5% OCV derates, gave the following::

    pass  insertion-clk      15565 sinks at slow: max 324.9, mean 289.5, min 253.5 ps; 0 over 350 ps
    pass  insertion-reg_clk  264 sinks at slow: max 295.8, mean 290.1, min 284.0 ps; 0 over 350 ps
    pass  mean-difference    reg_clk mean minus clk mean 0.6 ps at slow, limit 20 ps

The limit of 350 ps is therefore met under its stated conditions, by
25.1 ps. Divided by the derate, 324.9 ps is 309.4 ps, against the 310.5
ps that r18's report measured without derates. The figures on the global-route estimate of the final
database are higher: there the report gives 254 sinks over 350 ps, the
worst 359.0 ps at ``u_mode_unit.pending_sequence[32]``. That estimate is
not the measured figure, but a reader of the fault logs meets it.

clock-report-fault failed on its new damage script, which put BUFx2
cells before the earliest SRAM clock until it lay between 336 and 348
ps before derates. The last cell drove the SRAM pin, so one step
overshot the window and a stronger size of that cell fell below it
(329.5 ps). In ad8c35d a BUFx4f drives the pin and the BUFx2 cells go in
ahead of it. ``make clock-report-fault`` of ad8c35d on the same final
database then passed::

    sram_clock_delay: caught by insertion-clk, 254 faults before and 255 after
    sram_clock_ocv: caught by insertion-clk, 254 faults before and 255 after

The damaged copy put u_bank1.u_count_ram.u_macro/clk at 338.0 ps before
derates and 354.9 ps with them. The clock report as it was before
683c465, which removed the derates, passed insertion-clk on that copy
with a maximum of 341.9 ps.

The other checks gave the following: the rule check on the final
database and on the delivered DEF (315 trunk nets, 9,866.2 um on M5 and
M6, no trunk shape below M5 outside pin access, padding and reserved
tracks clean), the design figures (starting utilization 51.77%, SLVT
1.24% of cells, 20 chains of 264 to 819 flops), the scan flush through
every chain, the four-state reset, the core_status unit run, every
hand-off read-back at each mode and corner, and each of their damaged
copies. The mesh run failed its locked check at 2,000, as listed.

7 Reset valids and scan enable
==============================

The AXI4 valids now fall after edge 0 of their resets. The three directed
runs that check it (reset_edge_port, reset_edge_write, reset_edge_read)
pass in sign-off's coverage and mutant checks and fail on the RTL of
61151ba. Sign-off's gate-level runs are the twelve locked runs, which do
not drive a reset into a held transfer, so the new edges were checked on
the RTL only.

The flow times ``scan_en``'s setup with the shift mode's budget. The
clock stage's estimate left +801.8 ps on it, and sign-off's shift mode
measured +763.4 ps at SS on the same path (r18: +644.2 ps), through a
chain of 47 buffers of about 5.1 ns.

8 Sign-off from the release commit
==================================

``signoff run signoff/tegu_bin.toml`` from a fresh clone of 26f28e6, the
release commit, over r29's build folder ended as follows, with the record
group comparing the figures that ``--record`` had written::

    PASS  slack        36 of 36 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 441 s
    PASS  routing      5 of 5 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1087 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tegu_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed, and the figures were those of section 5. The run
took 25 minutes (01:59 to 02:25), beside a CI run from a clean clone of
26f28e6, which passed its 12 steps.

9 Unchecked, stopped and noticed
================================

* The build was not one ``make signoff`` of one commit from scratch
  (section 4). Run r30 is that build, of 4641033, whose changes from
  26f28e6 are documents and run records only.
* clock-report-fault failed once, on the first form of its new damage
  script, and passed after the script was changed (section 6).
* Other work shared the machine: the clock stage trials of section 2 in
  a scratch folder at 2 and 3 threads (21:01 to 21:54), the directed
  testbench runs of the reset edges (Verilator at 3 threads, until about
  20:58), the clock report's damage trials (21:56 to 22:10 and 01:19 to
  01:26), and CI runs from
  clean clones at 21:57 to 22:19 and 00:45 to 01:10, each at 8 threads
  with its OOM score raised.
* Hold at FF (+6.1 ps) and setup at SS (+11.4 ps) lie under the ECO
  stage's margins of 12 and 15 ps.
* The drop at VDD rose to 0.91% with its worst point at a repair buffer
  (section 5); not examined.
* The clock stage's comment gives the slowdown of hanging the SRAM
  buffers straight on higher nets as up to 50 ps, a figure that was not
  measured. The trial of section 2 measured the later SRAMs' leaf-level
  arrivals 36 to 86 ps later. The comment was left as it is, since a
  change to that script reruns the clock stage and every stage after it.
