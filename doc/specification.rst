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
The plan was about 50,000 placed standard cells and eight SRAM macros, and
the first synthesis gives about 68,000 cells before placement (section 2).
The ports, registers and ordering rules are given in the Tegu-BIN
interface, and this document does not repeat them.

1.1 Data flow
-------------

Triangle setup sends one 288-bit primitive per cycle on the primitive link.
``prim_in`` registers the link and decodes frame tokens. ``edge_setup``
drops a primitive whose tile box is empty, and computes the three edge
values at the corner of the box and the offsets to the other tiles of a
window in three pipeline stages. It stores lane values as E - 1, so that a
tile passes an edge when the sign bit is clear. ``cov_walk`` walks the box
in windows of 2 x 2 tiles, one window per cycle, with 12 edge evaluators.
Covered tiles pass through ``tile_xbar``, a 4 x 4 crossbar by tile parity
with an 8-entry shift queue for each bank, to the four ``bin_bank``
instances. A tile update reaches the head of its bank queue 7 cycles after
the link transfer at the earliest.

A bank holds 1,024 of the 4,096 bins. It reads the bin's count and mode,
increments the count against the threshold and decides the mode. A list
append goes to ``list_writer``, which combines entries into 128-bit lines
and writes them over AXI4. A direct record, or the placeholder of a closing
list, goes to ``mode_unit``, which holds the records of a bin whose list
has just closed until its tail token has left, and packs records two to a
beat on the direct stream. ``frame_ctrl`` handles frame tokens, the reset
clear of the bin memories and the walk at a frame end. ``reg_file`` is the
AXI4-Lite slave on ``reg_clk``, and ``core_status`` keeps the committed
configuration, the status bits and the counters on ``clk``.

Bins are numbered {ty[5:0], tx[5:0]}. The bank is {ty[0], tx[0]} and the
bin within the bank is {ty[5:1], tx[5:1]}. A 64-bit SRAM word holds four
bins that are neighbours in x, so the word address is {ty[5:1], tx[5:3]}
and the field is tx[2:1]. A primitive that spans several windows therefore
updates the same word on successive updates of a bank.

2 Units
=======

The units are listed in data-flow order in the following table. The
estimate is the plan's, with the mode unit raised for its hold buffer of
96 records. The synthesis figures are yosys estimates from the first
synthesis, before buffering and hold repair.

================ ============================================ ========= ======== ========= ========
Unit             Function                                     Estimate           Synthesis
---------------- -------------------------------------------- ------------------ ------------------
\                \                                            Cells     Flops    Cells     Flops
================ ============================================ ========= ======== ========= ========
front end        ``prim_in``, ``edge_setup``, ``cov_walk``,   19,500    3,700    22,900    4,247
                 ``tile_xbar``: pin registers, token decode,
                 edge values with six 18 x 6 multipliers, one
                 window a cycle with 12 edge evaluators,
                 crossbar and bank queues
``bin_bank`` x 4 bank pipeline, chained issue, forward,       4 x 3,500 4 x 650  4 x 3,480 4 x 693
                 count, mode, tail, chunk allocation
``list_writer``  write-combining buffer (8 lines), two lanes, 8,000     2,200    10,090    3,353
                 AXI4 write port with a staging register and
                 a 40-address error FIFO
``mode_unit``    pending table (12 bins), sequence FIFOs,     9,000     4,500    14,170    4,681
                 hold buffer (2 x 32 records), output queue
``frame_ctrl``   frame sequencer, reset clear                 1,000     100      212       56
``reg_file``     AXI4-Lite slave, staged registers, interrupt 2,500     450      1,500     262
``core_status``  committed configuration, frame shadow,       1,000     250      1,460     598
                 status, counters
buffers          about 4,200 hold buffers on the SRAM inputs, 9,000              not yet
                 setup, port and clock buffers                                   inserted
whole design                                                  about     about    68,528    15,867
                                                              64,000    13,800
================ ============================================ ========= ======== ========= ========

The synthesis columns give the first synthesis, before the throughput
change of section 13.5. The flow synthesis of the design with that change
gives 65,390 cells, 15,821 flops, 252 clock gates and 9,721.7 um2 (run
r28), against 68,318 cells and 9,870.6 um2 before it (run r18). The RTL
of release 1.2 gives 65,809 cells and 9,747.9 um2 (run r30).

The whole design had 68,528 generic cells, 15,867 flops and 279 clock
gates at the first synthesis. The first flow synthesis gives 67,974 cells, 15,873 flops and
9,822 um2. The design is therefore about 68,000 cells before placement,
against the planned 50,000, and the repair buffers are still to come. The
excess comes mainly from the hold buffer of 96 records (3,360 of the mode
unit's flops), the FIFO of 48 write addresses that the AXI4 port keeps for
ERROR_ADDR, and the product trees of the edge setup. A held record keeps
its 32-bit payload and the 4-bit index of its pending entry.

The write-combining depth stays at 8 lines. The list writer evicts early
and usually keeps 6 of its 8 lines open (section 5.1), and at 4 lines the
same rule would leave two open lines for four banks.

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

SRAM edges alternate between read and write. Banks 0 and 1 read on one
cycle and banks 2 and 3 on the next, counted from the core reset. The two
banks that share a lane of the list writer and of the mode unit (0 and 2,
1 and 3) therefore deliver on opposite cycles when they read. An update
issues either at a read edge, where it reads its word from the SRAMs, or
chained at a write edge (section 3.3), where it reads nothing. The cycles
of update n, issued at a read edge, are given in the following table, with
edges counted from its read.

====== ===================== ==============================================================
Edge   SRAM                  Update n
====== ===================== ==============================================================
e0     read word of n        address from the head of the bank queue
e0-e1                        forward, field select, parity check, increment, threshold
                             compare, mode decision, new tail, merge
e1     write result held     word of n registered, append or record pushed into the
       before e1             bank's output FIFOs; a chained n+1 issues
e2     read word of n+1      n+1 (or n+2 after a chain) issues with a forward
e3     write word of n       newest result of n's word stored
====== ===================== ==============================================================

One result register holds the newest merged word of the bank. It is loaded
at every edge that ends a read stage, at read and write edges alike, and a
write edge writes its contents into the SRAMs when it holds a result that
has not been written. A result loaded at a read edge comes from a chained
update, whose word is the word already in the register, so no unwritten
result of another word is ever overwritten. An update that reads at a read
edge the word held in the result register takes the register in place of
the SRAM output, because the register is written only at the next write
edge. When an update is in the read stage, the register is loaded at that
read edge with the read stage's result, which is the newest version of the
same word, so the forward compares the queue head's word with the word of
the register, and the data always come from the register as it is loaded at that same read
edge. That is the only forward. It compares word addresses, not bins, because the merge
writes all four fields.

The count-zero and threshold tests run on all four fields of both sources
before the field select, which keeps the 13-bit compare off the select
path. The new parity is taken from the old parity bit and the position of
the lowest zero bit of the count, so no XOR tree follows the adder. The
tail increment is 4 bits wide, because the tail of an open list never
passes offset 56 of its chunk.

The SRAM output is valid only in the cycle after the read, and the kit's
model drives it unknown when ``ce_in`` is low. Each bank has an append
FIFO and a record FIFO of 3 entries. A bank issues an update, by read or
by chain, only when each of its two FIFOs holds at most 2 entries less the
update in its read stage, counted on registered state only. A FIFO entry
that a lane takes at the same edge is not counted as free, so the rule
never depends on a ready input. The result of every update in flight
therefore finds room, and a stall holds the bank queue, never an update
between its read and its result. An update that the room rule does not
hold lands at most five cycles after it reaches the head of its bank
queue: up to two cycles waiting for a read edge and three to its write.
Edges at which the room rule holds the head add to this, which happens
when a lane serves both of its banks during a chained run.

3.3 Chained issue
-----------------

A bank issues the head of its queue at a write edge when the head's word
equals the word of the update in its read stage. The chained update reads
no SRAM. Its read stage takes the result register, which holds the
update ahead of it from the same edge on. A run of updates to one word
therefore issues one a cycle, alternating read and chained issue, and
returns to one every two cycles when the word changes.

The word compare is made when the update enters its bank queue, not at
issue. ``tile_xbar`` keeps the word of the last update queued for each
bank and stores a same-word bit with each queue entry. At a write edge the
bank chains when the head's same-word bit is set and an update (not a walk
read) is in the read stage, because that update is the entry queued just
before the head. The issue path is then one flop and three gates from the
queue head, and the 8-bit compare stays off it. The same-word bit alone
never starts a chain, because the entry queued before the head may have
left long ago. A chain needs the read stage to hold an update, and after a
core reset, a frame boundary, the walk or the clear the read stage holds
none when the first update reaches the head.

