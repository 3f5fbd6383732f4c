.. ---------------------------------------------------------------------------
.. specification.rst    Tegu-BIN design, floorplan and budgets
.. ---------------------------------------------------------------------------

=========================
Tegu-BIN specification
=========================

1 Design
========

Tegu-BIN (``tegu_bin``) is the primitive binner of one geometry pipe, and
the GPU has two of them. It is one flat hardened block on ASAP7 with a core
clock (``clk``) of 800 MHz and a register clock (``reg_clk``) of 400 MHz.
The plan is about 50,000 placed standard cells and eight SRAM macros. The
ports, registers and ordering rules are given in the Tegu-BIN interface,
and this document does not repeat them.

1.1 Data flow
-------------

Triangle setup sends one 288-bit primitive per cycle on the primitive link.
``prim_in`` registers the link and decodes frame tokens. ``edge_setup``
computes the three edge values at the corner of the tile box and the
offsets to the other tiles of a window in three pipeline stages.
``cov_walk`` walks the box in windows of 2 x 2 tiles, one window per cycle,
with 12 edge evaluators. Covered tiles pass through ``tile_xbar``, a 4 x 4
crossbar by tile parity with an 8-entry queue for each bank, to the four
``bin_bank`` instances.

A bank holds 1,024 of the 4,096 bins. It reads the bin's count and mode,
increments the count against the threshold and decides the mode. A list
append goes to ``list_writer``, which combines entries into 128-bit lines
and writes them over AXI4. A direct record goes to ``mode_unit``, which
holds the records of a bin whose list has just closed until its tail token
has left, and packs records two to a beat on the direct stream.
``frame_ctrl`` handles frame tokens, the reset clear of the bin memories and
the walk at a frame end. ``reg_file`` is the AXI4-Lite slave on
``reg_clk``, and ``core_status`` keeps the committed configuration, the
status bits and the counters on ``clk``.

Bins are numbered {ty[5:0], tx[5:0]}. The bank is {ty[0], tx[0]} and the
bin within the bank is {ty[5:1], tx[5:1]}. A 64-bit SRAM word holds four
bins that are neighbours in x, so the word address is {ty[5:1], tx[5:3]}
and the field is tx[2:1]. A primitive that spans several windows therefore
updates the same word on successive updates of a bank.

2 Units
=======

The units are listed in data-flow order in the following table with their
estimated size. The estimate is corrected from the first synthesis count in
the last row. The write-combining depth is then set within 4 to 12 lines,
about 500 cells a line, to come nearest the planned size.

========================== ================================================ ========== ========
Unit                       Function                                         Cells      Flops
========================== ================================================ ========== ========
``prim_in``                pin registers, skid buffer, token decode         1,500      600
``edge_setup``             edge values at the box corner, six 18 x 6        6,000      900
                           multipliers, lane offsets, three stages
``cov_walk``               one 2 x 2 window a cycle, 12 edge evaluators     7,000      700
                           (42-bit adds), early row end
``tile_xbar``              4 x 4 crossbar, 8-entry queue for each bank      5,000      1,500
``bin_bank`` (4)           bank pipeline, forward, count, mode, tail,       4 x 3,500  4 x 650
                           chunk allocation
``list_writer``            write-combining buffer (8 lines), write queue,   8,000      2,200
                           AXI4 write port
``mode_unit``              pending table (8 bins), hold buffer              9,000      4,500
                           (96 records), direct-stream packing
``frame_ctrl``             frame state, reset clear, frame-end walk         1,000      100
``reg_file``               AXI4-Lite slave, staged registers, interrupt     2,500      450
``core_status``            committed configuration, frame shadow, status,   1,000      250
                           counters
Repair and clock buffers   about 4,200 hold buffers on the SRAM inputs,     9,000
                           setup, port and clock buffers
Total (estimate)                                                            about      about
                                                                            64,000     13,800
First synthesis count      scan netlist before placement                    to be      to be
                                                                            measured   measured
========================== ================================================ ========== ========

The mode unit is larger than in the plan's estimate of 4,500 cells and
2,000 flops, because the hold buffer grew from 32 to 96 records (section
6.2). A held record keeps its 32-bit
payload and the index of its pending bin, about 36 bits. The hold-buffer
estimate rests on flops, and it is the first place to look if the first
count is high.

