import random

import pytest

from hsb_model import (
    GroupScale,
    HeaderEntry,
    chain_line_count,
    chain_pages,
    clamp_width_max,
    compress,
    decompress,
    header_line,
    header_lines,
    line_address,
    scale_search,
    signed_width,
    split_chain,
    tail_lines,
)
from hsb_model.compression import lossy


def expected_llrs(llrs, width_max):
    out = []
    for g in range(0, len(llrs), 32):
        group = llrs[g:g + 32]
        scale = scale_search(group, width_max)
        out.extend(lossy(x, scale) for x in group)
    return out


def group_of_width(rng, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    group = [rng.randint(low, high) for _ in range(32)]
    group[rng.randrange(32)] = rng.choice([low, high])
    return group


@pytest.mark.parametrize("x, width", [
    (0, 1), (-1, 1), (1, 2), (-2, 2), (2, 3), (3, 3), (-4, 3), (4, 4),
    (-5, 4), (63, 7), (-64, 7), (64, 8), (-65, 8), (127, 8), (-128, 8),
])
def test_signed_width(x, width):
    assert signed_width(x) == width


@pytest.mark.parametrize("width_max, width", [(0, 3), (1, 3), (2, 3), (3, 3), (4, 4), (5, 5), (6, 6), (7, 6)])
def test_width_max_clamp(width_max, width):
    assert clamp_width_max(width_max) == width


@pytest.mark.parametrize("largest, width_max, width, exponent", [
    (1, 6, 3, 0), (3, 6, 3, 0), (5, 6, 5, 0), (6, 6, 6, 0), (7, 6, 6, 1), (8, 6, 6, 2),
    (8, 3, 3, 5), (5, 4, 4, 1), (2, 3, 3, 0), (8, 7, 6, 2), (6, 0, 3, 3),
])
def test_scale_search(largest, width_max, width, exponent):
    group = [0] * 32
    group[7] = -(1 << (largest - 1))
    assert scale_search(group, width_max) == GroupScale(width, exponent)


def test_exponent_rounds_down():
    group = [-128, -3, 3, 127] + [0] * 28
    packed = compress(group, 3)
    assert decompress(packed.data_lines, packed.entries)[:4] == [-128, -32, 0, 96]


@pytest.mark.parametrize("width_max", range(8))
def test_round_trip_every_width(width_max):
    rng = random.Random(width_max)
    llrs = []
    for _ in range(200):
        llrs.extend(group_of_width(rng, rng.randint(1, 8)))
    packed = compress(llrs, width_max)
    assert decompress(packed.data_lines, packed.entries) == expected_llrs(llrs, width_max)
    assert decompress(*split_chain(packed.chain_lines())) == expected_llrs(llrs, width_max)


@pytest.mark.parametrize("width", range(1, 9))
@pytest.mark.parametrize("width_max", range(3, 7))
def test_exact_when_narrow(width, width_max):
    rng = random.Random(width * 10 + width_max)
    llrs = [x for _ in range(6) for x in group_of_width(rng, width)]
    packed = compress(llrs, width_max)
    out = decompress(packed.data_lines, packed.entries)
    if width <= width_max:
        assert out == llrs
    else:
        shift = width - width_max
        assert out == [(x >> shift) << shift for x in llrs]


def test_line_of_ones():
    packed = compress([1] * 32)
    assert packed.data_lines == [0x249249249249249249249249]
    assert packed.entries == [0x200000001]


def test_line_of_minus_ones():
    packed = compress([-1] * 32)
    assert packed.data_lines == [(1 << 96) - 1]
    assert packed.entries == [0x200000001]


def test_two_groups_two_slots():
    llrs = [-128] + [0] * 31 + [5] * 32
    packed = compress(llrs, 6)
    assert packed.data_lines == [0x20 | int("5" * 32, 16) << 192]
    assert packed.entries == [0x20000015A]


def test_group_across_lines():
    packed = compress([-32] * 96, 6)
    assert len(packed.data_lines) == 2
    assert packed.data_lines[0] == sum(1 << (6 * i + 5) for i in range(85))
    assert packed.data_lines[1] == 0x8208208208208208
    assert packed.entries == [0x631B, 0x200000000]


def test_six_groups_in_one_line():
    packed = compress([0] * 32 * 7, 6)
    assert len(packed.data_lines) == 2
    first = HeaderEntry.decode(packed.entries[0])
    assert len(first.groups) == 6 and not first.last
    assert packed.entries[1] == 0x200000001


def test_header_line_layout():
    entries = [j + 1 for j in range(15)]
    line = header_line(entries)
    for j in range(15):
        assert (line >> (34 * j)) & ((1 << 34) - 1) == j + 1
    assert line >> 510 == 0
    with pytest.raises(ValueError):
        header_line([0] * 16)


def test_full_block_figure():
    llrs = [-128, 127] * (1584 * 8)
    packed = compress(llrs, 6)
    lines = packed.chain_lines()
    assert len(packed.data_lines) == 297
    assert len(header_lines(packed.entries)) == 20
    assert len(lines) == chain_line_count(297) == 317
    assert chain_pages(len(lines)) == 10
    assert tail_lines(len(lines)) - 1 == 28


def test_unit_layout():
    llrs = [-128, 127] * (420 * 8)
    packed = compress(llrs, 6)
    lines = packed.chain_lines()
    assert len(packed.data_lines) == 79
    assert len(lines) == 85
    for u in range(0, len(lines), 16):
        count = min(15, len(packed.data_lines) - 15 * (u // 16))
        assert lines[u] == header_line(packed.entries[15 * (u // 16):15 * (u // 16) + count])
        assert lines[u + 1:u + 1 + count] == packed.data_lines[15 * (u // 16):15 * (u // 16) + count]
    assert split_chain(lines) == (packed.data_lines, packed.entries)


def test_short_last_unit():
    llrs = [127] * (48 * 32)
    packed = compress(llrs, 6)
    lines = packed.chain_lines()
    assert len(packed.data_lines) == 18
    assert len(lines) == 20
    assert lines[16] == header_line(packed.entries[15:])
    assert HeaderEntry.decode(packed.entries[-1]).last


def test_line_address():
    assert line_address(0x1FFFF, 0, 0) == 0x1FFFF << 23
    assert line_address(1, 0xFFF, 31) == (1 << 23) | (0xFFF << 11) | (31 << 6)


def test_odd_block_rejected():
    with pytest.raises(ValueError):
        compress([0] * 16)


def test_decompress_needs_last_entry():
    packed = compress([3] * 64)
    with pytest.raises(ValueError):
        decompress(packed.data_lines, [packed.entries[0] & ~(1 << 33)])