Chained updates share the bank's chunk allocation. Two updates of
different bins in one word can each take a chunk in consecutive cycles,
and the second must see the first one's allocation. The bank therefore
keeps, besides the next chunk address and the slice-empty flag, the
following chunk address and a flag that one chunk is left in the slice.
The loop registers its allocation in one flop, and all chunk registers
move together one edge later, the next chunk taking the following chunk's
value. While that flop is set, the loop takes the following chunk and the
one-left flag in place of the next chunk and the slice-empty flag. The
select comes from a flop, so the loop's allocation result drives one flop
only (review cases C-3 and R-2). A run of allocations in consecutive
cycles therefore takes consecutive chunks, and the append that finds the
one-left flag set after an allocation closes the list on exhaustion. The
frame start loads the next chunk and both flags from the frame shadow,
the one-left flag included, and clears the allocation flop, so no flag of
an earlier frame survives. The following chunk is loaded in every cycle
without an allocation from the next chunk plus one, so it follows a frame
start one cycle later, which keeps a second adder off the path from the
frame shadow. The allocation flop is clear in that cycle, so the loop
never selects it early.

Chained issue is not used for the frame-end walk or the clear. A walk read
issues at read edges only, and a walk read in the read stage never
enables a chain.

4 Lists and modes
=================

4.1 Tile update
---------------

A tile update first checks the bin's parity and mode. A bad parity or the
unused mode code disables the bin, as in the Tegu-BIN interface, section
5.5. A disabled bin drops the update. The update that disables a bin still
writes its tail word, which is harmless because that tail is never read
again. With a threshold of 0, or in direct mode, the update becomes a
direct record. Otherwise it is appended to the list.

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

A close is pushed in one cycle into both output FIFOs of the bank: into
the append FIFO as an append with a close flag, and into the record FIFO
as a close placeholder that carries the bin's new tail address. The
placeholder opens the bin's pending entry when it reaches the mode unit
(section 6.1). CROSSINGS counts the close as the bank registers its
result.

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

The list writer takes appends on two lanes, lane 0 from banks 0 and 2 and
lane 1 from banks 1 and 3. Each lane has a register that takes one append
a cycle, from its two banks in turn when both have one. The buffer holds
8 lines of 128 bits. A line is free, open or queued, and keeps its bin,
line address, byte strobes and write sequence number. An age matrix orders
the open lines. The append of each lane is looked up against the bins of
the open lines. A bin has at most one open line, because its entries go to
consecutive addresses. A miss takes a free line, and when no line is free
the append waits in its lane register. The line that the port takes in a
cycle counts as free in that cycle (section 5.2), and an allocation into
it takes precedence over its release. The allocated line is then open,
or queued with a new number when the same append fills or closes it, and
never keeps its old number (review case R-3). When both lanes miss and
one line is free, the lanes take it in turn. A line is queued for writing when one
of the following happens:

* its last word is written (four entries, or three entries and the link),
* its bin closes (the close line),
* it is the oldest open line, no lane writes into it in this cycle, and
  fewer than 2 lines would be free or queued after the allocations of
  this cycle, the line that the port takes counted once,
* it is the oldest open line during the frame-end flush.

Early eviction usually leaves 6 lines open. All 8 can be open for a
cycle: both lanes allocate and the oldest line is evicted, and in the
next cycle the port takes the evicted line, one lane allocates it and the
other writes into the oldest open line, which is therefore not evicted
(review case R-6). A line that leaves before it is full is written with
only the bytes it holds, and a later append to the same address opens the
line again. Misses then run at one line write a cycle when nothing
combines (DR-1 of the Tegu-BIN design review).

A queued line keeps its storage until the port takes it. Without the
release at the take, the line that the port takes in a cycle would be
free only in the next one, and in the sustained workload both lanes
missing with one free line stalled a lane in about 1,090 cycles over
seeds 1 to 10 (reference model). The release at the take removes 86% of
these stalls for a few gates, where a separate write queue of 4 lines
would remove 99% for about 650 flops.

Lines get an 8-bit write sequence number when they are queued, in each
cycle first the line of lane 0, then that of lane 1, then the evicted
line. The earlier lines of a bin were queued in earlier cycles, so its
close line always holds its highest number. The list writer sends the
close line's number straight to the mode unit, on one output for each
bank.

5.2 AXI4 port
-------------

Lines are written in sequence order. As lines get their numbers, their
indices enter an in-order queue of 8 entries of 3 bits, and the head of
the queue is the line that the port takes next. The port takes it when
its staging register is empty and fewer than 40 writes are outstanding.
Both conditions, and the head, are registered state, so neither a ready
input nor the sequence compare reaches the line buffer's allocation
(review case R-1).