Each SRAM input needs about five hold buffers at the fast corner, because
the macro's hold requirement exceeds the clock skew budget. That gives
about 1,060 buffers for each bank, placed in the bank's channel and gaps
(section 9.2).

3 Bank pipeline
===============

3.1 Memories
------------

Each bank has one ``fakeram_256x64`` for the bin fields and one
``fakeram_256x128`` for the list tails, both single-port with a registered
read and no write mask. Every update is therefore a read-modify-write of a
whole word, and both macros of a bank are read and written at the same
edges. The bin field layout is given in the following table.

====== ========= ==================================================
Bits   Field     Meaning
====== ========= ==================================================
12:0   count     entries appended to the list in this frame
14:13  mode      0 list, 1 direct, 2 disabled, 3 unused
15     parity    even parity over bits 15:0
====== ========= ==================================================

A cleared word is all zeros, which is a valid list bin with a count of 0.
The tail field of a bin is 32 bits and holds the byte address of the next
entry. It is read only when the count is above zero.

3.2 Cycles
----------

SRAM edges alternate between read and write, so a bank takes one update
every two cycles. Banks 0 and 1 read on even cycles and banks 2 and 3 on
odd cycles, counted from the end of the reset clear, so that the list
writer and the mode unit receive at most two results a cycle. The cycles
of update n are given in the following table, with edges counted from its
read.

====== ===================== ==============================================================
Edge   SRAM                  Update n
====== ===================== ==============================================================
e0     read word of n        address from the head of the bank queue
e0-e1                        forward, field select, parity check, increment, threshold
                             compare, mode decision, new tail, merge
e1     write word of n-1     result of n registered, events and outputs issued
e2     read word of n+1
e3     write word of n       result of n stored
====== ===================== ==============================================================

Update n+1 reads its word at e2, before n writes it at e3. When n+1
addresses the same word as n, it takes the registered result of n in place
of the SRAM output. That is the only forward. It compares word addresses,
not bins, because the merge writes all four fields. Update n+2 reads at e4,
after n has been written at e3, so it needs no forward.

The SRAM output is valid only in the cycle after the read, and the kit's
model drives it unknown when ``ce_in`` is low. A bank therefore issues a
read only when the list writer's input, the pending table, the hold buffer
and the direct output queue are sure to have room for its result, counting
the results already in flight. A stall holds the bank queue, never an
update between its read and its result. An update lands at most five
cycles after it reaches the head of its bank queue: one cycle waiting for
a read edge, three to its write, and one spare for a register after the
SRAM output if timing needs it.

4 Lists and modes
=================

4.1 Tile update
---------------

A tile update first checks the bin's parity and mode. A bad parity or the
unused mode code disables the bin, as in the Tegu-BIN interface, section
5.5. A disabled bin drops the update. With a threshold of 0, or in direct
mode, the update becomes a direct record. Otherwise it is appended to the
list.

An append writes the entry {tag, id} at the bin's tail, or at
LIST_BASE + 64 b when the count is 0, and increments the count. When the
count reaches THRESHOLD, the list closes and the bin becomes direct. The
count then stays at THRESHOLD. When the entry is the 15th of its chunk and
the list does not close, the bank takes chunk j of its own slice, writes
its address into the link word of the same line, and sets the tail to the
new chunk. When the slice is used up (j equal to SLICE_CHUNKS), the append
closes the list instead and sets POOL_EXHAUSTED. Each bank has its own
chunk counter, so no allocation crosses banks, and the counters are
cleared by every frame start.

A close sends the append to the list writer with a close flag and opens an
entry in the mode unit's pending table for the bin. CROSSINGS counts the
close in the cycle that the bank applies it.

4.2 Counters
------------

TILE_UPDATES counts every update that a bank applies, including those that
a disabled bin drops. The counters therefore satisfy the following
identity, which the testbench checks at every frame end::

    TILE_UPDATES = LIST_APPENDS + DIRECT_RECORDS + DISABLED_DROPS

LINE_WRITES counts AW handshakes. DIRECT_RECORDS and TAIL_TOKENS count
records as they leave on the direct stream.

5 List writer
=============

5.1 Write-combining buffer
--------------------------

The buffer holds 8 open lines of 128 bits, each with its bin, its line
address and its byte strobes. It looks up two appends a cycle against the
8 tags. A bin has at most one open line, because its entries go to
consecutive addresses. A miss opens a new line in a free slot, or queues
the oldest open line (the one opened first) and takes its slot. A line is
queued for writing when one of the following happens:

