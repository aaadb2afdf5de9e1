import random

import pytest

from hsb_model import ACK, EMPTY, PREPARE, STORED, Message, SoftBuffer, Stall, combine, compress, decompress


def block(rng, beats, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(16 * beats)]


def stored_after(llrs, width_max=6):
    packed = compress(llrs, width_max)
    return decompress(packed.data_lines, packed.entries)


def test_combine_saturates():
    assert combine([127, -128, 100, -100, 5], [1, -1, 100, -100, -7]) == [127, -128, 127, -128, -2]


def test_first_transmission_passes_unchanged():
    rng = random.Random(1)
    sb = SoftBuffer(pages=64, descriptors=8)
    llrs = block(rng, 64)
    assert sb.block(0, 3, True, llrs) == llrs
    assert sb.pm.descriptor(3).state == STORED
    assert sb.stored_llrs(3) == stored_after(llrs)
    sb.pm.check()


def test_retransmission_adds_stored():
    rng = random.Random(2)
    sb = SoftBuffer(pages=64, descriptors=8, width_max=4)
    first = block(rng, 32, -20, 20)
    sb.block(0, 3, True, first)
    stored = stored_after(first, 4)
    second = block(rng, 32)
    delivered = sb.block(1, 3, False, second)
    assert delivered == combine(second, stored)
    assert sb.stored_llrs(3) == stored_after(delivered, 4)
    assert sb.pm.free_count == 64 - 1
    sb.pm.check()


def test_shorter_retransmission_drops_the_rest():
    rng = random.Random(3)
    sb = SoftBuffer(pages=64, descriptors=8)
    first = block(rng, 40, -8, 8)
    sb.block(0, 1, True, first)
    second = block(rng, 10, -8, 8)
    assert sb.block(0, 1, False, second) == combine(second, first[:160])
    assert len(sb.stored_llrs(1)) == 160


def test_longer_retransmission_adds_zeros():
    rng = random.Random(4)
    sb = SoftBuffer(pages=64, descriptors=8)
    first = block(rng, 4, -8, 8)
    sb.block(0, 1, True, first)
    second = block(rng, 10, -8, 8)
    assert sb.block(0, 1, False, second) == combine(second, first + [0] * 96)


def test_retransmission_after_ack_uses_zeros():
    rng = random.Random(5)
    sb = SoftBuffer(pages=64, descriptors=8)
    sb.block(0, 2, True, block(rng, 8))
    sb.message(Message(ACK, 2).encode())
    assert sb.pm.descriptor(2).state == EMPTY
    second = block(rng, 8)
    assert sb.block(0, 2, False, second) == second


def test_unstored_blocks():
    rng = random.Random(6)
    sb = SoftBuffer(pages=24, descriptors=8)
    first = block(rng, 1584)
    sb.block(0, 1, True, first)
    assert sb.pm.free_count == 14
    old = sb.pm.descriptor(1)

    # retransmission keeps its chain
    sb.pm.reserve(0)
    second = block(rng, 1584)
    assert sb.block(1, 1, False, second) == combine(second, stored_after(first))
    assert sb.unstored == 1
    assert sb.pm.descriptor(1) == old

    # new data frees it
    third = block(rng, 2)
    assert sb.block(1, 1, True, third) == third
    assert sb.unstored == 2
    assert sb.pm.descriptor(1).state == EMPTY
    assert sb.pm.free_count == 24
    assert sb.pm.reserved == 10


def test_new_data_frees_old_chain():
    rng = random.Random(7)
    sb = SoftBuffer(pages=64, descriptors=8)
    sb.block(0, 5, True, block(rng, 200))
    assert sb.pm.free_count == 64 - 2
    sb.block(2, 5, True, block(rng, 2))
    assert sb.pm.free_count == 64 - 1
    sb.pm.check()


def test_stray_beat():
    sb = SoftBuffer(pages=16, descriptors=8)
    beat = list(range(-8, 8))
    assert sb.stray_beat(beat) == beat


