# Vertex tagger reference model

from dataclasses import dataclass, field

LANES = 3
ENTRIES = 4
SLOTS = 32
MAX_BEATS = 8
TABLE_SIZE = 32

VALUE_MIN = -2048
VALUE_MAX = 2047
SLOPE_MAGNITUDE_MAX = 32767
UNTAGGED_MAX = 65535
COUNTER_MASK = 0xFFFFFFFF

Z_FRACTION = 11
T_FRACTION = 9

COUNTER_NAMES = (
    "EVENTS",
    "SHOWERS",
    "UNTAGGED",
    "LISTS",
    "DROPPED_BEATS",
    "PROTOCOL_ERRORS",
)


# Bit fields

def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


def keep_state(keep, low, width):
    """Return 'present', 'absent' or 'partial' for a group of keep bits."""
    group = bits(keep, low, width)
    if group == (1 << width) - 1:
        return "present"
    if group == 0:
        return "absent"
    return "partial"


# Arithmetic

def saturate(value):
    """Clip to the signed 12-bit range and say whether it was clipped."""
    if value > VALUE_MAX:
        return VALUE_MAX, True
    if value < VALUE_MIN:
        return VALUE_MIN, True
    return value, False


def round_half_up(numerator, fraction):
    # Shift rather than divide, because a right shift of a negative int floors
    # toward minus infinity as the rounding needs.
    return (numerator + (1 << (fraction - 1))) >> fraction


def table_index(slope):
    magnitude = min(abs(slope), SLOPE_MAGNITUDE_MAX)
    return bits(magnitude, 10, 5)


def extrapolate_z(z, r, slope):
    numerator = (z << Z_FRACTION) - r * slope
    return saturate(round_half_up(numerator, Z_FRACTION))


def extrapolate_t(t, r, slope, table):
    path_length = table[table_index(slope)]
    numerator = (t << T_FRACTION) - r * path_length
    return saturate(round_half_up(numerator, T_FRACTION))


# Shower records

@dataclass(frozen=True)
class Shower:
    z: int
    r: int
    slope: int
    t: int
    cluster: int

    @classmethod
    def from_word(cls, word):
        return cls(
            z=bits(word, 0, 13),
            r=bits(word, 13, 12),
            slope=signed(bits(word, 25, 16), 16),
            t=signed(bits(word, 41, 14), 14),
            cluster=bits(word, 55, 9),
        )

    def to_word(self):
        if not 0 <= self.z < 1 << 13 or not 0 <= self.r < 1 << 12:
            raise ValueError(f"z or r out of range in {self}")
        if not -(1 << 15) <= self.slope < 1 << 15:
            raise ValueError(f"slope out of range in {self}")
        if not -(1 << 13) <= self.t < 1 << 13:
            raise ValueError(f"t out of range in {self}")
        if not 0 <= self.cluster < 1 << 9:
            raise ValueError(f"cluster out of range in {self}")
        return (
            self.z
            | self.r << 13
            | unsigned(self.slope, 16) << 25
            | unsigned(self.t, 14) << 41
            | self.cluster << 55
        )


@dataclass(frozen=True)
class Extrapolation:
    z0: int
    t0: int
    z0_saturated: bool
    t0_saturated: bool


def extrapolate(shower, table):
    check_table(table)
    z0, z0_saturated = extrapolate_z(shower.z, shower.r, shower.slope)
    t0, t0_saturated = extrapolate_t(shower.t, shower.r, shower.slope, table)
    return Extrapolation(z0, t0, z0_saturated, t0_saturated)


def check_table(table):
    if len(table) != TABLE_SIZE:
        raise ValueError(f"path-length table has {len(table)} entries")
    for value in table:
        if not 0 <= value < 1 << 12:
            raise ValueError(f"path-length entry {value} is not 12 bits")


# Vertex bounds

@dataclass(frozen=True)
class Bounds:
    zlo: int
    zhi: int
    tlo: int
    thi: int


