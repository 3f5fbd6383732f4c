.. ---------------------------------------------------------------------------
.. interface.rst    Tegu-BIN ports, registers and ordering rules
.. ---------------------------------------------------------------------------

=========================
Tegu-BIN interface
=========================

1 Overview
==========

Tegu-BIN (``tegu_bin``) sorts the primitives of one geometry pipe into
screen bins of 32 x 32 pixels. It takes one primitive per cycle from
triangle setup, finds the tiles that the primitive covers, and for each
covered tile either appends the primitive to the bin's list in memory over
AXI4, or sends it to the rasterizer on the direct stream. This document
gives everything that is seen at the ports and registers. Internal sizes
and the pipeline are in the Tegu-BIN specification.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table. Every input goes to a flop
and every output comes from a flop, apart from the clocks, ``scan_en``
and the constant AXI4 fields.

============== ===== ===== ========= ====== ==========================================
Port           Dir   Width Clock     Edge   Function
============== ===== ===== ========= ====== ==========================================
clk            in    1               south  core clock, 800 MHz
reg_clk        in    1               south  register clock, 400 MHz
rst_n          in    1     clk       south  core reset, active low
reg_rst_n      in    1     reg_clk   south  register reset, active low
m_axi_aresetn  in    1     clk       north  AXI4 port reset, active low
prim_valid     in    1     clk       west   primitive link valid
prim_ready     out   1     clk       west   primitive link ready
prim_data      in    288   clk       west   primitive word (section 3)
direct_valid   out   1     clk       east   direct stream valid
direct_ready   in    1     clk       east   direct stream ready
direct_data    out   96    clk       east   two direct records (section 4)
m_axi_awvalid  out   1     clk       north  write address valid
m_axi_awready  in    1     clk       north  write address ready
m_axi_awid     out   4     clk       north  constant 0
m_axi_awaddr   out   40    clk       north  line address, 16-byte aligned
m_axi_awlen    out   8     clk       north  constant 0 (one beat)
m_axi_awsize   out   3     clk       north  constant 3'b100 (16 bytes)
m_axi_awburst  out   2     clk       north  constant 2'b01 (INCR)
m_axi_wvalid   out   1     clk       north  write data valid
m_axi_wready   in    1     clk       north  write data ready
m_axi_wdata    out   128   clk       north  line data
m_axi_wstrb    out   16    clk       north  byte strobes
m_axi_wlast    out   1     clk       north  constant 1
m_axi_bvalid   in    1     clk       north  write response valid
m_axi_bready   out   1     clk       north  write response ready
m_axi_bid      in    4     clk       north  not read
m_axi_bresp    in    2     clk       north  write response
s_axil_awvalid in    1     reg_clk   south  register write address valid
s_axil_awready out   1     reg_clk   south  register write address ready
s_axil_awaddr  in    12    reg_clk   south  register write address
s_axil_awprot  in    3     reg_clk   south  not read
s_axil_wvalid  in    1     reg_clk   south  register write data valid
s_axil_wready  out   1     reg_clk   south  register write data ready
s_axil_wdata   in    32    reg_clk   south  register write data
s_axil_wstrb   in    4     reg_clk   south  register write strobes
s_axil_bvalid  out   1     reg_clk   south  register write response valid
s_axil_bready  in    1     reg_clk   south  register write response ready
s_axil_bresp   out   2     reg_clk   south  register write response
s_axil_arvalid in    1     reg_clk   south  register read address valid
s_axil_arready out   1     reg_clk   south  register read address ready
s_axil_araddr  in    12    reg_clk   south  register read address
s_axil_arprot  in    3     reg_clk   south  not read
s_axil_rvalid  out   1     reg_clk   south  register read data valid
s_axil_rready  in    1     reg_clk   south  register read data ready
s_axil_rdata   out   32    reg_clk   south  register read data
s_axil_rresp   out   2     reg_clk   south  register read response
irq            out   1     reg_clk   south  interrupt, active high, level
scan_en        in    1     both      south  scan shift enable
scan_in        in    20    both      south  scan chain inputs
scan_out       out   20    both      south  scan chain outputs
============== ===== ===== ========= ====== ==========================================

