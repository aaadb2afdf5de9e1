from .compression import (
    BEAT_LLRS,
    PAGE_LINES,
    check_block,
    combine,
    compress,
    decompress,
    split_chain,
)
from .page_manager import CLEAR, KEEP, PAGE_MASK, STORE, PageManager, ProtocolError


class Stall(Exception):
    pass


class SoftBuffer:
    def __init__(self, pages=4096, descriptors=4096, lanes=4, width_max=6, block_pages=10):
        self.pm = PageManager(pages, descriptors, lanes, block_pages)
        self.width_max = width_max
        self.memory = {}
        self.unstored = 0
        self.lane_blocks = [0] * lanes

    # chains in memory
    def read_chain(self, lane, desc):
        if not desc.has_chain:
            return []
        lines = []
        page = desc.head
        while True:
            last = page == desc.tail
            count = desc.tail_lines + 1 if last else PAGE_LINES
            lines.extend(self.memory[page, n] for n in range(count))
            if last:
                break
            page = self.pm.link_read(lane, page) & PAGE_MASK
        return decompress(*split_chain(lines))

    def write_chain(self, lane, lines):
        pages = []
        for n, line in enumerate(lines):
            if n % PAGE_LINES == 0:
                page = self.pm.alloc(lane)
                if pages:
                    self.pm.link_write(lane, pages[-1], page)
                pages.append(page)
            self.memory[pages[-1], n % PAGE_LINES] = line
        tail_lines = (len(lines) - 1) % PAGE_LINES
        return pages[0], pages[-1], tail_lines, len(pages)

    # prefetcher
    def prefetch(self, lane):
        for entry in self.pm.queues[lane]:
            if not entry.acquired:
                result = self.pm.acquire(lane, entry.desc, reserve=False)
                if not result.granted:
                    return
                entry.acquired = True
                entry.llrs = self.read_chain(lane, result.descriptor)

    def cancel_ahead(self, lane, d):
        queue = self.pm.queues[lane]
        while queue and queue[0].desc != d:
            entry = queue.popleft()
            if entry.acquired:
                self.pm.release(lane, entry.desc, KEEP)

    # block sequence
    def start(self, lane, d, new_data):
        queue = self.pm.queues[lane]
        if not new_data:
            self.cancel_ahead(lane, d)
        if queue and queue[0].desc == d:
            self.prefetch(lane)
            if not queue[0].acquired:
                raise Stall(f"descriptor {d} is busy")
            entry = queue.popleft()
            stored = [] if new_data else entry.llrs
            return stored, self.pm.reserve(lane)

        result = self.pm.acquire(lane, d, reserve=True)
        if not result.granted:
            raise Stall(f"descriptor {d} is busy or has messages held")
        stored = [] if new_data else self.read_chain(lane, result.descriptor)
        return stored, result.reservation

    def block(self, lane, d, new_data, llrs):
        check_block(llrs)
        stored, reserved = self.start(lane, d, new_data)

        # retransmission length rules
        stored = stored[:len(llrs)]
        stored = stored + [0] * (len(llrs) - len(stored))
        delivered = combine(llrs, stored)

        if reserved:
            lines = compress(delivered, self.width_max).chain_lines()
            head, tail, tail_lines, pages = self.write_chain(lane, lines)
            self.pm.release(lane, d, STORE, head, tail, tail_lines, pages)
        else:
            self.unstored = min(self.unstored + 1, 0xFFFF)
            self.pm.release(lane, d, CLEAR if new_data else KEEP)
        self.lane_blocks[lane] = (self.lane_blocks[lane] + 1) & 0xFFFF
        return delivered

    def stray_beat(self, llrs):
        if len(llrs) != BEAT_LLRS:
            raise ProtocolError("a beat is 16 LLRs")
        return list(llrs)

    def message(self, word):
        return self.pm.message(word)

    def stored_llrs(self, d):
        return self.read_chain(0, self.pm.descriptor(d))
