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
    front_latency:      int = 4         # link transfer to walker load
    front_capacity:     int = 6
    bank_queue:         int = 8
    bank_output:        int = 2         # append and record FIFO of each bank
    lines:              int = 8         # write-combining lines
    reserve:            int = 2         # lines kept free or queued by early eviction
    outstanding:        int = 48
    response_latency:   int = 32
    pending_bins:       int = 8
    hold_records:       int = 48        # hold FIFO of each lane
    sequence_depth:     int = 4
    chain:              bool = False    # same-word update issued in the write slot
    evict_on_free:      bool = False    # early eviction counts free lines only
    write_queue:        int = 0         # separate line write queue, 0 for none
    free_on_take:       bool = False    # head line free for allocation as the port takes it


BANK_PHASE = (0, 0, 1, 1)

# A write that the port takes in cycle t is handshaken on AXI4 at edge t + 2
# and answered at edge t + 2 + latency. The port registers the response before
# it counts it, and once more before the mode unit sees its number.
RESPONSE_ACCEPT   = 3
RESPONSE_SEEN     = 4


@dataclasses.dataclass
class Line:
    bin_index:  int
    address:    int
    age:        int
    queued:     bool = False
    sequence:   int = None


@dataclasses.dataclass
class PendingBin:
    bin_index:  int
    bank:       int
    numbered:   bool = False
    sequence:   int = None
    written:    bool = False
    sent:       bool = False
    held:       int = 0


