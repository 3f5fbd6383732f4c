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

The same target also runs twenty-six faulty copies of the models, each a
one-line change made by ``sed``, and fails unless every copy stops with
its named error (section 5.2). In the list model no fault reaches the
unexpected-message guards, the number FIFO overflow, the index FIFO checks,
the check that no two queued lines share a number, the limit of one
presented and one staged write, the check of an empty port at the end of
the reset clear, or the covers other than the one for a number that
arrives before its placeholder. In the bank model no fault reaches the
append order check, the check of a result loaded at a read edge, the
slice checks other than the one for a chunk given twice, the range guard
of the head age, the drained-state invariant or the three covers.

2 List protocol model
=====================

2.1 Contents
------------

The model holds the bank decision, the request queue and the record path
from each bank, the list writer with its lines and the port's FIFO of line
indices, the AXI4 port with its staging register and outstanding count,
the L2 with in-order responses, the memory, and the mode unit with its
number and entry FIFOs, pending table and hold FIFOs. It also holds the
frame end with its flush and walk, and one core reset. Memory takes a line
when its write response returns, so a tail token that leaves early finds
entries missing.

One firing of the list writer's rule is one cycle of the list writer and
the port's take, as in the Tegu-BIN specification, sections 5.1 and 5.2.
The port takes the head of the index FIFO when the staging register is
empty and fewer than 3 writes are taken and not answered, all on the state
before the cycle, and the taken line counts as free in that cycle. Each
lane register then merges into its bin's open line or allocates a line,
lane 0 first, and the oldest open line is evicted by the rule of section
2.3. A lane acts whenever its append can be placed. When both lanes miss
and one line is free, either lane may take it. When the taken line and
another line are free, a miss may get either, because the design's choice
depends on the line indices. Lines are renumbered after every cycle (open
lines oldest first, then queued lines in FIFO order, then free lines),
which only merges states that differ by a permutation of the buffer.

The other units step on rules of their own, which interleave freely with
the cycles of the list writer. The L2 accepts the presented write, AW and
W together, on one rule and returns the oldest response on another, so a
write can wait presented with another staged behind it while a third
waits for its response.

The close path is the one of the Tegu-BIN specification, sections 4.1,
5 and 6. A closing update puts the close into the bank's request queue and
its placeholder into the bank's record path in one step. The list writer
pushes the close line's sequence number straight into the bank's number
FIFO in the mode unit. The placeholder takes a free pending entry when it
reaches the mode unit, and the entry joins the bank's entry FIFO. The two
heads pair in close order. A write response marks the waiting number or
the paired entry that holds its own sequence number, and a marked entry
releases its tail token. Sequence numbers are kept relative to the oldest
write without a response, so that runs that differ only in the number of
earlier writes meet in one state.

The core reset may come at any point of the frame while a write is
presented. It clears the core and ends the frame. The port keeps its
presented and staged writes and its outstanding count, the L2 accepts the
writes and returns their responses, which are dropped, and the clear ends
when no write is outstanding.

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
primitives per bin                    any                5 in bank 0,
                                                         4 for bin 1
write-combining lines                 8                  3
lines kept free or queued             2                  2
writes taken and not answered         40                 3
staging register                      1 write            1 write
bank request queue                    2                  1
bank record path                      2 and the lane     1
                                      register
sequence numbers for each bank        4                  2
pending table                         12                 2
hold FIFO for each lane               32                 2
===================================== ================== ==============

Bins 0 and 2 share bank 0 and its single pool chunk, so in every run one of
them links to a second chunk and the other closes on exhaustion, while bin 1
links in bank 1. Three bins and three lines reach the early eviction, a
miss whose only free line is the taken one, and both lanes missing with one
free line. Three writes let one write be staged behind the presented one
while a third waits for its response. Three bins and two table entries give
a full table. The frame end may come after any number of primitives, so
flushes of partial lines are covered.

2.2 Checks
----------

The checks are listed in the following table. A message that the receiving
state does not expect stops the run with an error.

