.. ---------------------------------------------------------------------------
.. integration.rst    Tegu-BIN views and rules for chip integration
.. ---------------------------------------------------------------------------

==============================
Tegu-BIN integration notes
==============================

Tegu-BIN is the primitive binner of one geometry pipe, delivered as one
flat hard macro (``tegu_bin``) on ASAP7. It takes primitives from triangle
setup on the west edge, writes bin lists to L2 through an AXI4 write master
on the north edge and sends direct-mode records to the rasterizer on the
east edge. Its registers sit behind AXI4-Lite on the south edge. The
figures below are from run r34, the release 1.2.1 build (its final
database and hand-off views), unless a table names another run. That
build is one ``make signoff`` from a clean checkout, and its sign-off
ends SIGNOFF PASS.

1 Outline and pins
==================

The outline is a rectangle of 214.272 x 181.440 um (38,878 um2), fixed at
RTL freeze. The core is inset by 1.728 um in x and 2.16 um in y. The pins
are given by edge in the following table.

====== ============================================================= ====== ========
Edge   Ports                                                         Pins   Layers
====== ============================================================= ====== ========
west   primitive link (``prim_*``)                                   290    M4, M6
east   direct stream (``direct_*``)                                  98     M4, M6
north  AXI4 write master (``m_axi_*``, ``m_axi_aresetn``)            215    M5
south  ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, AXI4-Lite      158    M5
       (``s_axil_*``), ``irq``, ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
====== ============================================================= ====== ========

Every input port drives a buffer placed at its pin, and every output port
is driven by one. Every input reaches a flop, and every output comes from
a flop, within about 30 um of its pin. The I/O budgets of the Tegu-BIN
specification count from the mean clock arrival at the registers: 560 ps
on the primitive link, 500 ps on the direct stream, 690 ps on AXI4 and
1.25 ns on AXI4-Lite, each way.

2 Clocks
========

``clk`` (800 MHz) and ``reg_clk`` (400 MHz, divided at the SoC from the
same source, each rising edge on a rising edge of ``clk``) enter on the
south edge. Every path between them is timed as synchronous. Neighbours
linked without synchronizers must match the insertion delay given in the
following table, which was measured by ``make clock-report`` on the
hand-off SPEF of run r34. The figures are late arrivals of the rising edge
with the SDC's 5% OCV derates, the conditions under which the limit is
stated. TT was not measured by that script.

========== ======== ============= ============= =================================
Clock      Corner   Mean (ps)     Max (ps)      Port-register skew (ps)
========== ======== ============= ============= =================================
clk        SS       289.7         325.4         49.1 over 603 port registers
clk        FF       171.0         205.2         41.1
reg_clk    SS       289.5         295.3         11.6 over 217 port registers
reg_clk    FF       181.0         186.1         9.8
========== ======== ============= ============= =================================

The limit on insertion delay is 350 ps at SS at every sink. The two trees
are built to the same mean within 20 ps at SS. In run r34 reg_clk's mean
is 0.2 ps before clk's at SS and 10.1 ps after it at FF. Sign-off
measured 26.3 ps of port-register skew for ``clk`` at SS (the largest
distance of a port register from the mean) against its limit of 62.5 ps,
and 45.3 ps of clock slew at TT. Each SRAM clock pin hangs from a buffer
that a tap feeds from a net of the ``clk`` register tree, chosen so that
the SRAM is clocked no later than the mean of ``clk``'s registers. The trunk nets of both trees
run on M5 and M6, with wire below M5 only at pin access (section 8).

3 Resets
========

The three resets are active low, synchronous to their clock, and retimed by
two flops inside the block. They may be asserted in any combination and at
any time, and at power-on all three must be asserted together. They may be
released in any order. The minimum lengths and effects are given in the
following table, and the Tegu-BIN interface, section 7, gives the full
behaviour.

============== ===================== ===================================================
Reset          Minimum length        Clears
============== ===================== ===================================================
rst_n          4 ``clk`` cycles      the core: pipelines, write-combining buffer, frame
                                     state, committed configuration, status, counters
