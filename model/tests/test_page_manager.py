import pytest

from hsb_model import (
    ACK,
    AcquireResult,
    CLEAR,
    EMPTY,
    KEEP,
    NACK,
    NACKED,
    PREPARE,
    STORE,
    STORED,
    Descriptor,
    Message,
    PageManager,
    ProtocolError,
)


def small(pages=16, descriptors=8, block_pages=2, **kwargs):
    return PageManager(pages, descriptors, lanes=2, block_pages=block_pages, **kwargs)


def store(pm, lane, d, pages):
    assert pm.acquire(lane, d, reserve=True).reservation
    chain = [pm.alloc(lane) for _ in range(pages)]
    for page, next_page in zip(chain, chain[1:]):
        pm.link_write(lane, page, next_page)
    pm.release(lane, d, STORE, chain[0], chain[-1], 31, pages)
    pm.check()
    return chain


def free_list(pm):
    pages = []
    page = pm.free_head
    for n in range(pm.free_count):
        pages.append(page)
        page = pm.link(page) & 0xFFF
    return pages


def test_reset_state():
    pm = PageManager()
    assert (pm.free_head, pm.free_tail, pm.free_count) == (0, 4095, 4096)
    assert free_list(pm) == list(range(4096))
    assert all(pm.descriptor(d).state == EMPTY for d in range(4096))
    pm.check()


def test_descriptor_layout():
    desc = Descriptor(head=0x123, tail=0xABC, tail_lines=28, state=NACKED)
    assert desc.encode() == 0x123 | 0xABC << 12 | 28 << 24 | 2 << 29
    assert Descriptor.decode(desc.encode()) == desc


def test_acquire_response_layout():
    desc = Descriptor(head=5, tail=6, tail_lines=1, state=STORED)
    assert AcquireResult(True, False, desc).encode() == desc.encode() | 1 << 32
    assert AcquireResult(True, True, desc).encode() == desc.encode() | 3 << 32


def test_descriptor_words_keep_the_other_half():
    pm = small()
    pm.set_descriptor(4, Descriptor(1, 2, 3, STORED))
    pm.set_descriptor(5, Descriptor(4, 5, 6, NACKED))
    assert pm.descriptor_words[2] == Descriptor(1, 2, 3, STORED).encode() | Descriptor(4, 5, 6, NACKED).encode() << 32
    pm.set_descriptor(4, Descriptor())
    assert pm.descriptor(5) == Descriptor(4, 5, 6, NACKED)


def test_link_words_keep_the_other_links():
    pm = small()
    pm.set_link(9, 0x3007)
    assert pm.link_words[2] == (9 | 0x3007 << 16 | 11 << 32 | 12 << 48)
    assert pm.link(8) == 9 and pm.link(10) == 11


def test_reserve_threshold():
    pm = small(pages=4, block_pages=2)
    assert pm.reserve(0)
    assert pm.reserve(1)
    assert not pm.reserve(0)
    assert pm.reserved == 4


def test_alloc_needs_reservation():
    pm = small()
    with pytest.raises(ProtocolError):
        pm.alloc(0)


def test_store_and_free_chain():
    pm = small()
    chain = store(pm, 0, 3, 2)
    assert chain == [0, 1]
    assert pm.descriptor(3) == Descriptor(0, 1, 31, STORED)
    assert pm.link(1) == 2 << 12
    assert pm.free_count == 14
    store(pm, 1, 3, 1)
    assert pm.free_count == 15
    assert free_list(pm)[-2:] == [0, 1]
    assert pm.free_tail == 1


def test_release_returns_unused_reservation():
    pm = small(block_pages=3)
    store(pm, 0, 1, 1)
    assert pm.reserved == 0
    pm.acquire(0, 2, reserve=False)
    pm.release(0, 2, KEEP)
    assert pm.reserved == 0


def test_release_by_other_lane_rejected():
    pm = small()
    pm.acquire(0, 1, reserve=True)
    with pytest.raises(ProtocolError):
        pm.release(1, 1, KEEP)


def test_alloc_then_free_on_one_page_list():
    pm = small(pages=8, descriptors=4)
    store(pm, 0, 2, 2)
    store(pm, 0, 0, 2)
    assert pm.acquire(1, 1, reserve=True).reservation
    assert pm.reserve(1)
    pages = [pm.alloc(1) for _ in range(3)]
    assert pm.free_count == 1
    pages.append(pm.alloc(1))
    assert pm.free_count == 0
    link = pm.link(pages[-1])
    pm.message(Message(ACK, 0).encode())
    assert (pm.free_head, pm.free_tail, pm.free_count) == (2, 3, 2)
    assert pm.link(pages[-1]) == link
    pm.check()
    assert free_list(pm) == [2, 3]


def test_free_then_alloc_on_one_page_list():
    pm = small(pages=4, descriptors=4)
    store(pm, 0, 0, 2)
    assert pm.acquire(1, 1, reserve=True).reservation
    pm.alloc(1)
    assert pm.free_count == 1
    single = pm.free_head
    pm.message(Message(ACK, 0).encode())
    assert pm.free_count == 3
    assert pm.alloc(1) == single
    assert pm.free_head == 0
    pm.check()


