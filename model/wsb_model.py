"""Reference model of the tenby-wsb staging cluster at the level of tiles."""

from dataclasses import dataclass, field

# sizes
LANES = 8
PARTITIONS = 8
CHILDREN = 2 * PARTITIONS
ROW_BYTES = 16
BEAT_BYTES = 32
GRANULE_BEATS = 4
PARTITION_GRANULES = 64
CHILD_GRANULE_CAP = 32
SEGMENT_SLOTS = 4
PE_CREDITS = 8
ROW_ADDRESSES = 1024
MAX_ROWS = 256
MAX_BEATS = 128
MAX_RUN = 255

# tile formats
FORMAT_BITMAP = 0
FORMAT_RUN_LENGTH = 1

# error kinds
ERR_NONE = 0
ERR_DESCRIPTOR = 1
ERR_SHORT = 2
ERR_LONG = 3
ERR_UNDERRUN = 4
ERR_OVERRUN = 5
ERROR_NAMES = {
    ERR_NONE: "none",
    ERR_DESCRIPTOR: "descriptor",
    ERR_SHORT: "short",
    ERR_LONG: "long",
    ERR_UNDERRUN: "underrun",
    ERR_OVERRUN: "overrun",
}

# descriptor fields on gbuf_desc_data
DESC_FORMAT = 0
DESC_FP8 = 1
DESC_ROWS_LSB = 2
DESC_ROWS_BITS = 9
DESC_BEATS_LSB = 11
DESC_BEATS_BITS = 8
DESC_BASE_LSB = 19
DESC_BASE_BITS = 10
DESC_MASK_LSB = 29
DESC_MASK_BITS = 16
DESC_TAG_LSB = 45
DESC_TAG_BITS = 8
DESC_RESERVED_LSB = 53
DESC_RESERVED_BITS = 11

# header beat fields on spine_data
HDR_CHILD = 0
HDR_FORMAT = 1
HDR_FP8 = 2
HDR_ROWS_LSB = 3
HDR_ROWS_BITS = 9
HDR_BEATS_LSB = 12
HDR_BEATS_BITS = 8
HDR_BASE_LSB = 20
HDR_BASE_BITS = 10
HDR_TAG_LSB = 30
HDR_TAG_BITS = 8

# register offsets
REG_CTRL = 0x000
REG_STATUS = 0x004
REG_ERROR_INFO = 0x008
REG_TILES_ACCEPTED = 0x00C
REG_TILES_DONE = 0x010
REG_ERROR_COUNT = 0x014
REG_ID = 0x018

HSIZE_WORD = 2


def _field(value, lsb, bits):
    return (value >> lsb) & ((1 << bits) - 1)


def _place(value, lsb, bits):
    if value < 0 or value >= 1 << bits:
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value << lsb


def granules_for(beats):
    return (beats + GRANULE_BEATS - 1) // GRANULE_BEATS


def partition_of(child):
    return child // 2


def partition_mask(partition):
    return 0b11 << (2 * partition)


# descriptor

@dataclass(frozen=True)
class Descriptor:
    format: int
    fp8: int
    rows: int
    beats: int
    base: int
    mask: int
    tag: int
    reserved: int = 0

    def pack(self):
        return (_place(self.format, DESC_FORMAT, 1)
                | _place(self.fp8, DESC_FP8, 1)
                | _place(self.rows, DESC_ROWS_LSB, DESC_ROWS_BITS)
                | _place(self.beats, DESC_BEATS_LSB, DESC_BEATS_BITS)
                | _place(self.base, DESC_BASE_LSB, DESC_BASE_BITS)
                | _place(self.mask, DESC_MASK_LSB, DESC_MASK_BITS)
                | _place(self.tag, DESC_TAG_LSB, DESC_TAG_BITS)
                | _place(self.reserved, DESC_RESERVED_LSB, DESC_RESERVED_BITS))

    @classmethod
    def unpack(cls, value):
        if value < 0 or value >> 64:
            raise ValueError("a descriptor is 64 bits")
        return cls(format=_field(value, DESC_FORMAT, 1),
                   fp8=_field(value, DESC_FP8, 1),
                   rows=_field(value, DESC_ROWS_LSB, DESC_ROWS_BITS),
                   beats=_field(value, DESC_BEATS_LSB, DESC_BEATS_BITS),
                   base=_field(value, DESC_BASE_LSB, DESC_BASE_BITS),
                   mask=_field(value, DESC_MASK_LSB, DESC_MASK_BITS),
                   tag=_field(value, DESC_TAG_LSB, DESC_TAG_BITS),
                   reserved=_field(value, DESC_RESERVED_LSB, DESC_RESERVED_BITS))

    @property
    def legal(self):
        return (1 <= self.rows <= MAX_ROWS
                and 1 <= self.beats <= MAX_BEATS
                and self.mask != 0
                and self.reserved == 0)

    @property
    def granules(self):
        return granules_for(self.beats)