* its last word is written (four entries, or three entries and the link),
* it is the oldest line and a slot is needed,
* its bin closes (the close line),
* the frame ends.

Every earlier line of a closing bin was therefore queued before its close
line. A line that leaves before it is full is written with only the bytes
it holds, and a later append to the same address opens the line again.

5.2 Write queue and AXI4 port
-----------------------------

Queued lines leave in queue order and are numbered with an 8-bit write
sequence number. The write queue holds at least 4 lines, and the list
writer takes an append only when the queue has room for the lines that
the append will queue.

The port presents one write at a time. AW and W of a write are presented
in the same cycle and each is held until it is accepted, and the next
write is presented only after both handshakes. At most 48 writes are
outstanding, which covers one write a cycle at a 32-cycle response
latency with margin. Because AW and W always travel together, the L2 never
holds an AW without its W, or a W without its AW. A core reset alone lets
the port finish the write it presents and accept every outstanding
response, so one W follows each AW across the reset, and no response is
left over to release a later tail token. The port's response counter
compares sequence numbers modulo 256. The distance between any waiting
sequence number and the counter is below 64, so the comparison is never
ambiguous.

6 Mode unit
===========

6.1 Ordering rules
------------------

The mode unit keeps the following rules for every bin.

* The tail token of a bin leaves only after the write response of its
  close line. Because write responses return in order, that response
  follows the responses of every earlier line of the bin.
* No direct record of a bin leaves before its tail token, or before an
  older held record of the same bin.
* Records of other bins may pass.

A close enters the pending table with the sequence number of its close
line. A direct record of a pending bin goes to the hold buffer, and any
other direct record goes to the output queue. The tail token is released
in the cycle after the response count has passed the sequence number.
Held records of a bin then leave oldest first, after the token. The bin
leaves the pending table only when its token and all its held records
have left, so a later record of the bin cannot overtake a held one.

6.2 Sizes
---------

The pending table holds 8 bins and the hold buffer 96 records. The hold
buffer is sized for four bins that cross together, one in each bank. Each
of them can receive one record every two cycles, which is two records a
cycle in all. From a close to the release of its tail token takes about
48 cycles at a 32-cycle write-response latency: about 12 cycles through the
bank output, the line buffer, the write queue and the port, 32 cycles to
the response, and about 4 cycles to see the response and send the token.
Two records a cycle over 48 cycles is 96 records. The pending table allows
twice as many bins as can cross together, because a released bin stays in
the table while its held records drain. Only a bank whose result could
need a full table or buffer stalls.

6.3 Direct stream
-----------------

The output queue holds 16 records. Each beat takes the two oldest records,
the older in slot 0. Tail tokens and held records enter the queue at up to
two a cycle, after the bank results of the same cycle, whose room was
reserved when the banks read. Frame markers
enter the queue as described in section 7.

7 Frame control
===============

``prim_in`` accepts a transfer only while ``frame_ctrl`` enables it, which
is after the reset clear and while no token is being handled. A frame start
on a closed frame waits at the link until ARMED is set. It then copies the
committed configuration into the frame shadow, clears ARMED, clears the
four chunk counters, opens the frame and sends the frame-start marker.
Tokens that the Tegu-BIN interface, section 3.3, drops are dropped by
``prim_in`` and counted.

A frame end waits until every tile of the frame has left the front end and
the bank queues and has been applied. The list writer then queues every
open line, and the frame waits for every write response. The banks walk
their 256 words in step, reading and clearing one word every two cycles.
Each list bin with a count above zero gets a tail token, and each bin found
with a bad parity or the unused mode is disabled without a token. The walk
pauses while the output queue is full, because the direct stream carries
two tokens a cycle. The frame-end marker follows the last token, and the
frame closes.

After a core reset, the eight SRAMs are cleared together by a write-only
walk of 256 cycles that reads nothing and sends nothing (section 8.3).

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

``clk`` has a period of 1250 ps and ``reg_clk`` of 2500 ps. ``reg_clk`` is
divided from the same source at the SoC, and each of its rising edges falls
on a rising edge of ``clk``. The two clocks are related in the constraints,
and every path between them is timed as synchronous with 1250 ps in either
direction. The two clock trees are built to the same mean insertion delay
within 20 ps, so no synchronizer is needed. Both clocks enter on the south
edge.

8.2 Commands from reg_clk to clk
--------------------------------

