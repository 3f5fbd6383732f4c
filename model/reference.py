#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reference.py    Tegu-BIN functional and throughput reference model
# ---------------------------------------------------------------------------

import argparse
import collections
import dataclasses
import random
import sys

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

TILE_UNITS        = 512
GRID_TILES        = 64
BANKS             = 4
CHUNK_BYTES       = 64
CHUNK_ENTRIES     = 15
LINE_BYTES        = 16
ADDRESS_MASK      = 0xFFFF_FFFF

KIND_PRIMITIVE    = 0
KIND_FRAME_START  = 1
KIND_FRAME_END    = 2
KIND_RESERVED     = 3

MODE_LIST         = 0
MODE_DIRECT       = 1
MODE_DISABLED     = 2
MODE_UNUSED       = 3

COUNTER_NAMES = (
    "PRIMITIVES", "TILE_UPDATES", "LIST_APPENDS", "LINE_WRITES",
    "DIRECT_RECORDS", "TAIL_TOKENS", "DROPPED_TOKENS", "CROSSINGS",
    "FRAMES", "DISABLED_DROPS",
)

STATUS_NAMES = (
    "WRITE_ERROR", "POOL_EXHAUSTED", "TOKEN_ERROR", "PARITY_ERROR", "FRAME_DONE",
)


# ---------------------------------------------------------------------------
# Primitives and configuration
# ---------------------------------------------------------------------------

@dataclasses.dataclass
class Configuration:
    list_base:     int = 0
    pool_base:     int = 0
    slice_chunks:  int = 0
    threshold:     int = 0
    address_high:  int = 0


@dataclasses.dataclass
class Primitive:
    kind:   int
    id:     int
    tag:    int = 0
    x_min:  int = 0
    y_min:  int = 0
    x_max:  int = 0
    y_max:  int = 0
    edges:  tuple = ((0, 0, 0), (0, 0, 0), (0, 0, 0))

    @property
    def entry(self):
        return (self.tag << 24) | self.id


@dataclasses.dataclass
class ErrorInject:
    bank_mask: int


def frame_start(token_id=0):
    return Primitive(KIND_FRAME_START, token_id)


def frame_end(token_id=0):
    return Primitive(KIND_FRAME_END, token_id)


