.. ---------------------------------------------------------------------------
.. model_checking.rst    Murphi models of the list and bank protocols
.. ---------------------------------------------------------------------------

==============
Model checking
==============

1 Models
========

The list protocol and the bank pipeline are checked with two Murphi models
before the bank, list writer and mode unit RTL is written. The models are
``model/list_protocol.m`` and ``model/bank_pipeline.m``. They are run by
``make model`` with rumur (Debian package ``rumur``), whose C output is
compiled with ``cc -std=c11 -O2 -mcx16`` and run on 4 threads. The target
fails when rumur is missing, when a model reports an error, and when a run
passes its limit of 300 s. Idle fields (empty queue slots, free lines,
free table entries, the SRAM output outside the cycle after a read) are
undefined, so they do not multiply the states.

The same target also runs six faulty copies of the models, each a one-line
change made by ``sed``, and fails unless every copy stops with its named
error (section 5). This shows that the checks fire.

2 List protocol model
=====================

2.1 Contents
------------

The model holds the bank decision, the request queue from each bank to the
list writer, the write-combining buffer, the write queue with its sequence
numbers, the AXI4 write channel with in-order responses, the memory, the
path from each bank to the mode unit, the mode unit's pending table and
hold buffer, and the frame end with its flush and walk. Each step of a unit
is one rule, and the rules interleave freely. Memory takes a line when its
write response returns, so a tail token that leaves early finds entries
missing.

The model is scaled down as shown in the following table. A line has two
slots and a chunk two lines, so a chunk holds three entries and its link,
and its second line is full with one entry and the link. This keeps the
structure of the 15-entry chunk: a full line, a line closed by the link, and
a partial closing line.

===================================== ============== ==============
Item                                  Design         Model
===================================== ============== ==============
banks                                 4              2
bins                                  4,096          3 (0 and 2 in bank 0)
entries in a line                     4              2
entries in a chunk, plus the link     15             3
pool chunks in each bank slice        programmed     1
threshold                             programmed     4
primitives per bin                    any            up to 6
write-combining lines                 8              2
write queue                           not fixed      2
writes outstanding                    48             2
bank request queue, bank path         not fixed      1 each
pending table                         8              2
hold buffer                           32             2
===================================== ============== ==============

Bins 0 and 2 share bank 0 and its single pool chunk, so in every run one of
them links to a second chunk and the other closes on exhaustion, while bin 1
links in bank 1. Three bins and two lines give evictions, and three bins
and two table entries give a full table. The frame end may come after any
number of primitives, so flushes of partial lines are covered.

2.2 Checks
----------

The checks are listed in the following table. A message that the receiving
state does not expect stops the run with an error.

============== ============================================================
Property       Check
============== ============================================================
ownership      at most one resident line per bin, never a full resident
               line, no resident line of a closed bin, every appended
               entry within its bin's resident line
write once     a write must start at the bin's first entry not yet in
               memory, so every entry is written exactly once
data           when a tail token leaves, memory holds every entry and link
               of the bin up to the close
order          no direct record before its bin's tail token, direct
               records in bank order, list entries in order at the list
               writer and in memory, writes leave in sequence order
unexpected     an append or close for a closed bin, a sequence number for
               a bin with no pending entry or a second one, a second
               placeholder, a write response with no outstanding write
completion     at the frame-end marker every direct record and tail token
               has left
deadlock       no state without an enabled rule other than the closed
               frame
============== ============================================================

Every rule moves a count forward, so the state graph has no cycle, and a
state without an enabled rule is the only form a deadlock can take. Such a
state is found by rumur's stuck-state detection.

2.3 Decisions
-------------

The following rules had to be fixed while the model was written. The
specification must state each of them.

* The bank writes the pending-table entry of a closing bin in the cycle in
  which it issues the close, and it issues the close only when the table
  has a free entry. The placeholder does not travel the path. This is the
  fix of the counterexample in section 5.1.
* A close needs a free request slot and a free table entry, and a direct
  record of a pending bin needs a free hold entry. Only the bank whose
  update cannot be placed waits.
* A list that closes on the last entry of a chunk takes no new chunk, so a
  closing entry never carries a link.
* The list writer takes a request only when the write queue has room for
  every line the request can queue, which is two: the evicted oldest line
  and then the full or closing line. The closing line is therefore queued
  last and holds the bin's highest sequence number.
