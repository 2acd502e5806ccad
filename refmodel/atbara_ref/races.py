# ============================================================================
# races.py : rounds of writes timed against host table changes
# ============================================================================

from .formats import *

TABLE_BASE = 32000


class RaceRegion:
    """One region shared by the four ports, an alias region on the same pages,
    and a second table holding the pages that a move or a new registration
    points at. Round k of port p uses region page 2 (4k + p), so no prefetch
    of an earlier round reaches it. The index should put the region's cache
    entries at the start of the sweep, so that a fill landing after the sweep
    passed its entry stays and shows."""

    def __init__(self, case, index, alias, tag, base, rounds, tables, first_page):
        self.case = case
        self.index = index
        self.alias = alias
        self.tag = tag
        self.base = base
        self.rounds = rounds
        self.length = 8 * rounds * PAGE
        self.root, self.leaf = tables[0], tables[0] + 1
        self.new_root, self.new_leaf = tables[0] + 2, tables[0] + 3
        self.alias_root, self.alias_leaf = tables[0] + 4, tables[0] + 5
        count = 4 * rounds
        self.old = [first_page + i for i in range(count)]
        self.new = [first_page + count + i for i in range(count)]
        self.write_id = {}

    def rpn(self, k, port):
        return 2 * (4 * k + port)

    def slot(self, k, port):
        return 4 * k + port

    def key(self):
        return (self.index << 12) | self.tag

    def alias_key(self):
        return (self.alias << 12) | self.tag

    def va(self, k, port):
        return self.base + self.rpn(k, port) * PAGE + 0x100 + 0x40 * port

    def leaf_entry(self, k, port, new=False):
        leaf = self.new_leaf if new else self.leaf
        return (leaf << 12) | (self.rpn(k, port) << 3)

    # ------------------------------------------------------------------------
    # set-up
    # ------------------------------------------------------------------------
    def map(self):
        pages = 8 * self.rounds
        old = [None] * pages
        new = [None] * pages
        for k in range(self.rounds):
            for port in range(PORTS):
                old[self.rpn(k, port)] = self.old[self.slot(k, port)]
                new[self.rpn(k, port)] = self.new[self.slot(k, port)]
        self.case.map_pages(self.root, None, [self.leaf], 0, old)
        self.case.map_pages(self.new_root, None, [self.new_leaf], 0, new)
        self.case.map_pages(self.alias_root, None, [self.alias_leaf], 0, old)

    def map_alternating(self):
        """two tables that swap old and new pages every round, so a region
        registered again on the other table moves round k from its old page
        to its new one and round k + 1 starts on its old page"""
        pages = 8 * self.rounds
        tables = ([None] * pages, [None] * pages)
        alias = [None] * pages
        for k in range(self.rounds):
            for port in range(PORTS):
                rpn = self.rpn(k, port)
                old, new = self.old[self.slot(k, port)], self.new[self.slot(k, port)]
                tables[k % 2][rpn] = old
                tables[1 - k % 2][rpn] = new
                alias[rpn] = old
        self.case.map_pages(self.root, None, [self.leaf], 0, tables[0])
        self.case.map_pages(self.new_root, None, [self.new_leaf], 0, tables[1])
        self.case.map_pages(self.alias_root, None, [self.alias_leaf], 0, alias)

    # ------------------------------------------------------------------------
    # rounds
    # ------------------------------------------------------------------------
    def round_invalidate(self, k, delay, outcomes=None):
        """race writes against a move of their leaf entries and an invalidate,
        then writes that must find the moved pages"""
        case = self.case
        for port in range(PORTS):
            self.write(port, self.key(), k, 256)
        self.start(delay)
        for port in range(PORTS):
            case.pte_write(self.leaf_entry(k, port), pte(self.new[self.slot(k, port)]))
            if outcomes is not None:
                outcomes.entries.append(self.leaf_entry(k, port))
        case.host([(HC_REG_WRITE << 24) | R_INVALIDATE, (case.acks << 16) | self.index])
        case.acks += 1
        case.wait_acks()
        for port in range(PORTS):
            self.write(port, self.key(), k, 256)
        case.wait_idle()

    def round_commit(self, k, delay):
        """race writes against a commit of the same index and tag on the other
        table, then writes that must find the new pages"""
        case = self.case
        for port in range(PORTS):
            self.write(port, self.key(), k, 256)
        self.start(delay)
        case.region(self.index, self.base, self.length, self.tag,
                    self.new_root if k % 2 == 0 else self.root)
        for port in range(PORTS):
            self.write(port, self.key(), k, 256)
        case.wait_idle()

    def round_revoke(self, k, delay, outcomes):
        """race writes against a revoke, a new registration of the same index
        and tag on the other table, then writes that must find the new pages"""
        case = self.case
        outcomes.revoked_misses = (self.index, self.base, self.key())
        for port in range(PORTS):
            self.write(port, self.key(), k, 256)
            outcomes.allow(port, outcomes.last_index(port), ST_BAD_KEY, 0)
        self.start(delay)
        case.revoke(self.index)
        case.region(self.index, self.base, self.length, self.tag,
                    self.new_root if k % 2 == 0 else self.root)
        for port in range(PORTS):
            self.write(port, self.key(), k, 256)
        case.wait_idle()

    def start(self, delay):
        """a number of bridge cycles, or a function that adds a trigger"""
        if callable(delay):
            delay()
        else:
            self.case.delay(delay)

    def register(self, root=None):
        self.case.region(self.index, self.base, self.length, self.tag, root or self.root)

    def register_alias(self):
        self.case.region(self.alias, self.base, self.length, self.tag, self.alias_root)

    def write(self, port, key, k, length, write_id=None):
        """a write whose payload repeats that of its round's first write"""
        if write_id is None:
            write_id = self.write_id.setdefault((k, port), 0x100 * (k + 1) + port)
        self.case.next_id[port] = write_id
        return self.case.write(port, key, self.va(k, port), length)

    def prewrite(self, length):
        """each round's bytes on the old pages through the alias, so a racing
        write leaves the same memory whether or not it is placed"""
        for k in range(self.rounds):
            for port in range(PORTS):
                self.write(port, self.alias_key(), k, length)
        self.case.wait_idle()

    def dump(self):
        for ppn in self.old + self.new:
            self.case.dump_page(ppn)
