from collections import deque
from dataclasses import dataclass

EMPTY = 0
STORED = 1
NACKED = 2

STORE = 0
KEEP = 1
CLEAR = 2

ACK = 1
NACK = 2
PREPARE = 3

PAGE_MASK = 0xFFF
COUNTER_MAX = 0xFFFF


class ProtocolError(Exception):
    pass


@dataclass(frozen=True)
class Descriptor:
    head: int = 0
    tail: int = 0
    tail_lines: int = 0
    state: int = EMPTY

    def encode(self):
        return (
            (self.head & PAGE_MASK)
            | (self.tail & PAGE_MASK) << 12
            | (self.tail_lines & 31) << 24
            | (self.state & 7) << 29
        )

    @classmethod
    def decode(cls, word):
        return cls(word & PAGE_MASK, (word >> 12) & PAGE_MASK, (word >> 24) & 31, (word >> 29) & 7)

    @property
    def has_chain(self):
        return self.state != EMPTY


@dataclass(frozen=True)
class Message:
    kind: int
    desc: int
    lane: int = 0

    def encode(self):
        return (self.kind & 15) << 28 | (self.lane & 3) << 24 | (self.desc & PAGE_MASK)

    @classmethod
    def decode(cls, word):
        return cls((word >> 28) & 15, word & PAGE_MASK, (word >> 24) & 3)


@dataclass
class AcquireResult:
    granted: bool
    reservation: bool
    descriptor: Descriptor

    def encode(self):
        return self.descriptor.encode() | self.granted << 32 | self.reservation << 33


@dataclass
class PreparedEntry:
    desc: int
    acquired: bool = False
    llrs: list = None