* A line that leaves before it is full and is later refilled is written
  again with only its new entries strobed, so no entry is written twice.
* The sequence number of the closing line goes from the list writer to the
  mode unit, and a tail token leaves when the count of returned write
  responses is above it.
* A pending entry is freed only when the tail token has left and no record
  of its bin is held.
* The frame-end walk sends its tail tokens after the flush and after every
  write response, so they need no pending entry.

2.4 Left out
------------

The model leaves out threshold 0, disabled bins and parity, error
responses (the tail token is sent as for OKAY), resets, the frame start,
addresses and the tail address, and the packing of two records in a beat.
A bank takes the primitives of its bins in any order and has no queue of
its own, so the head-of-line wait of a bank whose first update cannot be
placed is not modeled. The wait cannot block the table or hold buffer,
which are drained by write responses alone.

3 Bank pipeline model
=====================

3.1 Contents
------------

The model is one bank, cycle by cycle. One rule firing is one rising edge
of the core clock, with a choice of the update pushed by the crossbar (or
none), of the downstream ready, and of whether room is reserved downstream
for a new result at a read edge. Edges alternate between SRAM read and
SRAM write. The state is the bank queue, one single-port SRAM with a
registered read and no write mask, the read stage, the SRAM output (defined
only in the cycle after a read), and the result register, which holds the
updated word until it is written and the outgoing message until downstream
takes it. Its sizes are given in the following table.

================================ =============== ==================
Item                             Design          Model
================================ =============== ==================
words                            256             2
bins in a word                   4               4
bank queue                       8               2
updates in a run                 any             6, to any bins
threshold                        programmed      2
================================ =============== ==================

A read is issued at a read edge when the queue is not empty, room is
reserved, and the result register holds no waiting message after this
edge's handshake. An update
that addresses the word of the update in the result register takes that
register's word in place of the SRAM output. At the write edge the result
register's word is written and the bank loop's result is loaded.

3.2 Checks
----------

The checks are listed in the following table.

================ ==========================================================
Property         Check
================ ==========================================================
landing          at every write, each field of the word equals the number
                 of updates of its bin written so far, so an update that
                 is lost or applied twice stops the run
messages         each bin's messages leave in count order, each exactly
                 once, and append, close and direct record match the count
                 against the threshold
SRAM output      the SRAM output is never used outside the cycle after its
                 read
result register  never loaded while its message waits
five cycles      an update is written at most 5 cycles after it reaches
                 the head of the bank queue, not counting downstream
                 stalls
idle             when all is drained, every bin's count in the SRAM equals
                 the updates issued for it
deadlock         from every state an idle state can be reached
                 (``liveness``)
================ ==========================================================

3.3 Decisions
-------------

* The bank reserves room in the list writer, pending table, hold buffer and
  direct queue before it reads, so its results normally never wait. The
  model keeps a downstream ready that can still drop, to show that the
  pipeline stays correct without the reservation.
* A read is issued only when the result register will be free at the next
  write edge. Because downstream may drop ready in the cycle after the
  read decision, the register counts as free only when its message has
  already been taken, at this edge at the latest. A missed read edge costs
  two cycles, since reads happen only on read edges.
* The result register keeps its word until it is written, even when its
  message has left, because the next update may forward from it.
* The forward compares word addresses. When the result register's word has
  already been written the forward returns the same data as the SRAM, so
  it need not be qualified further.
* The five-cycle bound is counted from the edge at which the update becomes
  the queue head. A read edge that is skipped for a downstream stall (no
  room, or a waiting message), and the write edge after it, are not
  counted. Without stalls
  the bound is exact: 5 cycles for an update that reaches the head at a
  read edge and 4 at a write edge. A limit of 4 fails. The second of two
  back-to-back updates reaches the head at the read edge of the first, so
  it waits two cycles for the next read edge. The bound therefore leaves no
  cycle for a register after the SRAM output, and such a register would
  need a six-cycle bound.

3.4 Left out
------------

The 256x128 tail SRAM is not modeled, because it has the same address,
timing and forward as the count SRAM. Parity, the tail address and chunk
allocation, ERROR_INJECT, the reset clear and the frame-end walk, which
also write the SRAM, are left out. The optional register after the SRAM
output is not modeled.

