.. ---------------------------------------------------------------------------
.. model_checking.rst    Murphi models of the list and bank protocols
.. ---------------------------------------------------------------------------

==============
Model checking
==============

1 Models
========

The list protocol and the bank pipeline are checked with two Murphi
models, ``model/list_protocol.m`` and ``model/bank_pipeline.m``. The list
model was first written against the plan and now follows the close path
of the RTL. The models are run by ``make model`` with rumur (Debian
package ``rumur``), whose C output is compiled with ``cc -std=c11 -O2
-mcx16`` and run on 4 threads. The target fails when rumur is missing,
when a model reports an error, and when a run passes its limit of 300 s.
Idle fields (empty queue slots, free lines, free table entries, the SRAM
output outside the cycle after a read) are undefined, so they do not
multiply the states.

The same target also runs seventeen faulty copies of the models, each a
one-line change made by ``sed``, and fails unless every copy stops with
its named error (section 5.2). Every property of both models is seen to
fail in this way, apart from the guards against unexpected messages and
number FIFO overflow in the list model, which no fault of the list
reaches.

2 List protocol model
=====================

2.1 Contents
------------

The model holds the bank decision, the request queue and the record path
from each bank, the list writer with its write-combining buffer and
sequence numbers, the AXI4 write channel with in-order responses, the
memory, and the mode unit with its number and entry FIFOs, pending table
and hold FIFOs. It also holds the frame end with its flush and walk. Each
step of a unit is one rule, and the rules interleave freely. Memory takes
a line when its write response returns, so a tail token that leaves early
finds entries missing.

The close path is the one of the Tegu-BIN specification, sections 4.1,
5 and 6. A closing update puts the close into the bank's request queue and
its placeholder into the bank's record path in one step. The list writer
pushes the close line's sequence number straight into the bank's number
FIFO in the mode unit. The placeholder takes a free pending entry when it
reaches the mode unit, and the entry joins the bank's entry FIFO. The two
heads pair in close order. A write response marks the waiting number or
the paired entry that holds its own sequence number, and a marked entry
releases its tail token.

The model is scaled down as shown in the following table. A line has two
slots and a chunk two lines, so a chunk holds three entries and its link,
and its second line is full with one entry and the link. This keeps the
structure of the 15-entry chunk: a full line, a line closed by the link, and
a partial closing line. Each model bank has its own lane, as banks 0 and 1
of the design do.

===================================== ================== ==============
Item                                  Design             Model
===================================== ================== ==============
banks                                 4                  2
bins                                  4,096              3 (0 and 2 in
                                                         bank 0)
entries in a line                     4                  2
entries in a chunk, plus the link     15                 3
pool chunks in each bank slice        programmed         1
threshold                             programmed         4
primitives per bin                    any                up to 6
write-combining lines, open or queued 8                  4
lines left open by early eviction     6                  2
writes outstanding                    48                 2
bank request queue                    2                  1
bank record path                      2 and the lane     1
                                      register
sequence numbers for each bank        4                  2
pending table                         8                  2
hold FIFO for each lane               48                 2
===================================== ================== ==============

Bins 0 and 2 share bank 0 and its single pool chunk, so in every run one of
them links to a second chunk and the other closes on exhaustion, while bin 1
links in bank 1. Three bins and four lines reach the early eviction, and
three bins and two table entries give a full table. The frame end may come
after any number of primitives, so flushes of partial lines are covered.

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
pairing        every sequence number pairs with the placeholder of its own
               bin, and no number FIFO overflows
unexpected     an append or close for a closed bin, a second placeholder
               for a pending bin, a write response with no outstanding
               write
completion     at the frame-end marker every direct record and tail token
               has left
deadlock       no state without an enabled rule other than the closed
               frame
reachability   a sequence number waits in its FIFO before its placeholder
               has reached the mode unit (a cover, which fails the run
               when it is never hit)
============== ============================================================

Every rule moves a count forward, so the state graph has no cycle, and a
state without an enabled rule is the only form a deadlock can take. Such a
state is found by rumur's stuck-state detection.

2.3 Decisions
-------------

The following rules were fixed while the model and the RTL were written.
The Tegu-BIN specification states each of them.