A taken line goes straight into the AW and W registers when they are
empty or their write completes in that cycle, and into the staging
register otherwise. The staging register moves into the AW and W
registers when their write completes. The port presents one write at a
time. AW and W of a write are loaded in the same cycle and each is held
until it is accepted, and the next write is loaded only after both
handshakes. When AWREADY and WREADY stay high, a line is taken and
presented every cycle and the staging register stays empty. Because AW
and W always travel together, the L2 never holds an AW without its W, or
a W without its AW. ``m_axi_awready`` and ``m_axi_wready`` pass two or
three gates to their flops and to the load enables of the AW, W and
staging registers, because a valid/ready master must drop valid at the
handshake edge. ``m_axi_bvalid`` and ``m_axi_bresp`` are registered
directly.

At most 40 writes are outstanding. A write is counted from its take to
its response, and the loop from a take to the counted response is 35
cycles at a 32-cycle response latency, so 40 covers one write a cycle
with 5 cycles of margin. The reference model's sustained workload peaks
at 34 and the large-triangle case at 35.

Responses are counted in order, and each is passed to the mode unit with
its own 8-bit sequence number, so the fence test is an exact match. No
more than 48 numbers are waiting at a time (40 writes outstanding and 8
lines), so a number is never reused while it waits.

A FIFO of 40 x 28 bits keeps address bits 31:4 of every outstanding write
for ERROR_ADDR, loaded at the take. Bits 39:32 come from the frame's
ADDR_HI, which cannot change while a write of the frame is outstanding.
The channel flops, the address FIFO and the outstanding count are reset
only by the port reset. A core reset alone therefore lets the port finish
the write it presents and accept every outstanding response, and
responses are accepted and dropped while CLEARING is set. A line in the
staging register has not been presented, so the core reset discards it
with the write-combining buffer, and gives back its count and its entry
of the address FIFO. No AW follows the write that the reset finds (review
case R-5). One W follows each AW across the reset, and no response is
left over to release a later tail token. No line is taken while the core
reset is asserted. The flops of ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` also take the raw ``m_axi_aresetn``, so they fall ahead
of the retimed port reset, at the edge that the Tegu-BIN interface,
section 7.4, gives.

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

Records arrive on two lanes, as in the list writer. A close placeholder
takes a free entry of the pending table, which keeps the bin and its tail
address, and waits in its lane register while the table is full. The
close line's sequence number comes straight from the list writer. For
each bank the mode unit keeps a FIFO of 4 arrived sequence numbers and a
FIFO of 8 table entries waiting for one, and it pairs the two heads, so
the numbers and entries of a bank pair in close order. A number can
therefore arrive before its placeholder, for instance while the
placeholder waits behind direct records of its bank, and it then waits in
the FIFO. At most 4 numbers of a bank can wait (section 6.2). A write
response marks the waiting number or the paired entry whose number equals
its own, and the tail token leaves at the earliest in the cycle after the
response.

A direct record of a pending bin goes to the hold FIFO of its lane, and
any other direct record passes to the output. Held records leave from the
head of the FIFO once the tail token of their bin has left. The bin leaves
the pending table only when its token and all its held records have left,
so a later record of the bin cannot overtake a held one. Records of
different pending bins on one lane leave in arrival order, so a released
bin can wait behind a bin that is still fenced, for up to the
write-response latency. The ordering rules still hold, and the wait cannot
deadlock, because the fences depend only on write responses.

6.2 Sizes
---------

The pending table holds 12 bins and the hold buffer 64 records, as two
FIFOs of 32, one for each lane. Both are sized from the reference model's
sustained workload on seeds 1 to 10 with chained issue (section 13.5).

A bin stays in the pending table from its close placeholder until its
tail token and every held record have left, which is about 48 cycles at a
32-cycle write-response latency: about 12 cycles through the bank output,
the line buffer and the port, 32 cycles to the response, and about 4
cycles to see the response and send the token. With a table of unlimited
size the workload keeps at most 12 to 15 bins pending. The throughput
stops rising at 12 entries (2,009 to 2,031 updates per 1,000 cycles),
while 10 entries leave seed 2 at 1,999 and 8 entries at 1,986.

A bin that has just closed can receive one record a cycle once its bank
chains, so one lane can fill its hold FIFO at one record a cycle for
about 48 cycles. The workload's peak is 27 records on a lane (model) and
18 on the testbench's seed 1 before the change. The FIFOs of 32 records
hold that peak with 5 records of margin, and the throughput with FIFOs
of 24 to 48 records differs by at most 2 updates per 1,000 cycles. A
placeholder that finds the table full, or a held record that finds its
FIFO full, waits in its lane register and stalls both banks of the lane
through their record FIFOs, so a full table or FIFO costs throughput and
never order.

For each bank the mode unit keeps a FIFO of 4 arrived sequence numbers and
a FIFO of table entries waiting for one (section 6.1). A bank has at most
4 closes whose number can wait for the placeholder: 3 in its record FIFO
and 1 in the lane register, so the FIFO of 4 numbers is exactly full in
the worst case.

6.3 Direct stream
-----------------

In each cycle the mode unit builds at most one beat from the first two of
the following candidates, taken in priority order, the first in slot 0:

* one tail token,
* the head records of the two hold FIFOs, lane 0 first,
* the records that pass on the two lanes, lane 0 first,
* a frame marker.

Beats enter an output queue of 3 beats, and the output register loads from
its head, so that ``direct_ready`` reaches only the output register's
clock gate and the queue pointers. No beat is built while the queue is
full, and the lanes then hold their records.

7 Frame control
===============

``frame_ctrl`` is a sequencer of 12 states. After a core reset it clears
the bin memories, waits until the port has no write outstanding, and then
enables the link. ``prim_in`` takes a transfer only while ``frame_ctrl``
enables it, and the enable drops from a frame token until the token is
done. Tokens that the Tegu-BIN interface, section 3.3, drops are dropped by
``prim_in`` and counted.

A frame start on a closed frame with ARMED clear is taken into the input
register of ``prim_in`` and held there, with ``prim_ready`` low, until
ARMED is set. The start then copies the committed configuration into the
frame shadow and clears ARMED. At the next edge ``frame_ctrl`` pulses the
frame start of the banks, which resets their chunk counters, opens the
frame and offers the frame-start marker. The token is done when the marker
enters the output queue.

A frame end waits until the front end and the banks are idle, so every
tile of the frame has been applied. The list writer then flushes every
open line, oldest first, and the frame waits until every line is written
and every write response is back. The banks then walk their 256 words.
A word is read once for each of its bins that needs a tail token or has a
bad parity or the unused mode, one bin a read, or once if it has none, and
it is cleared after its last read. A read takes 2 cycles, so a word takes
2 cycles for each token or error in it, and 2 cycles if it has neither. A
bank therefore walks in 512 cycles when no bin reports and in 2,048 cycles
when every bin has a token. The banks start together and drift apart with
their token counts. Walk tokens pass the mode unit as ordinary records, and
a bank's walk waits through its room check when its record FIFO is full. When the
banks are idle and the mode unit holds no pending bin, held record or lane
record, the frame-end marker is offered. FRAME_DONE is set and the token
is done when the marker beat is accepted on the direct stream, and the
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
the core reset as described in section 5.2. The flop of ``prim_ready``
takes the raw ``rst_n`` and ``m_axi_aresetn``, so ``prim_ready`` falls
ahead of the retimed reset, at the edge that the Tegu-BIN interface,
section 7.2, gives.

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
enable is ``scan_en``. There are 20 chains of at most 1,000 flops: chains 0
to 18 on ``clk`` and chain 19 on ``reg_clk``. No chain mixes clocks, and no
chain ends on the first flop of a reset retimer.

The plan had 16 chains, 15 of them on ``clk``. The first synthesis has about
15,600 flops on ``clk``, so 15 chains would hold 1,041 flops each. Four
chains were added to keep every chain under 1,000 flops (about 820 each).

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

The first synthesis gives 9,815 um2 of standard cells, and the scan swap
brings the floorplan netlist to 11,144 um2. The floorplan script sizes the
core from that figure at 52% and 1.2:1. Run r03 gave a core of
210.8 x 177.1 um (51.9%) in a die of 214.3 x 181.4 um, about 10% wider and
taller than the plan's estimate. The bank columns keep their widths and
move east with the core's edge. The outline is fixed at RTL freeze.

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
south  clocks, ``rst_n``, ``reg_rst_n``, ``s_axil_*``, ``irq``,     158
       ``scan_*``
====== ============================================================ ======

West and east pins are placed on M4 and M6, north and south pins on M5,
so M7 keeps its reserved tracks clear at the edges. Every input goes to a flop and every output comes from a flop within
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
on M1 and M2 and straps on M5 to M9, and the M9 straps are the block's
power pins. M6 and M8 both run east and west, and each M8 strap lies over
the M6 strap of its net, so the M7 straps between them only carry the via
stacks from one to the other. Each SRAM has a grid of its own on M5, whose
straps cross its M4 supply bars and reach the core's M6 straps directly.
The M7 straps are one track wide, on the middle track of a free group of
three, because a wider M7 shape needs 72 nm of space, which no free group
has. They leave every reserved track empty (section 9.5).

10.1 Grid
---------

The straps are given in the following table. Offsets are those of the
strap centres, from the core's south-west corner for the core grid and
from the middle of each macro for the SRAM grid.

====== =========== ========== ========== ============ ============ ======================
Layer  Direction   Width (um) Pitch (um) VDD (um)     VSS (um)     Grid
====== =========== ========== ========== ============ ============ ======================
M1     east-west   0.018      0.54       cell rails   cell rails   core, follows the rows
M2     east-west   0.018      0.54       over M1      over M1      core, follows the rows
M5     north-south 0.12       5.4        0.492        0.3          core, outside the SRAMs
M5     north-south 0.12       2.16       -0.50        +0.58        SRAM, over each macro
M6     east-west   0.288      5.4        1.0          3.7          core
M7     north-south 0.032      5.12       2.256        2.0          core, free tracks
M8     east-west   1.6        5.4        1.0          3.7          core, over M6
M9     north-south 1.6        21.6       7.2          4.0          core, block pins
====== =========== ========== ========== ============ ============ ======================

The SRAM straps fall in the same place on every macro, whatever its
orientation. The core's M5 straps stop at the 2 um halo of each macro.
The via arrays are the kit's, with the cut pitches that the DRC deck
accepts, as the following table gives.

=========== ================================ =================================
Vias        Array at one crossing            Note
=========== ================================ =================================
M1 to M2    along the rail
M2 to M5    one stack at each M5 crossing
M4 to M5    2 cuts                           SRAM bars under SRAM M5 straps
M5 to M6    2 cuts
M6 to M7    3 cuts, 80 nm apart              cut pitch set, since the deck
                                             wants 45 nm between V6 cuts
M7 to M8    20 cuts, 80 nm apart             cut pitch set, so that each end
                                             cut lies 24 nm inside the M8
                                             strap (see below)
M8 to M9    14 x 14 cuts, 114 nm apart       cut pitch set for the deck
=========== ================================ =================================

The M7 straps end at the outer edges of the first and last M8 straps of
their net, so the end cuts of those arrays are also the end of the M7
strap. The kit wants V7 enclosed by 11 nm of M7 on two opposite sides
(V7.M7.EN.1), and a one-track strap encloses its cuts by nothing at the
sides, so the strap must run 11 nm past the cut at both ends. The kit's
pitch of 78 nm puts 21 cuts in the 1.6 um strap and the end cut 4 nm from
the strap's end; at 80 nm the array has 20 cuts and 24 nm at each end.
The own check ``make check-via-enclosure`` measures this rule, and the
other rules of its form, on every cut of the GDS (section 11).

The share of the core area that the grid takes on each layer is given in
the following table, for the grid of run r07 and the present one (run r08).

====== ========== ========== ==================
Layer  r07 (%)    r08 (%)    r08 over SRAMs (%)
====== ========== ========== ==================
M1     4.8        4.8        0
M2     4.8        4.8        0
M3     0.2        0.2        0
M5     4.4        5.8        11.1
M6     10.5       10.5       10.7
M7     1.2        1.2        1.3
M8     14.7       57.8       59.7
M9     15.2       15.2       14.5
====== ========== ========== ==================

The signal layers keep their share outside the SRAMs. Over the SRAMs M5
rises from 4.3% to 11.1%, and only signals that cross the banks use it
there, since each macro has its pins on M4 at its channel edge. M8
carries power only.

10.2 Load
---------

The static drop limit is 2% of the supply on each rail, which is this
block's share, at the slow corner (0.63 V, so 12.6 mV). Sign-off adds
5 mW to every 256x64 macro and 8 mW to every 256x128 macro, on top of the
2.3 mW that each draws by its Liberty view on the sustained workload. The
power that the grid is checked with is given in the following table
(run r08).

=================================== ==========
Load                                mW
=================================== ==========
fakeram_256x64, 4 at 7.3 mW         29.2
fakeram_256x128, 4 at 10.3 mW       41.2
logic and clock, sustained workload 14.5
Total                               84.9
=================================== ==========

The macros draw 83% of the power through their M4 bars, so the grid over
the bank tiles carries the largest currents. A 256x64 macro draws 11.6 mA
and a 256x128 macro 16.4 mA from each rail.

10.3 Static drop
----------------

Sign-off gives the drop in the following table. Run r07 is the routed
block with the former grid. Run r08 is the same routed block with its
supply wires rebuilt by the present grid script, so that sign-off's power
and ir items could run on it, since both need extracted wires and fail on
a placed database.

====== =============== ====================== =======================
Net    Limit           r07                    r08
====== =============== ====================== =======================
VDD    2% (12.6 mV)    2.37% (14.9 mV)        0.64% (4.06 mV)
VSS    2% (12.6 mV)    3.16% (19.9 mV)        0.67% (4.20 mV)
====== =============== ====================== =======================

The worst pin was bank 1's 256x64 SRAM in run r07 and is bank 2's 256x64
SRAM in run r08, on both nets. The SRAM power rests on the limits' fixed
figures and a typical-only view, so these drops are estimates.

The drop was split by layer along the path of largest current from the
worst pin to an M9 strap. The node voltages were solved again from the
resistor network of sign-off's grid and its power per instance, and they
match sign-off's pin voltages within 0.003 mV. Sign-off's solver joins the
supply pin of a macro to one node at the middle of each of its M4 bars,
so the current of an SRAM runs along its bars from the middle to the
nearest M5 strap of its net. The M9 straps are sign-off's sources, so the
drop starts at the M8 to M9 vias. The split at the worst SRAM pin is given
in the following table, in mV. Parts are rounded.

=================================== ======= ======= ======= =======
Part of the path                    r07     r07     r08     r08
                                    VDD     VSS     VDD     VSS
=================================== ======= ======= ======= =======
SRAM M4 bars                        4.10    3.57    0.59    0.64
M4 to M5 vias at the SRAM           2.32    1.78    0.85    0.80
M5 straps                           0.43    3.85    0       0
M5 to M6 vias                       0.89    0.16    0.31    0.23
M6 straps                           1.40    0.66    0       0.42
M6 to M8 through M7                 4.61    8.42    1.75    1.38
M8 straps                           1.11    1.32    0.55    0.72
M8 to M9 vias                       0.09    0.12    0.02    0.02
Total                               14.94   19.88   4.06    4.20
=================================== ======= ======= ======= =======

The split at the worst standard-cell pin is given in the following table,
in mV. In run r07 those pins lay in bank 1's channel, at (172.1, 179.0) um
for VDD and (177.2, 148.0) um for VSS. In run r08 they lie at
(172.1, 179.0) um and (124.1, 66.4) um.

=================================== ======= ======= ======= =======
Part of the path                    r07     r07     r08     r08
                                    VDD     VSS     VDD     VSS
=================================== ======= ======= ======= =======
M1 and M2 rails                     1.07    0.67    1.07    1.15
M2 to M5 via stacks                 0.31    0.24    0.36    0.48
M5 straps                           6.79    3.25    0.25    0.17
M5 to M6 vias                       0.24    0.12    0.01    0.04
M6 straps                           0.91    0.66    0.17    0.04
M6 to M8 through M7                 2.24    8.43    0.38    0.24
M8 straps                           1.12    0.10    0.23    0.26
M8 to M9 vias                       0.05    0.08    0.01    0.01
Total                               12.74   13.56   2.48    2.37
=================================== ======= ======= ======= =======

In run r07 two parts dominated. The M6 straps, every 5.4 um, and the M8
straps, every 21.6 um, were out of step, so current climbed from M6 to M8
along 32 nm M7 straps for up to 10.8 um. A 2.7 um run of such a strap is
about 34 ohm, which gave 7.6 mV on VSS alone. The SRAM connection through
the bars and their vias took another 5.4 to 6.4 mV, because only three M5
straps of each net crossed a macro, and in the mirrored macros the nearest
ones lay 1.6 to 2.0 um from the middle. Laying M8 over M6 removes the M7
runs, and the SRAM grid brings a strap of each net within 0.6 um of the
middle of every macro. More M7 straps, or two tracks a group, would save
at most the 1.4 to 1.8 mV that the M6 to M8 stacks still take, at the cost
of M7 signal tracks, so M7 is unchanged.

Maps of both rails, with the SRAMs outlined, are in runs/ir_map_r12.png
(run r12, the release build), runs/ir_map.png (run r08) and
runs/ir_map_r07.png (run r07), made by ``make ir-image`` from sign-off's
ir files.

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
overlaps and any wire on a reserved track, supply wires included. Wire
below M5 counts as pin access when it lies within 0.5 um of a pin of the
same net. The check is seen to fail once on a layout that breaks each
rule.

The flow meets the trunk rule in two steps. The clock stage keeps the
loads of one trunk net apart, and the trunk route stage routes the trunks
before any signal net, with M2 to M4 closed outside an opening around
each trunk pin and M7 closed, and fixes their wires. The opening holds the
via stack from an M1 pin to M5 with its pads and their clearance, which
gives 0.122 um in x and 0.076 um in y around the pin box. Where supply
straps take the M5 tracks beside a pin, the opening reaches in x to the
nearest free track. Two openings of one net must not touch, so two pins
of one trunk net stand at least 0.268 um apart in x or 0.176 um apart in
y. The derivation is given in runs/r14_trunk_route.rst.

Openings of different trunk nets may overlap, as at a buffer's input and
output pins, and the first pass is free to run a net's wire through
another net's opening. A net with wire below M5 outside its pin-access
windows is therefore routed again, in up to three further passes, with
every other trunk wire fixed and every other net's opening closed to it.
Each pass runs the router in a session of its own (runs/r15_trunk_reroute.rst).

The trunks are routed in a reduced copy of the database without the other
signal nets. Their port pins stay in it as obstructions, and the stage
stops on any trunk wire that overlaps another net's port pin or comes
closer to it than the layer's minimum spacing: without them the clk root
net was routed through the M5 pin of the neighbouring port
``s_axil_awaddr[4]`` (run r16).

The kit's rules of the form "minimum enclosure of a via by a metal on at
least two opposite sides" hold for every cut: its left and right sides, or
its top and bottom sides, must both be enclosed by at least the rule's
figure. Sign-off's DRC runs the kit flow's deck on some windows of the
die only, about a fifth of them, and its measure of these rules does not
see a side whose enclosure is zero, such as that of a cut in a strap of
its own width. A check of the project's own, ``make
check-via-enclosure`` (``scripts/check_via_enclosure.py``), therefore
reads every cut of the whole GDS for the nine rules of that form that the
block can break: V2.M2.EN.1 and V3.M3.EN.1 (5 nm), V3.M4.EN.2,
V4.M4.EN.1, V5.M5.EN.1, V6.M6.EN.1 and V7.M7.EN.1 (11 nm), and V8.M8.EN.1
and V8.M9.EN.2 (20 nm). A cut passes if the merged metal covers the cut
grown by the figure in x, or grown by it in y; each failing cut is
measured side by side. V1.M1.EN.1 is not read: it gives two figures, 5
and 2 nm, and does not say how they combine. V9.PAD.EN.2 is not read,
since the block has no pad layer. The check
fails with exactly the expected 45 faults on a test layout of eight cuts
for each rule (``make check-via-enclosure-cases``), and under V7.M7.EN.1
on a copy of the GDS with one M7 strap cut off 4 nm past its last cut
(``make check-via-enclosure-fault``).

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
estimate. The first synthesis put the loop at about 800 ps, and the
routed release 1.1 block at about 1,111 ps of data path from the clock
(+19.4 ps of slack), so the plan's budgets are far below the measured
paths. The budgets of the other long paths, and the slack that the
placement of release 1.2's RTL gives them (run r28, estimated wires at
the slow corner), are given in the following table.

========================================================= =========== ===========
Path                                                      Budget (ps) Slack, r28
========================================================= =========== ===========
bank loop, SRAM output to the result register             660         +22.1 ps
bank loop to the allocation flop (R-2)                    -           +250.8 ps
chained issue, same-word bit to the issue (C-4)           500         +465.2 ps
tail path (32-bit add, chunk-end test, allocation mux)    650         in the loop
edge evaluators and the walker's lane add                 700         +19.7 ps
write-combining lookup, allocation and eviction, 8 tags   800         +22.7 ps
against 2 requests, with the release of the taken line
(R-1)
AXI4 ready inputs to the port's flops and load enables    -           +195.1 ps
========================================================= =========== ===========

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
with about 280 ps planned. It is the late arrival at the slow corner with
the 5% OCV derate. The trunks run on M5 and M6 from the south
pins. The ``clk`` and ``reg_clk`` trees are matched to the same mean
insertion delay within 20 ps. Uncertainty is 40 ps for setup and 8 ps for
hold, with 5% OCV.

The trees are built as follows (run r05 gives the trials behind them).

* Each clock gate is an ICGx3 cell, cloned so that no copy drives more
  than 16 registers, and each copy is placed at the centre of its
  registers. The tree builder makes trees for the ``clk`` and ``reg_clk``
  root nets only, so each gate drives its registers directly and no
  gated register sits more than one gate below a leaf.
* The SRAM clock pins are taken off before the tree is built. Each SRAM
  then gets a buffer of its own, 3 um outside its pin edge, driven by a
  BUFx12f tap that stands beside the driver of a free-running net of the
  register tree. The tap takes the lowest net above the nearest leaf at
  which the SRAM is clocked no later than the mean of ``clk``'s registers
  at the slow corner. At the leaf level the run to the pin made the SRAMs
  40 to 90 ps late, which the bank loop cannot spare, while the paths
  into the SRAMs have over 250 ps of setup slack.
* ``reg_clk`` is padded with buffers at its root until its mean insertion
  at the slow corner lies within half a buffer step (about 12 ps) of
  ``clk``'s.
* Clock wires are estimated with M5's resistance and capacitance. The
  trunk nets are routed on M5 and M6 ahead of the signal nets, with lower
  layers only inside the pin openings (section 11), and the cells on
  them are fixed in place from the clock stage on.
* After the tree, each scan chain is reordered so that the registers of
  one clock leaf follow each other, which leaves hold repair on the shift
  paths only where a chain changes leaf.

The measured figures are entered in the following table when they exist.

========================================= ============ ====================================
Figure                                    Budget       Measured
========================================= ============ ====================================
bank loop at the slow corner              660 ps       about 800 ps (synthesis); routed
                                                       +11.4 ps of slack from bank 2's count
                                                       SRAM (r30); at least +15.7 ps in
                                                       r34, whose worst path lies elsewhere
insertion delay, ``clk``                  350 ps       325.4 ps with the 5% derate,
                                                       extracted (r34)
insertion delay, ``reg_clk``              350 ps       295.3 ps with the 5% derate,
                                                       extracted (r34)
mean insertion difference                 20 ps        -0.2 ps (r34)
skew of ``clk``'s port registers          62.5 ps      26.3 ps, sign-off (r34)
========================================= ============ ====================================

13 Throughput
=============

13.1 Bounds
-----------

Each bank takes one update every two cycles across words and one a cycle
through a run of one word (section 3.3), so the block applies two tile
updates a cycle when the updates are spread evenly over the four banks,
and more when they come in runs of one word. The walker covers one window
a cycle, which holds at most one tile of each bank. It spends a cycle on
each window it evaluates, sends only windows with a covered tile, and
ends a row after a window that one edge with A at most 0 rejects by
itself. The walker holds a window only while the queue of a bank that the
window covers is full, so a window that has left the walker never holds
back the next one.

In list mode the AXI4 port writes one line a cycle, so list-mode
throughput is min(2, appends per line write) updates a cycle, and each of
the two append lanes takes at most one append a cycle. A large triangle
whose bins are all below the threshold touches each bin once, combines
nothing and runs at one update a cycle, whatever the write-combining
depth. Direct mode is bounded by the direct stream's two records a beat,
one beat a cycle. Tail tokens and frame markers take direct-stream slots,
so frame ends are kept out of the measured window and crossings inside it
are counted.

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
  The goal is at least 1,990 updates per 1,000 cycles on the mean over
  draws of the triangles. A single draw spreads by about 1% either way,
  so one draw can fall just below the goal.

The reference model draws each vertex offset from the corner uniformly in
0 to 1023 units on each axis, and gives primitive i the id i.

13.3 Further cases
------------------

Two further cases check the bounds of section 13.1. In the unbalanced mesh
case, THRESHOLD is 0 and the primitives are 64-pixel quads on even tiles
over 16 x 16 tiles in row order, each quad split by its diagonal from the
north-west corner into two triangles. One quad loads the banks 2, 1, 1, 2.
Without chained issue the busier banks limit the rate to 1.5 updates a
cycle. With it, their two updates of one bin chain, and the rate reaches
the direct stream's bound of 2 updates a cycle. The window runs from
primitive 1,000 to primitive 3,000 of 4,000. In the large-triangle case, THRESHOLD is 64
and 48 triangles cover the north-west and south-east halves of a
16 x 16-tile square in turn, each with the whole square as its tile box. Every append is then a write of its own, and
the window runs from primitive 8 to primitive 40.

13.4 Predicted and measured figures
-----------------------------------

The reference model follows the RTL cycle by cycle: the walker's window
register, the room rule on registered FIFO state, chained issue, the list
writer's lane registers, early eviction, the release of the line that the
port takes and sequence order, the AXI4 port with its response timing,
and the mode unit's pending table, sequence FIFOs and hold FIFOs. By
default it replays the testbench's own triangles for a seed (``--stream
bench``), and ``--stream model`` gives the draw of section 13.2. Its port
takes a line while no write is held on AW or W, which equals the RTL's
staging rule (section 5.2) when AWREADY and WREADY stay high, as in every
case of this section. The predictions for the design (``python3
model/reference.py workload --seed N --chain --bank-output 3
--pending-bins 12 --free-on-take``, and the ``mesh`` and ``large``
commands with the same options) and the testbench's figures are given in
the following table.

============================ ================ ============== ============
Case                         updates_per      appends_per    crossings
                             kcycle           write          in window
============================ ================ ============== ============
workload, seed 1             2,015            2.49           117
workload, seeds 1 to 10      2,009 to 2,031   2.46 to 2.51   101 to 117
workload, testbench, seed 1  2,016            2.49           120
workload, testbench, 1 to 10 2,008 to 2,031   2.47 to 2.51   103 to 120
unbalanced mesh              2,000            -              0
mesh, testbench, seed 13     2,000            -              0
large triangle               1,002            1.00           0
large, testbench, seed 14    1,002            1.00           0
============================ ================ ============== ============

The testbench meets the goal of 1,990 updates per 1,000 cycles on seed 1
and on every seed from 1 to 10, and the model is within 0.3% of it on
every seed. The mesh case reaches the direct stream's bound of 2,000
(section 13.3), which the locked testbench's mesh run, written for the
design before chained issue, checks against 1,500 and reports as a
failure (Tegu-BIN verification, section 4.2). The large triangle stays at
the port's bound of one update a cycle at one append a write.

13.5 Throughput change
----------------------

The design before this change measured 1,904 updates per 1,000 cycles on
seed 1, and the model, made to follow the RTL, gives 1,905 for it and
1,895 to 1,908 on seeds 1 to 10. Its banks lay idle while the walker
waited for another bank's full queue. Three changes were tried earlier.
Write merge gained nothing once a bank issues on registered state, and
deeper bank queues reached 2,000 at most for about 17,500 cells. Chained
issue with a pending table of 12 was built apart from the design and
measured 1,980 on seed 1, which the model reproduces, and it added 3,761
cells.

In that design the append lanes stall mostly when both lanes miss and
only one line is free, with the second spare line queued and waiting for
the port. The choices for the list writer were judged by the model's
stall counts, summed over seeds 1 to 10 with chained issue and a pending
table of 8, as the following table shows.

======================================= ============== ============== ==================
Form                                    Both-miss      Seeds 1-10     Flops (estimate)
                                        stalls
======================================= ============== ============== ==================
no change                               1,087 / 1,088  1,951-1,989    0
eviction on the count of free lines     47,322         1,100-1,136    0
10 or 12 lines                          about 1,090    1,946-1,988    about 460 or 920
separate write queue of 4 lines         4 / 10         1,992-2,027    about 650
release of the line that the port takes 150 / 148      1,986-2,022    about 10
======================================= ============== ============== ==================

Evicting on the count of free lines makes every eviction call for the
next one, so combining falls to 1.1 appends a write. More lines do not
help, because the eviction rule and not the depth sets the number of
spare lines. The release of the taken line removes 86% of the stalls for
a few gates, and it was chosen. The remaining loss with a table of 8 is
the full pending table, 875 stalled record-lane cycles over the ten
seeds, and seed 2 stays at 1,986. The table is therefore sized at 12
(section 6.2), and the change is predicted at 2,009 to 2,031 on every
seed.

The change adds about 920 um2 of scan-netlist cells, and the starting
utilization could grow by about 330 um2 within its 1-point margin in the
frozen outline. The rest was recovered at its cause in three steps, each
measured by synthesis and the floorplan's own utilization figure on the
design before the change, as the following table shows. A fourth step,
logic of the register file, frame control and mode unit mapped for area
in a second ABC run, cost 260 um2 more than it saved, because the split
itself costs 395 um2, and it is not used.

======================================================== ============== ==========
Step                                                     Cells (um2)    Flops
======================================================== ============== ==========
one-hot reads of the ERROR_ADDR store and the hold FIFOs -278           0
(an indexed read maps to a shifter over the array)
outstanding-write bound 40 in place of 48 (section 5.2)  -183           -224
hold FIFOs of 2 x 32 records in place of 2 x 48          -633           -1,124
(section 6.2)
======================================================== ============== ==========

With the change and the three steps, the floorplan's starting
utilization is 51.70% (run r28, 10,878.5 um2 of cells), against 52.11%
before the change (run r18, 11,031.6 um2). The RTL of release 1.2, with
the reset edges of the AXI valids, gives 51.77% (run r30, 10,904.6 um2).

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

Two Murphi models are checked, and ``make model`` runs them.
``model/list_protocol.m`` covers the close path as built: the placeholder
on the record path, the sequence number straight from the list writer,
the pairing FIFOs, the exact-match fence, the early eviction and the hold
FIFOs, for three bins in two banks. ``model/bank_pipeline.m`` covers the
bank pipeline cycle by cycle with its one forward. What they leave out is
stated in each model.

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
backpressure   long ``direct_ready`` and AWREADY/WREADY stalls, random latency,
               a held bank that holds back no other bank
errors         SLVERR and DECERR responses, ERROR_INJECT, disabled bins
registers      register map, commit and arm, status clear, counter clear
reset_core     core reset in each cycle of an AXI4 write and in mid-frame
reset_reg      register reset in each cycle of a command crossing
reset_all      all resets together from a random state, at minimum length
random         random primitives, tokens and stalls against the model
mesh           unbalanced mesh of section 13.3, bound of section 13.1
large          large triangle of section 13.3, bound of section 13.1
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
  as first for PARITY_BIN. The frame-end walk of each bank goes word by
  word and the four fields of a word in order, and the banks drift apart
  with their token counts.
* The walker spends one cycle on each window it evaluates. ``edge_setup``
  drops a primitive whose box is empty, and the walker never sees it.
* The oldest line of the write-combining buffer is the one opened first.
* Banks 0 and 1 read on one cycle and banks 2 and 3 on the next, counted
  from the core reset.
* A tail token leaves at the earliest in the cycle after the write
  response of its close line.
* The frame-end walk takes 2 cycles for each token or bin error in a
  word, and 2 cycles for a word that has neither, and waits while the
  bank's record FIFO is full.
* Queued lines stay in the write-combining buffer, and there is no
  separate write queue. The output queue holds 3 beats.
* A frame start that finds ARMED clear is held in the input register of
  ``prim_in`` with ``prim_ready`` low.

16 RTL freeze
=============

The RTL is frozen at commit 089ab0a: the files that design.json lists,
including the SRAM wrappers, and the whole-word models in sim/. The
floorplan outline that the 52% starting utilization gives is fixed with
it, as the following table shows.

======================== ==========================================
Item                     Value
======================== ==========================================
core                     210.816 x 177.120 um, origin (1.728, 2.16)
die                      214.272 x 181.440 um
starting utilization     51.9% (scan netlist and macros over core)
macros                   8, in the bank columns of section 9.2
======================== ==========================================

The runs through the clock trees, routing and sign-off called for no RTL
change. Each report line that pointed at the RTL is given in the
following table with its outcome.

================================================= ==========================================
Report line                                       Outcome
================================================= ==========================================
gatesim: ``prim_ready high during a core reset``  the bench judged the power-on reset one
at cycle 1, from random starts                    edge early, and was fixed (Tegu-BIN
                                                  verification, section 7.1)
clock stage: ``m_axi_awready`` to the AXI4 port's repaired with SLVT cells from the clock
output clock gates, -43 ps at the slow corner     stage on (-1.6 ps worst after it)
clock stage: walker lane add, -48 ps              repaired the same way
structure: 8 constant outputs, 7 unread inputs    given by the record formats, and listed
                                                  in the sign-off configuration
sign-off, r07: setup -20.6 ps from                not changed at the freeze. Synthesis
``u_bank0.threshold_last[2]`` into bank 3         shares the banks' equal threshold
                                                  registers, so one flop drives all four
                                                  banks. Kept open in the sign-off pending
                                                  list, with a copy for each bank as the
                                                  candidate change
================================================= ==========================================

A later RTL change needs a reason from a report, a review or a failing
test, and is recorded here with that reason. The freeze moved once, for
the throughput change of section 13.5, because sign-off's goal of 1,990
tile updates per 1,000 cycles failed at 1,904. The change was reviewed
before its RTL (Tegu-BIN design review, cases R-1 to R-6), and its RTL
was frozen at commit 47cce72 with the same outline. The
placement of the change showed one new path over the limit, from a hold
FIFO's read pointer through the 32-entry read to the pending table (-15.3
ps at the slow corner, run r24), and the head slot of each hold FIFO now
comes from a register (14cdbd2). The global route of 14cdbd2 (run r25)
had its worst path from the frame shadow through two 26-bit adds to a
bank's following chunk (+1.6 ps), and the following chunk now follows the
next chunk one cycle after a frame start (ec0b569, section 3.3). The
placement of ec0b569 (run r27) had -25.7 ps on the 33-bit ripple of the
walker's lane add in edge setup, a path that the change did not touch,
and that add is now split at bit 17 with its upper half computed for both
carries (47cce72), proved equal to the previous module. Its placement
(run r28) has +19.7 ps. The AXI4 write valids and the AXI4-Lite response
valids then took the raw reset inputs (683c465), because they stayed high
for two edges into their resets, which AXI4 forbids. The RTL of release
1.2 is that of 683c465.

17 Known weaknesses
===================

The following points are known and not yet resolved.

* ``m_axi_awready``, ``m_axi_wready`` and ``direct_ready`` pass through two
  or three gates before their flops, because a valid/ready sender must see
  the handshake in the cycle it happens. In run r03 the path from
  ``m_axi_awready`` to the AXI4 port's send counter missed by 2.1 ps at the
  slow corner, and it met timing in run r10. Since the port takes lines on
  registered state (section 5.2), the ready inputs reach only the channel
  flops and load enables, at +119.8 ps after placement (run r24).
* The locked testbench's mesh run checks the rate of the design before
  chained issue, 1,500 updates per 1,000 cycles, and fails at 2,000. It
  is run on its own and listed as a miss (section 13.4).
* ``edge_setup.sv`` does not elaborate in Icarus 13 (indexes of packed
  arrays by loop variables), so the four-state run uses the gate netlist.
* ``clk``'s port registers spread by 49.1 ps at the slow corner on the
  hand-off SPEF with the 5% derate (run r34), within sign-off's
  port-register limit.
* Hold at FF is +5.8 ps after the ECO stage (run r34), under its 12 ps
  margin. The stage makes one round, and a swap stage after it gives the
  driver of a net left over the slew limit its SLVT flavour (one flop in
  r34).
* The static drop at VDD is 0.91% in runs r29 to r34, against 0.64% in
  release 1.1, with its worst point at a repair buffer. The cause was not
  examined.
* Sign-off's DRC reads 84 of the die's 418 windows, and its usual draw
  lies between y = 18.5 and 172.5 um, away from the rows where the M7
  power straps end. Release 1.2's grid had 164 V7 cuts there with 4 nm of
  M7 beyond them, against the 11 nm of V7.M7.EN.1, and its DRC passed.
  The own via enclosure check (section 11) reads every cut of the GDS for
  the rules of that form; every other rule of the deck is judged on the
  windows only.
* The routed clock trunks of release 1.0 hold 818 wire shapes below M5
  away from pins (run r12), because the detailed router joins close pins
  of one trunk net on M2 to M4. The trunk route stage (section 11) left
  2 such shapes on the whole block in its first pass (run r14), M4 steps
  between two M5 tracks made in the opening of another net's pin, and 0
  after its second pass (run r15). Release 1.1 (run r16) has none on its
  final database and delivered DEF.
* The first release 1.1 build (run r16) had one short between the clk
  root net and the M5 pin of ``s_axil_awaddr[4]``, made by the trunk
  route stage, which then ran without the port pins of the nets it had
  removed (section 11), and one M4 corner spacing that the ECO stage's
  route left without counting it. The stage now keeps the port pins and
  stops on such a wire, and the release build r18 has neither marker. Why
  the router does not count such a corner spacing is not known. Run r31
  met another: the min-area patch of a gated clock net 33 nm from the V4
  pad of a fixed trunk wire, under M4's 40 nm. The swap stage now routes
  the nets that its list names again, alone, and stops unless the
  router's checker finds no marker naming them; the list holds that one
  net, and a later layout may need other entries, which only sign-off's
  routing check shows. A route check stage that would run the router
  once more over the whole ECO database was written and tried in part,
  and is not in the flow (run r18's record, section 9).
* A second detailed_route in one openroad session kept the first route's
  fence and wires (run r15), so the trunk stage runs each further pass in
  a session of its own. The ECO stage still routes again in its own
  session after an antenna repair that changes the design, or in a second
  round; neither has happened in a run.
* The detailed route repeats exactly for a given database, but two clean
  builds of one commit ended 4.2 ps apart in setup and 1.9 ps apart in hold
  after the ECO stage, for a reason not found (run r14). The clean builds
  r16 and r18 repeated the earlier runs' files exactly through the
  detailed route and the trunk stage. r16 and r18 started their ECO
  stages from databases two trunk wires apart and ended 5.5 ps apart in
  setup at SS (+17.3 and +11.8 ps). The clean build r30 gave run r29's
  files byte for byte from synthesis through the clock stage, the same
  trunk and detailed-route wires, and the same final DEF and netlist.
* Each cloned clock gate shares its original's scan enable net. Without a
  fanout limit on the scan enable tree one such net reached 119 SE pins,
  and about 130 of them exceeded the 0.32 ns slew limit on extracted wires
  (run r10). The clock stage now builds that tree at 24 loads a net, and
  sign-off found no SE pin over the limit in runs r11 and r12.
* The scan enable tree, built by repair_design at 24 loads a net, runs
  through a chain of 47 buffers from the port to the farthest SE pins,
  5.1 ns at the slow corner on the clock stage's estimate (run r30). The
  shift mode allows 6,000 ps less the uncertainty, which left 0.80 ns at
  that stage. The flow now times that setup, so hold repair cannot use it
  up, but the tree itself was not rebuilt.
* The ECO stage's detailed route of the changed nets alone stopped with
  DRT-1231 (a pin without access point) at flops' SE and SI pins in runs
  r10 and r11. The stage therefore routes every net again from its guides,
  which took 103 minutes at 8 threads in r11 and 71 minutes at 12 threads
  in r12, and moves the slack of paths that it did not repair by a few ps.