# header beat on the spine

@dataclass(frozen=True)
class Header:
    child: int
    format: int
    fp8: int
    rows: int
    beats: int
    base: int
    tag: int

    def pack(self):
        return (_place(self.child, HDR_CHILD, 1)
                | _place(self.format, HDR_FORMAT, 1)
                | _place(self.fp8, HDR_FP8, 1)
                | _place(self.rows, HDR_ROWS_LSB, HDR_ROWS_BITS)
                | _place(self.beats, HDR_BEATS_LSB, HDR_BEATS_BITS)
                | _place(self.base, HDR_BASE_LSB, HDR_BASE_BITS)
                | _place(self.tag, HDR_TAG_LSB, HDR_TAG_BITS))

    @classmethod
    def unpack(cls, value):
        return cls(child=_field(value, HDR_CHILD, 1),
                   format=_field(value, HDR_FORMAT, 1),
                   fp8=_field(value, HDR_FP8, 1),
                   rows=_field(value, HDR_ROWS_LSB, HDR_ROWS_BITS),
                   beats=_field(value, HDR_BEATS_LSB, HDR_BEATS_BITS),
                   base=_field(value, HDR_BASE_LSB, HDR_BASE_BITS),
                   tag=_field(value, HDR_TAG_LSB, HDR_TAG_BITS))

    @classmethod
    def for_child(cls, descriptor, child):
        return cls(child=child % 2, format=descriptor.format, fp8=descriptor.fp8,
                   rows=descriptor.rows, beats=descriptor.beats,
                   base=descriptor.base, tag=descriptor.tag)


def store_position(beat_index):
    """Granule of the segment and word within it for data beat k (from 0)."""
    return beat_index // GRANULE_BEATS, beat_index % GRANULE_BEATS


# beats

def bytes_to_beats(data, padding=None):
    """Cut bytes into 256-bit beats; the last beat is padded with `padding` bytes or zeros."""
    data = bytes(data)
    spare = -len(data) % BEAT_BYTES
    if padding is None:
        fill = bytes(spare)
    else:
        fill = bytes(padding[:spare])
        if len(fill) != spare:
            raise ValueError("not enough padding bytes")
    data += fill
    return [int.from_bytes(data[offset:offset + BEAT_BYTES], "little")
            for offset in range(0, len(data), BEAT_BYTES)]