def bounds(z, t, hz, ht):
    if not 0 <= hz < 256 or not 0 <= ht < 256:
        raise ValueError("half-widths are 8 bits")
    return Bounds(
        zlo=saturate(z - hz)[0],
        zhi=saturate(z + hz)[0],
        tlo=saturate(t - ht)[0],
        thi=saturate(t + ht)[0],
    )


def compatible(slot, z0, t0):
    if slot is None:
        return False
    return slot.zlo <= z0 <= slot.zhi and slot.tlo <= t0 <= slot.thi


def window_register(hz, ht):
    return hz | ht << 8


# Vertex lists

@dataclass(frozen=True)
class VertexBeat:
    data: int
    keep: int
    last: bool


@dataclass
class VertexList:
    slots: list = field(default_factory=lambda: [None] * SLOTS)
    beats: int = 0
    dropped: int = 0
    protocol_errors: int = 0
    complete: bool = False

    @property
    def truncated(self):
        return self.dropped > 0


def vertex_beat(entries, last=False):
    """Pack up to four (z, t) entries, None for an entry with no keep bits."""
    data = 0
    keep = 0
    for j, entry in enumerate(entries):
        if entry is None:
            continue
        z, t = entry
        data |= (unsigned(z, 12) | unsigned(t, 12) << 12) << (24 * j)
        keep |= 0b111 << (3 * j)
    return VertexBeat(data, keep, last)


def build_list(beats, hz, ht):
    """Fill a list from its beats, in order, up to and including tlast."""
    vertex_list = VertexList()
    for beat in beats:
        if vertex_list.complete:
            raise ValueError("beat after the last beat of a list")
        position = vertex_list.beats
        vertex_list.beats += 1
        vertex_list.complete = bool(beat.last)

        # Count partly kept entries, dropped beats included
        for j in range(ENTRIES):
            if keep_state(beat.keep, 3 * j, 3) == "partial":
                vertex_list.protocol_errors += 1

        # Drop beats after the eighth
        if position >= MAX_BEATS:
            vertex_list.dropped += 1
            continue

        # Store entry j of beat b in slot 4b+j
        for j in range(ENTRIES):
            if keep_state(beat.keep, 3 * j, 3) != "present":
                continue
            entry = bits(beat.data, 24 * j, 24)
            z = signed(bits(entry, 0, 12), 12)
            t = signed(bits(entry, 12, 12), 12)
            vertex_list.slots[ENTRIES * position + j] = bounds(z, t, hz, ht)
    return vertex_list


def match(vertex_list, z0, t0):
    """Return the lowest compatible slot (0 when none) and the count."""
    hits = [v for v, slot in enumerate(vertex_list.slots) if compatible(slot, z0, t0)]
    return (hits[0] if hits else 0), len(hits)


# Tag records and beats

@dataclass(frozen=True)
class TagRecord:
    cluster: int
    index: int
    count: int
    no_vertex: bool
    z0: int
    t0: int
    z0_saturated: bool
    t0_saturated: bool
    truncated: bool

    def to_word(self):
        return (
            self.cluster
            | self.index << 9
            | self.count << 14
            | int(self.no_vertex) << 20
            | unsigned(self.z0, 12) << 21
            | unsigned(self.t0, 12) << 33
            | int(self.z0_saturated) << 45
            | int(self.t0_saturated) << 46
            | int(self.truncated) << 47
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            cluster=bits(word, 0, 9),
            index=bits(word, 9, 5),
            count=bits(word, 14, 6),
            no_vertex=bool(bits(word, 20, 1)),
            z0=signed(bits(word, 21, 12), 12),
            t0=signed(bits(word, 33, 12), 12),
            z0_saturated=bool(bits(word, 45, 1)),
            t0_saturated=bool(bits(word, 46, 1)),
            truncated=bool(bits(word, 47, 1)),
        )