============== ============================================================
Property       Check
============== ============================================================
ownership      at most one open line per bin, never a full open line, no
               open line of a closed bin, every appended entry within its
               bin's open line, and an allocation only into a free line or
               the line that the port takes in that cycle
line buffer    the queued lines are exactly the lines in the index FIFO,
               the FIFO holds consecutive numbers from the next write to
               be taken, no two queued lines share a number, and an
               allocation into the taken line leaves it open or queued
               with a new number
write once     a write must start at the bin's first entry not yet in
               memory, so every entry is written exactly once
data           when a tail token leaves, memory holds every entry and link
               of the bin up to the close
order          no direct record before its bin's tail token, direct
               records in bank order, list entries in order at the list
               writer and in memory, writes taken in sequence order,
               responses in sequence order
port           at most one write presented and one staged, every write
               taken and not answered is staged, presented or accepted,
               and the port is empty when the reset clear ends
pairing        every sequence number pairs with the placeholder of its own
               bin, no number FIFO overflows, and no response passes a
               waiting number without marking it
unexpected     an append or close for a closed bin, a second placeholder
               for a pending bin
completion     at the frame-end marker every direct record and tail token
               has left
deadlock       no state without an enabled rule other than the closed
               frame
reachability   a sequence number waits in its FIFO before its placeholder
               has reached the mode unit, a miss gets the taken line and
               leaves it open, a miss gets the taken line and queues it
               again, both lanes miss with one free line, a write is
               staged behind the presented one, and a staged write is in
               the port when the core reset comes (covers, which fail the
               run when never hit)
============== ============================================================

Every rule moves a count forward and the reset comes once, so the state
graph has no cycle, and a state without an enabled rule is the only form a
deadlock can take. Such a state is found by rumur's stuck-state detection.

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
* A queued line keeps its storage until the port takes it. The port's
  head comes from a FIFO of line indices, pushed as lines get their
  numbers (lane 0's line, then lane 1's, then the evicted line), so lines
  leave in sequence order without a compare of numbers. A port that takes
  another queued line sends a write out of order (fault
  ``take_newest_line``).
* The line that the port takes in a cycle counts as free in that cycle,
  and a miss that gets it wins over the release. The line is then open,
  or queued with a new number when the append completes it. Left queued
  under its old number, it is no longer in the index FIFO and is never
  written (fault ``taken_line_stays_queued``).
* The taken line counts as free only in a cycle in which the port takes
  it. A release on the FIFO head alone lets a miss overwrite a line that
  waits behind a full staging register (fault ``release_without_take``).
* The oldest open line is queued when the lines that are not open, counted
  on the state before the cycle with the taken line counted once, number
  fewer than 2 plus the allocations of the cycle. It is not queued in a
  cycle in which a lane writes into it. During the frame-end flush every
  open line is queued, oldest first.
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
* The staging register and the outstanding count are cleared only by the
  port reset. After a core reset the staged write is presented when the
  presented one completes, and the clear waits for its response. A staging
  register cleared by the core reset leaves a write counted that never
  leaves, and the clear never ends (fault ``staged_write_dropped``).

2.4 Left out
------------

The model leaves out threshold 0, disabled bins and parity, error
responses (the tail token is sent as for OKAY), the port reset, the frame
start, addresses and the tail address, and the output queue with its beat
priority. The core reset is one event that comes only while a write is
presented, so its length is not modeled, and no frame follows it. The
address and data of a staged write across the reset (review finding R-5)
are therefore not checked. AW and W of a write are accepted together.

A line holds two entries, so every write into an open line fills or
closes it. All lines can therefore never be open at once in the model. In
the design that happens when a miss gets the taken line while the other
lane writes into the oldest open line, which stays open, and the next
cycle evicts. It needs lines of three or more entries.

The pairing is made in the step that brings the second of the two heads,
where the design takes one more cycle. The response in that cycle is
covered by the design's own compare. A tail token, the held records that
it releases and the retirement of its pending entry happen in the step
that allows them, where the design takes a cycle or more. This removes
interleavings on the output side only. Sequence numbers do not wrap in the
model, so the check that no two queued lines share a number cannot fail
there. In the design they are 8 bits wide, and no more than 48 wait at a
time.