Values in the core domain (status, counters, ERROR_ADDR, PARITY_BIN, the
committed configuration, ARMED, CLEARING) are read by ``reg_file`` directly
as synchronous values.

A command from ``reg_file`` to ``core_status`` (commit, status clear with
its 5-bit mask, counter clear, error inject with its 4-bit mask) is sent as
a toggle of a ``reg_clk`` flop, with its mask held beside it.
``core_status`` keeps a copy of each toggle from the last ``clk`` cycle and
acts in the one cycle in which they differ. A level or a pulse would be
seen in two ``clk`` cycles, because one ``reg_clk`` cycle spans two of
them, and a clear acting in both cycles could erase an event that arrived
in the second. A sticky bit is set when an event and a clear fall in the
same cycle, so the event is never lost.

The commit copies the staged registers at the first ``clk`` edge after the
toggle changes. The next staged write can change them at the next
``reg_clk`` edge at the earliest, two ``clk`` cycles later, so a staged
write after a commit never reaches the committed configuration.

A register reset clears the toggles. ``core_status`` loads its copies while
the retimed register reset is asserted, so the change is never acted on.
A core reset loads the copies from the toggles instead of clearing them,
so no reset causes a command.

8.3 Resets
----------

The three resets, their minimum lengths and what they clear are given in
the Tegu-BIN interface, section 7. Each is retimed by two flops of a
``reset_sync`` instance and is active high inside the block (``reset``,
``reg_reset`` and ``port_reset``). Every flop that holds control state is
reset, and wide data registers covered by a valid bit are not. Every clock
gate is enabled while its reset is asserted, so that the flops behind it
see the reset. ``m_axi_aresetn`` resets the port and the core.

After a core reset, ``frame_ctrl`` writes zeros into address 0 to 255 of
all eight SRAMs, one address a cycle. CLEARING is set until the walk is
done and the port has no write outstanding. The port keeps running through
the core reset as described in section 5.2.

8.4 Modes
---------

The modes are given in the following table.

====== ================================ =========================================
Mode   Clocks                           Use
====== ================================ =========================================
func   ``clk`` 800 MHz, ``reg_clk``     normal operation, ``scan_en`` 0
       400 MHz
shift  both 100 MHz                     scan shift, ``scan_en`` 1
====== ================================ =========================================

Every flop is a scan flop, and every clock gate is an ICG cell whose test
enable is ``scan_en``. There are 16 chains of at most 1,000 flops: chains 0
to 14 on ``clk`` and chain 15 on ``reg_clk``. No chain mixes clocks.

9 Floorplan
===========

9.1 Outline
-----------

Starting utilization is counted as the standard-cell area of the scan
netlist plus the macro area, over the core area. The plan's estimate of
about 58,000 cells, with 10,400 scan flops at 0.36 um2 (SDFHx1) and the
rest at about 0.08 um2, is about 7,600 um2 of standard cells. The eight
macros cover 8,427 um2, as the following table shows.

================== ====== =============== ==========
Macro              Count  Size (um)       Area (um2)
================== ====== =============== ==========
fakeram_256x64     4      16.72 x 42.0    2,809
fakeram_256x128    4      16.72 x 84.0    5,618
Total              8                      8,427
================== ====== =============== ==========

At 52% the block needs (7,600 + 8,427) / 0.52, about 30,800 um2. At about
1.2:1 that is an outline of about 193 x 161 um. The core is the outline
less a margin of 1 um on every side, 191 x 159 um (30,370 um2), which puts
the plan's estimate at about 53%. The macros cover 28% of the core.

The corrected estimate of section 2 (64,000 cells, 13,800 flops) is about
9,000 um2 of standard cells, which is about 57% in this outline. The
outline is confirmed from the first synthesis count. If the count is high,
the write-combining depth is lowered first (about 500 cells a line), and
the outline grows only if that is not enough. The outline is fixed at RTL
freeze.

9.2 Bank tiles
--------------

A bank tile is its two macros facing each other across a 14 um logic
channel, 47.4 um wide in all. The macros have their pins on one long side
on M4, and they face the channel, so each is placed R0 or MY. The macros
obstruct M1 to M4 only, so M5 to M7 route over them.

Two columns of two tiles stand in the east half of the core, one tile
flush with the north edge and one with the south edge. The north tiles
have the 256x64 macro on the west side and the south tiles have it on the
east side. No two tall macros then stand one above the other, and each
side of a column has a gap of 159 - 84 - 42 = 33 um between its macros.
The bank logic and the hold buffers of the SRAM inputs are placed in the
channel and the gaps.