def tag_record(shower, vertex_list, table):
    result = extrapolate(shower, table)
    index, count = match(vertex_list, result.z0, result.t0)
    return TagRecord(
        cluster=shower.cluster,
        index=index,
        count=count,
        no_vertex=count == 0,
        z0=result.z0,
        t0=result.t0,
        z0_saturated=result.z0_saturated,
        t0_saturated=result.t0_saturated,
        truncated=vertex_list.truncated,
    )


@dataclass(frozen=True)
class ShowerBeat:
    data: int
    keep: int
    last: bool


@dataclass(frozen=True)
class TagBeat:
    data: int
    keep: int
    last: bool
    untagged: int

    def records(self):
        return [TagRecord.from_word(bits(self.data, 48 * i, 48)) for i in range(LANES)]


def shower_beat(records, last=False):
    """Pack up to three Shower records, None for an absent record."""
    data = 0
    keep = 0
    for i, record in enumerate(records):
        if record is None:
            continue
        data |= record.to_word() << (64 * i)
        keep |= 0xFF << (8 * i)
    return ShowerBeat(data, keep, last)


def shower_protocol_errors(beat):
    return sum(keep_state(beat.keep, 8 * i, 8) == "partial" for i in range(LANES))


def tag_beat(beat, vertex_list, table, untagged=0):
    """Tag one shower beat, given the event's untagged count before it."""
    data = 0
    keep = 0
    for i in range(LANES):
        if keep_state(beat.keep, 8 * i, 8) != "present":
            continue
        shower = Shower.from_word(bits(beat.data, 64 * i, 64))
        record = tag_record(shower, vertex_list, table)
        data |= record.to_word() << (48 * i)
        keep |= 1 << i
        if record.no_vertex:
            untagged = min(untagged + 1, UNTAGGED_MAX)
    return TagBeat(data, keep, bool(beat.last), untagged)


def tag_event(beats, vertex_list, table):
    output = []
    untagged = 0
    for beat in beats:
        tagged = tag_beat(beat, vertex_list, table, untagged)
        untagged = tagged.untagged
        output.append(tagged)
    return output


# Streams

def split_on_last(beats):
    """Split a stream into groups closed by tlast, an open group last."""
    groups = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


@dataclass
class StreamResult:
    beats: list
    counters: dict
    events_started: int
    shower_beats_accepted: int
    vertex_beats_accepted: int


def run_stream(vertex_beats, shower_beats, hz, ht, table):
    """Tag the streams as the tagger does once both have run dry.

    Event k pairs with list k. An event starts only when its list is complete,
    so the model stops at the first event whose list never completes. A list
    takes one of three queue slots with its first beat and frees it when its
    event starts, so only the first (events started + 3) lists are accepted.
    """
    check_table(table)
    lists = split_on_last(vertex_beats)
    events = split_on_last(shower_beats)
    counters = dict.fromkeys(COUNTER_NAMES, 0)

    # Pair events with complete lists
    output = []
    started = 0
    shower_accepted = 0
    for k, event in enumerate(events):
        if k >= len(lists) or not lists[k][-1].last:
            break
        vertex_list = build_list(lists[k], hz, ht)
        started += 1
        shower_accepted += len(event)
        for beat in event:
            counters["PROTOCOL_ERRORS"] += shower_protocol_errors(beat)
        for tagged in tag_event(event, vertex_list, table):
            output.append(tagged)
            records = [r for i, r in enumerate(tagged.records()) if tagged.keep >> i & 1]
            counters["EVENTS"] += int(tagged.last)
            counters["SHOWERS"] += len(records)
            counters["UNTAGGED"] += sum(r.no_vertex for r in records)

    # Count the lists that found a queue slot
    vertex_accepted = 0
    for group in lists[: started + 3]:
        vertex_list = build_list(group, hz, ht)
        vertex_accepted += len(group)
        counters["LISTS"] += int(vertex_list.complete)
        counters["DROPPED_BEATS"] += vertex_list.dropped
        counters["PROTOCOL_ERRORS"] += vertex_list.protocol_errors

    counters = {name: value & COUNTER_MASK for name, value in counters.items()}
    return StreamResult(output, counters, started, shower_accepted, vertex_accepted)