* A bank checks room only in its own request queue and record path, and a
  closing update needs a slot in both.
* The close line's sequence number goes straight from the list writer to
  the mode unit, and the placeholder travels the bank's record path. For
  each bank the mode unit keeps the arrived numbers and the entries
  waiting for one in two FIFOs and pairs their heads, so a number that
  arrives before its placeholder waits. This is the fix of the
  counterexample in section 5.1.
* The fence is an exact match of sequence numbers. A response that
  arrives while its number still waits for a placeholder marks the number,
  and the pairing carries the mark to the entry.
* There is no separate write queue. A queued line keeps its storage until
  the port takes it, lines leave in sequence order, and a miss waits for a
  free line.
* The oldest open line is queued when more than WCB_LINES - 2 lines are
  open, and at the frame end. The model lets this step fall between any
  two other steps, which covers the timing of the design.
* A close line is queued in the step that takes the close, so it holds
  the bin's highest sequence number.
* A list that closes on the last entry of a chunk takes no new chunk, so a
  closing entry never carries a link.
* A line that leaves before it is full and is later refilled is written
  again with only its new entries strobed, so no entry is written twice.
* Held records leave from the head of their lane's FIFO once the tail
  token of their bin has left, so a released bin can wait behind a fenced
  one. A pending entry is freed only when the tail token has left and no
  record of its bin is held.
* The frame-end walk sends its tail tokens after the flush and after every
  write response, so they need no pending entry.

2.4 Left out
------------

The model leaves out threshold 0, disabled bins and parity, error
responses (the tail token is sent as for OKAY), resets, the frame start,
addresses and the tail address, and the output queue with its beat
priority. The pairing is made in the step that brings the second of the
two heads, where the design takes one more cycle. The response in that
cycle is covered by the design's own compare. Sequence numbers do not wrap
in the model. In the design they are 8 bits wide, and no more than 56
wait at a time. Two banks never share a lane, so the alternation of a
lane between its banks and the turns for a single free line are not
modeled. A bank takes the primitives of its bins in any order and has no
queue of its own, so the head-of-line wait of a bank whose first update
cannot be placed is not modeled. The wait cannot block the table or the
hold FIFOs, which are drained by write responses alone.

3 Bank pipeline model
=====================

3.1 Contents
------------

The model is one bank, cycle by cycle. One rule firing is one rising edge
of the core clock, with a choice of the update pushed by the crossbar (or
none), of the downstream ready, and of whether the bank's output FIFOs
have room for a new result at a read edge. Edges alternate between SRAM read and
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

A read is issued at a read edge when the queue is not empty, the output
FIFOs have room, and the result register holds no waiting message after
this edge's handshake. An update that addresses the word of the update in the result register takes that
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

* The bank reads only when its own append and record FIFOs have room, so
  its results normally never wait. The model keeps a downstream ready that
  can still drop, to show that the pipeline stays correct without that
  check.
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
also write the SRAM, are left out. The design has no register after the
SRAM output, which the five-cycle bound does not allow.

4 Runs
======

The runs of ``make model`` on 4 threads are given in the following table.
The time is rumur's own figure for the search and excludes the build,
which takes about 10 s a model.

================== ============ ============ ====== ============= ============
Model              States       Rules fired  Time   State size    Result
================== ============ ============ ====== ============= ============
list_protocol      14,590,136   55,967,064   100 s  432 bits      no error
bank_pipeline      3,180,078    28,705,752   166 s  199 bits      no error
================== ============ ============ ====== ============= ============

The machine was shared, and two runs took 100 and 108 s for the list
model and 142 and 166 s for the bank model. The cover of the list model
was hit 3,049,075 times. The first version of
the changed list model paired the heads in a step of its own, like the
one-cycle lag of the design, and took 217 s for 29,660,417 states. The
pairing was then folded into the step that brings the second head, to
keep the run well inside its limit on a loaded machine. A trial with a
record path of 2 slots for each bank was stopped after 108 s at 16 million
states, with its queue still growing.

The whole target, with the seventeen faulty copies and their builds, took
8 minutes 9 s. The bank model runs mostly on one thread because rumur
proves the ``liveness`` property after the search.