reg_rst_n      4 ``reg_clk`` cycles  staged registers, IRQ_ENABLE, AXI4-Lite slave
m_axi_aresetn  4 ``clk`` cycles      the AXI4 port and the core; assert it only with the
                                     L2 side of the interface
============== ===================== ===================================================

After a core reset the block clears its eight SRAMs in 256 cycles, and
``prim_ready`` rises only when that walk is done and no write is
outstanding on the AXI4 port.

4 Scan
======

Every flop is a scan flop and every clock gate an ICG cell with
``scan_en`` as its test enable. There are 20 chains of at most 1,000 flops
(section 7.4 gives ports and lengths). In the shift mode both clocks run at
100 MHz. ``scan_en`` has no case value in that mode and is timed as a
``clk`` input with 4,000 ps of external delay, so its tree to every scan
flop and clock gate must settle within one shift cycle. Scan ports are
timed against ``clk``, apart from chain 19 on ``reg_clk``.

5 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps (1.6 um wide
at a 21.6 um pitch). Below them, M8 straps 1.6 um wide lie over the M6
straps of their net, one VDD and VSS pair every 5.4 um. The grid further
has M1 and M2 rails, M5 straps, and one-track M7 straps that land only on
free M7 tracks. Each SRAM has an M5 grid of its own, VDD and VSS in turn
every 1.08 um, joined to its M4 bars and to the M6 straps. The static drop limit of the block is 2% of the
0.63 V supply per rail (12.6 mV), which is the block's share of the chip's
budget, so the chip's own drop to the M9 pins adds to it. The drop was
measured by sign-off at the slow corner on the sustained workload's
activity, with the SRAM powers fixed at 5 mW per 256x64 and 8 mW per
256x128 macro, as the following table shows.

