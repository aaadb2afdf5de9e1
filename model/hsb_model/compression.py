from dataclasses import dataclass

LLR_MIN = -128
LLR_MAX = 127
BEAT_LLRS = 16
GROUP_LLRS = 32
LINE_BITS = 512
ENTRY_BITS = 34
ENTRY_SLOTS = 6
UNIT_LINES = 16
UNIT_DATA_LINES = 15
PAGE_LINES = 32
MIN_WIDTH = 3
MAX_WIDTH = 6

ENTRY_MASK = (1 << ENTRY_BITS) - 1
LINE_MASK = (1 << LINE_BITS) - 1


@dataclass(frozen=True)
class GroupScale:
    width: int
    exponent: int

    @property
    def slot(self):
        return (self.width - MIN_WIDTH) | (self.exponent << 2)

    @classmethod
    def from_slot(cls, slot):
        return cls(MIN_WIDTH + (slot & 3), (slot >> 2) & 7)


@dataclass(frozen=True)
class HeaderEntry:
    groups: tuple
    last: bool

    def encode(self):
        if len(self.groups) > ENTRY_SLOTS:
            raise ValueError("more than six groups start in one line")
        word = len(self.groups)
        for k, scale in enumerate(self.groups):
            word |= scale.slot << (3 + 5 * k)
        if self.last:
            word |= 1 << 33
        return word

    @classmethod
    def decode(cls, word):
        count = word & 7
        if count > ENTRY_SLOTS:
            raise ValueError(f"header entry with {count} groups")
        groups = tuple(GroupScale.from_slot((word >> (3 + 5 * k)) & 31) for k in range(count))
        return cls(groups, bool((word >> 33) & 1))


@dataclass
class PackedBlock:
    data_lines: list
    entries: list

    def chain_lines(self):
        return chain_lines(self.data_lines, self.entries)


def clamp_width_max(width_max):
    return min(max(width_max, MIN_WIDTH), MAX_WIDTH)


def signed_width(x):
    if x < 0:
        x = ~x
    return x.bit_length() + 1


def saturate(x):
    return min(max(x, LLR_MIN), LLR_MAX)


def combine(new, stored):
    return [saturate(a + b) for a, b in zip(new, stored)]


def scale_search(group, width_max):
    if len(group) != GROUP_LLRS:
        raise ValueError("a group is 32 LLRs")
    largest = max(signed_width(x) for x in group)
    width = min(max(largest, MIN_WIDTH), clamp_width_max(width_max))
    exponent = largest - width if largest > width else 0
    return GroupScale(width, exponent)


def group_fields(group, scale):
    mask = (1 << scale.width) - 1
    return [(x >> scale.exponent) & mask for x in group]


def expand_field(field, scale):
    if field & (1 << (scale.width - 1)):
        field -= 1 << scale.width
    return field << scale.exponent


def lossy(x, scale):
    return (x >> scale.exponent) << scale.exponent


def check_block(llrs):
    if len(llrs) % GROUP_LLRS:
        raise ValueError("a block is an even number of beats")
    for x in llrs:
        if not LLR_MIN <= x <= LLR_MAX:
            raise ValueError(f"LLR {x} out of range")


def compress(llrs, width_max=6):
    check_block(llrs)
    stream = 0
    length = 0
    starts = []

    # fields of every group, one bit stream
    for g in range(0, len(llrs), GROUP_LLRS):
        group = llrs[g:g + GROUP_LLRS]
        scale = scale_search(group, width_max)
        starts.append((length, scale))
        for i, field in enumerate(group_fields(group, scale)):
            stream |= field << (length + i * scale.width)
        length += GROUP_LLRS * scale.width

    # cut into lines
    line_count = -(-length // LINE_BITS)
    data_lines = [(stream >> (n * LINE_BITS)) & LINE_MASK for n in range(line_count)]

    # one header entry per line
    per_line = [[] for _ in range(line_count)]
    for offset, scale in starts:
        per_line[offset // LINE_BITS].append(scale)
    entries = [
        HeaderEntry(tuple(groups), n == line_count - 1).encode()
        for n, groups in enumerate(per_line)
    ]
    return PackedBlock(data_lines, entries)


def decompress(data_lines, entries):
    stream = 0
    for n, line in enumerate(data_lines):
        stream |= line << (n * LINE_BITS)

    scales = []
    for n, word in enumerate(entries):
        entry = HeaderEntry.decode(word)
        scales.extend(entry.groups)
        if entry.last:
            break
    else:
        raise ValueError("no header entry marks the last line")

    llrs = []
    offset = 0
    for scale in scales:
        mask = (1 << scale.width) - 1
        for i in range(GROUP_LLRS):
            field = (stream >> (offset + i * scale.width)) & mask
            llrs.append(expand_field(field, scale))
        offset += GROUP_LLRS * scale.width
    if offset > len(data_lines) * LINE_BITS:
        raise ValueError("header entries describe more bits than the data lines hold")
    return llrs


def header_line(entries):
    if len(entries) > UNIT_DATA_LINES:
        raise ValueError("a header line holds 15 entries")
    line = 0
    for j, word in enumerate(entries):
        line |= (word & ENTRY_MASK) << (ENTRY_BITS * j)
    return line


def header_line_entries(line, count=UNIT_DATA_LINES):
    return [(line >> (ENTRY_BITS * j)) & ENTRY_MASK for j in range(count)]


def header_lines(entries):
    return [
        header_line(entries[u:u + UNIT_DATA_LINES])
        for u in range(0, len(entries), UNIT_DATA_LINES)
    ]


def chain_lines(data_lines, entries):
    lines = []
    for u in range(0, len(data_lines), UNIT_DATA_LINES):
        lines.append(header_line(entries[u:u + UNIT_DATA_LINES]))
        lines.extend(data_lines[u:u + UNIT_DATA_LINES])
    return lines


def split_chain(lines):
    data_lines = []
    entries = []
    for u in range(0, len(lines), UNIT_LINES):
        unit = lines[u:u + UNIT_LINES]
        count = len(unit) - 1
        data_lines.extend(unit[1:])
        entries.extend(header_line_entries(unit[0], count))
    return data_lines, entries


def chain_line_count(data_line_count):
    return data_line_count + -(-data_line_count // UNIT_DATA_LINES)


def chain_pages(line_count):
    return -(-line_count // PAGE_LINES)


def tail_lines(line_count):
    return line_count - PAGE_LINES * (chain_pages(line_count) - 1)


def line_address(base, page, line):
    return (base << 23) | (page << 11) | (line << 6)