Scan chains 0 to 18 are clocked by ``clk`` and chain 19 by ``reg_clk``.
In the RTL ``scan_out`` is tied low and ``scan_in`` is not read. The chains
are stitched after placement, and ``scan_en`` must be 0 in functional mode.

2.2 Clocks
----------

``clk`` has a period of 1250 ps. ``reg_clk`` has a period of 2500 ps and
is divided from the same source at the SoC, with every rising edge of
``reg_clk`` on a rising edge of ``clk``. Paths between the two clocks are
synchronous, and either direction has 1250 ps. In scan shift both clocks
run at 100 MHz.

2.3 Handshakes
--------------

Every valid/ready link transfers on a rising edge of its clock at which
both valid and ready are high. A sender holds valid and its data steady
until the transfer. The block never makes its own valid depend on the
ready that it receives. ``prim_ready`` and ``direct_valid`` come straight
from flops.

3 Primitive link
================

3.1 Primitive word
------------------

A transfer on the primitive link carries one word, laid out as in the
following table. Coordinates are in 1/16 pixel. All edge coefficients are
two's complement.

========= ====== ==========================================================
Bits      Field  Meaning
========= ====== ==========================================================
287:286   kind   0 primitive, 1 frame start, 2 frame end, 3 reserved
285:262   id     primitive ID
261:254   tag    state tag
253:248   x_min  tile box, first tile column
247:242   y_min  tile box, first tile row
241:236   x_max  tile box, last tile column (inclusive)
235:230   y_max  tile box, last tile row (inclusive)
229:212   A0     edge 0, x coefficient (18 bits)
211:194   B0     edge 0, y coefficient (18 bits)
193:154   C0     edge 0, constant (40 bits)
153:136   A1     edge 1, x coefficient
135:118   B1     edge 1, y coefficient
117:78    C1     edge 1, constant
77:60     A2     edge 2, x coefficient
59:42     B2     edge 2, y coefficient
41:2      C2     edge 2, constant
1:0       -      reserved, written 0, not read
========= ====== ==========================================================

Frame tokens (kind 1 and 2) use only the ``id`` field, which is copied
into their frame marker. The other fields of a token are not read.

3.2 Coverage
------------

A tile is 512 units (32 pixels) square, and tile (tx, ty) spans x from
512 tx to 512 tx + 512 and y from 512 ty to 512 ty + 512. For each edge i
the test point of the tile is its corner where the edge function is
largest::

    xc = 512 tx + (A_i > 0 ? 512 : 0)
    yc = 512 ty + (B_i > 0 ? 512 : 0)
    E_i = A_i xc + B_i yc + C_i

Tile (tx, ty) is covered by a primitive when x_min <= tx <= x_max,
y_min <= ty <= y_max, and E_i > 0 for all three edges. The arithmetic is
exact (42 bits are enough). A box with x_min > x_max or y_min > y_max
covers nothing. Each covered tile gives one tile update to bin
b = 64 ty + tx. A primitive updates each bin at most once.

The bin's bank is 2 (ty mod 2) + (tx mod 2), so bank 0 holds even columns
of even rows and bank 3 odd columns of odd rows.

3.3 Frames
----------

The block bins primitives only inside a frame. The outcome of each kind of
transfer is given in the following table. An accepted and dropped transfer
is counted in DROPPED_TOKENS and sets TOKEN_ERROR.

============= ============================ =====================================================
Kind          Frame closed                 Frame open
============= ============================ =====================================================
primitive     accepted and dropped         binned
frame start   waits for ARMED, then opens  accepted and dropped
frame end     accepted and dropped         closes the frame (section 5.4)
reserved (3)  accepted and dropped         accepted and dropped
============= ============================ =====================================================