9.3 Regions
-----------

The regions from west to east are given in the following table, in core
coordinates.

=========== ==============================================================
x (um)      Contents
=========== ==============================================================
0 to 36     ``prim_in`` at the west pins, ``edge_setup``, ``cov_walk``
36 to 80    ``list_writer`` in the north under the AXI4 pins, ``tile_xbar``
            and the mode unit's hold buffer in the middle, ``reg_file``
            and ``core_status`` in the south
80 to 128   bank column A: bank 0 north, bank 2 south
128 to 176  bank column B: bank 1 north, bank 3 south
176 to 191  mode unit output queue and direct-stream registers at the east
            pins
=========== ==============================================================

9.4 Pins
--------

Pins are placed by script from the port list of the Tegu-BIN interface.
The pin count of each edge is given in the following table.

====== ============================================================ ======
Edge   Ports                                                        Pins
====== ============================================================ ======
west   ``prim_*``                                                   290
east   ``direct_*``                                                 98
north  ``m_axi_*`` and ``m_axi_aresetn``                            215
south  clocks, ``rst_n``, ``reg_rst_n``, ``s_axil_*``, ``irq``,     150
       ``scan_*``
====== ============================================================ ======

West and east pins are placed on M4 and M6, north and south pins on M5 and
M7. Every input goes to a flop and every output comes from a flop within
30 um of its pin.

9.5 Reserved tracks
-------------------

Every fourth M7 track is reserved for the chip's routes over the block.
The reserved tracks are those whose index from the M7 track origin is a
multiple of four, which is one track every 256 nm at the kit's 64 nm M7
pitch. No signal, pin or supply shape of the block is placed on them.

10 Power
========

Signals use M1 to M7, and M8 and M9 carry power only. The grid has rails
on M1 and M2, straps on M5 and M6, and straps on M8 and M9. The M9 straps
are the block's power pins. The macros connect through their M4 pins to
the M5 straps over them. The via stacks from M6 to M8 land their M7 shapes
only on free M7 tracks.

The static drop limit is 2% of the supply on each rail, which is this
block's share, at the slow corner (0.63 V, so 12.6 mV). The power that the
grid is checked with is given in the following table.

=================================== ==========
Load                                mW
=================================== ==========
fakeram_256x64, 4 at 5 mW           20
fakeram_256x128, 4 at 8 mW          32
logic and clock, sustained workload about 50
Total                               about 100
=================================== ==========

About 100 mW over the core of about 0.0304 mm2 is about 3.3 W/mm2, or
about 5.2 A/mm2 at 0.63 V (about 160 mA in all). The macros draw about half
of the power through their M4 pins, so the M5 straps over the bank tiles
carry the largest currents.

11 Manufacturability rules
==========================

The rules are made by script from the installed kit and only tighten it.

* Clock trunks, from the root to the last buffer level, route on M5 and M6
  only. M1 to M4 are used only for pin-access vias.
* Pin-dense cells get one site of padding on each side. They are the
  complex AOI and OAI cells with six or more pins, the full and half
  adders and the 4:1 muxes, listed from the kit's LEF.
* Every fourth M7 track is reserved (section 9.5).

A check reads the routed block and reports trunk wire below M5, padding
overlaps and any wire on a reserved track, supply wires included. It is
seen to fail once on a layout that breaks each rule.

12 Timing budget
================

12.1 Core paths
---------------

The bank loop is the critical one-cycle path. Its budget at the slow corner
is given in the following table.

=================================================================== =====
Step                                                                ps
=================================================================== =====
SRAM clock to output, 218 ps with a 10% derate for a typical-only   240
view
wire into the channel, forward mux, field select                    85
13-bit increment and threshold compare                              150
mode decision, merge, setup                                         95
uncertainty 40, skew 20, 5% derate on the data path                 90
Total, of 1,250                                                     660
=================================================================== =====

The SRAM figure rests on a typical-only model, so the loop budget is an
estimate. The budgets of the other long paths are given in the following
table.

========================================================= ===========
Path                                                      Budget (ps)
========================================================= ===========
bank loop                                                 660
tail path (32-bit add, chunk-end test, allocation mux)    650
edge evaluators, with the padding of their adders         700
write-combining lookup, 8 tags against 2 requests         800
========================================================= ===========

