import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "gudja_pkg.sv"


def package_parameter(name, package=PACKAGE):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise LookupError(f"{name} not found in {package}")
    return int(match.group(1))


SEQUENCE_BITS = 32
SEQUENCE_MASK = (1 << SEQUENCE_BITS) - 1
TILE_COUNT = 8
REGION_COUNT = 8
ENTRIES_PER_BANK = package_parameter("ENTRIES_PER_BANK")
BANK_COUNT = 4
RECEIVE_DEPTH = 20
LOCAL_QUEUE_DEPTH = 12
RESET_STRETCH_CYCLES = 32
FLIT_LAYER_CYCLES = 4

LOCAL = "local"
PEER = "peer"

OKAY = 0
ERROR = 1


def fifo_depth(entries_per_bank=ENTRIES_PER_BANK):
    return BANK_COUNT * entries_per_bank


# record

@dataclass(frozen=True)
class Record:
    x_min: int
    y_min: int
    x_max: int
    y_max: int
    sequence: int
    attribute: int = 0

    def __post_init__(self):
        for name in ("x_min", "y_min", "x_max", "y_max"):
            value = getattr(self, name)
            if not 0 <= value <= 0xFFFF:
                raise ValueError(f"{name} {value} does not fit 16 bits")
        for name in ("sequence", "attribute"):
            value = getattr(self, name)
            if not 0 <= value <= SEQUENCE_MASK:
                raise ValueError(f"{name} {value} does not fit 32 bits")

    def pack(self):
        return (self.x_min
                | self.y_min << 16
                | self.x_max << 32
                | self.y_max << 48
                | self.sequence << 64
                | self.attribute << 96)

    @classmethod
    def unpack(cls, word):
        if not 0 <= word < 1 << 128:
            raise ValueError("record word does not fit 128 bits")
        return cls(x_min=word & 0xFFFF,
                   y_min=word >> 16 & 0xFFFF,
                   x_max=word >> 32 & 0xFFFF,
                   y_max=word >> 48 & 0xFFFF,
                   sequence=word >> 64 & SEQUENCE_MASK,
                   attribute=word >> 96 & SEQUENCE_MASK)


def fixed_point(value):
    return int(round(value * 16)) & 0xFFFF


# overlap and filter

@dataclass(frozen=True)
class Rectangle:
    x_min: int
    y_min: int
    x_max: int
    y_max: int

    def min_word(self):
        return self.x_min | self.y_min << 16

    def max_word(self):
        return self.x_max | self.y_max << 16

    @classmethod
    def from_words(cls, min_word, max_word):
        return cls(min_word & 0xFFFF, min_word >> 16 & 0xFFFF,
                   max_word & 0xFFFF, max_word >> 16 & 0xFFFF)


def overlaps(record, rectangle):
    return (record.x_min <= rectangle.x_max
            and record.x_max >= rectangle.x_min
            and record.y_min <= rectangle.y_max
            and record.y_max >= rectangle.y_min)


@dataclass
class TileFilter:
    rectangles: list = field(default_factory=lambda: [Rectangle(0, 0, 0, 0)] * REGION_COUNT)
    enable_mask: int = 0

    def keeps(self, record):
        for region, rectangle in enumerate(self.rectangles):
            if self.enable_mask >> region & 1 and overlaps(record, rectangle):
                return True
        return False


def filter_record(record, tile_filter):
    return tile_filter.keeps(record)


# ordered merge

def sequence_distance(head, next_sequence):
    return (head - next_sequence) & SEQUENCE_MASK


def is_behind(head, next_sequence):
    return bool(sequence_distance(head, next_sequence) >> (SEQUENCE_BITS - 1))


@dataclass
class MergeResult:
    issued: list
    origins: list
    next_sequence: int
    records_issued: int = 0
    records_local: int = 0
    records_peer: int = 0
    sequence_errors: int = 0
    heads_discarded: int = 0
    sequence_error: bool = False
    discarded: list = field(default_factory=list)
    waiting: list = field(default_factory=list)

    def issued_sequences(self):
        return [record.sequence for record in self.issued]


def _as_record(item):
    if isinstance(item, Record):
        return item
    return Record(0, 0, 0, 0, item & SEQUENCE_MASK)


