.. ---------------------------------------------------------------------------
.. design_review.rst    Tegu-BIN plan review findings and their fixes
.. ---------------------------------------------------------------------------

=========================
Tegu-BIN design review
=========================

1 Findings
==========

The plan was reviewed before any design work, each finding with a concrete
failing case. A second review of the fixed plan found the cases S-1 to
S-6. The Tegu-BIN specification carries every fix in the form that the RTL
has. A review of chained issue found the cases C-1 to C-5. A review of the
throughput change that made chained issue part of the design, together
with the release of the line that the port takes and the new sizes of
the mode unit and the port (Tegu-BIN specification, sections 3.3, 5 and
6.2), found the cases R-1 to R-6 before its RTL was written. The findings
are listed in the following table, with the testbench runs, Murphi models
and flow runs that cover them. Runs of the main testbench have plain
names, and runs of the directed testbench (Tegu-BIN verification,
section 3) are marked directed. Every testbench run named in the table
passes, and runs marked later do not exist yet.

The review of the throughput change also worked through the following
cases and found no fault in them: per-bin order through chains, forwards
and runs that change word; the same-word bit after a walk, the clear, a
frame boundary and a core reset; the output FIFO room rule against a
close that pushes into both FIFOs; the landing bound; runs of chained
allocations and exhaustion at the last chunk; a threshold crossed by a
chained update with the bin's next update behind it; the sequence FIFO of
4 and the entry FIFO of 8 of each bank; a full hold FIFO or table while a
fence waits; the bound of 40 against 256 sequence numbers; the staging
register's next state; ERROR_ADDR for a pair of writes to one line; both
lanes missing with one free line and with none; and the three resets in
an allocation, a chain or a staged write.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - List bins hit once while their line is open (a large triangle) make
       one write per append, so list mode runs at one update a cycle.
     - serious
     - None within a 128-bit port and 4 to 12 lines. List-mode throughput
       is stated as min(2, appends per line write). The list writer evicts
       early and keeps a free line for each lane, so misses reach one
       write a cycle.
     - workload (2.49 appends a write); large (1,001 updates per 1,000
       cycles at 1.00 appends a write, against the bound of 1,000)
   * - DR-2
     - Quads of 64 pixels on even tiles load the banks 2, 1, 1, 2 (1.5 a
       cycle), and the walker spends a cycle on every empty window.
     - serious
     - Bank queues of 8, early row end, a defined sustained workload. The
       read-write alternation is a requirement and stays.
     - workload, with 2,016 updates per 1,000 cycles on seed 1 and 2,008
       to 2,031 on seeds 1 to 10 against the goal of 1,990, after chained
       issue (C-1 to C-5) and the release of the taken line (R-1 to R-6);
       the design before them measured 1,904. The mesh run reaches 2,000
       updates per 1,000 cycles, the direct stream's bound.
   * - DR-3
     - At threshold 6 only the close line is written, and its response
       releases the tail token before the earlier line is written.
     - serious
     - One open line per bin, queued when full, closed, evicted early or at
       a frame end. Lines leave in sequence order, and a bin's close line
       holds its highest number.
     - model/list_protocol.m; thresholds
   * - DR-4
     - Bins Y and X close, X's record is held ahead of Y's, Y leaves the
       pending table, and Y's next record passes the held one.
     - serious
     - A bin stays pending until its token and its held records have left.
       Held records leave oldest first for each bin.
     - model/list_protocol.m; crossings
   * - DR-5
     - A core reset drops AWVALID after the L2 took the W, and clears the
       response count, so a stale response releases a new token.
     - serious
     - The port finishes its write and drains every response across a core
       reset. The clear waits for the count to reach zero.
     - reset_core
   * - DR-6
     - The SRAMs hold random data after reset, and a read-based clear sends
       false tail tokens or stalls.
     - serious
     - Write-only clear of all eight SRAMs in 256 cycles, which reads and
       sends nothing.
     - reset_core; reset_all; gate-level simulation (later)
   * - DR-7
     - After a core reset in mid-frame the rest of the frame arrives without
       a start, and a list restarts over one already handed over.
     - serious
     - Frame state in the block. Tokens and primitives outside their frame
       are dropped, counted and flagged. A core reset closes the frame.
     - tokens; reset_core
   * - DR-8
     - A pending bin hit every two cycles fills an 8-record hold queue in
       16 cycles and stalls the front end.
     - serious
     - Pending table and hold buffer sized for a 32-cycle response latency
       (now 96 records, S-4). Only the lane whose record cannot be placed
       stalls, through the record FIFOs of its two banks.
     - workload; crossings
   * - DR-9
     - Counters on reg_clk fed by two-cycle pulses count several updates in
       one register cycle as one.
     - minor
     - Counters and sticky bits in the core domain, read as synchronous
       values.
     - registers
   * - DR-10
     - An SLVERR or DECERR response is ignored, and a damaged list is handed
       over unflagged.
     - minor
     - WRITE_ERROR with the first failing address and irq. The tail token is
       still sent.
     - errors
   * - DR-11
     - The kit's SRAM model ORs writes and drives unknown data when ce_in is
       low, and a stall after a read loses the result.
     - minor
     - Whole-word simulation models. A bank reads only when its own append
       and record FIFOs have room for the result.
     - four-state run on the gate netlist (verification, section 7.3);
       backpressure
   * - DR-12
     - Flops behind a closed clock gate miss the synchronous reset.
     - minor
     - Every clock gate is enabled while its reset is asserted.
     - four-state run on the gate netlist; reset_all
   * - DR-13
     - The repair row left out about 4,200 hold buffers on the 848 SRAM
       inputs.
     - minor
     - Estimate raised and room for about 1,060 buffers in each bank tile.
       The write-combining depth stays at 8 lines after the first count,
       because early eviction keeps only 6 lines open.
     - first synthesis cell count (about 68,000 before buffering); routed
       block of run r07 (82,652 cells with taps, 55.6% utilization, no
       global-route overflow and no router violation)
   * - DR-14
     - The strip at x 58 to 80 um holds 14,500 cells at 67 to 74% while the
       west region sits at 21%.
     - minor
     - Region boundary moved to x 36 um.
     - first placement layout picture (run r03)
   * - DR-15
     - The grid's via stacks between M6 and M8 need M7 shapes, which land
       on reserved M7 tracks.
     - minor
     - M7 shapes of the grid only on free tracks. The rule check covers
       supply wires.
     - manufacturability rule check: no supply shape on a reserved track
       on the clock-stage, global-route and routed databases (runs r05,
       r06, r07; 3,485 supply shapes on M7 in r07), and drc of sign-off
       passes on the routed block
   * - DR-16
     - Tail tokens and frame markers take direct-stream slots, and a frame
       end sends up to 4,096 tokens with no update.
     - minor
     - Frame ends are kept out of the measured window, and crossings in it
       are counted.
     - workload
   * - S-1
     - A core reset alone strands an accepted AW whose W has not started.
     - serious
     - One write presented at a time, AW and W loaded together, the next
       only after both handshakes. The port is reset only by
       m_axi_aresetn, so it finishes its write across a core reset and
       drops the responses that arrive during the clear. The clear waits
       until no write is outstanding.
     - reset_core
   * - S-2
     - The next frame overwrites lists that the rasterizer is still reading.
     - serious
     - A frame start that finds ARMED clear is held in the input register
       with prim_ready low until COMMIT sets ARMED. Software commits only a
       released region, and two regions are used in turn.
     - tokens; registers
   * - S-3
     - Asserting both resets clears the AXI4 port while the L2 may still
       run.
     - serious
     - Separate port reset m_axi_aresetn, asserted only with the L2 side.
       rst_n and reg_rst_n never clear the port. m_axi_bready is low
       after the first clk edge that samples m_axi_aresetn low.
     - reset_all; reset_core
   * - S-4
     - The hold buffer was sized for one pending bin, while four can cross
       together.
     - serious
     - Hold buffer of 96 records, as two FIFOs of 48, one for each lane
       (four bins, one record a cycle on each lane, about 48 cycles to the
       release).
     - crossings; workload
   * - S-5
     - A register-clock clear lasting two core cycles can erase a new
       event.
     - minor
     - Commands cross as toggles that the core domain acts on once. An
       event wins over a clear in the same core cycle.
     - registers; reset_reg
   * - S-6
     - A parity error and the disabled mode had no defined result.
     - minor
     - A bad parity or unused mode disables the bin (PARITY_ERROR,
       PARITY_BIN, drops counted, no tail token). The frame-end walk
       reports such a bin and clears it.
     - errors (ERROR_INJECT)
   * - C-1
     - A run of updates to one word, with the lane serving only its bank.
       The room rule of FIFO occupancy plus read stage at most 1, with
       FIFOs of 2, holds n+2 at e2 behind chained n+1, so the bank still
       takes two updates in four cycles and the mesh case stays at 1.5 a
       cycle. The model's 2,021 to 2,055 counted the lane's take at the
       same edge.
     - serious
     - Append and record FIFOs of 3 entries, rule of occupancy plus read
       stage at most 2 on registered state only. The number FIFO of 4 of
       each bank is then exactly full in the worst case. The model option
       ``--state-room`` follows the rule and predicts 2,020 to 2,052 on
       seeds 1 to 10 and 2,000 on the mesh.
     - reference model self-test (one-bank chain rate 500 with FIFOs of 2
       and 1,000 with FIFOs of 3); model/bank_pipeline.m, fault
       fifos_of_two; directed chain_run; mesh (2,000 updates per 1,000
       cycles)
   * - C-2
     - n issues at e0 and chained n+1 at e1. The write rule had its edges
       the wrong way round, and without a chain the next result comes at
       e3 in any word, so the stated reason for keeping the result was
       false.
     - serious
     - The write rule is stated for results registered at read and write
       edges, and the forward takes the newest result, which is that of
       the update in the read stage when there is one.
     - model/bank_pipeline.m, faults result_at_write_edge and
       forward_before_chain; directed chain_forward
   * - C-3
     - Frame 1 with SLICE_CHUNKS 1,000, frame 2 with 1. Bin a's 15th
       entry takes chunk 0 and a chained 15th entry of bin b of the same
       word sees the stale one-left flag and takes a chunk of the next
       bank's slice. A following-chunk register loaded a cycle late gives
       chunk j + 1 twice in a run of three allocations.
     - serious
     - Following-chunk and one-left registers loaded at the same edge as
       ``next_chunk`` and at every frame start from the frame shadow.
       Runs of three and four allocations are specified. The registers
       move one edge after the allocation and the loop selects the
       following chunk (R-2).
     - model/bank_pipeline.m, fault chunk_moves_late; directed chunk_pair
   * - C-4
     - The 8-bit word compare and its gating ahead of ``update_ready`` take
       135 to 210 ps at the slow corner, not 60, on a path that crosses
       from the queue heads to bank column B and back.
     - moderate
     - ``tile_xbar`` sets a same-word bit at enqueue against a register of
       the last queued word of each bank. The issue budget has a
       breakdown of 500 ps against 700.
     - placement timing of the change (later)
   * - C-5
     - The hold buffer of 96 records was given as 3,360 flops beside a
       4-bit entry index (96 x 36 = 3,456), and the mode unit's row gave a
       table of 12 bins with the figures of 8.
     - minor
     - Both figures were given in the attempt's specification.
     - synthesis count of the attempt (+1,224 flops); the design's sizes
       are derived in specification section 6.2
   * - R-1
     - The release of the taken line, computed from the head line's 8-bit
       sequence compare, delays the free set by about 450 ps, so the
       allocation path to a slot clock-gate enable (+17.3 ps at SS in
       release 1.1) ends near -430 ps.
     - serious
     - The port's head comes from an in-order FIFO of line indices, and the
       take uses registered flags only, so the free set is two gates
       behind flops.
     - placement timing of the change (later); sign-off setup at SS
   * - R-2
     - The allocation result of the bank loop becomes the load enable of
       74 chunk flops, about -30 to -80 ps at SS where the loop itself has
       +19.4 ps.
     - moderate
     - One allocate_taken flop stays. The loop selects the following chunk
       and the one-left flag by it, and all chunk registers move one edge
       after the allocation.
     - directed chunk_pair (runs of two, three and four allocations,
       exhaustion); placement timing of the change (later)
   * - R-3
     - A line allocated in the cycle the port takes it keeps line_queued
       and its old number. The bin's later appends miss, the frame end
       waits for ever, and after 255 takes two lines share a number.
     - serious
     - An allocation always writes line_queued from its own push, so the
       line is open or queued with a new number.
     - directed miss_take and lanes_miss; model/list_protocol.m
   * - R-4
     - Two chained updates of bank 0 (bins 0 and 2 of one word) both get
       the injected parity error, because the inject flag clears one edge
       after the bank's done, and bin 2 loses its tail token.
     - moderate
     - The bank applies an inject to one update only, the first in the
       read stage while the inject flag is set.
     - directed inject_chain
   * - R-5
     - A write taken into the staging register before a core reset would
       be presented after it with ADDR_HI cleared to 0, outside the frame's
       region, and the interface allowed no such write.
     - moderate
     - The core reset clears the staging register with the write-combining
       buffer, so no AW follows the write that the reset finds. The
       ERROR_ADDR store is written as a write is presented.
     - directed reset_staged; reset_core
   * - R-6
     - Both lanes allocate and the oldest line is evicted, then the port
       takes it and one lane allocates it while the other writes an open
       line, so all 8 lines are open, against the 7 of the plan.
     - minor
     - The specification states that all 8 lines can be open for a cycle.
       No RTL change.
     - none from the ports, because the count of open lines is not visible
       there