12.2 Ports
----------

The port budgets are the outside delay in both directions, counted from the
mean clock arrival. They are given in the following table.

=============================================== ==================
Ports                                           Budget (ps)
=============================================== ==================
``prim_*``                                      560
``direct_*``                                    500
``m_axi_*``, ``m_axi_aresetn``                  690
``s_axil_*``, ``irq``, ``reg_rst_n``            1,250
``rst_n``, ``scan_*`` in func                   625
every port in shift                             4,000
=============================================== ==================

12.3 Clock
----------

Insertion delay is at most 350 ps at every sink, flops and macros alike,
with about 280 ps planned. The trunks run on M5 and M6 from the south
pins. The ``clk`` and ``reg_clk`` trees are matched to the same mean
insertion delay within 20 ps. Uncertainty is 40 ps for setup and 8 ps for
hold, with 5% OCV.

The measured figures are entered in the following table when they exist.

========================================= ============ ==================
Figure                                    Budget       Measured
========================================= ============ ==================
bank loop at the slow corner              660 ps       to be measured
insertion delay, ``clk``                  350 ps       to be measured
insertion delay, ``reg_clk``              350 ps       to be measured
mean insertion difference                 20 ps        to be measured
========================================= ============ ==================

13 Throughput
=============

13.1 Bounds
-----------

Each bank takes one update every two cycles, so the block applies two tile
updates a cycle when the updates are spread evenly over the four banks. The
walker covers one window a cycle, which holds at most one tile of each
bank. It spends a cycle on each window it evaluates, sends only windows
with a covered tile, and ends a row after a window that one edge with
A at most 0 rejects by itself.

In list mode the AXI4 port writes one line a cycle, so list-mode throughput
is min(2, appends per line write) updates a cycle. A large triangle whose
bins are all below the threshold touches each bin once, combines nothing
and runs at one update a cycle, whatever the write-combining depth. Direct
mode carries two records a beat and is not bounded this way. Tail tokens
and frame markers take direct-stream slots, so frame ends are kept out of
the measured window and crossings inside it are counted.

13.2 Sustained workload
-----------------------

The sustained workload is defined as follows, and the testbench and the
reference model implement the same definition.

* Configuration: THRESHOLD = 64, SLICE_CHUNKS large enough that no slice
  is used up, write responses 32 cycles after each write, and AWREADY,
  WREADY and ``direct_ready`` always high.
* One frame of 6,000 primitives.
* Triangle i lies in the 2 x 2-tile square with corner
  (cx, cy) = ((i div 4) mod 15, (i div 60) mod 15), with three vertices at
  uniform random points of the square in 1/16 pixel, wound so that the
  edge functions are positive inside. Its tile box is the square.
* The steady window runs from the acceptance of primitive 1,000 to that of
  primitive 5,000, and is measured by the TILE_UPDATES, LIST_APPENDS and
  LINE_WRITES counters. Frame ends are outside the window.
* The figures are ``updates_per_kcycle`` (tile updates per 1,000 core
  cycles in the window), ``appends_per_write`` and ``crossings_in_window``.
  The goal is at least 1,990 updates per 1,000 cycles.

The reference model draws each vertex offset from the corner uniformly in
0 to 1023 units on each axis, and gives primitive i the id i.

13.3 Further cases
------------------

Two further cases check the bounds of section 13.1. In the unbalanced mesh
case, THRESHOLD is 0 and the primitives are 64-pixel quads on even tiles
over 16 x 16 tiles in row order, each quad split by its diagonal from the
north-west corner into two triangles. One quad loads the banks 2, 1, 1, 2,
so the rate is 1.5 updates a cycle. The window runs from primitive 1,000
to primitive 3,000 of 4,000. In the large-triangle case, THRESHOLD is 64
and 48 triangles cover the north-west and south-east halves of a
16 x 16-tile square in turn, each with the whole square as its tile box. Every append is then a write of its own, and
the window runs from primitive 8 to primitive 40.

13.4 Predicted and measured figures
-----------------------------------

The reference model's predictions for the planned sizes are given in the
following table (``python3 model/reference.py workload --seed N`` and the
``mesh`` and ``large`` commands).

========================== ================ ============== ============ ==============
Case                       updates_per      appends_per    crossings    Testbench
                           kcycle           write          in window