Two banks never share a lane, so the alternation of a lane between its
banks is not modeled. The turns for a single free line are a free choice,
which includes the design's alternation. A bank takes the primitives of
its bins in any order and has no queue of its own, so the head-of-line
wait of a bank whose first update cannot be placed is not modeled. The
wait cannot block the table or the hold FIFOs, which are drained by write
responses alone.

Bin 1 takes 4 primitives and gets no direct record, and the bins of bank
0 take 5, where the model took 6 for every bin before the port change.
Bank 1's hold FIFO therefore stays empty, and bank 0 covers the held and
passing records.

3 Bank pipeline model
=====================

3.1 Contents
------------

The model is one bank with chained issue, cycle by cycle, as given in the
Tegu-BIN specification, sections 3.2, 3.3 and 4.1. One rule firing is one
rising edge of the core clock, with a choice of the update pushed by the
crossbar (or none) and of whether each lane takes the head of the bank's
append FIFO and of its record FIFO. A lane takes at most one entry a cycle,
at any edge. Edges alternate between SRAM read and SRAM write. The state is
the bank queue with a same-word bit in each entry, the crossbar's register
of the last queued word, one single-port SRAM with a registered read and no
write mask, the read stage, the SRAM output (defined only in the cycle
after a read that does not forward), the result register, the two output
FIFOs, and the next-chunk, following-chunk and chunks-left registers of the
bank's slice. Its sizes are given in the following table.

================================ =============== ==================
Item                             Design          Model
================================ =============== ==================
words                            256             2
bins in a word                   4               2
bank queue                       8               2
append FIFO, record FIFO         3, 3            3, 3
updates in a run                 any             6, to any bins
threshold                        programmed      2
entries in a chunk               15              1
chunks in the bank's slice       programmed      2
================================ =============== ==================

A chunk of one entry makes every append below the threshold allocate.
Two bins of one word can therefore allocate in consecutive cycles, and a
third allocating bin finds the slice empty and closes its list.

The bank issues the queue head at a read edge by reading the SRAM, and at a
write edge by chaining, when the head's same-word bit is set and an update
is in the read stage. Either issue needs each FIFO's occupancy plus the
update in the read stage to be at most 2, on the state before the edge.
The edge that ends a read stage, read or write, merges the update, pushes
its message and loads the result register. A write edge first writes the
register to the SRAM when it holds an unwritten result. A read takes the
register in place of the SRAM output when the register holds its word, as
loaded at the same edge, and a chained update always takes the register.
Allocation moves the chunk registers at the edge that registers the
allocating result.

3.2 Checks
----------

The checks are listed in the following table.

================ ==========================================================
Property         Check
================ ==========================================================
data             the word that an update merges into holds, in every
                 field, the newest value registered for that bin, checked
                 against a ghost copy of each field (count and mode), so an
                 update that is lost or applied twice stops the run
messages         every update leaves exactly once, as an append, a close
                 (an append with a placeholder) or a direct record, the
                 appends of a bin leave in count order, and an append's
                 kind matches its count against the threshold
chunks           every allocation takes the next chunk of the slice in
                 bump order, so no chunk is given twice or skipped and a
                 chained update sees the allocation ahead of it, and a list
                 closes on exhaustion only when the slice is empty
register         a result loaded at a read edge has the word of the
                 register, so no unwritten result of another word is lost
chain            a chained update has the word of the update in the read
                 stage
SRAM output      never used outside the cycle after its read
FIFOs            never overflow
throughput       an issue is never held while each FIFO holds at most one
                 entry, which is the most that a lane taking one entry a
                 cycle leaves, so a run of one word issues one update a
                 cycle
five cycles      an update is written at most 5 cycles after it reaches
                 the head of the bank queue, not counting an edge at which
                 the room rule holds the head, or the write edge after a
                 held read