def triangle(primitive_id, vertices, box=None, tag=0):
    """Primitive from three vertices in 1/16 pixel, wound so that inside is positive."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    if (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0) < 0:
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
    points = ((x0, y0), (x1, y1), (x2, y2))

    edges = []
    for index in range(3):
        xa, ya = points[index]
        xb, yb = points[(index + 1) % 3]
        edges.append((ya - yb, xb - xa, xa * yb - xb * ya))

    if box is None:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = (min(xs) // TILE_UNITS, min(ys) // TILE_UNITS,
               (max(xs) - 1) // TILE_UNITS, (max(ys) - 1) // TILE_UNITS)
    x_min, y_min, x_max, y_max = box
    return Primitive(KIND_PRIMITIVE, primitive_id, tag, x_min, y_min, x_max, y_max, tuple(edges))


def pack_word(primitive):
    """The 288-bit primitive link word."""
    def field(value, width):
        return value & ((1 << width) - 1)

    word = field(primitive.kind, 2) << 286
    word |= field(primitive.id, 24) << 262
    word |= field(primitive.tag, 8) << 254
    word |= field(primitive.x_min, 6) << 248
    word |= field(primitive.y_min, 6) << 242
    word |= field(primitive.x_max, 6) << 236
    word |= field(primitive.y_max, 6) << 230
    position = 230
    for a, b, c in primitive.edges:
        position -= 18
        word |= field(a, 18) << position
        position -= 18
        word |= field(b, 18) << position
        position -= 40
        word |= field(c, 40) << position
    return word


# ---------------------------------------------------------------------------
# Coverage and walk order
# ---------------------------------------------------------------------------

def bin_number(tile_x, tile_y):
    return GRID_TILES * tile_y + tile_x


def bank_of(tile_x, tile_y):
    return 2 * (tile_y % 2) + (tile_x % 2)


def word_of(bin_index):
    tile_y, tile_x = divmod(bin_index, GRID_TILES)
    return (tile_y >> 1, tile_x >> 3)


def edge_value(edge, tile_x, tile_y):
    a, b, c = edge
    x = TILE_UNITS * tile_x + (TILE_UNITS if a > 0 else 0)
    y = TILE_UNITS * tile_y + (TILE_UNITS if b > 0 else 0)
    return a * x + b * y + c


def tile_covered(primitive, tile_x, tile_y):
    if not (primitive.x_min <= tile_x <= primitive.x_max):
        return False
    if not (primitive.y_min <= tile_y <= primitive.y_max):
        return False
    return all(edge_value(edge, tile_x, tile_y) > 0 for edge in primitive.edges)


def walk_windows(primitive):
    """Windows in walk order, each a list of (bank, bin), empty ones included.

    A row ends early after a window that one edge with A <= 0 rejects
    on its own, because that edge only falls further to the east.
    """
    windows = []
    if primitive.x_min > primitive.x_max or primitive.y_min > primitive.y_max:
        return [[]]

    for window_y in range(primitive.y_min, primitive.y_max + 1, 2):
        for window_x in range(primitive.x_min, primitive.x_max + 1, 2):
            tiles = [(x, y)
                     for y in (window_y, window_y + 1)
                     for x in (window_x, window_x + 1)
                     if x <= primitive.x_max and y <= primitive.y_max]
            covered = [(bank_of(x, y), bin_number(x, y))
                       for x, y in tiles if tile_covered(primitive, x, y)]
            windows.append(sorted(covered))

            row_ends = any(
                edge[0] <= 0 and all(edge_value(edge, x, y) <= 0 for x, y in tiles)
                for edge in primitive.edges)
            if row_ends:
                break
    return windows


def covered_bins(primitive):
    return [update for window in walk_windows(primitive) for update in window]


# ---------------------------------------------------------------------------
# Bin state and bank update
# ---------------------------------------------------------------------------

@dataclasses.dataclass
class BinState:
    count:        int = 0
    mode:         int = MODE_LIST
    parity_good:  bool = True
    tail:         int = 0


@dataclasses.dataclass
class Outcome:
    kind:         str                   # append, direct or drop
    address:      int = 0
    link:         int = None
    closing:      bool = False
    exhausted:    bool = False
    parity_error: bool = False


class BinMemory:
    """The four banks' bin fields and chunk allocation for one frame."""

    def __init__(self, configuration):
        self.configuration = configuration
        self.bins = collections.defaultdict(BinState)
        self.next_chunk = [0] * BANKS
        self.inject = [False] * BANKS

    def first_chunk(self, bin_index):
        return (self.configuration.list_base + CHUNK_BYTES * bin_index) & ADDRESS_MASK

    def pool_chunk(self, bank, index):
        slice_chunks = self.configuration.slice_chunks
        return (self.configuration.pool_base + CHUNK_BYTES * (slice_chunks * bank + index)) & ADDRESS_MASK

    def update(self, bank, bin_index):
        state = self.bins[bin_index]
        threshold = self.configuration.threshold
        outcome = None

        if not state.parity_good or state.mode == MODE_UNUSED:
            state.mode = MODE_DISABLED
            state.parity_good = True
            outcome = Outcome("drop", parity_error=True)
        elif state.mode == MODE_DISABLED:
            outcome = Outcome("drop")
        elif state.mode == MODE_DIRECT or threshold == 0:
            outcome = Outcome("direct")

        # list append
        if outcome is None:
            address = self.first_chunk(bin_index) if state.count == 0 else state.tail
            state.count += 1
            outcome = Outcome("append", address=address)
            chunk_end = address % CHUNK_BYTES == CHUNK_BYTES - 8
            if state.count == threshold:
                outcome.closing = True
                state.tail = (address + 4) & ADDRESS_MASK
            elif chunk_end and self.next_chunk[bank] < self.configuration.slice_chunks:
                outcome.link = self.pool_chunk(bank, self.next_chunk[bank])
                self.next_chunk[bank] += 1
                state.tail = outcome.link
            elif chunk_end:
                outcome.closing = True
                outcome.exhausted = True
                state.tail = (address + 4) & ADDRESS_MASK
            else:
                state.tail = (address + 4) & ADDRESS_MASK
            if outcome.closing:
                state.mode = MODE_DIRECT

        # injected parity error
        if self.inject[bank]:
            self.inject[bank] = False
            state.parity_good = False
        return outcome


# ---------------------------------------------------------------------------
# Functional model
# ---------------------------------------------------------------------------

@dataclasses.dataclass
class BinResult:
    entries:       list = dataclasses.field(default_factory=list)   # (entry, "list" or "direct")
    chunks:        list = dataclasses.field(default_factory=list)
    tail:          int = None
    tail_reason:   str = None           # threshold, exhausted or frame end
    disabled:      bool = False

    @property
    def list_entries(self):
        return [entry for entry, path in self.entries if path == "list"]

    @property
    def direct_entries(self):
        return [entry for entry, path in self.entries if path == "direct"]


@dataclasses.dataclass
class FrameResult:
    start_id:       int
    end_id:         int = None
    configuration:  Configuration = None
    bins:           dict = dataclasses.field(default_factory=dict)
    memory:         dict = dataclasses.field(default_factory=dict)   # 32-bit address -> word
    lines:          set = dataclasses.field(default_factory=set)