========================== ================ ============== ============ ==============
workload, seed 1           1,932            2.50           110          to be measured
workload, seeds 1 to 10    1,910 to 1,938   2.49 to 2.50   109 to 115
unbalanced mesh            1,500            -              0            to be measured
large triangle             1,003            1.00           0            to be measured
========================== ================ ============== ============ ==============

The model predicts that the sustained workload stays about 3% below the
goal of 1,990. The loss is in the banks, which lie idle for about 4% of
their read slots in the window. A triangle covers each tile of its square
with a probability of about 0.73, so the four banks receive unequal
numbers of updates over short stretches. The walker stalls a whole window
while any of its queues is full, and a bank whose queue has run empty in
the meantime loses its slots. With bank queues of 8 entries this alone
costs about 3%. Bank queues of 16 entries raise the prediction by about
30, and of 32 entries with a pending table of 16 bins and a write queue of
8 lines to about 1,980. The write-combining depth does not matter here
(2.3 appends a write at 4 lines, 2.5 at 8 or 12).

14 Verification
===============

The reference model (``model/reference.py``) is written from this
specification and the Tegu-BIN interface. Its functional part gives, for a
configuration and a primitive stream with its tokens, each bin's
primitives in the order the rasterizer must see them, which of them come
through the list and which direct, the chunk and tail addresses, the
counters and the status bits. Its cycle part predicts the figures of
section 13. ``python3 model/reference.py selftest`` checks it against
hand-computed cases and exits with 1 on a wrong answer.

Two Murphi models are checked before the bank and mode RTL, and ``make
model`` runs them. ``model/list_protocol.m`` covers the close,
write-response and tail-token messages for two bins in two banks.
``model/bank_pipeline.m`` covers the bank pipeline cycle by cycle with its
one forward. What they leave out is stated in each model.

The self-checking testbench is written from this specification apart from
the RTL. It models the AXI4 memory and the rasterizer. The rasterizer
model reads a bin's list from memory when its tail token arrives, so a
token that overtakes a write is caught. The runs are given in the
following table.

============== ===================================================================
Run            Content
============== ===================================================================
workload       sustained workload, figures of section 13, activity for power
crossings      near-simultaneous crossings in several banks, one-bin ordering
thresholds     thresholds 0, 1, 2, 6 and 15, and lines left partly full
chunks         chunk links, pool exhaustion at the 15th entry, address wrap
tokens         misordered frame tokens, frame start waiting for ARMED
backpressure   long ``direct_ready`` and AWREADY/WREADY stalls, random latency
errors         SLVERR and DECERR responses, ERROR_INJECT, disabled bins
registers      register map, commit and arm, status clear, counter clear
reset_core     core reset in each cycle of an AXI4 write and in mid-frame
reset_reg      register reset in each cycle of a command crossing
reset_all      all resets together from a random state, at minimum length
random         random primitives, tokens and stalls against the model
============== ===================================================================

Sign-off runs the testbench on RTL and netlists, coverage and mutants, and
the flow checks. The project's own scripts add a scan shift simulation
through every chain, a short four-state Icarus run in which no control
output is unknown after reset, the manufacturability rule check and a
gate-level simulation from random and all-ones SRAM contents.

15 Settled behaviour
====================

The following points are left open by the plan and are settled here,
consistent with the Tegu-BIN interface.

* The mode codes are 0 list, 1 direct, 2 disabled and 3 unused, and the
  bin field is count, mode and even parity (section 3.1).
* TILE_UPDATES includes updates dropped for a disabled bin (section 4.2).
* A bin keeps its count at THRESHOLD after its list closes. With a
  threshold of 0 the count stays 0, so no bin gets a tail token.
* ERROR_INJECT bit k applies to the next update that bank k applies,
  whatever its outcome. A bit set while no frame is open waits for the
  next frame.
* When two banks find bad bins in the same cycle, the lower bank is taken
  as first for PARITY_BIN. The frame-end walk goes word by word with the
  banks in step and the four fields of a word in order.
* The walker spends one cycle on each window it evaluates, and one cycle
  on a primitive whose box is empty.
* The oldest line of the write-combining buffer is the one opened first.
* Banks 0 and 1 read on even cycles and banks 2 and 3 on odd cycles.
* A tail token leaves at the earliest in the cycle after the write
  response of its close line.
* The frame-end walk takes one word every two cycles in each bank, and
  pauses while the output queue is full.
* The write queue holds at least 4 lines and the output queue 16 records.