drained          every bin's field in the SRAM equals its ghost copy, and
                 no update is still owed a message
deadlock         from every state a drained state can be reached
                 (``liveness``)
reachability     a full FIFO, a chained update that allocates right after
                 an allocation in its word, and one that finds the slice
                 just emptied (covers, which fail the run when never hit)
================ ==========================================================

3.3 Decisions
-------------

* The room rule counts the update in the read stage against both FIFOs,
  because its message kind is not known at issue. Counted on the state
  before the edge, the rule never overflows a FIFO of 3, and a FIFO does
  reach 3 entries.
* FIFOs of 2 with occupancy plus read stage at most 1 never overflow
  either, in a trial run without the throughput check (497,426 states).
  They hold the update after a chained one (review case C-1 and fault
  ``fifos_of_two`` in section 5.2), and a run of one word then issues two
  updates in four cycles.
* A rule that also counts the lane's take at the same edge never
  overflows, in trial runs with FIFOs of 3 and a limit of 2 and with
  FIFOs of 2 and a limit of 1. It is excluded for timing only, because it
  puts the lane's ready into the issue path.
* A read takes the result register as it stands after its own edge. At a
  read edge the register can only take a chained result of its own word,
  so the word compare gives the same answer before and after the load, but
  the data must be the new contents (review case C-2).
* The model drops the result register once it is written, because its
  word then equals the SRAM and the forward returns the same data.
* The crossbar's last word starts at word 0, so the first update of word 0
  carries a set same-word bit. It never chains, because no update is in
  the read stage ahead of it. The chain check never fires, so whenever
  the bit is set at a write edge the update in the read stage has the
  head's word.
* A merged result keeps the age of its oldest update. The five-cycle bound
  holds with chaining and is exact. An update pushed into an empty queue
  at a read edge waits for the next read edge and lands 5 cycles later,
  while a chained update lands 2 cycles after its issue and a read 3
  cycles after. A limit of 4 fails.

3.4 Left out
------------

The 256x128 tail SRAM and the tail address are not modeled, because they
have the same address, edges and forward as the count SRAM, and the chunk
is checked by its index in the slice. Parity, the disabled mode, a
threshold of 0, ERROR_INJECT, the reset clear and the frame-end walk, with
its rule that a walk read never enables a chain, are left out. The model
has one frame, so the frame start that reloads the chunk registers and
the one-left flag (the stale flag of review case C-3) is not modeled. The
one-left flag is a decode of the chunks-left count that moves at the same
edge, and the model keeps only the count. A lane serves only the model's
bank, so the turns between the two banks of a lane appear only as edges at
which the lane takes nothing. The bank queue holds 2 entries, because a
chain depends only on the head and the read stage, and a word holds 2
bins, which is enough for a whole-word merge to lose another bin's field.
A run of 7 updates took 149 s for 3,211,330 states, too close to the limit
on a shared machine, so runs have 6 updates.

4 Runs
======

The runs of ``make model`` on 4 threads are given in the following table.
The time is rumur's own figure for the search and excludes the build,
which takes about 10 s a model.

================== ============ ============ ====== ============= ============
Model              States       Rules fired  Time   State size    Result
================== ============ ============ ====== ============= ============
list_protocol      8,232,029    34,592,600   96 s   387 bits      no error
bank_pipeline      1,021,610    6,076,058    36 s   166 bits      no error
================== ============ ============ ====== ============= ============

The machine was shared. The list model took 96 s in both of its runs,
and the bank model 34 and 36 s, and 37 s in the run of the whole target.
The six covers of the list model were
hit 52,016 times (a miss gets the taken line and leaves it open),
1,798,628 (it queues it again), 919,552 (both lanes miss with one free
line), 1,912,197 (a number before its placeholder), 2,470,900 (a write
staged behind the presented one) and 2 times (a staged write across the
core reset), and the three covers of the bank model 364,064, 40 and 864
times.