class ThroughputModel:
    """Cycle model of the front end, banks, list writer, AXI4 port and mode unit, one frame."""

    def __init__(self, configuration, primitives, sizes=None):
        self.sizes = sizes or Sizes()
        self.memory = BinMemory(configuration)
        self.windows = [walk_windows(primitive) for primitive in primitives]
        self.cycle = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.stalls = collections.Counter()
        self.peaks = collections.Counter()
        self.snapshots = {}

        # front end and walker
        self.front = collections.deque()
        self.accepted = 0
        self.walk_primitive = None
        self.walk_step = 0
        self.window_register = None

        # banks
        self.bank_queues = [collections.deque() for _ in range(BANKS)]
        self.read_stage = [None] * BANKS
        self.last_issue = [None] * BANKS
        self.append_fifos = [collections.deque() for _ in range(BANKS)]
        self.record_fifos = [collections.deque() for _ in range(BANKS)]

        # list writer and port
        self.append_lanes = [None, None]
        self.append_high = [False, False]
        self.line_slots = [None] * self.sizes.lines
        self.line_age = 0
        self.line_turn = 0
        self.next_sequence = 0
        self.send_sequence = 0
        self.write_queue = collections.deque()
        self.outstanding = 0
        self.responses = collections.deque()
        self.response_numbers = collections.deque()
        self.close_numbers = collections.deque()

        # mode unit
        self.record_lanes = [None, None]
        self.record_high = [False, False]
        self.table = [None] * self.sizes.pending_bins
        self.table_turn = 0
        self.entry_fifos = [collections.deque() for _ in range(BANKS)]
        self.number_fifos = [collections.deque() for _ in range(BANKS)]
        self.hold = [collections.deque(), collections.deque()]
        self.new_entries = []
        self.hold_pushes = []

    # -----------------------------------------------------------------------
    # Cycle
    # -----------------------------------------------------------------------

    def step(self):
        # Every decision reads the registers as they stand at the start of the
        # cycle, so units run from the output back to the input.
        self.fifo_state = [(len(self.append_fifos[bank]), len(self.record_fifos[bank]))
                           for bank in range(BANKS)]
        self.queue_state = [len(queue) for queue in self.bank_queues]

        response = self.receive_responses()
        self.peak("outstanding writes", self.outstanding)
        self.mode_unit(response)
        self.list_writer()
        self.load_lanes(self.append_fifos, self.append_lanes, self.append_high)
        self.load_lanes(self.record_fifos, self.record_lanes, self.record_high)
        self.bank_results()
        self.issue_banks()
        self.crossbar()
        self.walk()
        self.accept()
        self.cycle += 1

    def receive_responses(self):
        latency = self.sizes.response_latency
        while self.responses and self.responses[0] + latency + RESPONSE_ACCEPT < self.cycle:
            self.responses.popleft()
            self.outstanding -= 1
        if self.response_numbers and self.response_numbers[0][0] == self.cycle:
            return self.response_numbers.popleft()[1]
        return None

    # -----------------------------------------------------------------------
    # Mode unit
    # -----------------------------------------------------------------------

    def mode_unit(self, response):
        table = self.table

        # pair close numbers with waiting entries, bank by bank
        for bank in range(BANKS):
            numbers = self.number_fifos[bank]
            entries = self.entry_fifos[bank]
            if numbers and entries:
                number = numbers.popleft()
                entry = entries.popleft()
                entry.numbered = True
                entry.sequence = number[0]
                entry.written = number[1] or number[0] == response
            elif response is not None:
                for number in numbers:
                    if number[0] == response:
                        number[1] = True
        for entry in table:
            if entry is not None and entry.numbered and entry.sequence == response:
                entry.written = True
        while self.close_numbers and self.close_numbers[0][0] < self.cycle:
            _, bank, sequence = self.close_numbers.popleft()
            self.number_fifos[bank].append([sequence, False])
            assert len(self.number_fifos[bank]) <= self.sizes.sequence_depth, "sequence FIFO overflow"

        # candidates in priority order, two a beat
        token = next((entry for entry in table
                      if entry is not None and entry.numbered and entry.written and not entry.sent), None)
        candidates = []
        if token is not None:
            candidates.append(("token", None))
        for lane in range(2):
            if self.hold[lane] and self.hold[lane][0].sent:
                candidates.append(("held", lane))
        lanes = self.record_lanes
        free = [slot for slot in range(len(table)) if table[slot] is None]
        kinds = [None, None]
        for lane in range(2):
            record = lanes[lane]
            if record is None:
                continue
            bank, bin_index, kind = record
            if kind == "close":
                kinds[lane] = "close"
            elif any(entry is not None and entry.bin_index == bin_index for entry in table):
                kinds[lane] = "hold"
            else:
                kinds[lane] = "pass"
                candidates.append(("pass", lane))
        granted = candidates[:2]

        # close placeholders take table entries, in turns when one is free
        wants = [kinds[lane] == "close" and bool(free) for lane in range(2)]
        contention = wants[0] and wants[1] and len(free) < 2
        allocate = [wants[0] and not (contention and self.table_turn),
                    wants[1] and not (contention and not self.table_turn)]
        if contention:
            self.table_turn ^= 1

        done = [False, False]
        for lane in range(2):
            record = lanes[lane]
            if record is None:
                continue
            bank, bin_index, kind = record
            if kinds[lane] == "close":
                if allocate[lane]:
                    slot = free[0] if lane == 0 else free[-1]
                    entry = PendingBin(bin_index, bank)
                    self.new_entries.append((slot, entry))
                    done[lane] = True
                else:
                    self.stalls["record lane %d pending table full" % lane] += 1
            elif kinds[lane] == "hold":
                if len(self.hold[lane]) < self.sizes.hold_records:
                    entry = next(entry for entry in table if entry is not None and entry.bin_index == bin_index)
                    self.hold_pushes.append((lane, entry))
                    done[lane] = True
                else:
                    self.stalls["record lane %d hold FIFO full" % lane] += 1
            elif ("pass", lane) in granted:
                done[lane] = True
                self.counters["DIRECT_RECORDS"] += 1
            else:
                self.stalls["record lane %d output slots" % lane] += 1

        # beat
        for kind, lane in granted:
            if kind == "token":
                token.sent = True
                self.counters["TAIL_TOKENS"] += 1
            elif kind == "held":
                entry = self.hold[lane].popleft()
                entry.held -= 1
                self.counters["DIRECT_RECORDS"] += 1
        for lane, entry in self.hold_pushes:
            self.hold[lane].append(entry)
            entry.held += 1
        self.hold_pushes = []
        for slot in range(len(table)):
            entry = table[slot]
            if entry is not None and entry.sent and entry.held == 0:
                table[slot] = None
        for slot, entry in self.new_entries:
            table[slot] = entry
            self.entry_fifos[entry.bank].append(entry)
        self.new_entries = []
        for lane in range(2):
            if done[lane]:
                lanes[lane] = None

        self.peak("pending table", sum(entry is not None for entry in table))
        for lane in range(2):
            self.peak("hold FIFO lane %d" % lane, len(self.hold[lane]))

    # -----------------------------------------------------------------------
    # List writer and AXI4 port
    # -----------------------------------------------------------------------

    def list_writer(self):
        sizes = self.sizes
        slots = self.line_slots
        lanes = self.append_lanes

        # port takes the line with the next sequence number
        taken_slot = None
        taken = False
        if self.outstanding < sizes.outstanding:
            if sizes.write_queue:
                taken = bool(self.write_queue)
            else:
                for slot, line in enumerate(slots):
                    if line is not None and line.queued and line.sequence == self.send_sequence:
                        taken_slot = slot
                        taken = True
                        break

        # lookup
        open_slots = [slot for slot, line in enumerate(slots) if line is not None and not line.queued]
        hits = [None, None]
        for lane in range(2):
            if lanes[lane] is None:
                continue
            bin_index = lanes[lane][1]
            for slot in open_slots:
                if slots[slot].bin_index == bin_index:
                    hits[lane] = slot
        free = [slot for slot, line in enumerate(slots) if line is None]
        if sizes.free_on_take and taken_slot is not None:
            free = sorted(free + [taken_slot])

        # Both lanes missing with one free line take the line in turns.
        misses = [lanes[lane] is not None and hits[lane] is None and bool(free) for lane in range(2)]
        contention = misses[0] and misses[1] and len(free) < 2
        allocate = [misses[0] and not (contention and self.line_turn),
                    misses[1] and not (contention and not self.line_turn)]
        if contention:
            self.line_turn ^= 1

        # a separate write queue takes every line queued in this cycle
        room = sizes.write_queue - len(self.write_queue) if sizes.write_queue else None
        pushes = [False, False]
        done = [False, False]
        for lane in range(2):
            if lanes[lane] is None:
                self.stalls["append lane %d idle" % lane] += 1
                continue
            _, _, outcome = lanes[lane]
            completes = outcome.closing or outcome.link is not None or outcome.address % LINE_BYTES == 12
            if hits[lane] is None and not allocate[lane]:
                if not free:
                    self.stalls["append lane %d no free line" % lane] += 1
                elif contention:
                    self.stalls["append lane %d both miss one free" % lane] += 1
                continue
            if completes and room is not None:
                if room < 1:
                    self.stalls["append lane %d write queue full" % lane] += 1
                    continue
                room -= 1
            done[lane] = True
            pushes[lane] = completes

        # early eviction of the oldest open line
        allocations = sum(allocate[lane] and done[lane] for lane in range(2))
        if sizes.evict_on_free or sizes.write_queue:
            spare = len([slot for slot, line in enumerate(slots) if line is None])
        else:
            spare = len(slots) - len(open_slots)
        oldest = min(open_slots, key=lambda slot: slots[slot].age, default=None)
        evict = (spare < sizes.reserve + allocations and oldest is not None
                 and oldest not in hits and (room is None or room >= 1))

        # apply: lanes in order, then the evicted line
        if taken:
            self.outstanding += 1
            self.counters["LINE_WRITES"] += 1
            self.responses.append(self.cycle)
            self.response_numbers.append((self.cycle + sizes.response_latency + RESPONSE_SEEN, self.send_sequence))
            self.send_sequence += 1
            if sizes.write_queue:
                self.write_queue.popleft()
            else:
                slots[taken_slot] = None
        queued = []
        for lane in range(2):
            if not done[lane]:
                continue
            bank, bin_index, outcome = lanes[lane]
            if hits[lane] is not None:
                line = slots[hits[lane]]
            else:
                slot = free[0] if lane == 0 else free[-1]
                line = Line(bin_index, outcome.address // LINE_BYTES, self.line_age)
                self.line_age += 1
                slots[slot] = line
            if pushes[lane]:
                queued.append(line)
                if outcome.closing:
                    self.close_numbers.append((self.cycle, bank, self.next_sequence))
                line.queued = True
                line.sequence = self.next_sequence
                self.next_sequence += 1
            lanes[lane] = None
        if evict:
            line = slots[oldest]
            line.queued = True
            line.sequence = self.next_sequence
            self.next_sequence += 1
            queued.append(line)
            self.stalls["early evictions"] += 1
        if sizes.write_queue:
            for line in queued:
                self.write_queue.append(line.sequence)
                slots[slots.index(line)] = None

        self.peak("open lines", sum(line is not None and not line.queued for line in slots))
        self.peak("write queue", len(self.write_queue))

    # -----------------------------------------------------------------------
    # Lanes and banks
    # -----------------------------------------------------------------------

    @staticmethod
    def load_lanes(fifos, lanes, last_high):
        # the two banks of a lane take turns when both have an entry
        for lane in range(2):
            if lanes[lane] is not None:
                continue
            low, high = fifos[lane], fifos[lane + 2]
            if not low and not high:
                continue
            from_high = bool(high) and (not low or not last_high[lane])
            last_high[lane] = from_high
            bank = lane + 2 if from_high else lane
            lanes[lane] = (bank,) + fifos[bank].popleft()

    def bank_results(self):
        for bank in range(BANKS):
            if self.read_stage[bank] is None:
                continue
            bin_index = self.read_stage[bank]
            self.read_stage[bank] = None
            outcome = self.memory.update(bank, bin_index)
            self.counters["TILE_UPDATES"] += 1
            if outcome.kind == "drop":
                self.counters["DISABLED_DROPS"] += 1
            elif outcome.kind == "direct":
                self.record_fifos[bank].append((bin_index, "primitive"))
            else:
                self.counters["LIST_APPENDS"] += 1
                self.append_fifos[bank].append((bin_index, outcome))
                if outcome.closing:
                    self.counters["CROSSINGS"] += 1
                    self.record_fifos[bank].append((bin_index, "close"))
            assert len(self.append_fifos[bank]) <= self.sizes.bank_output, "append FIFO overflow"
            assert len(self.record_fifos[bank]) <= self.sizes.bank_output, "record FIFO overflow"

    def issue_banks(self):
        for bank in range(BANKS):
            queue = self.bank_queues[bank]
            head = queue[0] if self.queue_state[bank] else None
            read_slot = (self.cycle + BANK_PHASE[bank]) % 2 == 0
            chained = (self.sizes.chain and head is not None
                       and self.last_issue[bank] == (self.cycle - 1, word_of(head)))
            if not read_slot and not chained:
                continue
            if head is None:
                self.stalls["bank %d idle" % bank] += 1
                continue

            # room on registered state: FIFO occupancy plus the read stage
            in_read = self.last_issue[bank] is not None and self.last_issue[bank][0] == self.cycle - 1
            if max(self.fifo_state[bank]) + in_read > self.sizes.bank_output - 1:
                self.stalls["bank %d output full" % bank] += 1
                continue
            queue.popleft()
            self.read_stage[bank] = head
            self.last_issue[bank] = (self.cycle, word_of(head))

    # -----------------------------------------------------------------------
    # Front end
    # -----------------------------------------------------------------------

    def crossbar(self):
        # the window register waits while a queue it needs is full
        window = self.window_register
        if window is None:
            return
        if any(self.queue_state[bank] >= self.sizes.bank_queue for bank, _ in window):
            self.stalls["walker on full queue"] += 1
            return
        for bank, bin_index in window:
            self.bank_queues[bank].append(bin_index)
        self.window_register = None

    def walk(self):
        if self.window_register is not None:
            return
        if self.walk_primitive is None:
            return
        window = self.windows[self.walk_primitive][self.walk_step]
        self.window_register = window or None
        self.walk_step += 1
        if self.walk_step == len(self.windows[self.walk_primitive]):
            self.walk_primitive = None
            self.load_walker()

    def load_walker(self):
        if self.front and self.front[0][1] + self.sizes.front_latency <= self.cycle:
            self.walk_primitive = self.front.popleft()[0]
            self.walk_step = 0

    def accept(self):
        if self.walk_primitive is None:
            self.load_walker()
        if self.accepted < len(self.windows) and len(self.front) < self.sizes.front_capacity:
            self.front.append((self.accepted, self.cycle))
            self.snapshots[self.accepted] = (self.cycle, dict(self.counters), collections.Counter(self.stalls))
            self.accepted += 1
            self.counters["PRIMITIVES"] += 1

    def peak(self, name, value):
        if value > self.peaks[name]:
            self.peaks[name] = value

    def busy(self):
        return bool(self.accepted < len(self.windows) or self.front or self.walk_primitive is not None
                    or self.window_register or any(self.bank_queues) or any(self.read_stage)
                    or any(self.append_fifos) or any(self.record_fifos)
                    or any(self.append_lanes) or any(self.record_lanes)
                    or any(entry is not None for entry in self.table) or self.close_numbers)

    def measure(self, first, last):
        """Counter differences between the acceptances of two primitives.

        The peaks cover the whole stream up to the frame end, whose flush and
        walk are not modelled.
        """
        while last not in self.snapshots:
            self.step()
        while self.busy():
            self.step()
        start_cycle, start, start_stalls = self.snapshots[first]
        end_cycle, end, end_stalls = self.snapshots[last]
        difference = {name: end.get(name, 0) - start.get(name, 0) for name in end}
        cycles = end_cycle - start_cycle
        writes = difference["LINE_WRITES"]
        return {
            "cycles":              cycles,
            "updates_per_kcycle":  1000.0 * difference["TILE_UPDATES"] / cycles,
            "appends_per_write":   difference["LIST_APPENDS"] / writes if writes else 0.0,
            "crossings_in_window": difference["CROSSINGS"],
            "counters":            difference,
            "stalls":              dict(end_stalls - start_stalls),
            "peaks":               dict(self.peaks),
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


class BenchRandom:
    """The testbench's xorshift generator, bits 47:16 of a 64-bit state."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = 0x9E37_79B9_7F4A_7C15 ^ ((seed * 0xBF58_476D_1CE4_E5B9) & self.MASK)
        if self.state == 0:
            self.state = 1

    def word(self):
        self.state ^= (self.state << 13) & self.MASK
        self.state ^= self.state >> 7
        self.state ^= (self.state << 17) & self.MASK
        return (self.state >> 16) & 0xFFFF_FFFF


# The testbench draws for its ready and response signals in every cycle of
# the power-on reset and clear before it builds the workload, so its stream
# starts after this many words on every seed.
BENCH_WORDS_BEFORE_WORKLOAD = 1120


def bench_workload(seed, count=6000):
    """The testbench's sustained workload: corners 0 to 1024 units, random tags, ids from 1."""
    generator = BenchRandom(seed)
    for _ in range(BENCH_WORDS_BEFORE_WORKLOAD):
        generator.word()
    primitives = []
    for index in range(count):
        corner_x = (index // 4) % 15
        corner_y = (index // 60) % 15
        vertices = []
        for _ in range(3):
            x = TILE_UNITS * corner_x + generator.word() % (2 * TILE_UNITS + 1)
            y = TILE_UNITS * corner_y + generator.word() % (2 * TILE_UNITS + 1)
            vertices.append((x, y))
        box = (corner_x, corner_y, corner_x + 1, corner_y + 1)
        primitives.append(triangle(index + 1, vertices, box, tag=generator.word() % 256))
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


def predict(name, seed, sizes=None, stream="bench"):
    if name == "workload":
        primitives = bench_workload(seed) if stream == "bench" else sustained_workload(seed)
        model = ThroughputModel(workload_configuration(), primitives, sizes)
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

    # a run of one word chains only when the FIFOs are 3 deep
    for depth, expected in ((2, 500), (3, 1000)):
        sizes = Sizes(chain=True, bank_output=depth)
        rate = ThroughputModel(direct, repeated((0, 0), 600), sizes).measure(100, 500)["updates_per_kcycle"]
        check(failures, "one bank chain rate, FIFOs of %d" % depth, round(rate), expected)

    # one list bin fills a line every four appends
    listing = Configuration(list_base=0x1000, pool_base=0x10_0000, slice_chunks=64, threshold=4096)
    figures = ThroughputModel(listing, repeated((0, 0), 600)).measure(100, 400)
    check(failures, "one bank list rate", round(figures["updates_per_kcycle"]), 500)
    check(failures, "one bank list writes", figures["counters"]["LINE_WRITES"], 80)

    # two lanes of misses write one line a cycle
    figures = predict("large", 1)
    check(failures, "two lane miss rate", 995 <= figures["updates_per_kcycle"] <= 1005, True)
    check(failures, "two lane appends per write", round(figures["appends_per_write"], 2), 1.0)

    # both lanes miss with one free line and take it in turns
    model = ThroughputModel(listing, [])
    for slot in range(7):
        model.line_slots[slot] = Line(100 + slot, slot, slot)
    for lane in range(2):
        model.append_lanes[lane] = (lane, lane, Outcome("append", address=0x1000 + 64 * lane))
    model.list_writer()
    check(failures, "contention winner", [lane is None for lane in model.append_lanes], [True, False])
    check(failures, "contention stall", model.stalls["append lane 1 both miss one free"], 1)
    check(failures, "contention eviction", [line.bin_index for line in model.line_slots if line.queued], [100])
    model.line_slots[7] = None
    model.append_lanes[0] = (0, 0, Outcome("append", address=0x1000))
    model.list_writer()
    check(failures, "contention turn", [lane is None for lane in model.append_lanes], [False, True])

    # the head line taken by the port is free for the other lane
    model = ThroughputModel(listing, [], Sizes(free_on_take=True))
    for slot in range(7):
        model.line_slots[slot] = Line(100 + slot, slot, slot, queued=slot == 0, sequence=0 if slot == 0 else None)
    for lane in range(2):
        model.append_lanes[lane] = (lane, lane, Outcome("append", address=0x1000 + 64 * lane))
    model.list_writer()
    check(failures, "take and allocate", (model.append_lanes, model.counters["LINE_WRITES"]), ([None, None], 1))

    # the bench draw
    first = bench_workload(1, 1)[0]
    check(failures, "bench triangle", (first.id, first.tag, first.edges),
          (1, 210, ((-608, -356, 584212), (592, -346, -55598), (16, 702, -107494))))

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
    parser.add_argument("--stream", choices=("bench", "model"), default="bench",
                        help="workload triangles: the testbench's draw (default) or the model's own draw")
    parser.add_argument("--stalls", action="store_true",
                        help="print stall and idle counts in the window and peak occupancies")

    # design options, the frozen design by default
    parser.add_argument("--chain", action="store_true",
                        help="issue a same-word update in the write slot from the result register")
    parser.add_argument("--bank-queue", type=int, default=Sizes.bank_queue,
                        help="entries of each bank queue")
    parser.add_argument("--bank-output", type=int, default=Sizes.bank_output,
                        help="entries of each bank's append and record FIFO")
    parser.add_argument("--pending-bins", type=int, default=Sizes.pending_bins,
                        help="entries of the mode unit's pending table")
    parser.add_argument("--lines", type=int, default=Sizes.lines,
                        help="write-combining lines")
    parser.add_argument("--evict-on-free", action="store_true",
                        help="evict early on the count of free lines, not free or queued lines")
    parser.add_argument("--write-queue", type=int, default=Sizes.write_queue,
                        help="lines of a separate write queue that frees a line as it is queued (0: none)")
    parser.add_argument("--free-on-take", action="store_true",
                        help="let a lane allocate the head line in the cycle the port takes it")
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        try:
            return selftest()
        except Exception as error:
            print("FAIL %s: %s" % (type(error).__name__, error))
            print("SELFTEST FAIL")
            return 1

    sizes = Sizes(bank_queue=arguments.bank_queue, bank_output=arguments.bank_output,
                  pending_bins=arguments.pending_bins, lines=arguments.lines,
                  chain=arguments.chain, evict_on_free=arguments.evict_on_free,
                  write_queue=arguments.write_queue, free_on_take=arguments.free_on_take)
    figures = predict(arguments.command, arguments.seed, sizes, arguments.stream)
    print("PREDICTED updates_per_kcycle %d" % round(figures["updates_per_kcycle"]))
    print("PREDICTED appends_per_write %.2f" % figures["appends_per_write"])
    print("PREDICTED crossings_in_window %d" % figures["crossings_in_window"])
    print("PREDICTED window_cycles %d" % figures["cycles"])
    if arguments.stalls:
        for name, value in sorted(figures["stalls"].items()):
            print("STALL %-36s %d" % (name, value))
        for name, value in sorted(figures["peaks"].items()):
            print("PEAK  %-36s %d" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