def beats_to_bytes(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


# encoders

def _check_rows(rows):
    for row in rows:
        if len(row) != ROW_BYTES:
            raise ValueError("a row is 16 bytes")


def encode_bitmap(rows):
    _check_rows(rows)
    out = bytearray()
    for row in rows:
        mask = 0
        for lane, value in enumerate(row):
            if value:
                mask |= 1 << lane
        out += mask.to_bytes(2, "little")
        out += bytes(value for value in row if value)
    return bytes(out)


def encode_run_length(rows):
    _check_rows(rows)
    out = bytearray()
    zeros = 0
    for value in b"".join(bytes(row) for row in rows):
        if value == 0:
            zeros += 1
            continue

        # (255, 0) stands for 256 zeros
        while zeros > MAX_RUN:
            out += bytes((MAX_RUN, 0))
            zeros -= MAX_RUN + 1
        out += bytes((zeros, value))
        zeros = 0

    # trailing zeros end on a zero value
    while zeros > MAX_RUN + 1:
        out += bytes((MAX_RUN, 0))
        zeros -= MAX_RUN + 1
    if zeros:
        out += bytes((zeros - 1, 0))
    return bytes(out)


def encode(format, rows):
    if format == FORMAT_BITMAP:
        return encode_bitmap(rows)
    return encode_run_length(rows)


# expander

@dataclass(frozen=True)
class Row:
    data: bytes
    addr: int
    last: int
    fp8: int

    def pack(self):
        """The 160-bit row word of the case files."""
        return (int.from_bytes(self.data, "little")
                | self.addr << 128
                | self.last << 138
                | self.fp8 << 139)

    @classmethod
    def unpack(cls, value):
        return cls(data=(value & ((1 << 128) - 1)).to_bytes(ROW_BYTES, "little"),
                   addr=(value >> 128) & (ROW_ADDRESSES - 1),
                   last=(value >> 138) & 1,
                   fp8=(value >> 139) & 1)


@dataclass
class Expansion:
    rows: list
    error: int
    consumed: int

    @property
    def data(self):
        return [row.data for row in self.rows]


def _parse_bitmap(data, rows):
    out = []
    position = 0
    while len(out) < rows:
        if position + 2 > len(data):
            return out, position, ERR_UNDERRUN
        mask = int.from_bytes(data[position:position + 2], "little")
        count = bin(mask).count("1")
        if position + 2 + count > len(data):
            return out, position, ERR_UNDERRUN
        values = iter(data[position + 2:position + 2 + count])
        out.append(bytes(next(values) if mask >> lane & 1 else 0 for lane in range(ROW_BYTES)))
        position += 2 + count
    return out, position, ERR_NONE


def _parse_run_length(data, rows):
    total = rows * ROW_BYTES
    out = bytearray()
    position = 0
    error = ERR_NONE
    while len(out) < total:
        if position + 2 > len(data):
            error = ERR_UNDERRUN
            break
        zeros, value = data[position], data[position + 1]
        position += 2
        room = total - len(out)
        if zeros + 1 > room:
            out += bytes(room)
            error = ERR_OVERRUN
            break
        out += bytes(zeros)
        out.append(value)
    complete = len(out) // ROW_BYTES
    return ([bytes(out[i * ROW_BYTES:(i + 1) * ROW_BYTES]) for i in range(complete)],
            position, error)


def expand(format, fp8, rows, base, beats):
    """Rows, error kind and bytes parsed for one segment of a legal descriptor."""
    data = beats_to_bytes(beats)
    if format == FORMAT_BITMAP:
        dense, consumed, error = _parse_bitmap(data, rows)
    else:
        dense, consumed, error = _parse_run_length(data, rows)

    # beats left after the one where parsing stopped
    if error == ERR_NONE:
        stop_beat = (consumed - 1) // BEAT_BYTES
        if len(beats) > stop_beat + 1:
            error = ERR_OVERRUN

    complete = error != ERR_UNDERRUN
    out = []
    for index, row in enumerate(dense):
        last = int(complete and index == rows - 1)
        out.append(Row(data=row, addr=(base + index) % ROW_ADDRESSES, last=last, fp8=fp8))
    return Expansion(rows=out, error=error, consumed=consumed)


def expand_descriptor(descriptor, beats):
    return expand(descriptor.format, descriptor.fp8, descriptor.rows, descriptor.base, beats)


# dispatch

class Dispatcher:
    """Credit state of the dispatcher and its choice of child for the head descriptor."""

    def __init__(self):
        self.partition_granules = [PARTITION_GRANULES] * PARTITIONS
        self.slot_credits = [SEGMENT_SLOTS] * CHILDREN
        self.held_granules = [0] * CHILDREN
        self.pointer = 0

    def segments(self, child):
        return SEGMENT_SLOTS - self.slot_credits[child]

    def candidates(self, mask, beats):
        need = granules_for(beats)
        return [child for child in range(CHILDREN)
                if mask >> child & 1
                and self.slot_credits[child] > 0
                and self.partition_granules[partition_of(child)] >= need
                and self.held_granules[child] + need <= CHILD_GRANULE_CAP]

    def choose(self, mask, beats):
        """The child that would take the tile now, or None if it must wait."""
        candidates = self.candidates(mask, beats)
        if not candidates:
            return None
        fewest = min(self.segments(child) for child in candidates)
        tied = [child for child in candidates if self.segments(child) == fewest]
        return min(tied, key=lambda child: (child - self.pointer) % CHILDREN)

    def take(self, child, beats):
        need = granules_for(beats)
        self.partition_granules[partition_of(child)] -= need
        self.held_granules[child] += need
        self.slot_credits[child] -= 1
        self.pointer = (child + 1) % CHILDREN

    def dispatch(self, descriptor):
        """Send a legal descriptor if a child can take it; returns the child or None."""
        if not descriptor.legal:
            raise ValueError("an illegal descriptor is dropped, never dispatched")
        child = self.choose(descriptor.mask, descriptor.beats)
        if child is not None:
            self.take(child, descriptor.beats)
        return child

    def drain(self, queue):
        """Pop from the head while it can go; returns (descriptor, child or None if dropped)."""
        sent = []
        while queue:
            head = queue[0]
            if not head.legal:
                sent.append((queue.pop(0), None))
                continue
            child = self.dispatch(head)
            if child is None:
                break
            sent.append((queue.pop(0), child))
        return sent

    def release_granule(self, child):
        if self.held_granules[child] == 0:
            raise ValueError(f"child {child} holds no granule")
        self.held_granules[child] -= 1
        self.partition_granules[partition_of(child)] += 1

    def release_slot(self, child):
        if self.slot_credits[child] == SEGMENT_SLOTS:
            raise ValueError(f"child {child} holds no segment")
        self.slot_credits[child] += 1

    def short_return(self, child, beats, received):
        """Give back at once the granules a short tile never used."""
        unused = granules_for(beats) - granules_for(received)
        for _ in range(unused):
            self.release_granule(child)
        return unused

    def finish(self, child, granules):
        """A child drains a segment: its granules and then its slot come back."""
        for _ in range(granules):
            self.release_granule(child)
        self.release_slot(child)

    def beat_interval(self, child):
        """Cycles per data beat while sending a segment to `child` (already taken)."""
        sibling = child ^ 1
        busy = int(self.segments(child) > 1) + int(self.segments(sibling) > 0)
        return (1, 2, 4)[busy]


def beat_interval(other_busy_children):
    return (1, 2, 4)[other_busy_children]


# registers

def id_value(lanes=LANES):
    return 0x5753 << 16 | (lanes & 0xFF) << 8 | 0x01


class Registers:
    """AHB view of the register map, with the core's records held here directly.

    In hardware the fabric's copies lag the core by a few fabric cycles, and the model leaves
    the lag out.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.core_in_reset = True
        self.fabric_reset()

    def fabric_reset(self):
        """The fabric registers and the core's copy of CTRL, counters and record go to reset."""
        self.ctrl = 0x1
        self.core_reset()

    def core_reset(self):
        self.idle = True
        self.tiles_accepted = 0
        self.tiles_done = 0
        self.error_count = 0
        self.error_valid = False
        self.error_kind = 0
        self.error_tag = 0

    def set_core_reset(self, active):
        if active:
            self.core_reset()
        self.core_in_reset = active

    # core events
    def accept(self):
        self.tiles_accepted = (self.tiles_accepted + 1) & 0xFFFFFFFF

    def done(self):
        self.tiles_done = (self.tiles_done + 1) & 0xFFFFFFFF

    def error(self, kind, tag):
        self.error_count = (self.error_count + 1) & 0xFFFFFFFF
        if not self.error_valid:
            self.error_valid = True
            self.error_kind = kind
            self.error_tag = tag

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def irq(self):
        return int(bool(self.ctrl >> 1 & 1) and self.error_valid)

    def _value(self, offset):
        running = not self.core_in_reset
        if offset == REG_CTRL:
            return self.ctrl
        if offset == REG_STATUS:
            return (int(self.core_in_reset)
                    | int(running and self.idle) << 1
                    | int(running and self.error_valid) << 2)
        if offset == REG_ID:
            return id_value(self.lanes)
        if not running:
            return 0
        if offset == REG_ERROR_INFO:
            if not self.error_valid:
                return 0
            return self.error_kind | self.error_tag << 8 | 1 << 31
        if offset == REG_TILES_ACCEPTED:
            return self.tiles_accepted
        if offset == REG_TILES_DONE:
            return self.tiles_done
        if offset == REG_ERROR_COUNT:
            return self.error_count
        return 0

    def read(self, offset, size=HSIZE_WORD):
        """Returns (hrdata, okay); hrdata is None on an ERROR response."""
        if size != HSIZE_WORD:
            return None, False
        return self._value(offset & 0xFFC), True

    def write(self, offset, value, size=HSIZE_WORD):
        """Returns okay; a non-word access has no effect."""
        if size != HSIZE_WORD:
            return False
        offset &= 0xFFC
        if offset == REG_CTRL:
            self.ctrl = value & 0x3
        elif offset == REG_ERROR_INFO and value >> 31 & 1 and not self.core_in_reset:
            self.error_valid = False
            self.error_kind = 0
            self.error_tag = 0
        return True


# cluster

@dataclass
class TileResult:
    descriptor: Descriptor
    stream_beats: list
    rows: list
    error: int
    tiles_accepted: int
    tiles_done: int
    error_count: int

    @property
    def tag(self):
        return self.descriptor.tag


@dataclass
class Cluster:
    """Consumes descriptors and the tile stream in order and predicts each tile's outcome.

    Content errors are found by a child some time after later tiles have been dispatched,
    so the first error in time can differ from the first in tile order. The dispatcher's
    own errors (descriptor, short, long) are recorded in tile order.
    """

    lanes: int = LANES
    registers: Registers = None
    results: list = field(default_factory=list)

    def __post_init__(self):
        if self.registers is None:
            self.registers = Registers(self.lanes)
            self.registers.set_core_reset(False)

    def _next_beat(self, stream):
        try:
            return next(stream)
        except StopIteration:
            raise ValueError("the tile stream ends inside a tile") from None

    def run(self, descriptors, stream):
        """descriptors: 64-bit values; stream: (256-bit beat, last) pairs in order."""
        stream = iter(stream)
        for value in descriptors:
            self.results.append(self.tile(value, stream))
        leftover = next(stream, None)
        if leftover is not None:
            raise ValueError("beats left in the stream after the last descriptor")
        return self.results

    def tile(self, value, stream):
        descriptor = Descriptor.unpack(value)
        registers = self.registers
        registers.accept()
        taken = []

        # illegal descriptors drop their whole tile
        if not descriptor.legal:
            while True:
                beat, last = self._next_beat(stream)
                taken.append(beat)
                if last:
                    break
            return self._record(descriptor, taken, [], ERR_DESCRIPTOR)

        # framing
        error = ERR_NONE
        while True:
            beat, last = self._next_beat(stream)
            taken.append(beat)
            if last and len(taken) < descriptor.beats:
                error = ERR_SHORT
                break
            if len(taken) == descriptor.beats:
                if not last:
                    error = ERR_LONG
                    while not last:
                        beat, last = self._next_beat(stream)
                        taken.append(beat)
                break
        if error != ERR_NONE:
            return self._record(descriptor, taken, [], error)

        expansion = expand_descriptor(descriptor, taken)
        return self._record(descriptor, taken, expansion.rows, expansion.error)

    def _record(self, descriptor, taken, rows, error):
        registers = self.registers
        if error == ERR_NONE:
            registers.done()
        else:
            registers.error(error, descriptor.tag)
        return TileResult(descriptor=descriptor, stream_beats=taken, rows=rows, error=error,
                          tiles_accepted=registers.tiles_accepted,
                          tiles_done=registers.tiles_done,
                          error_count=registers.error_count)

    @property
    def errors(self):
        return [(result.error, result.tag) for result in self.results if result.error]