A frame start on a closed frame is taken into the input register and held
there, with ``prim_ready`` low, until a configuration is armed (section
6.3). No later transfer is taken while it waits. It then copies the committed
configuration into the frame shadow, clears ARMED, resets the four pool
slices, opens the frame and sends a frame-start marker. Every later
update of the frame uses the frame shadow.

After a frame end is accepted, ``prim_ready`` stays low until its
frame-end marker has been sent.

4 Direct stream
===============

4.1 Beat and records
--------------------

A beat carries two 48-bit records, slot 0 in ``direct_data[47:0]`` and
slot 1 in ``direct_data[95:48]``. Slot 0 goes first in stream order. A
beat always has a record in slot 0, and slot 1 is empty when the beat
carries one record. The record layout is shown in the following table.

======= ========= =========================================================
Bits    Field     Meaning
======= ========= =========================================================
47:46   -         0
45:44   kind      0 empty, 1 primitive, 2 tail token, 3 frame marker
43:32   bin       bin number 64 ty + tx, 0 for a frame marker and not
                  defined for an empty record
31:0    payload   see below
======= ========= =========================================================

The payload of each record kind is given in the following table.

============= ===============================================================
Kind          Payload
============= ===============================================================
empty         0
primitive     the list entry {tag, id}, bits 31:24 tag and 23:0 id
tail token    the bin's tail address, bits 31:0 of the byte address
frame marker  bit 31 is 0 for a frame start and 1 for a frame end,
              bits 30:24 are 0 and bits 23:0 are the token's id
============= ===============================================================

4.2 Order
---------

The rasterizer can rely on the following order rules. Records of different
bins are in no particular order beyond these.

* A frame-start marker precedes every record of its frame, and the
  frame-end marker follows every record of its frame.
* The direct records of one bin are in primitive order.
* If a bin's list was closed in the frame (section 5.2), its tail token
  precedes every direct record of that bin.
* A tail token is first presented only after every write of that bin's
  list has had its write response.

5 Lists in memory
=================

5.1 Bin modes
-------------

Each bin has a 13-bit count and a mode (list, direct or disabled). At a
frame start every bin is in list mode with a count of 0. THRESHOLD is the
frame's threshold T.

* With T = 0 every tile update is sent as a direct record. No list is
  written and no tail token is sent.
* With T > 0 a tile update of a list bin appends the entry {tag, id} to
  the bin's list and increments the count. The update that makes the count
  equal to T is the last one appended: it closes the list (section 5.2),
  and the bin is in direct mode from then on.
* A tile update of a direct bin is sent as a direct record.
* A tile update of a disabled bin is dropped and counted in
  DISABLED_DROPS (section 5.5).

5.2 List layout
---------------

A list is a chain of 64-byte chunks. Each chunk holds 15 entries of 32
bits at byte offsets 0 to 56, and a link at offset 60 that holds bits 31:0
of the next chunk's address. The first chunk of bin b is at
LIST_BASE + 64 b. Later chunks come from four pool slices, one for each
bank. Chunk j of bank k's slice is at
POOL_BASE + 64 (SLICE_CHUNKS k + j), and a bank hands out j = 0, 1, 2 and
so on within a frame. Within one primitive, a bank's bins take chunks in
the order in which its tiles arrive, ty ascending and then tx ascending.
Addresses are 32-bit and wrap. Every AXI4 address carries ADDR_HI in bits
39:32.

When an append writes the 15th entry of a chunk and does not close the
list, the bank takes the next chunk of its slice and writes its address
into the link. If the slice is used up, that append closes the list
instead, POOL_EXHAUSTED is set, and the bin goes direct as at the
threshold. A list that closes on its 15th entry takes no new chunk.

The tail address of a list is the address after its last entry, or the
first entry of the linked chunk when the link was written. A reader starts
at the first chunk and stops when its address equals the tail, as follows::

    address = LIST_BASE + 64 b
    while address != tail:
        if address mod 64 == 60: address = link at address
        else: read entry at address; address = address + 4