def test_free_into_empty_list():
    pm = small(pages=4, descriptors=4)
    store(pm, 0, 0, 2)
    store(pm, 1, 1, 2)
    assert pm.free_count == 0
    pm.message(Message(ACK, 1).encode())
    assert (pm.free_head, pm.free_tail, pm.free_count) == (2, 3, 2)
    pm.check()


def test_held_ack_before_new_block():
    pm = small()
    store(pm, 0, 5, 2)
    assert pm.acquire(0, 5, reserve=True).granted
    assert pm.message(Message(ACK, 5).encode())
    assert pm.held == [Message(ACK, 5)]
    assert not pm.acquire(1, 5, reserve=True).granted
    chain = [pm.alloc(0)]
    pm.release(0, 5, STORE, chain[0], chain[0], 3, 1)
    assert pm.held == []
    assert pm.descriptor(5).state == EMPTY
    assert pm.free_count == 16
    result = pm.acquire(1, 5, reserve=True)
    assert result.granted and result.descriptor.state == EMPTY
    pm.check()


def test_held_messages_keep_their_order():
    pm = small()
    store(pm, 0, 2, 1)
    pm.acquire(0, 2, reserve=False)
    for kind in (PREPARE, NACK, ACK):
        assert pm.message(Message(kind, 2, lane=1).encode())
    assert pm.held == [Message(PREPARE, 2, lane=1), Message(NACK, 2, lane=1), Message(ACK, 2, lane=1)]
    pm.release(0, 2, KEEP)
    assert pm.descriptor(2).state == EMPTY
    assert [entry.desc for entry in pm.queues[1]] == [2]
    assert pm.duplicate_acks == 0


def test_messages_for_other_descriptors_pass():
    pm = small()
    store(pm, 0, 1, 1)
    store(pm, 0, 2, 1)
    pm.acquire(0, 1, reserve=False)
    assert pm.message(Message(ACK, 1).encode())
    assert pm.message(Message(NACK, 2).encode())
    assert pm.descriptor(2).state == NACKED
    assert pm.held == [Message(ACK, 1)]


def test_nack_for_busy_descriptor_is_served():
    pm = small()
    chain = store(pm, 0, 2, 1)
    pm.acquire(0, 2, reserve=True)
    assert pm.message(Message(NACK, 2).encode())
    assert pm.held == []
    assert pm.descriptor(2).state == NACKED
    page = pm.alloc(0)
    pm.release(0, 2, STORE, page, page, 4, 1)
    assert pm.descriptor(2) == Descriptor(page, page, 4, STORED)
    assert page != chain[0]
    pm.check()


def test_held_limit_stops_feedback():
    pm = small()
    pm.acquire(0, 1, reserve=False)
    for _ in range(8):
        assert pm.message(Message(ACK, 1).encode())
    assert not pm.message(Message(ACK, 1).encode())
    assert not pm.message(Message(NACK, 2).encode())
    assert not pm.message(Message(ACK, 2).encode())


def test_prepares_for_one_lane_keep_their_order():
    pm = small()
    pm.acquire(0, 1, reserve=False)
    for d, lane in ((1, 1), (2, 1), (3, 0)):
        assert pm.message(Message(PREPARE, d, lane=lane).encode())
    assert pm.held == [Message(PREPARE, 1, lane=1), Message(PREPARE, 2, lane=1)]
    assert [entry.desc for entry in pm.queues[0]] == [3]
    assert not pm.acquire(1, 2, reserve=False).granted
    pm.release(0, 1, KEEP)
    assert pm.held == []
    assert [entry.desc for entry in pm.queues[1]] == [1, 2]


def test_message_after_held_one_is_held():
    pm = small(queue_depth=1)
    pm.acquire(0, 1, reserve=False)
    pm.message(Message(PREPARE, 3, lane=1).encode())
    pm.message(Message(PREPARE, 1, lane=1).encode())
    pm.message(Message(ACK, 1).encode())
    pm.release(0, 1, KEEP)
    assert pm.held == [Message(PREPARE, 1, lane=1), Message(ACK, 1)]
    assert not pm.acquire(0, 1, reserve=False).granted
    assert pm.message(Message(NACK, 1).encode())
    assert pm.held == [Message(PREPARE, 1, lane=1), Message(ACK, 1), Message(NACK, 1)]
    pm.queues[1].popleft()
    pm.step()
    assert pm.held == []
    assert [entry.desc for entry in pm.queues[1]] == [1]
    assert pm.duplicate_acks == 1


def test_duplicate_ack_and_unknown_type():
    pm = small()
    pm.message(Message(ACK, 3).encode())
    pm.message(Message(NACK, 3).encode())
    pm.message(0x7 << 28)
    assert pm.duplicate_acks == 1
    assert pm.unknown_messages == 1
    assert pm.descriptor(3).state == EMPTY


def test_clear_frees_and_empties():
    pm = small()
    store(pm, 0, 6, 2)
    pm.acquire(1, 6, reserve=False)
    pm.release(1, 6, CLEAR)
    assert pm.descriptor(6).state == EMPTY
    assert pm.free_count == 16
    pm.check()


def test_check_finds_a_lost_page():
    pm = small()
    store(pm, 0, 1, 2)
    pm.set_link(0, 5)
    with pytest.raises(ProtocolError):
        pm.check()


def test_check_finds_a_doubled_page():
    pm = small()
    store(pm, 0, 1, 1)
    pm.free_head = 0
    pm.free_count += 1
    with pytest.raises(ProtocolError):
        pm.check()