The list model with the release at the take, the index FIFO and the
staging register first had 6 primitives for every bin, and it was stopped
after 600 s at 22.7 million states with 2.8 million in its queue. With 5
primitives for every bin it took 395 s for 23,750,620 states. Letting the
tail token, its held records and the retirement of its pending entry
follow in the step that allows them cut this to 21,715,837 states in
240 s, and keeping the sequence numbers relative to the oldest write
without a response halved it to 10,954,372 states in 127 s. Bin 1 was
then limited to 4 primitives to keep the run well inside its limit on a
loaded machine. All of these runs had 3 lines, where the model had 4
before the port change. The covers show that 3 lines reach the
collisions of section 2.1, and no run with 4 lines was made.

The whole target, with the twenty-six faulty copies and their builds,
took 7 minutes 2 s. The bank model runs partly on one thread because
rumur proves the ``liveness`` property after the search.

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

========================== ================================== ========================================== ========================
Fault                      Change                             Error                                      Testbench runs
========================== ================================== ========================================== ========================
sequence_without_fifo      the number must find its pending   sequence number for a bin with no pending  crossings, backpressure
                           entry on arrival                   entry
shared_sequence_fifo       one number FIFO for both banks     sequence number paired with the wrong bin  crossings
tail_without_response      tail token leaves without its      tail token before its list is in memory    crossings, thresholds
                           response
response_not_noted         a response is not noted beside a   response passed a waiting number           backpressure
                           waiting number
held_record_passes         a record of a pending bin passes   direct record before its tail token        crossings
full_line_kept             a full line stays open             open line is never full                    thresholds
refill_from_line_start     a refilled line is strobed from    list entry written out of order or twice   thresholds, workload
                           its first slot
no_frame_end_flush         the frame end does not write open  deadlock                                   thresholds
                           lines
walk_without_tokens        the frame-end walk sends no token  tail token lost                            thresholds
number_after_placeholder   the list writer holds a close      cover not hit                              none
                           until its placeholder has left
taken_line_stays_queued    a miss that gets the taken line    allocation into the taken line left it     miss_take, lanes_miss
                           keeps it queued under its old      queued under its old number
                           number (review finding R-3)
take_newest_line           the port takes the newest queued   write leaves out of sequence order         fence_evict, lanes_miss
                           line, not the FIFO head
release_without_take       the FIFO head counts as free when  allocation into a line that the port has   lanes_miss, miss_take
                           the port does not take it          not taken
staged_write_dropped       the core reset clears the staging  every write taken and not answered is      reset_staged, reset_core
                           register (R-5)                     staged, presented or accepted
forward_by_bin             the forward compares bins, not     update lost or applied twice               workload, random
                           words
room_without_stage         the room rule ignores the read     output FIFO overflow                       backpressure
                           stage
fifos_of_two               FIFOs of 2, occupancy plus read    issue held while each FIFO holds at most   chain_run, chain_forward
                           stage at most 1 (review case C-1)  one entry
result_at_write_edge       the result register is loaded at   update lost or applied twice               chain_forward
                           write edges only (C-2)
forward_before_chain       a read forwards the register as    update lost or applied twice               chain_forward
                           it stood before the edge (C-2)
chunk_moves_late           the chunk registers move one cycle chunk given twice                          chunk_pair
                           after the allocation (C-3)
same_word_stale            the crossbar's last word is never  chained update of another word             chain_forward
                           updated
four_cycle_bound           the landing limit is 4 cycles      update landed more than five cycles        none
close_one_late             the close is decided one count     message kind does not match the count      thresholds
                           late
sram_output_dropped        the SRAM output is never defined   SRAM output used while unknown             backpressure
update_not_counted         the model does not count pushed    message with no update in flight           none
                           updates
append_never_taken         the append lane never takes an     liveness ``bank drains`` violated          none
                           entry
========================== ================================== ========================================== ========================

The faults with no testbench run check the models themselves: the cover,
the five-cycle bound, which is not visible at the ports, the model's own
count, and the liveness property. The chained-issue faults and the faults
of the release at the take and the staging register are exercised by runs
of the directed testbench (Tegu-BIN verification, section 3), written from
their traces.