5.3 AXI4 writes
---------------

Entries are written in 128-bit lines, one line per AXI4 write. A write has
AWLEN 0, AWSIZE 16 bytes, AWBURST INCR, AWID 0 and WLAST 1. The entry or
link at byte offset o of the line is in ``m_axi_wdata[8 o + 31 : 8 o]``,
and ``m_axi_wstrb`` marks exactly the bytes written. A line can be written
more than once when it leaves the write-combining buffer before it is
full. The block presents AW and W of one write in the same cycle, holds
each until it is accepted, and presents the next write only after both
handshakes of the current write. At most 40 writes are outstanding.
``m_axi_bready`` is high except around a port reset (section 7.4). Write
responses must return in order.

A write response of SLVERR or DECERR sets WRITE_ERROR. If WRITE_ERROR was
clear, ERROR_ADDR takes the address of that write. The bin's tail token is
still sent, so the rasterizer never waits for a list that will not
complete.

5.4 Frame end
-------------

A frame end waits until every tile update of the frame has been applied,
writes every buffered line, and waits for every write response. The banks
then walk all their bins. Each bin still in list mode with a count above
zero gets a tail token, and every bin is cleared. The frame-end marker
follows the last tail token, FRAME_DONE is set and FRAMES counts.

5.5 Bin errors
--------------

Each bin's count and mode are stored with an even parity bit. When a tile
update or the frame-end walk finds a bin whose parity is wrong, or whose
mode code is unused, the bin is disabled: PARITY_ERROR is set, PARITY_BIN
takes the bin number if PARITY_ERROR was clear, and the update is dropped
and counted in DISABLED_DROPS. A disabled bin drops its later tile updates
and gets no tail token at the frame end, because its count and tail can no
longer be trusted. The frame-end walk clears it like any other bin.
ERROR_INJECT lets software test this path.

6 Registers
===========

6.1 Register access
-------------------

The registers are 32 bits wide on AXI4-Lite at ``reg_clk``. The slave
takes one transaction at a time. A write needs both AW and W, which may
come in either order, and a read needs AR. Address bits 1:0 are not read.
Byte strobes are honoured, except by COMMIT and COUNTER_CLEAR (section
6.2). Every response is OKAY. An unmapped offset reads 0 and ignores
writes.

6.2 Register map
----------------

The registers are listed in the following table. Configuration registers
are staged. A write changes only the staged copy, which is also what a
read returns, and COMMIT makes it the committed configuration that the
next frame start uses.

====== ============== ====== ============ ===============================================
Offset Name           Access Reset        Fields
====== ============== ====== ============ ===============================================
0x000  ID             RO     0x5442_0001  block identifier
0x010  LIST_BASE      RW     0            31:6 first-chunk base, 5:0 read 0
0x014  POOL_BASE      RW     0            31:6 pool base, 5:0 read 0
0x018  SLICE_CHUNKS   RW     0            19:0 chunks in each bank's pool slice
0x01C  THRESHOLD      RW     0            12:0 list threshold T
0x020  ADDR_HI        RW     0            7:0 AXI4 address bits 39:32
0x024  COMMIT         WO     -            any write commits and arms, whatever its
                                          strobes, reads 0
0x040  STATUS         RO/W1C 0            see section 6.4
0x044  IRQ_ENABLE     RW     0            12:8 enable of each sticky bit
0x048  ERROR_ADDR_LO  RO     0            first failing write address, 31:0
0x04C  ERROR_ADDR_HI  RO     0            first failing write address, 39:32 in 7:0
0x050  PARITY_BIN     RO     0            11:0 first bin found with a parity error
0x054  ERROR_INJECT   WO     -            3:0 one bit for each bank, reads 0
0x080  PRIMITIVES     RO     0            primitives taken in an open frame, including
                                          one whose box covers no tile
0x084  TILE_UPDATES   RO     0            tile updates applied by the banks
0x088  LIST_APPENDS   RO     0            entries appended to lists
0x08C  LINE_WRITES    RO     0            AXI4 writes issued, not counting an AW
                                          handshake during a core reset or the clear
                                          after it