def merge_streams(local, peer, start_sequence):
    local = [_as_record(item) for item in local]
    peer = [_as_record(item) for item in peer]
    queues = {LOCAL: local, PEER: peer}
    positions = {LOCAL: 0, PEER: 0}
    next_sequence = start_sequence & SEQUENCE_MASK
    result = MergeResult(issued=[], origins=[], next_sequence=next_sequence)

    def head(stream):
        if positions[stream] < len(queues[stream]):
            return queues[stream][positions[stream]]
        return None

    while True:
        local_head = head(LOCAL)
        peer_head = head(PEER)

        # issue, local first on a tie
        issued_stream = None
        if local_head is not None and local_head.sequence == next_sequence:
            issued_stream = LOCAL
        elif peer_head is not None and peer_head.sequence == next_sequence:
            issued_stream = PEER
        if issued_stream is not None:
            record = head(issued_stream)
            positions[issued_stream] += 1
            result.issued.append(record)
            result.origins.append(issued_stream)
            result.records_issued += 1
            if issued_stream == LOCAL:
                result.records_local += 1
            else:
                result.records_peer += 1
            next_sequence = (next_sequence + 1) & SEQUENCE_MASK
            continue

        # behind heads, whether or not the other head is valid
        discarded = False
        for stream in (LOCAL, PEER):
            record = head(stream)
            if record is not None and is_behind(record.sequence, next_sequence):
                positions[stream] += 1
                result.discarded.append((stream, record))
                result.heads_discarded += 1
                result.sequence_errors += 1
                result.sequence_error = True
                discarded = True
        if discarded:
            continue

        # both ahead, move to the nearer head
        if local_head is not None and peer_head is not None:
            local_distance = sequence_distance(local_head.sequence, next_sequence)
            peer_distance = sequence_distance(peer_head.sequence, next_sequence)
            if local_distance <= peer_distance:
                next_sequence = local_head.sequence
            else:
                next_sequence = peer_head.sequence
            result.sequence_errors += 1
            result.sequence_error = True
            continue

        # one head ahead waits for the other stream
        for stream in (LOCAL, PEER):
            result.waiting.extend((stream, record) for record in queues[stream][positions[stream]:])
        break

    result.next_sequence = next_sequence
    return result


# per-tile kept-record streams

@dataclass
class TileStream:
    kept: list
    records_written: int
    records_dropped: int


def distribute(issued, filters):
    streams = []
    for tile_filter in filters:
        kept = [record for record in issued if tile_filter.keeps(record)]
        streams.append(TileStream(kept=kept,
                                  records_written=len(kept),
                                  records_dropped=len(issued) - len(kept)))
    return streams


# fixed latencies in core_clk edges

def spine_stages(tile):
    if not 0 <= tile < TILE_COUNT:
        raise ValueError(f"no tile {tile}")
    if tile <= 1:
        return 1
    if tile <= 5:
        return 2
    return 3


def tile_input_edge(tile):
    return 2 + spine_stages(tile) + 1


def fifo_write_edge(tile):
    return tile_input_edge(tile) + 3


def fe_to_engine_cycles(tile):
    return fifo_write_edge(tile) + 1


def credit_free_return_cycles(tile):
    return 1 + spine_stages(tile) + 2


def credit_drop_at_counter_edge(tile):
    return tile_input_edge(tile) + 3 + spine_stages(tile) + 2


def config_read_answer_edges():
    return 2


# register map

CONTROL = 0x000
START_SEQUENCE = 0x004
STATUS = 0x008
NEXT_SEQUENCE = 0x00C
RECORDS_ISSUED = 0x010
RECORDS_LOCAL = 0x014
RECORDS_PEER = 0x018
STALL_ORDER = 0x01C
STALL_CREDIT = 0x020
SEQUENCE_ERRORS = 0x024
HEADS_DISCARDED = 0x028
PARAMETERS = 0x02C
TILE_WINDOW_BASE = 0x400
TILE_WINDOW_SIZE = 0x80
REGION_ENABLE_OFFSET = 0x40
RECORDS_WRITTEN_OFFSET = 0x44
RECORDS_DROPPED_OFFSET = 0x48

TOP_COUNTERS = (RECORDS_ISSUED, RECORDS_LOCAL, RECORDS_PEER, STALL_ORDER,
                STALL_CREDIT, SEQUENCE_ERRORS, HEADS_DISCARDED)


