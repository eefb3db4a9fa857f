"""Transaction model of grimma_tc as its ports and registers show it.

Each method is one transfer or request in the order the block performs them.
Generations are kept as unbounded counts, so an entry retired by a bump never
hits again, which is what the scrub thresholds guarantee in the block.
"""

from dataclasses import dataclass, field

SLOTS = 8192
BUNDLES = 2048
LINES = 1024
PAGES = 512

INSTALL, CLEAR, ARM, RETIRE = range(4)

COUNT_LOOKUPS = 0
COUNT_LOOKUP_HITS = 1
COUNT_SEQUENTIAL = 2
COUNT_SEQUENTIAL_MISSES = 3
COUNT_INSTALLS = 4
COUNT_INSTALL_DROPS = 5
COUNT_STORE_HITS = 6
COUNT_LINES = 7


def tag_set(pc, ctx):
    value = ctx
    for shift in range(0, 40, 8):
        value ^= (pc >> shift) & 0xFF
    return value


def install_data(pc, ctx, pointer, page, generation, way):
    return pc | (ctx << 40) | (pointer << 48) | (page << 59) | ((generation & 7) << 68) | (way << 71)


def clear_data(pc, ctx, way):
    return pc | (ctx << 40) | (way << 71)


def arm_data(page_number, mask):
    return page_number | (mask << 28)


def retire_data(index):
    return index


def store_line(page_number, line_in_page):
    return (page_number << 6) | line_in_page


@dataclass
class Entry:
    ctx: int
    pc_high: int
    pointer: int
    page: int
    generation: int


@dataclass
class Beat:
    hit: bool = False
    addr: int = 0
    page: int = 0
    gen: int = 0
    data: int = 0


@dataclass
class Protection:
    armed: bool = False
    tag: int = 0
    mask: int = 0


@dataclass
class Model:
    bundles: list = field(default_factory=lambda: [None] * BUNDLES)

    def __post_init__(self):
        self.reset()

    # core reset: everything but the bundle store
    def reset(self):
        self.tags = [[None] * 4 for _ in range(256)]
        self.generation = [0] * PAGES
        self.protection = [Protection() for _ in range(PAGES)]
        self.pending = set()
        self.report_pointer = PAGES - 1
        self.counts = [0] * 8
        self.lookup_enable = True
        self.report_enable = True
        self.bump_count = 0
        # sequential fetches miss until the first lookup, as after a scrub
        self.scrub_done = True

    # fill links
    def line(self, address, data):
        self.bundles[2 * address] = data & ((1 << 128) - 1)
        self.bundles[2 * address + 1] = data >> 128
        self.counts[COUNT_LINES] += 1

    def operation(self, op, data):
        if op == INSTALL:
            self.install(data & ((1 << 40) - 1), (data >> 40) & 0xFF, (data >> 48) & 0x7FF,
                         (data >> 59) & 0x1FF, (data >> 68) & 7, (data >> 71) & 3)
        elif op == CLEAR:
            self.tags[tag_set(data & ((1 << 40) - 1), (data >> 40) & 0xFF)][(data >> 71) & 3] = None
        elif op == ARM:
            self.arm(data & ((1 << 28) - 1), (data >> 28) & ((1 << 64) - 1))
        else:
            self.retire(data & 0x1FF)

    def install(self, pc, ctx, pointer, page, generation, way):
        if self.protection[page].armed and self.generation[page] % 8 == generation:
            self.tags[tag_set(pc, ctx)][way] = Entry(ctx, pc >> 8, pointer, page, self.generation[page])
            self.counts[COUNT_INSTALLS] += 1
        else:
            self.counts[COUNT_INSTALL_DROPS] += 1

    def arm(self, page_number, mask):
        index = page_number & 0x1FF
        entry = self.protection[index]
        if entry.armed and entry.tag != page_number >> 9:
            self.bump(index, report=False)
        self.protection[index] = Protection(True, page_number >> 9, mask)

    def retire(self, index):
        self.bump(index, report=False)
        self.protection[index].armed = False

    def bump(self, index, report):
        self.generation[index] += 1
        self.bump_count = min(7, self.bump_count + 1)
        if report:
            self.pending.add(index)

    # stores
    def store(self, line):
        index = (line >> 6) & 0x1FF
        entry = self.protection[index]
        if entry.armed and entry.tag == line >> 15 and (entry.mask >> (line & 63)) & 1:
            entry.armed = False
            self.bump(index, report=True)
            self.counts[COUNT_STORE_HITS] += 1
            return True
        return False

    # a scrub clears stale entries, restarts the bump count and leaves the done flag
    def scrub(self):
        for ways in self.tags:
            for way, entry in enumerate(ways):
                if entry is not None and entry.generation != self.generation[entry.page]:
                    ways[way] = None
        self.bump_count = 0
        self.scrub_done = True

    # fetch requests
    def slots(self, address):
        value = 0
        for j in range(8):
            slot = (address + j) % SLOTS
            bundle = self.bundles[slot >> 2]
            if bundle is None:
                raise ValueError(f"slot {slot} read before its line was written")
            value |= ((bundle >> (32 * (slot & 3))) & 0xFFFFFFFF) << (32 * j)
        return value

    def lookup(self, pc, ctx):
        self.counts[COUNT_LOOKUPS] += 1
        self.scrub_done = False
        if self.lookup_enable:
            for entry in self.tags[tag_set(pc, ctx)]:
                if (entry is not None and entry.ctx == ctx and entry.pc_high == pc >> 8
                        and entry.generation == self.generation[entry.page]):
                    self.counts[COUNT_LOOKUP_HITS] += 1
                    address = entry.pointer << 2
                    return Beat(True, address, entry.page, entry.generation % 8, self.slots(address))
        return Beat()

    def sequential(self, slot, page, generation):
        self.counts[COUNT_SEQUENTIAL] += 1
        if self.lookup_enable and not self.scrub_done and self.generation[page] % 8 == generation:
            return Beat(True, slot, page, generation, self.slots(slot))
        self.counts[COUNT_SEQUENTIAL_MISSES] += 1
        return Beat()

    # page reports in rotating order from the page after the last one reported
    def take_report(self):
        if not self.report_enable or not self.pending:
            return None
        for step in range(1, PAGES + 1):
            index = (self.report_pointer + step) % PAGES
            if index in self.pending:
                self.pending.discard(index)
                self.report_pointer = index
                return index, self.generation[index] % 8
        return None

    def page_status(self, index):
        return (self.generation[index] % 8) | (self.protection[index].armed << 3) | ((index in self.pending) << 4)