class FunctionalModel:
    """Per-bin outcome of a primitive stream, in the order each bank applies updates."""

    def __init__(self, configurations):
        self.configurations = collections.deque(configurations)
        self.parity_bin = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.status = dict.fromkeys(STATUS_NAMES, False)

        # Write combining depends on timing, so LINE_WRITES is given as bounds.
        # WRITE_ERROR needs the memory's responses, which the testbench models.
        self.counters["LINE_WRITES"] = None

        self.frames = []
        self.frame = None
        self.memory = None
        self.inject = [False] * BANKS
        self.blocked = False
        self.line_writes_minimum = 0
        self.line_writes_maximum = 0

    def run(self, stream):
        for item in stream:
            if self.blocked:
                break
            if isinstance(item, ErrorInject):
                self.set_inject(item.bank_mask)
            else:
                self.transfer(item)
        return self

    def set_inject(self, bank_mask):
        for bank in range(BANKS):
            if bank_mask >> bank & 1:
                self.inject[bank] = True
                if self.memory is not None:
                    self.memory.inject[bank] = True

    def drop_token(self):
        self.counters["DROPPED_TOKENS"] += 1
        self.status["TOKEN_ERROR"] = True

    def transfer(self, primitive):
        frame_open = self.frame is not None
        if primitive.kind == KIND_FRAME_START and not frame_open:
            self.open_frame(primitive)
        elif primitive.kind == KIND_FRAME_END and frame_open:
            self.close_frame(primitive)
        elif primitive.kind == KIND_PRIMITIVE and frame_open:
            self.bin_primitive(primitive)
        else:
            self.drop_token()

    def open_frame(self, token):
        if not self.configurations:
            self.blocked = True
            return
        configuration = self.configurations.popleft()
        self.frame = FrameResult(token.id, configuration=configuration)
        self.memory = BinMemory(configuration)
        self.memory.inject = list(self.inject)

    def bin_primitive(self, primitive):
        self.counters["PRIMITIVES"] += 1
        for bank, bin_index in covered_bins(primitive):
            self.apply(bank, bin_index, primitive.entry)

    def apply(self, bank, bin_index, entry):
        outcome = self.memory.update(bank, bin_index)
        self.inject[bank] = self.memory.inject[bank]
        result = self.frame.bins.setdefault(bin_index, BinResult())
        self.counters["TILE_UPDATES"] += 1

        if outcome.parity_error:
            self.report_parity(bin_index)
            result.disabled = True
        if outcome.kind == "drop":
            self.counters["DISABLED_DROPS"] += 1
            return
        if outcome.kind == "direct":
            self.counters["DIRECT_RECORDS"] += 1
            result.entries.append((entry, "direct"))
            return

        self.counters["LIST_APPENDS"] += 1
        result.entries.append((entry, "list"))
        if not result.chunks:
            result.chunks.append(self.memory.first_chunk(bin_index))
        self.write_word(outcome.address, entry)
        if outcome.link is not None:
            self.write_word(outcome.address + 4, outcome.link)
            result.chunks.append(outcome.link)
        if outcome.closing:
            result.tail = self.memory.bins[bin_index].tail
            result.tail_reason = "exhausted" if outcome.exhausted else "threshold"
            self.counters["CROSSINGS"] += 1
            self.counters["TAIL_TOKENS"] += 1
            if outcome.exhausted:
                self.status["POOL_EXHAUSTED"] = True

    def write_word(self, address, value):
        address &= ADDRESS_MASK
        self.frame.memory[address] = value
        self.frame.lines.add(address // LINE_BYTES)
        self.line_writes_maximum += 1 if address % CHUNK_BYTES != 60 else 0

    def report_parity(self, bin_index):
        if not self.status["PARITY_ERROR"]:
            self.parity_bin = bin_index
        self.status["PARITY_ERROR"] = True

    def close_frame(self, token):
        # banks walk their words in step, lower bank first within a cycle
        for word in range(256):
            for bank in range(BANKS):
                for field in range(4):
                    bin_index = self.bin_of_word(bank, word, field)
                    if bin_index in self.memory.bins:
                        self.end_walk(bin_index)

        self.line_writes_minimum += len(self.frame.lines)
        self.frame.end_id = token.id
        self.frames.append(self.frame)
        self.counters["FRAMES"] += 1
        self.status["FRAME_DONE"] = True
        self.frame = None
        self.memory = None

    @staticmethod
    def bin_of_word(bank, word, field):
        tile_y = 2 * (word >> 3) + (bank >> 1)
        tile_x = 2 * (4 * (word & 7) + field) + (bank & 1)
        return bin_number(tile_x, tile_y)

    def end_walk(self, bin_index):
        state = self.memory.bins[bin_index]
        result = self.frame.bins.setdefault(bin_index, BinResult())
        if not state.parity_good or state.mode == MODE_UNUSED:
            self.report_parity(bin_index)
            result.disabled = True
        elif state.mode == MODE_LIST and state.count > 0:
            result.tail = state.tail
            result.tail_reason = "frame end"
            self.counters["TAIL_TOKENS"] += 1
        del self.memory.bins[bin_index]

    def line_writes_bounds(self):
        """LINE_WRITES depends on timing; these bound it for closed frames."""
        return self.line_writes_minimum, self.line_writes_maximum


def read_list(memory, first_chunk, tail):
    """The rasterizer's walk of one list, as the Tegu-BIN interface gives it."""
    entries = []
    address = first_chunk
    while address != tail:
        if address % CHUNK_BYTES == 60:
            address = memory[address]
        else:
            entries.append(memory[address])
            address = (address + 4) & ADDRESS_MASK
    return entries


# ---------------------------------------------------------------------------
# Throughput model
# ---------------------------------------------------------------------------

@dataclasses.dataclass
class Sizes:
    front_latency:      int = 5         # link register, prim_in, three edge_setup stages
    front_capacity:     int = 6
    bank_queue:         int = 8
    bank_output:        int = 2         # bank to list writer FIFO
    line_buffer:        int = 8         # write-combining lines
    write_queue:        int = 4
    outstanding:        int = 48
    pending_bins:       int = 8
    hold_records:       int = 96
    output_records:     int = 16
    response_latency:   int = 32
    merge:              bool = False    # two updates of one word per read-write pair
    chain:              bool = False    # same-word update issued in the write slot
    lane_rate:          int = 0         # appends and records a lane takes a cycle
    state_room:         bool = False    # room from FIFO state at the edge, no same-cycle pop
    split_window:       bool = False    # tiles with room leave, the walker holds the rest


BANK_PHASE = (0, 0, 1, 1)


@dataclasses.dataclass
class Line:
    bin_index:  int
    address:    int
    opened:     int
    words:      dict = dataclasses.field(default_factory=dict)


@dataclasses.dataclass
class PendingBin:
    bin_index:  int
    sequence:   int = None
    released:   bool = False
    tail_sent:  bool = False
    held:       collections.deque = dataclasses.field(default_factory=collections.deque)


class ThroughputModel:
    """Cycle model of the front end, banks, list writer and mode unit, one frame."""

    def __init__(self, configuration, primitives, sizes=None):
        self.sizes = sizes or Sizes()
        self.memory = BinMemory(configuration)
        self.windows = [walk_windows(primitive) for primitive in primitives]
        self.cycle = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.accepted_cycle = []
        self.snapshots = {}

        # front end
        self.front = collections.deque()
        self.walk_primitive = None
        self.walk_step = 0

        # banks
        self.bank_queues = [collections.deque() for _ in range(BANKS)]
        self.bank_reads = []
        self.bank_outputs = [collections.deque() for _ in range(BANKS)]
        self.bank_records = [collections.deque() for _ in range(BANKS)]
        self.last_issue = [None] * BANKS
        self.in_flight = [0] * BANKS
        self.pushes = [[0, 0] for _ in range(BANKS)]
        self.append_high = [False, False]
        self.record_high = [False, False]

        # list writer and port
        self.lines = {}
        self.line_order = 0
        self.write_queue = collections.deque()
        self.sequence = 0
        self.responses = collections.deque()
        self.responses_done = 0

        # mode unit
        self.pending = []
        self.pending_of_bin = {}
        self.held_records = 0
        self.output = collections.deque()
        self.early_sequence = {}

        self.stalls = collections.Counter()

    # per-cycle steps

    def step(self):
        self.occupancy = [(len(self.bank_outputs[bank]), len(self.bank_records[bank]))
                          for bank in range(BANKS)]
        self.mark_released()
        self.receive_responses()

        # A bank result pushed at this edge reaches a lane register at the next
        # edge at the earliest when the lanes take from the FIFO state alone.
        if self.sizes.state_room:
            self.issue_write()
            self.write_combine()
            self.take_records()
            self.bank_results()
        else:
            self.bank_results()
            self.issue_write()
            self.write_combine()
            if self.sizes.lane_rate:
                self.take_records()
        self.release_pending()
        self.send_beat()
        self.read_banks()
        self.walk()
        self.accept()
        self.cycle += 1

    def receive_responses(self):
        while self.responses and self.responses[0] <= self.cycle:
            self.responses.popleft()
            self.responses_done += 1

    def mark_released(self):
        # a response is seen one cycle after it is accepted
        for pending in self.pending:
            if pending.sequence is not None and pending.sequence < self.responses_done:
                pending.released = True

    def bank_results(self):
        self.in_flight = [0] * BANKS
        self.pushes = [[0, 0] for _ in range(BANKS)]
        for bank, bin_index in self.bank_reads:
            self.in_flight[bank] += 1
            outcome = self.memory.update(bank, bin_index)
            self.counters["TILE_UPDATES"] += 1
            if outcome.kind == "drop":
                self.counters["DISABLED_DROPS"] += 1
            elif outcome.kind == "direct":
                self.counters["DIRECT_RECORDS"] += 1
                if self.sizes.lane_rate:
                    self.bank_records[bank].append((bin_index, "primitive"))
                    self.pushes[bank][1] += 1
                else:
                    self.direct_record(bin_index, "primitive")
            else:
                self.counters["LIST_APPENDS"] += 1
                self.bank_outputs[bank].append((bin_index, outcome))
                self.pushes[bank][0] += 1
                if outcome.closing:
                    self.counters["CROSSINGS"] += 1
                    if self.sizes.lane_rate:
                        self.bank_records[bank].append((bin_index, "close"))
                        self.pushes[bank][1] += 1
                    else:
                        self.open_pending(bin_index)
        self.bank_reads = []
        if self.sizes.state_room:
            for bank in range(BANKS):
                assert len(self.bank_outputs[bank]) <= self.sizes.bank_output, "append FIFO overflow"
                assert len(self.bank_records[bank]) <= self.sizes.bank_output, "record FIFO overflow"

    def open_pending(self, bin_index):
        pending = PendingBin(bin_index, self.early_sequence.pop(bin_index, None))
        self.pending.append(pending)
        self.pending_of_bin[bin_index] = pending

    @staticmethod
    def lane_pick(queues, lane, last_high):
        # the two banks of a lane take turns when both have an entry
        low, high = queues[lane], queues[lane + 2]
        if not low and not high:
            return None
        from_high = bool(high) and (not low or not last_high[lane])
        last_high[lane] = from_high
        return lane + 2 if from_high else lane

    def take_records(self):
        for lane in range(2):
            for _ in range(self.sizes.lane_rate):
                last = self.record_high[lane]
                bank = self.lane_pick(self.bank_records, lane, self.record_high)
                if bank is None:
                    break
                bin_index, kind = self.bank_records[bank][0]
                if kind == "close":
                    blocked = len(self.pending) >= self.sizes.pending_bins
                    reason = "pending table full"
                elif bin_index in self.pending_of_bin:
                    blocked = self.held_records >= self.sizes.hold_records
                    reason = "hold buffer full"
                else:
                    blocked = len(self.output) >= self.sizes.output_records
                    reason = "output queue full"
                if blocked:
                    self.record_high[lane] = last
                    self.stalls["record lane: " + reason] += 1
                    break

                self.bank_records[bank].popleft()
                if kind == "close":
                    self.open_pending(bin_index)
                else:
                    self.direct_record(bin_index, kind)

    def direct_record(self, bin_index, kind):
        pending = self.pending_of_bin.get(bin_index)
        if pending is None:
            self.output.append((bin_index, kind))
        else:
            pending.held.append((bin_index, kind))
            self.held_records += 1

    def issue_write(self):
        if self.write_queue and len(self.responses) < self.sizes.outstanding:
            self.write_queue.popleft()
            self.counters["LINE_WRITES"] += 1
            self.responses.append(self.cycle + self.sizes.response_latency)

    def queue_line(self, line, closing):
        del self.lines[line.bin_index]
        self.write_queue.append(self.sequence)
        if closing:
            # the close line can be queued before its placeholder reaches the mode unit
            pending = self.pending_of_bin.get(line.bin_index)
            if pending is None:
                self.early_sequence[line.bin_index] = self.sequence
            else:
                pending.sequence = self.sequence
        self.sequence += 1

    def write_combine(self):
        # two lookups a cycle, each waits until the write queue has room for its own lines
        if self.sizes.lane_rate:
            self.write_combine_lanes()
            return
        served = 0
        for bank in range(BANKS):
            if not self.bank_outputs[bank] or served == 2:
                continue
            if not self.combine(bank):
                return
            served += 1

    def write_combine_lanes(self):
        for lane in range(2):
            for taken in range(self.sizes.lane_rate):
                last = self.append_high[lane]
                bank = self.lane_pick(self.bank_outputs, lane, self.append_high)
                if bank is None:
                    self.stalls["append lane %d idle" % lane] += taken == 0
                    break
                if not self.combine(bank):
                    self.append_high[lane] = last
                    return

    def combine(self, bank):
        bin_index, outcome = self.bank_outputs[bank][0]
        line_address = outcome.address // LINE_BYTES
        line = self.lines.get(bin_index)
        evict = line is None and len(self.lines) == self.sizes.line_buffer
        offsets = {outcome.address % LINE_BYTES}
        if outcome.link is not None:
            offsets.add((outcome.address + 4) % LINE_BYTES)
        completes = outcome.closing or 12 in offsets
        if self.sizes.write_queue - len(self.write_queue) < evict + completes:
            self.stalls["write queue full"] += 1
            return False
        self.bank_outputs[bank].popleft()

        if line is None:
            if evict:
                oldest = min(self.lines.values(), key=lambda item: item.opened)
                self.queue_line(oldest, False)
            line = Line(bin_index, line_address, self.line_order)
            self.line_order += 1
            self.lines[bin_index] = line
        assert line.address == line_address

        for offset in offsets:
            line.words[offset] = True
        if completes:
            self.queue_line(line, outcome.closing)
        return True

    def release_pending(self):
        budget = 2
        for pending in list(self.pending):
            if not pending.released:
                continue
            while budget and len(self.output) < self.sizes.output_records:
                if not pending.tail_sent:
                    self.output.append((pending.bin_index, "tail"))
                    pending.tail_sent = True
                    self.counters["TAIL_TOKENS"] += 1
                elif pending.held:
                    self.output.append(pending.held.popleft())
                    self.held_records -= 1
                else:
                    break
                budget -= 1
            if pending.tail_sent and not pending.held:
                self.pending.remove(pending)
                del self.pending_of_bin[pending.bin_index]

    def send_beat(self):
        for _ in range(2):
            if self.output:
                self.output.popleft()

    def read_banks(self):
        granted = 0
        for bank in range(BANKS):
            queue = self.bank_queues[bank]
            read_slot = (self.cycle + BANK_PHASE[bank]) % 2 == 0
            chained = (self.sizes.chain and queue
                       and self.last_issue[bank] == (self.cycle - 1, word_of(queue[0][1])))
            if not read_slot and not chained:
                continue
            if not queue:
                self.stalls["bank %d idle" % bank] += 1
                continue
            # An update issued in the last cycle counts against both output FIFOs,
            # because its outcome is not known when the next one issues.
            pushed = self.pushes[bank]
            room = self.sizes.bank_output - len(self.bank_outputs[bank]) + pushed[0] - self.in_flight[bank]
            if self.sizes.lane_rate:
                room = min(room, self.sizes.bank_output - len(self.bank_records[bank]) + pushed[1]
                           - self.in_flight[bank])

            # The specified rule sees only the FIFO contents before this edge and the
            # read stage, and never the entry that a lane takes at the same edge.
            if self.sizes.state_room:
                appends, records = self.occupancy[bank]
                room = self.sizes.bank_output - max(appends, records) - self.in_flight[bank]
            if room < 1:
                self.stalls["bank output full"] += 1
                continue
            if self.sizes.state_room:
                first = queue.popleft()
                self.bank_reads.append(first)
                self.last_issue[bank] = (self.cycle, word_of(first[1]))
                continue
            if len(self.pending) + granted >= self.sizes.pending_bins:
                self.stalls["pending table full"] += 1
                continue
            if self.held_records + granted >= self.sizes.hold_records:
                self.stalls["hold buffer full"] += 1
                continue
            if len(self.output) + granted >= self.sizes.output_records:
                self.stalls["output queue full"] += 1
                continue
            first = queue.popleft()
            self.bank_reads.append(first)
            granted += 1
            self.last_issue[bank] = (self.cycle, word_of(first[1]))

            # the next queued update joins the pair when it falls in the word just read
            if self.sizes.merge and room >= 2 and queue and word_of(queue[0][1]) == word_of(first[1]):
                self.bank_reads.append(queue.popleft())
                granted += 1

    def walk(self):
        if self.walk_primitive is None:
            if not self.front or self.front[0][1] + self.sizes.front_latency > self.cycle:
                return
            self.walk_primitive = self.front.popleft()[0]
            self.walk_step = 0

        window = self.windows[self.walk_primitive][self.walk_step]
        blocked = [(bank, bin_index) for bank, bin_index in window
                   if len(self.bank_queues[bank]) >= self.sizes.bank_queue]
        if blocked and not self.sizes.split_window:
            self.stalls["walker on full queue"] += 1
            return
        for bank, bin_index in window:
            if (bank, bin_index) not in blocked:
                self.bank_queues[bank].append((bank, bin_index))

        # the window keeps only its blocked tiles and moves on once they are in
        if blocked:
            self.stalls["walker on full queue"] += 1
            self.windows[self.walk_primitive][self.walk_step] = blocked
            return

        self.walk_step += 1
        if self.walk_step == len(self.windows[self.walk_primitive]):
            self.walk_primitive = None

    def accept(self):
        index = len(self.accepted_cycle)
        if index < len(self.windows) and len(self.front) < self.sizes.front_capacity:
            self.front.append((index, self.cycle))
            self.accepted_cycle.append(self.cycle)
            self.counters["PRIMITIVES"] += 1
            self.snapshots[index] = (self.cycle, dict(self.counters))

    def measure(self, first, last):
        """Counter differences between the acceptances of two primitives."""
        while last not in self.snapshots:
            self.step()
        start_cycle, start = self.snapshots[first]
        end_cycle, end = self.snapshots[last]
        difference = {name: end[name] - start[name] for name in COUNTER_NAMES}
        cycles = end_cycle - start_cycle
        writes = difference["LINE_WRITES"]
        return {
            "cycles":              cycles,
            "updates_per_kcycle":  1000.0 * difference["TILE_UPDATES"] / cycles,
            "appends_per_write":   difference["LIST_APPENDS"] / writes if writes else 0.0,
            "crossings_in_window": difference["CROSSINGS"],
            "counters":            difference,
            "stalls":              dict(self.stalls),
        }


# ---------------------------------------------------------------------------
# Workloads
# ---------------------------------------------------------------------------

def workload_configuration():
    return Configuration(list_base=0x1000_0000, pool_base=0x2000_0000,
                         slice_chunks=4096, threshold=64)


def sustained_workload(seed, count=6000):
    """Small triangles in strips over 15 x 15 squares of 2 x 2 tiles."""
    generator = random.Random(seed)
    primitives = []
    for index in range(count):
        corner_x = (index // 4) % 15
        corner_y = (index // 60) % 15
        vertices = [(TILE_UNITS * corner_x + generator.randrange(2 * TILE_UNITS),
                     TILE_UNITS * corner_y + generator.randrange(2 * TILE_UNITS))
                    for _ in range(3)]
        box = (corner_x, corner_y, corner_x + 1, corner_y + 1)
        primitives.append(triangle(index, vertices, box, tag=index % 256))
    return primitives


def mesh_workload(count=4000):
    """64-pixel quads on even tiles, each split by its north-west diagonal."""
    primitives = []
    for index in range(count):
        quad = (index // 2) % 64
        x = 2 * TILE_UNITS * (quad % 8)
        y = 2 * TILE_UNITS * (quad // 8)
        size = 2 * TILE_UNITS
        if index % 2 == 0:
            vertices = [(x, y), (x + size, y), (x + size, y + size)]
        else:
            vertices = [(x, y), (x + size, y + size), (x, y + size)]
        primitives.append(triangle(index, vertices))
    return primitives


def large_triangle_workload(count=48):
    """Halves of a 16 x 16-tile square, each bin hit once per triangle."""
    size = 16 * TILE_UNITS
    primitives = []
    for index in range(count):
        if index % 2 == 0:
            vertices = [(0, 0), (size, 0), (0, size)]
        else:
            vertices = [(size, 0), (size, size), (0, size)]
        primitives.append(triangle(index, vertices, (0, 0, 15, 15)))
    return primitives


def predict(name, seed, sizes=None):
    if name == "workload":
        model = ThroughputModel(workload_configuration(), sustained_workload(seed), sizes)
        return model.measure(1000, 5000)
    if name == "mesh":
        configuration = Configuration(threshold=0)
        model = ThroughputModel(configuration, mesh_workload(), sizes)
        return model.measure(1000, 3000)
    if name == "large":
        model = ThroughputModel(workload_configuration(), large_triangle_workload(), sizes)
        return model.measure(8, 40)
    raise ValueError(name)


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def check(failures, label, got, expected):
    if got != expected:
        failures.append("%s: got %r, expected %r" % (label, got, expected))


def repeated(bin_tile, count):
    x, y = bin_tile
    square = [(TILE_UNITS * x, TILE_UNITS * y), (TILE_UNITS * (x + 1), TILE_UNITS * y),
              (TILE_UNITS * x, TILE_UNITS * (y + 1))]
    return [triangle(index, square, (x, y, x, y), tag=0x5A) for index in range(count)]


def selftest():
    failures = []

    # coverage of one triangle
    upper = triangle(7, [(0, 0), (1024, 0), (1024, 1024)])
    check(failures, "triangle box", (upper.x_min, upper.y_min, upper.x_max, upper.y_max), (0, 0, 1, 1))
    check(failures, "triangle edges", upper.edges,
          ((0, 1024, 0), (-1024, 0, 1048576), (1024, -1024, 0)))
    check(failures, "triangle tiles", covered_bins(upper), [(0, 0), (1, 1), (3, 65)])

    # early row end on a tall sliver
    sliver = triangle(8, [(0, 0), (600, 0), (0, 8192)], (0, 0, 15, 15))
    check(failures, "sliver windows", len(walk_windows(sliver)), 16)
    check(failures, "sliver tiles", len(covered_bins(sliver)), 19)
    check(failures, "sliver top row", covered_bins(sliver)[:4], [(0, 0), (1, 1), (2, 64), (3, 65)])

    # list closing at its threshold
    configuration = Configuration(list_base=0x1000, threshold=3)
    stream = [frame_start(1)] + repeated((0, 0), 4) + [frame_end(2)]
    model = FunctionalModel([configuration]).run(stream)
    result = model.frames[0].bins[0]
    check(failures, "close entries", result.entries,
          [(0x5A00_0000, "list"), (0x5A00_0001, "list"), (0x5A00_0002, "list"), (0x5A00_0003, "direct")])
    check(failures, "close tail", (result.tail, result.tail_reason), (0x100C, "threshold"))
    check(failures, "close counters",
          [model.counters[name] for name in ("TILE_UPDATES", "LIST_APPENDS", "DIRECT_RECORDS",
                                             "CROSSINGS", "TAIL_TOKENS", "FRAMES")],
          [4, 3, 1, 1, 1, 1])

    # chunk link at the 15th entry
    configuration = Configuration(list_base=0x10000, pool_base=0x20000, slice_chunks=4, threshold=20)
    stream = [frame_start()] + repeated((5, 0), 16) + [frame_end()]
    model = FunctionalModel([configuration]).run(stream)
    frame = model.frames[0]
    result = frame.bins[5]
    check(failures, "link word", frame.memory.get(0x1017C), 0x20100)
    check(failures, "link chunks", result.chunks, [0x10140, 0x20100])
    check(failures, "link tail", (result.tail, result.tail_reason), (0x20104, "frame end"))
    check(failures, "link list read", read_list(frame.memory, 0x10140, result.tail),
          result.list_entries)

    # slice used up at the 15th entry
    configuration.slice_chunks = 0
    model = FunctionalModel([configuration]).run(stream)
    result = model.frames[0].bins[5]
    check(failures, "exhausted tail", (result.tail, result.tail_reason), (0x1017C, "exhausted"))
    check(failures, "exhausted split", (len(result.list_entries), len(result.direct_entries)), (15, 1))
    check(failures, "exhausted status", model.status["POOL_EXHAUSTED"], True)

    # injected parity error disables the bin
    configuration = Configuration(list_base=0x1000, threshold=8)
    stream = [frame_start(), ErrorInject(1)] + repeated((0, 0), 3) + [frame_end()]
    model = FunctionalModel([configuration]).run(stream)
    result = model.frames[0].bins[0]
    check(failures, "parity entries", len(result.entries), 1)
    check(failures, "parity outcome", (result.disabled, result.tail, model.parity_bin), (True, None, 0))
    check(failures, "parity drops", model.counters["DISABLED_DROPS"], 2)

    # tokens outside a frame
    stream = [repeated((0, 0), 1)[0], frame_end(), frame_start(), frame_start(), frame_end()]
    model = FunctionalModel([Configuration()]).run(stream)
    check(failures, "dropped tokens", (model.counters["DROPPED_TOKENS"], model.status["TOKEN_ERROR"]),
          (3, True))

    # one bank alone runs at one update every two cycles
    direct = Configuration(threshold=0)
    rate = ThroughputModel(direct, repeated((0, 0), 600)).measure(100, 500)["updates_per_kcycle"]
    check(failures, "one bank rate", round(rate), 500)

    # a run of one word chains or merges to one update a cycle
    for option in ("chain", "merge"):
        sizes = Sizes(lane_rate=1, **{option: True})
        rate = ThroughputModel(direct, repeated((0, 0), 600), sizes).measure(100, 500)["updates_per_kcycle"]
        check(failures, "one bank %s rate" % option, round(rate), 1000)

    # with the room rule on FIFO state, a run chains only when the FIFOs are 3 deep
    for depth, expected in ((2, 500), (3, 1000)):
        sizes = Sizes(lane_rate=1, chain=True, state_room=True, bank_output=depth)
        rate = ThroughputModel(direct, repeated((0, 0), 600), sizes).measure(100, 500)["updates_per_kcycle"]
        check(failures, "one bank chain rate, FIFOs of %d" % depth, round(rate), expected)

    # four tiles a window run at two updates a cycle
    square = [triangle(index, [(0, 0), (2048, 0), (0, 2048)], (0, 0, 1, 1)) for index in range(600)]
    rate = ThroughputModel(direct, square).measure(100, 500)["updates_per_kcycle"]
    check(failures, "four bank rate", round(rate), 2000)

    for failure in failures:
        print("FAIL %s" % failure)
    print("SELFTEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tegu-BIN reference model")
    parser.add_argument("command", choices=("workload", "mesh", "large", "selftest"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stalls", action="store_true", help="print stall and idle counts")

    # design options, all off by default
    parser.add_argument("--merge", action="store_true",
                        help="apply two updates of one SRAM word in one read-write pair")
    parser.add_argument("--chain", action="store_true",
                        help="issue a same-word update in the write slot from the result register")
    parser.add_argument("--lane-rate", type=int, default=0,
                        help="appends and records each lane takes a cycle (0: two lookups a cycle shared)")
    parser.add_argument("--state-room", action="store_true",
                        help="issue on FIFO state and read stage only, banks see the mode unit through their FIFOs")
    parser.add_argument("--split-window", action="store_true",
                        help="hand a window's tiles to the queues with room and hold only the blocked ones")
    parser.add_argument("--bank-queue", type=int, default=Sizes.bank_queue)
    parser.add_argument("--bank-output", type=int, default=Sizes.bank_output)
    parser.add_argument("--pending-bins", type=int, default=Sizes.pending_bins)
    parser.add_argument("--write-queue", type=int, default=Sizes.write_queue)
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        try:
            return selftest()
        except Exception as error:
            print("FAIL %s: %s" % (type(error).__name__, error))
            print("SELFTEST FAIL")
            return 1

    if arguments.state_room and arguments.lane_rate != 1:
        parser.error("--state-room models the built lanes and needs --lane-rate 1")
    sizes = Sizes(bank_queue=arguments.bank_queue, bank_output=arguments.bank_output,
                  pending_bins=arguments.pending_bins, write_queue=arguments.write_queue,
                  merge=arguments.merge, chain=arguments.chain, lane_rate=arguments.lane_rate,
                  split_window=arguments.split_window, state_room=arguments.state_room)
    figures = predict(arguments.command, arguments.seed, sizes)
    print("PREDICTED updates_per_kcycle %d" % round(figures["updates_per_kcycle"]))
    print("PREDICTED appends_per_write %.2f" % figures["appends_per_write"])
    print("PREDICTED crossings_in_window %d" % figures["crossings_in_window"])
    print("PREDICTED window_cycles %d" % figures["cycles"])
    if arguments.stalls:
        for name, value in sorted(figures["stalls"].items()):
            print("STALL %-22s %d" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