========== ========== ============ =====================================
Run        Power      Drop VDD     Drop VSS
========== ========== ============ =====================================
r07        84.9 mW    2.37%        3.16% (worst at bank 1's 256x64 SRAM)
r10        87.2 mW    0.64%        0.67% (worst at bank 2's 256x64 SRAM)
r12        87.2 mW    0.64%        0.67% (worst at bank 2's 256x64 SRAM)
r16        87.2 mW    0.64%        0.67% (worst at bank 2's 256x64 SRAM)
r18        87.2 mW    0.64%        0.67% (worst at bank 2's 256x64 SRAM)
r29        86.7 mW    0.91%        0.67% (VDD worst at a repair buffer
                                   at 153.6, 135.3 um, VSS at bank 2's
                                   256x64 SRAM)
r30        86.7 mW    0.91%        0.67% (as r29)
r32        86.7 mW    0.91%        0.67% (as r29)
r34        86.7 mW    0.91%        0.67% (as r29)
========== ========== ============ =====================================

Run r07 had the earlier grid. The grid described above gives the figures
of runs r10, r12, r16, r18, r29 to r32 and r34, within the limit; from r31 on,
its M7-to-M8 arrays have 20 cuts in place of 21. Why the VDD figure rose
in r29 was not examined.

6 Reserved tracks and keep-outs
===============================

Every fourth M7 track is reserved for the chip's routes over the block.
The M7 pitch is 64 nm, and the reserved tracks are those whose index from
the M7 track origin (x = 16 nm) is a multiple of four, one every 256 nm,
837 over the die. The block places no signal, pin or supply shape on them,
and the abstract leaves a corridor open around each (section 7.2). M1 to
M6, M8 and M9 are fully obstructed, so the chip routes over the block only
on the reserved M7 tracks. The block needs no keep-out around its outline
beyond the usual spacing to its pins.

7 Views
=======

The block is delivered as one flat hard macro, ``tegu_bin``, with its views
in ``build/tegu_bin/handoff/``. ``make -j2 handoff`` writes them from the
final database of the flow (``final.odb``, with the ``final.def``,
``final.v`` and ``final.gds`` written beside it), and ``make signoff`` runs
it after the final stage. Every OpenROAD session of the target holds one
thread and at most 1.5 GB. The views are given in the following table.

============================== ============================================ ===================================
File                           Contents                                     Made by
============================== ============================================ ===================================
``tegu_bin.gds``               layout with fill, kit layer map              KLayout, ``flow/lib/stream_gds.py``
``tegu_bin.def``               placed and routed block                      OpenROAD ``write_def``
``tegu_bin.lef``               abstract: pins, obstructions by layer        ``flow/tegu_bin/abstract.tcl``
``tegu_bin.v``                 scan-inserted netlist, no physical cells     OpenROAD ``write_verilog``
``tegu_bin.scan.def``          scan chains as a DEF SCANCHAINS section      ``flow/tegu_bin/scan_views.tcl``
``tegu_bin.scan_chains.txt``   the same chains as a plain table             ``flow/tegu_bin/scan_views.tcl``
``tegu_bin.CORNER.spef``       parasitics at SS, TT and FF                  ``flow/tegu_bin/extract.tcl``
``tegu_bin.MODE.CORNER.sdc``   standalone constraints, func and shift       ``flow/tegu_bin/timing_views.tcl``
``tegu_bin_CORNER.lib``        timing model of the functional mode          ``flow/tegu_bin/timing_views.tcl``
``manifest.txt``               size and SHA-256 of each view, rule scripts  ``scripts/handoff.mk``
============================== ============================================ ===================================

7.1 Layout
----------

The GDS is the final database with fill, streamed from its DEF with the
kit's layer map and the kit's cell layouts. The kit has no layout for the
SRAMs, so ``fakeram_256x64`` and ``fakeram_256x128`` are empty cells (black
boxes) at their eight placements. Chip integration must merge their layout
before DRC and LVS of the chip, and the block's own DRC and LVS figures
leave them out.

The block's DRC figures come from two checks. Sign-off's DRC runs the
kit flow's rule deck (258 rules) on 84 of the die's 418 windows of
10 um, and found no marker in them (run r34). Its usual draw of windows
lies between y = 18.5 and 172.5 um, so the rows near the north and south
edges, where the M7 power straps end, are not read by it. The kit's via
enclosure rules of the form "on at least two opposite sides" (V2 by M2
to V8 by M9, nine rules) are measured on every cut of the whole GDS by
``make check-via-enclosure`` (Tegu-BIN specification, section 11): in
run r34 all 1,001,609 cuts of V2 to V8 pass, 54,120 of them V7. The
other rules of the deck have been judged on the windows only.

7.2 Abstract
------------

The abstract has a pin for every port and one for each supply. Signal pins
are on M4 and M6 (west and east edges) and M5 (north and south edges). The
supply pins ``VDD`` and ``VSS`` are the block's M9 straps. M1 to M6, M8 and
M9 are obstructed over the whole block.

M7 is obstructed except for a corridor around every fourth M7 track, the
tracks reserved for the chip's routes (Tegu-BIN specification, section
9.5). The M7 pitch is 64 nm and the wire 32 nm wide, so a corridor reaches
64 - 16 = 48 nm each side of the track centre, which ends at the edge of a
wire on either neighbouring track. A chip wire on the reserved track then
keeps the 32 nm spacing to every block shape. The die holds 837 reserved
tracks, counted from the M7 track origin of the DEF (x = 16 nm). The
abstract script stops if any M7 wire, via, patch, supply shape or pin of
the block lies within a corridor.

7.3 Timing views
----------------

Parasitics are extracted in a fresh OpenROAD session for each corner,
as sign-off extracts them: the database is read, the cut resistances of
the kit's ``setRC.tcl`` are set on the via layers, and the platform's
``rcx_patterns.rules`` is used with model index 0. The kit has one rule
set, so the three SPEF files differ only in their date line. The SS file of
run r18's final database was the same as sign-off's, apart from that line.
That comparison was not made in runs r29 to r34.

The project's SDC sets the port budgets against the mean clock arrival at
the registers, through a reference register that the sign-off helper
chooses at each corner. The resolved SDC is therefore written for each
mode and corner, from the delivered netlist and SPEF, with every value and
reference pin written out and no file sourced. It reads the same set of
constraints as the project's SDC and declares its units (ps, fF).

The resolved SDC gives the same worst setup and hold slack at every
endpoint as the project's SDC, at each mode and corner. On run r34's final
database the functional figures are those of sign-off (+15.65 ps setup at
SS, +14.67 ps hold at SS and +5.78 ps at FF), and so are the shift-mode
figures (+764.14 ps setup and +14.67 ps hold at SS, +5.78 ps hold at FF). On run r07's database the shift-mode
hold at SS differed (+13.4 ps here, -1.5 ps in sign-off), a difference
whose cause was not confirmed and which did not recur in r12.

The Liberty models are written by OpenSTA (``write_timing_model``) from the
delivered netlist, that corner's SPEF and the resolved functional SDC, in
one session for each corner. The model's SDC leaves out
``set_driving_cell``, because the timer would add the clock port's driver
to every arc. The models carry the block's derates (5% on cells and wires,
10% on the SRAMs) and no clock uncertainty, which the chip adds at the
ports. The SRAMs have a typical view only, used at every corner, so every
figure that rests on an SRAM arc is an estimate. The 48 ports that have no
arc in the functional mode are the unread inputs, the constant outputs,
``scan_en`` and the scan inputs.

7.4 Scan chains
---------------

The 20 chains are traced in the final database from each scan input,
through the hold buffers of the shift paths, to its scan output. Each flop
takes scan data on SI and passes it on QN, so the data inverts at every
flop. The chains are given in the following table.

========= =========== ===================================== ===============
Chains    Clock       Ports                                 Flops per chain
========= =========== ===================================== ===============
0 to 17   ``clk``     ``scan_in[n]``, ``scan_out[n]``       824
18        ``clk``     ``scan_in[18]``, ``scan_out[18]``     819
19        ``reg_clk`` ``scan_in[19]``, ``scan_out[19]``     264
========= =========== ===================================== ===============

Shift runs with ``scan_en`` high and both clocks at 100 MHz
(``tegu_bin.shift.CORNER.sdc``).

7.5 Read-back
-------------

``make check-handoff`` reads each view with the tool that consumes it, and
``make check-handoff-fault`` shows that each read-back fails on a damaged
copy under ``build/checks/handoff_faults/``. A read-back passes only on its
own pass line with exit status 0 and no warning or error line from the
tool. The checks are given in the following table.

============= ================================ ================================================= ===========================
View          Reader                           Checked                                           Damaged copy
============= ================================ ================================================= ===========================
LEF           OpenROAD ``read_lef``, fresh     size against the DEF die, pins and directions     M7 fully obstructed
              database                         against the netlist, pin layers, full
                                               obstruction of M1 to M6, M8, M9, every reserved
                                               M7 track open and every other one obstructed
GDS           KLayout                          one top cell, extent against the DEF die,         file cut in half
                                               instances against the DEF components, no empty
                                               cell but the two SRAMs, M1 to M9 and V1 to V8,
                                               a label for every DEF pin
netlist       OpenROAD's OpenSTA,              links with the kit's Liberty at each corner,       one unknown cell
              ``link_design``                  every instance bound
SPEF          OpenSTA ``read_spef``            every driver annotated, except drivers without a  one net removed
                                               load (17 unread inputs, 56 dummy clock loads)
SDC           OpenSTA ``read_sdc``             no warning, no Tcl beyond constraints, every      ``prim_valid`` budget
                                               endpoint's worst setup and hold slack equal to    raised to 900 ps
                                               the project's SDC at the same mode and corner
Liberty       OpenSTA ``read_liberty``,        pins and directions against the netlist, clock    ``irq`` removed
              a wrapper with the block as      pins with clock-tree arcs, setup and hold on
              one cell                         each timed input, the same arc-free ports at
                                               every corner, timed paths in the wrapper
scan chains   DEF SCANCHAINS parser,           order of every chain against a fresh trace of     two flops swapped
              netlist trace                    the netlist, ports, lengths, clocks and table
============= ================================ ================================================= ===========================

The views of run r34 were made from its final database by its ``make
signoff``, within about 10 minutes of final.odb, with the GDS and the
pictures first. Every read-back passed, and every damaged copy was caught under
the check named in the table.

The netlist, SPEF and SDC are read in OpenROAD with the kit's LEFs first,
so that the helper of the project's SDC finds the SRAMs as blocks and
leaves their clock pins out of the mean arrival, as sign-off does. No
test tool for the scan DEF is installed, so its reader is the project's own
parser in ``scripts/readback_scan.py``, and the chains are checked against
the netlist rather than by a test tool.

8 Manufacturability rules
=========================

The rules are made from the installed kit by ``flow/tegu_bin/rules.tcl``
and checked on a routed block by ``scripts/check_rules.tcl`` (Tegu-BIN
specification, section 11). Both are handed over from the repository,
with the shared files they source, and ``manifest.txt`` names each with
its size and SHA-256. The scripts are given in the following table.

=============================== ==============================================
Script                          Use
=============================== ==============================================
``flow/tegu_bin/rules.tcl``     padding of pin-dense cells from the kit's LEF,
                                reserved M7 tracks, clock layers M5 and M6
``scripts/check_rules.tcl``     trunk layers, padding overlaps, wires and
                                supply shapes on reserved tracks
``scripts/check_lib.tcl``       shared procedures of the check
``flow/tegu_bin/setup.tcl``     layer, period and kit file settings
``flow/lib/flow.tcl``           shared flow procedures
=============================== ==============================================

On the delivered views the check reads ``tegu_bin.def`` with the kit's
technology, cell and SRAM LEFs into a fresh database, and then runs the
same script as on the project's database::

    make check-rules-handoff
    CHECK_DEF=path/to/tegu_bin.def openroad -exit -no_init scripts/check_rules.tcl

On run r34's delivered DEF the check gives the figures that it gives on
the final database, as the following table shows. Release 1.0 (r12)
failed trunk-layers with 818 wire shapes below M5 away from pins.

==================== =========================================================
Check                r34, delivered DEF
==================== =========================================================
trunk-layers         pass, 315 trunk nets, 9,866.2 um on M5 and M6, 9,042
                     pin-access shapes within 0.5 um of a pin of their net
padding              pass, 22 pin-dense cells
reserved-wires       pass, 837 reserved tracks, 3,778 M7 wire shapes
reserved-supply      pass, 5,494 M7 supply shapes
==================== =========================================================

``make check-rules-handoff-fault`` adds an M7 signal wire on a reserved
track to a copy of the final database, writes it as DEF and runs the same
check on that DEF, which must fail under ``reserved-wires``.

The via enclosure check (``scripts/check_via_enclosure.py``) runs in
KLayout on any GDS of the block, the delivered one included::

    make check-via-enclosure VIA_GDS=path/to/tegu_bin.gds

9 Estimates and open misses
===========================

The SRAMs have a typical view only, used at every corner with 10% derates,
so every timing figure through an SRAM pin, the SRAM share of the power and
the drop at the SRAMs are estimates. The kit has no SRAM layout, so DRC and
LVS of the block leave the SRAMs out.

The views described here are release 1.2.1's (run r34), which sign-off
passes in full: the throughput goal is met (2,016 of at least 1,990 tile
updates per 1,000 cycles), and sign-off found no routing marker, short or
open. Against release 1.1 the ports and outline are the same, at most 40
writes are outstanding on the AXI4 port in place of 48, and the AXI4
write valids and AXI4-Lite response valids fall at the first edge of
their reset (Tegu-BIN interface, sections 7.3 and 7.4). Against release
1.2 the layout differs in the power grid's M7-to-M8 via arrays, whose end
cuts in release 1.2 lie 4 nm from the ends of the M7 straps against the
11 nm of V7.M7.EN.1, and in the routing that followed from them; release
1.2's GDS should not be used. Hold at FF is +5.8 ps, on a path inside the
block, and flat timing of a chip can read a block's internal hold a few
ps worse than the block alone. Two items stand in ``signoff/pending`` and
in the README: the locked testbench's mesh run, an open miss, and the
DRC windows of sign-off, for which the own via enclosure check stands in
(section 7.1).