5 Counterexamples
=================

5.1 Sequence number before the placeholder
------------------------------------------

The first list model followed the plan. The tail-token placeholder
travelled the bank's in-order path to the mode unit and made the pending
entry there, while the list writer sent the close line's sequence number
straight to the mode unit, which had to find the entry on arrival. The
model found the following trace:

1. Bin 0 appends entries 0 and 1. Its line is full and is queued as
   write 0.
2. Entry 2 ends the chunk and takes the slice's chunk. Its line is full with
   the link and is queued as write 1.
3. Entry 3 makes the count equal the threshold. The bank sends the close to
   the list writer and the placeholder into its path to the mode unit.
4. Write 0 is issued, which makes room in the write queue. The list writer
   queues the close line as write 2 and sends sequence number 2 to the
   mode unit.
5. The mode unit takes sequence number 2 while the placeholder is still in
   the path, and finds no pending entry for bin 0.

The sequence number would be lost, or stored for a bin that the mode unit
does not yet hold, and nothing releases the tail token. The plan was first
changed so that the bank wrote the pending entry itself in the cycle of
the close, and the first model passed with that rule.

The design fixes the case in another way. The placeholder still travels
the record path, and the mode unit keeps, for each bank, a FIFO of
arrived numbers and a FIFO of entries waiting for one, and pairs their
heads in close order (section 2.3). A number that arrives first waits, and
a response that arrives in the meantime is noted beside it. The changed
model reaches the trace, as its cover shows, and finds no error. The fault
``sequence_without_fifo`` restores the plan's form and finds it again, and
``number_after_placeholder`` shows that the cover fails once the trace is
cut off.

The case is covered by two testbench runs, which both pass. The crossings
run closes many bins of every bank while the direct stream is ready only
half of the time, and the backpressure run closes lists at thresholds 4,
12, 1 and 30 while the direct stream stalls for up to 2,000 cycles and
write responses are held for 1,000. The testbench sees only the ports, so
it cannot show that a number did arrive before its placeholder in those
runs.

5.2 Faults that the models must find
------------------------------------

Each faulty copy in the following table removes one rule of the design, and
``make model`` requires its run to stop with the error shown. The last
column names the testbench runs that exercise the same rule at the ports.

========================== ================================== ========================================== =======================
Fault                      Change                             Error                                      Testbench runs
========================== ================================== ========================================== =======================
sequence_without_fifo      the number must find its pending   sequence number for a bin with no pending  crossings, backpressure
                           entry on arrival                   entry
shared_sequence_fifo       one number FIFO for both banks     sequence number paired with the wrong bin  crossings
tail_without_response      tail token leaves without its      tail token before its list is in memory    crossings, thresholds
                           response
response_not_noted         a response is not noted beside a   deadlock                                   backpressure
                           waiting number
held_record_passes         a record of a pending bin passes   direct record before its tail token        crossings
full_line_kept             a full line stays open             resident line is never full                thresholds
refill_from_line_start     a refilled line is strobed from    list entry written out of order or twice   thresholds, workload
                           its first slot
no_frame_end_flush         the frame end does not write open  deadlock                                   thresholds
                           lines
walk_without_tokens        the frame-end walk sends no token  tail token lost                            thresholds
number_after_placeholder   the list writer holds a close      cover not hit                              none
                           until its placeholder has left
forward_by_bin             the forward compares bins, not     update lost or applied twice               workload, random
                           words
read_when_busy             a read is issued while a message   result register overwritten while its      backpressure
                           waits                              message waits
four_cycle_bound           the landing limit is 4 cycles      update landed more than five cycles        none
close_one_late             the close is decided one count     message kind does not match the count      thresholds
                           late
sram_output_dropped        the SRAM output is never defined   SRAM output used while unknown             backpressure
update_not_counted         the model does not count pushed    every update lands and leaves once         none
                           updates
never_read                 the bank never reads               liveness ``bank drains`` violated          none
========================== ================================== ========================================== =======================

The faults with no testbench run check the models themselves: the cover,
the five-cycle bound, which is not visible at the ports, the model's own
count, and the liveness property.