0x090  DIRECT_RECORDS RO     0            primitive records sent on the direct stream
0x094  TAIL_TOKENS    RO     0            tail tokens sent
0x098  DROPPED_TOKENS RO     0            transfers accepted and dropped
0x09C  CROSSINGS      RO     0            lists closed at the threshold or by exhaustion
0x0A0  FRAMES         RO     0            frame-end markers sent
0x0A4  DISABLED_DROPS RO     0            tile updates dropped for disabled bins
0x0C0  COUNTER_CLEAR  WO     -            any write clears every counter, whatever its
                                          strobes, reads 0
====== ============== ====== ============ ===============================================

The staged registers, IRQ_ENABLE and the reset values above belong to the
register domain. ERROR_ADDR, PARITY_BIN, the counters, the status bits and
the committed configuration live in the core domain and are read as
synchronous values.

6.3 Commit and arm
------------------

A write to COMMIT copies every staged register into the committed
configuration and sets ARMED. A frame start that finds ARMED set copies
the committed configuration into the frame shadow and clears ARMED. A
frame start that finds ARMED clear waits for a commit. Software must
commit only a list and pool region that the rasterizer has released. The
rasterizer reports the release to software, and the block does not see
it. Two regions used in turn let software commit the next frame's region
while the current frame runs.

When a commit and a frame start fall in the same core cycle, the frame
takes the configuration committed before that cycle, and ARMED stays set
with the new configuration. Staged writes after a commit never change the
committed configuration.

6.4 Status and interrupt
------------------------

STATUS holds three live bits and five sticky bits, as the following table
shows. A sticky bit is cleared by writing 1 to it. An event in the same
core cycle as the clear wins, so the bit stays set.

===== ============== ==================================================
Bit   Name           Meaning
===== ============== ==================================================
0     FRAME_OPEN     a frame is open
1     ARMED          a committed configuration waits for a frame start
2     CLEARING       the reset clear is running (section 7)
8     WRITE_ERROR    a write response was SLVERR or DECERR
9     POOL_EXHAUSTED a list closed because its pool slice was used up
10    TOKEN_ERROR    a transfer was accepted and dropped
11    PARITY_ERROR   a bin was disabled (section 5.5)
12    FRAME_DONE     a frame-end marker was sent
===== ============== ==================================================

``irq`` is high when any sticky bit and its IRQ_ENABLE bit are both set.
It is loaded from them at every ``reg_clk`` edge, so it follows a change
of either at the next ``reg_clk`` edge.

Every counter is 32 bits wide and wraps. COUNTER_CLEAR clears all of
them, and an event in the cycle of the clear is counted after it.

ERROR_INJECT bit k makes the next tile update that bank k writes store the
updated bin with inverted parity. The bit is consumed by that write.

7 Resets
========

7.1 Reset inputs
----------------

All three resets are active low and synchronous to their clock. Each is
retimed by two flops inside the block before it fans out. Their minimum
lengths and effects are given in the following table.

============== ======================= ================================================
Reset          Minimum length          Clears
============== ======================= ================================================
rst_n          4 cycles of clk         the core (section 7.2)
reg_rst_n      4 cycles of reg_clk     the register domain (section 7.3)
m_axi_aresetn  4 cycles of clk         the AXI4 port and the core (section 7.4)
============== ======================= ================================================

Each length covers the two retiming flops and one cycle in which every
flop behind them is reset. Every clock gate is enabled while its reset is
asserted. The resets may be asserted in any combination and at any time.
At power-on all three must be asserted together.

Edges of a reset are counted from edge 0, the first edge of its clock that
samples the reset input low. For the core reset, edge 0 is the first
``clk`` edge that samples ``rst_n`` or ``m_axi_aresetn`` low. The flops
behind the retiming flops are reset from edge 2 on, and a few outputs are
loaded low earlier from the reset input itself. An output that is low
after edge n is loaded low at edge n, so a transfer on it can complete at
edge n but at no later edge of the reset.