def test_prepared_block_uses_prefetch():
    rng = random.Random(8)
    sb = SoftBuffer(pages=64, descriptors=8)
    first = block(rng, 16)
    sb.block(0, 4, True, first)
    sb.message(Message(PREPARE, 4, lane=2).encode())
    sb.prefetch(2)
    assert sb.pm.busy == {4: 2}
    second = block(rng, 16)
    assert sb.block(2, 4, False, second) == combine(second, stored_after(first))
    assert not sb.pm.queues[2]
    assert sb.pm.busy == {}


def test_ack_before_prefetch_gives_zeros():
    rng = random.Random(9)
    sb = SoftBuffer(pages=64, descriptors=8)
    sb.block(0, 4, True, block(rng, 16))
    sb.message(Message(PREPARE, 4, lane=1).encode())
    sb.message(Message(ACK, 4).encode())
    second = block(rng, 16)
    assert sb.block(1, 4, False, second) == second


def test_ack_after_prefetch_is_held():
    rng = random.Random(10)
    sb = SoftBuffer(pages=64, descriptors=8)
    first = block(rng, 16)
    sb.block(0, 4, True, first)
    sb.message(Message(PREPARE, 4, lane=1).encode())
    sb.prefetch(1)
    sb.message(Message(ACK, 4).encode())
    assert sb.pm.held == [Message(ACK, 4)]
    with pytest.raises(Stall):
        sb.block(3, 4, False, block(rng, 16))
    second = block(rng, 16)
    assert sb.block(1, 4, False, second) == combine(second, stored_after(first))
    assert sb.pm.descriptor(4).state == EMPTY
    assert sb.pm.free_count == 64
    sb.pm.check()


def test_unprepared_retransmission_cancels():
    rng = random.Random(11)
    sb = SoftBuffer(pages=64, descriptors=8)
    sb.block(0, 1, True, block(rng, 8))
    first = block(rng, 8)
    sb.block(0, 2, True, first)
    before = sb.pm.descriptor(1)
    sb.message(Message(PREPARE, 1, lane=0).encode())
    sb.prefetch(0)
    second = block(rng, 8)
    assert sb.block(0, 2, False, second) == combine(second, stored_after(first))
    assert sb.pm.descriptor(1) == before
    assert sb.pm.busy == {}
    assert sb.pm.reserved == 0
    sb.pm.check()


def test_retransmission_skips_to_its_own_entry():
    rng = random.Random(12)
    sb = SoftBuffer(pages=64, descriptors=8)
    sb.block(0, 1, True, block(rng, 8))
    first = block(rng, 8)
    sb.block(0, 2, True, first)
    sb.message(Message(PREPARE, 1, lane=3).encode())
    sb.message(Message(PREPARE, 2, lane=3).encode())
    sb.prefetch(3)
    assert sb.pm.busy == {1: 3, 2: 3}
    sb.message(Message(ACK, 2).encode())
    second = block(rng, 8)
    assert sb.block(3, 2, False, second) == combine(second, stored_after(first))
    assert sb.pm.busy == {}
    assert sb.pm.descriptor(2).state == EMPTY
    sb.pm.check()


def test_retransmission_keeps_the_entries_behind_its_own():
    rng = random.Random(13)
    sb = SoftBuffer(pages=64, descriptors=8)
    for d in (1, 2, 3):
        sb.block(0, d, True, block(rng, 8))
    first = sb.stored_llrs(2)
    for d in (1, 2, 3):
        sb.message(Message(PREPARE, d, lane=3).encode())
    sb.prefetch(3)
    assert sb.pm.busy == {1: 3, 2: 3, 3: 3}
    second = block(rng, 8)
    assert sb.block(3, 2, False, second) == combine(second, first)
    assert [entry.desc for entry in sb.pm.queues[3]] == [3]
    assert sb.pm.busy == {3: 3}
    sb.pm.check()