class PageManager:
    def __init__(self, pages=4096, descriptors=4096, lanes=4, block_pages=10, held_limit=8,
                 queue_depth=4):
        if pages % 4 or descriptors % 2:
            raise ValueError("tables hold four links or two descriptors to a word")
        self.pages = pages
        self.descriptors = descriptors
        self.block_pages = block_pages
        self.held_limit = held_limit
        self.queue_depth = queue_depth

        # tables after initialisation
        self.descriptor_words = [0] * (descriptors // 2)
        self.link_words = [0] * (pages // 4)
        for page in range(pages):
            self.set_link(page, (page + 1) % pages)
        self.free_head = 0
        self.free_tail = pages - 1
        self.free_count = pages
        self.reserved = 0

        self.busy = {}
        self.held = []
        self.queues = [deque() for _ in range(lanes)]
        self.allocated = [[] for _ in range(lanes)]
        self.unknown_messages = 0
        self.duplicate_acks = 0

    # word access
    def descriptor(self, d):
        word = self.descriptor_words[d >> 1]
        return Descriptor.decode(word >> (32 * (d & 1)))

    def set_descriptor(self, d, desc):
        shift = 32 * (d & 1)
        word = self.descriptor_words[d >> 1] & ~(0xFFFFFFFF << shift)
        self.descriptor_words[d >> 1] = word | desc.encode() << shift

    def link(self, page):
        return (self.link_words[page >> 2] >> (16 * (page & 3))) & 0xFFFF

    def set_link(self, page, value):
        shift = 16 * (page & 3)
        word = self.link_words[page >> 2] & ~(0xFFFF << shift)
        self.link_words[page >> 2] = word | (value & 0xFFFF) << shift

    # free list
    def unreserved(self):
        return self.free_count - self.reserved

    def take_reservation(self):
        if self.unreserved() < self.block_pages:
            return False
        self.reserved += self.block_pages
        return True

    def pop_page(self):
        page = self.free_head
        self.free_head = self.link(page) & PAGE_MASK
        self.free_count -= 1
        return page

    def append_chain(self, head, tail, count):
        # an empty list takes the chain's head, because its tail page belongs to a chain by now
        if self.free_count == 0:
            self.free_head = head
        else:
            self.set_link(self.free_tail, head)
        self.free_tail = tail
        self.free_count += count

    def chain_pages(self, desc):
        pages = []
        page = desc.head
        count = self.link(desc.tail) >> 12
        for n in range(count):
            pages.append(page)
            if n < count - 1:
                page = self.link(page) & PAGE_MASK
        if not pages or pages[-1] != desc.tail:
            raise ProtocolError(f"chain from page {desc.head} does not end at page {desc.tail}")
        return pages

    def free_chain(self, desc):
        count = self.link(desc.tail) >> 12
        self.append_chain(desc.head, desc.tail, count)

    # lane requests
    def acquire(self, lane, d, reserve):
        desc = self.descriptor(d)
        if d in self.busy or self.held_for(d):
            return AcquireResult(False, False, desc)
        self.busy[d] = lane
        granted = reserve and self.take_reservation()
        return AcquireResult(True, granted, desc)

    def reserve(self, lane):
        return self.take_reservation()

    def alloc(self, lane):
        if self.reserved == 0:
            raise ProtocolError(f"lane {lane} allocates without a reservation")
        if self.free_count == 0:
            raise ProtocolError("allocation from an empty free list")
        self.reserved -= 1
        page = self.pop_page()
        self.allocated[lane].append(page)
        return page

    def link_read(self, lane, page):
        return self.link(page)

    def link_write(self, lane, page, next_page):
        if page not in self.allocated[lane]:
            raise ProtocolError(f"lane {lane} writes the link of page {page}, which it does not hold")
        self.set_link(page, next_page & PAGE_MASK)

    def release(self, lane, d, action, head=0, tail=0, tail_lines=0, pages_used=None):
        if self.busy.get(d) != lane:
            raise ProtocolError(f"lane {lane} releases descriptor {d}, which it does not hold")
        if pages_used is None:
            pages_used = self.block_pages
        returned = self.block_pages - pages_used
        if not 0 <= returned <= self.reserved:
            raise ProtocolError(f"release returns {returned} of {self.reserved} reserved pages")
        self.reserved -= returned
        old = self.descriptor(d)

        if action == STORE:
            self.set_link(tail, pages_used << 12)
            chain = self.chain_pages(Descriptor(head, tail))
            if sorted(chain) != sorted(self.allocated[lane][:pages_used]):
                raise ProtocolError(f"lane {lane} stores pages {chain} it did not allocate in order")
            del self.allocated[lane][:pages_used]
            if old.has_chain:
                self.free_chain(old)
            self.set_descriptor(d, Descriptor(head, tail, tail_lines, STORED))
        elif action == CLEAR:
            if old.has_chain:
                self.free_chain(old)
            self.set_descriptor(d, Descriptor())
        elif action != KEEP:
            raise ProtocolError(f"release action {action}")

        del self.busy[d]
        self.serve_held()

    # MAC messages
    def held_for(self, d):
        return any(m.desc == d for m in self.held)

    def message(self, word):
        msg = Message.decode(word)
        if msg.kind not in (ACK, NACK, PREPARE):
            self.unknown_messages = min(self.unknown_messages + 1, COUNTER_MAX)
            return True
        if len(self.held) >= self.held_limit:
            return False
        # a NACK waits only behind older messages for its descriptor, never for the descriptor itself
        if msg.kind == NACK and not self.held_for(msg.desc):
            return self.apply(msg)
        if msg.desc in self.busy or self.held_for(msg.desc) or self.prepare_waits(msg, self.held):
            self.held.append(msg)
            return True
        return self.apply(msg)

    # a PREPARE never passes an older one for its lane
    def prepare_waits(self, msg, older):
        return msg.kind == PREPARE and any(m.kind == PREPARE and m.lane == msg.lane for m in older)

    def apply(self, msg):
        desc = self.descriptor(msg.desc)
        if msg.kind == ACK:
            if not desc.has_chain:
                self.duplicate_acks = min(self.duplicate_acks + 1, COUNTER_MAX)
            else:
                self.free_chain(desc)
                self.set_descriptor(msg.desc, Descriptor())
        elif msg.kind == NACK:
            if desc.state == STORED:
                self.set_descriptor(msg.desc, Descriptor(desc.head, desc.tail, desc.tail_lines, NACKED))
        else:
            queue = self.queues[msg.lane]
            if len(queue) >= self.queue_depth:
                return False
            queue.append(PreparedEntry(msg.desc))
        return True

    def servable(self, n):
        msg = self.held[n]
        older = self.held[:n]
        if msg.desc in self.busy or any(m.desc == msg.desc for m in older):
            return False
        return not self.prepare_waits(msg, older)

    def serve_held(self):
        n = 0
        while n < len(self.held):
            if self.servable(n) and self.apply(self.held[n]):
                del self.held[n]
                n = 0
            else:
                n += 1

    def step(self):
        self.serve_held()

    # ownership
    def check(self):
        owner = {}

        def claim(page, where):
            if not 0 <= page < self.pages:
                raise ProtocolError(f"page {page} out of range in {where}")
            if page in owner:
                raise ProtocolError(f"page {page} in {owner[page]} and in {where}")
            owner[page] = where

        page = self.free_head
        for n in range(self.free_count):
            claim(page, "the free list")
            if n < self.free_count - 1:
                page = self.link(page) & PAGE_MASK
        if self.free_count and page != self.free_tail:
            raise ProtocolError(f"free list ends at page {page}, tail is {self.free_tail}")

        for d in range(self.descriptors):
            desc = self.descriptor(d)
            if desc.has_chain:
                for page in self.chain_pages(desc):
                    claim(page, f"descriptor {d}")

        for lane, pages in enumerate(self.allocated):
            for page in pages:
                claim(page, f"lane {lane}")

        if len(owner) != self.pages:
            missing = sorted(set(range(self.pages)) - set(owner))
            raise ProtocolError(f"pages {missing[:8]} are lost")
        if self.reserved > self.free_count:
            raise ProtocolError(f"{self.reserved} pages reserved, {self.free_count} free")