7.2 Core reset
--------------

A core reset clears the pipelines, the write-combining buffer, the frame
state, the committed configuration and ARMED, the ERROR_INJECT bits still
waiting, the status bits, ERROR_ADDR, PARITY_BIN and the counters.
``prim_ready`` is low after edge 0, ahead of the retimed reset, so the link
takes no transfer while the logic behind it is in reset. ``direct_valid``
is low after edge 2. A beat that was presented on the direct stream is
withdrawn, and the rasterizer must discard its partial state for this
block.

After ``rst_n`` rises, the block clears all eight bin memories by a
write-only walk of 256 cycles, which reads nothing and sends nothing.
CLEARING is set during the walk. The AXI4 port is not reset by ``rst_n``.
It completes the write that it presents (both AW and W are held until
accepted) and accepts the responses of every write already issued,
discarding them without setting WRITE_ERROR. A line that the port has
taken but not yet presented is discarded with the write-combining buffer.
The clear ends when the walk is done and no write is outstanding.
``prim_ready`` can rise only then.

Register accesses work throughout a core reset. The core-domain registers
read 0 while the core is in reset. A COMMIT or ERROR_INJECT write that
meets a core reset is either applied after the reset or lost with it.

7.3 Register reset
------------------

A register reset returns the staged registers, IRQ_ENABLE and the AXI4-Lite
slave to their reset values, and holds ``irq`` low. The core keeps its
frame state, committed configuration, ARMED, status bits and counters.
``irq``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low after ``reg_clk``
edge 0. The AXI4-Lite ready outputs are low after edge 2 at the latest,
since a ready left high by the start state at power-on holds until the
retimed reset clears it. They stay low for two ``reg_clk`` cycles after
``reg_rst_n`` rises. A register reset never causes a commit, a status
clear or a counter clear. A COMMIT, STATUS or COUNTER_CLEAR write whose
response was sent before ``reg_rst_n`` was sampled low has taken effect.

7.4 AXI4 port reset
-------------------

``m_axi_aresetn`` must be asserted only when the L2 side of the AXI4
interface is reset too. It clears the port and forgets every outstanding
write, and it also resets the core as ``rst_n`` does. ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready`` are low after edge 0, ahead of the
retimed port reset. ``m_axi_bready`` is high again after the second
``clk`` edge that follows the first edge sampling ``m_axi_aresetn`` high.
No write is outstanding then, so the late rise is harmless. Because
``rst_n`` alone and ``reg_rst_n`` alone never clear the port, the L2
always receives exactly one W for each AW, and each write response it
sends is accepted.

8 Meeting points
================

The outcome wherever two requests meet on one address or resource is
given in the following table.

========================================== ===================================================
Case                                       Outcome
========================================== ===================================================
two updates of one bin memory word         both applied in arrival order, the later sees the
                                           earlier's result
two updates of one bin                     applied in primitive order
a close and a direct record of one bin     the tail token goes first, after the close line's
                                           write response
held records of two bins                   each bin in its own order, the bins in any order
write-combining line full and evicted      written once, with all its entries
register write racing a frame start        the frame uses the configuration committed before
                                           the frame start
commit and frame start in one core cycle   frame takes the older configuration, ARMED stays
                                           set
status clear and a new event               the event wins, the bit stays set
counter clear and an event                 the counter reads 1 after the cycle
write response in the cycle of a core      counted down by the port, discarded
reset
write response after m_axi_aresetn edge 0  not accepted (``m_axi_bready`` low)
ERROR_INJECT and a frame-end walk write    the walk clears the word, the bit waits for the
                                           next tile update
ERROR_INJECT and two updates of one bank   only the first update's bin gets the bad parity
in consecutive cycles
a core reset and a taken write that is     the write is discarded with the write-combining
not yet presented                          buffer, and no AW follows the presented write
========================================== ===================================================