4 Runs
======

The runs of ``make model`` on 4 threads are given in the following table.
The time is rumur's own figure for the search and excludes the build,
which takes about 10 s a model.

================== ============ ============ ====== ============= ============
Model              States       Rules fired  Time   State size    Result
================== ============ ============ ====== ============= ============
list_protocol      16,118,251   64,810,525   80 s   316 bits      no error
bank_pipeline      3,180,078    28,705,752   161 s  199 bits      no error
================== ============ ============ ====== ============= ============

The whole target, with both builds and the six faulty copies, takes about
5 minutes. The bank model runs mostly on one thread because
rumur proves the ``liveness`` property after the search.

5 Counterexamples
=================

5.1 Sequence number before the placeholder
------------------------------------------

In a first version of the list model the tail-token placeholder travelled
the bank's in-order path to the mode unit and made the pending entry there,
while the list writer sent the closing line's sequence number straight to
the mode unit. The model found the following trace (fault
``late_pending_entry``):

1. Bin 0 appends entries 0 and 1. Its line is full and is queued as
   write 0.
2. Entry 2 ends the chunk and takes the slice's chunk. Its line is full with
   the link and is queued as write 1.
3. Entry 3 makes the count equal the threshold. The bank sends the close to
   the list writer and the placeholder into its path to the mode unit.
4. Write 0 is issued, which makes room in the write queue. The list writer
   queues the closing line as write 2 and sends sequence number 2 to the
   mode unit.
5. The mode unit takes sequence number 2 while the placeholder is still in
   the path, and finds no pending entry for bin 0.

The sequence number would be lost, or stored for a bin that the mode unit
does not yet hold, and nothing releases the tail token. The design must
make the pending entry in the cycle in which the bank issues the close, as
section 2.3 states. With that rule the model finds no error.

The bench test is ``crossing_under_direct_backpressure``: threshold 4, a
write-response delay of one cycle, and ``direct_ready`` held low until the
bank's path to the mode unit is full of direct records of one bin. A second
bin of the same bank then crosses the threshold, and ``direct_ready`` is
released 100 cycles later. The tail token of the second bin must follow the
write response of its closing line and precede its first direct record,
and no record may be lost. An assertion in the mode unit must fail on a
sequence number for a bin with no pending entry.

5.2 Faults that the models must find
------------------------------------

Each faulty copy in the following table removes one rule of the design, and
``make model`` requires its run to stop with the error shown. Each maps to
a bench test.

======================== ============================================ =============================================== =====================================
Fault                    Change                                       Error                                           Bench test
======================== ============================================ =============================================== =====================================
late_pending_entry       pending entry made by the placeholder        sequence number for a bin with no pending entry ``crossing_under_direct_backpressure``
tail_without_response    tail token leaves without its response       tail token before its list is in memory         ``tail_after_close_response``
full_line_kept           a full line stays in the buffer              resident line is never full                     ``low_threshold_line_order``
no_frame_end_flush       the frame end does not write buffered lines  deadlock                                        ``frame_end_partial_lines``
forward_by_bin           the forward compares bins, not words         update lost or applied twice                    ``same_word_back_to_back``
read_when_busy           a read is issued while a message waits       result register overwritten while its message   ``bank_downstream_stall``
                                                                      waits
======================== ============================================ =============================================== =====================================

The bench tests are the following.

* ``tail_after_close_response``: threshold 4, write responses delayed
  32 cycles. The rasterizer model reads the list when the tail token
  arrives and must find every entry.
* ``low_threshold_line_order``: threshold 6, so the closing line is the
  second line of the list. The first line must be written before the
  closing line and its response must return before the tail token.
* ``frame_end_partial_lines``: a frame end while several bins hold partial
  lines below the threshold. Every line is written, every such bin gets a
  tail token, and the frame-end marker follows.
* ``same_word_back_to_back``: two primitives that each cover one tile, in
  neighboring bins of one SRAM word, sent on consecutive cycles, and then
  the same two bins in the other order. Both counts must land.
* ``bank_downstream_stall``: direct bins in one bank and ``direct_ready``
  toggled at random, low for runs of 1 to 20 cycles. Every record leaves
  once and in order, and each bin's count at the frame end equals its
  updates.