def rect_min_address(tile, region):
    return TILE_WINDOW_BASE + TILE_WINDOW_SIZE * tile + 8 * region


def rect_max_address(tile, region):
    return rect_min_address(tile, region) + 4


def region_enable_address(tile):
    return TILE_WINDOW_BASE + TILE_WINDOW_SIZE * tile + REGION_ENABLE_OFFSET


def records_written_address(tile):
    return TILE_WINDOW_BASE + TILE_WINDOW_SIZE * tile + RECORDS_WRITTEN_OFFSET


def records_dropped_address(tile):
    return TILE_WINDOW_BASE + TILE_WINDOW_SIZE * tile + RECORDS_DROPPED_OFFSET


def parameters_value(entries_per_bank=ENTRIES_PER_BANK):
    return entries_per_bank | TILE_COUNT << 8 | RECEIVE_DEPTH << 16 | LOCAL_QUEUE_DEPTH << 24


class GudjaModel:
    def __init__(self, entries_per_bank=ENTRIES_PER_BANK):
        self.entries_per_bank = entries_per_bank
        self.core_in_reset = False
        self.reset()

    def reset(self):
        self.merge_enable = False
        self.clock_gate_override = False
        self.start_sequence = 0
        self.next_sequence = 0
        self.sequence_error = False
        self.counters = {address: 0 for address in TOP_COUNTERS}
        self.filters = [TileFilter(rectangles=[Rectangle(0, 0, 0, 0)] * REGION_COUNT)
                        for _ in range(TILE_COUNT)]
        self.records_written = [0] * TILE_COUNT
        self.records_dropped = [0] * TILE_COUNT
        self.tile_streams = [[] for _ in range(TILE_COUNT)]

    def core_reset(self, asserted=True):
        self.core_in_reset = asserted
        if asserted:
            self.reset()

    # ahb

    def _decode(self, address):
        if address in (CONTROL, START_SEQUENCE, STATUS, NEXT_SEQUENCE, PARAMETERS) \
                or address in TOP_COUNTERS:
            return ("top", address)
        offset = address - TILE_WINDOW_BASE
        if 0 <= offset < TILE_WINDOW_SIZE * TILE_COUNT:
            tile, word = divmod(offset, TILE_WINDOW_SIZE)
            if word < REGION_ENABLE_OFFSET:
                return ("rect", tile, word // 8, word % 8 == 4)
            if word == REGION_ENABLE_OFFSET:
                return ("enable", tile)
            if word == RECORDS_WRITTEN_OFFSET:
                return ("written", tile)
            if word == RECORDS_DROPPED_OFFSET:
                return ("dropped", tile)
        return None

    def _check(self, address, size):
        if size != 2 or address & 3 or not 0 <= address <= 0xFFF:
            return None
        if self.core_in_reset:
            return None
        return self._decode(address)

    def ahb_read(self, address, size=2):
        target = self._check(address, size)
        if target is None:
            return ERROR, 0
        kind = target[0]
        if kind == "top":
            return OKAY, self._read_top(address)
        tile = target[1]
        if kind == "rect":
            rectangle = self.filters[tile].rectangles[target[2]]
            return OKAY, rectangle.max_word() if target[3] else rectangle.min_word()
        if kind == "enable":
            return OKAY, self.filters[tile].enable_mask
        if kind == "written":
            return OKAY, self.records_written[tile]
        return OKAY, self.records_dropped[tile]

    def _read_top(self, address):
        if address == CONTROL:
            return int(self.merge_enable) | int(self.clock_gate_override) << 1
        if address == START_SEQUENCE:
            return self.start_sequence
        if address == STATUS:
            return int(self.sequence_error)
        if address == NEXT_SEQUENCE:
            return self.next_sequence
        if address == PARAMETERS:
            return parameters_value(self.entries_per_bank)
        return self.counters[address]

    def ahb_write(self, address, data, size=2):
        target = self._check(address, size)
        if target is None:
            return ERROR
        data &= 0xFFFFFFFF
        kind = target[0]
        if kind == "top":
            if address == CONTROL:
                self.merge_enable = bool(data & 1)
                self.clock_gate_override = bool(data >> 1 & 1)
            elif address == START_SEQUENCE:
                self.start_sequence = data
            elif address == STATUS and data & 1:
                self.sequence_error = False
            if not self.merge_enable:
                self.next_sequence = self.start_sequence
            return OKAY
        tile = target[1]
        if kind == "rect":
            rectangles = list(self.filters[tile].rectangles)
            old = rectangles[target[2]]
            if target[3]:
                rectangles[target[2]] = Rectangle.from_words(old.min_word(), data)
            else:
                rectangles[target[2]] = Rectangle.from_words(data, old.max_word())
            self.filters[tile].rectangles = rectangles
        elif kind == "enable":
            self.filters[tile].enable_mask = data & 0xFF
        return OKAY

    # traffic

    def run(self, local, peer):
        if self.core_in_reset or not self.merge_enable:
            return merge_streams([], [], self.next_sequence)
        result = merge_streams(local, peer, self.next_sequence)
        self.next_sequence = result.next_sequence
        self.counters[RECORDS_ISSUED] = (self.counters[RECORDS_ISSUED] + result.records_issued) & SEQUENCE_MASK
        self.counters[RECORDS_LOCAL] = (self.counters[RECORDS_LOCAL] + result.records_local) & SEQUENCE_MASK
        self.counters[RECORDS_PEER] = (self.counters[RECORDS_PEER] + result.records_peer) & SEQUENCE_MASK
        self.counters[SEQUENCE_ERRORS] = (self.counters[SEQUENCE_ERRORS] + result.sequence_errors) & SEQUENCE_MASK
        self.counters[HEADS_DISCARDED] = (self.counters[HEADS_DISCARDED] + result.heads_discarded) & SEQUENCE_MASK
        self.sequence_error = self.sequence_error or result.sequence_error
        for tile, stream in enumerate(distribute(result.issued, self.filters)):
            self.tile_streams[tile].extend(stream.kept)
            self.records_written[tile] = (self.records_written[tile] + stream.records_written) & SEQUENCE_MASK
            self.records_dropped[tile] = (self.records_dropped[tile] + stream.records_dropped) & SEQUENCE_MASK
        return result


# credit link across a core reset of the sender's die

@dataclass
class LinkResetResult:
    max_sender_credits: int
    stale_credits_counted: int
    overflow: bool


def simulate_link_reset(reset_cycles, one_way_cycles=FLIT_LAYER_CYCLES + 2,
                        depth=RECEIVE_DEPTH, reset_at=3, total_cycles=120):
    # owner grants one credit a cycle while it sees the sender's ready high; credits and
    # the ready level travel one_way_cycles, each in order on its own direction
    owner_ungranted = depth
    owner_seen_ready = True
    sender_credits = 0
    sender_in_reset = False
    to_sender = [None] * one_way_cycles
    to_owner = [True] * one_way_cycles
    max_credits = 0
    stale = 0
    epoch = 0

    for cycle in range(total_cycles):
        if cycle == reset_at:
            sender_in_reset = True
            sender_credits = 0
            epoch += 1
        if sender_in_reset and cycle == reset_at + reset_cycles:
            sender_in_reset = False

        # arrivals
        credit = to_sender.pop(0)
        ready = to_owner.pop(0)
        if credit is not None and not sender_in_reset:
            sender_credits += 1
            if credit != epoch:
                stale += 1
        if owner_seen_ready and not ready:
            owner_ungranted = depth
        owner_seen_ready = ready

        # grants and ready
        grant = None
        if owner_seen_ready and owner_ungranted > 0:
            owner_ungranted -= 1
            grant = epoch if cycle >= reset_at + one_way_cycles else 0
        to_sender.append(grant)
        to_owner.append(not sender_in_reset)
        max_credits = max(max_credits, sender_credits)

    return LinkResetResult(max_sender_credits=max_credits,
                           stale_credits_counted=stale,
                           overflow=max_credits > depth)


def minimum_reset_cycles(one_way_cycles=FLIT_LAYER_CYCLES + 2, depth=RECEIVE_DEPTH):
    for cycles in range(1, 4 * one_way_cycles + 8):
        if not any(simulate_link_reset(cycles, one_way_cycles, depth, reset_at=start).overflow
                   for start in range(1, one_way_cycles + 3)):
            return cycles
    raise RuntimeError("no reset length drains the link")
