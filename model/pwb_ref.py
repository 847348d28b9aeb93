#!/usr/bin/env python3
# ==========================================================================
# pwb_ref.py  -  transaction-level reference model of the batcher
# ==========================================================================

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

# --------------------------------------------------------------------------
# Sizes and PTE bits
# --------------------------------------------------------------------------
LANES = 8
PTE_V, PTE_R, PTE_W, PTE_X, PTE_U, PTE_G, PTE_A, PTE_D = range(8)

FLAGS_POINTER = 0x01
FLAGS_R = 0x43
FLAGS_RX = 0x4B
FLAGS_X = 0x49
FLAGS_RU = 0x53
FLAGS_XU = 0x59
FLAGS_RWXU = 0x5F

TABLE_BASE = 0x200_0000


def bit(value, position):
    return (value >> position) & 1


def make_pte(ppn, flags):
    return ((ppn & ((1 << 44) - 1)) << 10) | (flags & 0xFF)


def vpn_part(vpn, level):
    return (vpn >> (9 * level)) & 0x1FF


# ==========================================================================
# Page tables
# ==========================================================================
@dataclass
class Walk:
    fault: bool = False
    r: int = 0
    x: int = 0
    u: int = 0
    ppn: int = 0


class PageTables:

    def __init__(self):
        self.memory = {}
        self.errors = set()
        self.table_level = {}
        self.next_table = TABLE_BASE

    def new_table(self, level):
        ppn = self.next_table
        self.next_table += 1
        self.table_level[ppn] = level
        return ppn

    def read(self, address):
        return self.memory.get(address, 0)

    def is_pointer(self, pte):
        return (bit(pte, PTE_V) and not pte & 0xE and pte >> 54 == 0
                and (pte >> 10) & ((1 << 40) - 1) in self.table_level)

    def slot(self, root, vpn, leaf_level):
        """Address of the PTE at leaf_level for vpn, adding pointer tables above it."""
        table = root
        for level in range(3, leaf_level, -1):
            address = (table << 12) | (vpn_part(vpn, level) << 3)
            pte = self.read(address)
            if self.is_pointer(pte):
                table = (pte >> 10) & ((1 << 40) - 1)
            else:
                table = self.new_table(level - 1)
                self.memory[address] = make_pte(table, FLAGS_POINTER)
        return (table << 12) | (vpn_part(vpn, leaf_level) << 3)

    def map(self, root, vpn, leaf_level, pte):
        address = self.slot(root, vpn, leaf_level)
        self.memory[address] = pte
        return address

    def walk(self, root, vpn):
        table = root
        for level in range(3, -1, -1):
            address = (table << 12) | (vpn_part(vpn, level) << 3)
            pte = self.read(address)
            ppn = (pte >> 10) & ((1 << 44) - 1)
            if (address in self.errors or pte >> 54 or ppn >> 40 or not bit(pte, PTE_V)
                    or (not bit(pte, PTE_R) and bit(pte, PTE_W))):
                return Walk(fault=True)
            if bit(pte, PTE_R) or bit(pte, PTE_X):
                mask = (1 << (9 * level)) - 1
                if not bit(pte, PTE_A) or ppn & mask:
                    return Walk(fault=True)
                return Walk(r=bit(pte, PTE_R), x=bit(pte, PTE_X), u=bit(pte, PTE_U),
                            ppn=(ppn & ~mask) | (vpn & mask))
            if level == 0:
                return Walk(fault=True)
            table = ppn
        return Walk(fault=True)


def permission_fault(entry, user, sum_bit, mxr):
    if not (entry.r or (entry.x and mxr)):
        return True
    if user and not entry.u:
        return True
    if not user and entry.u and not sum_bit:
        return True
    return False


# ==========================================================================
# Block
# ==========================================================================
@dataclass
class Beat:
    asid: int
    root: int
    user: int = 0
    sum: int = 0
    mxr: int = 0
    valid: list = field(default_factory=lambda: [0] * LANES)
    va: list = field(default_factory=lambda: [0] * LANES)
    index: list = field(default_factory=lambda: [0] * LANES)
    tag: list = field(default_factory=lambda: [0] * LANES)
    first_fault: list = field(default_factory=lambda: [0] * LANES)
    last: list = field(default_factory=lambda: [0] * LANES)
    flush_before: int = 0


@dataclass
class Element:
    valid: int = 0
    fault: int = 0
    suppressed: int = 0
    pa: int = 0


class Batcher:
    """Beats in, whole beats out in the same order, one result per lane."""

    def __init__(self, tables):
        self.tables = tables
        self.entries = {}
        self.flags = [0] * 8
        self.parked = []

    def reset(self):
        self.entries.clear()
        self.flags = [0] * 8
        self.parked.clear()

    # Translations found before a flush stay with the beats that were
    # accepted before it, so each beat takes its entries when it arrives.
    def flush(self):
        self.entries.clear()

    def accept(self, beat):
        if beat.flush_before:
            self.flush()
        found = []
        for lane in range(LANES):
            if not beat.valid[lane]:
                found.append(None)
                continue
            key = (beat.asid, beat.va[lane] >> 12)
            if key not in self.entries:
                self.entries[key] = self.tables.walk(beat.root, beat.va[lane] >> 12)
            found.append(self.entries[key])
        self.parked.append((beat, found))

    def release(self):
        beat, found = self.parked.pop(0)
        out = []
        for lane in range(LANES):
            element = Element()
            tag = beat.tag[lane]
            if beat.valid[lane]:
                element.valid = 1
                if beat.first_fault[lane] and self.flags[tag]:
                    element.suppressed = 1
                else:
                    entry = found[lane]
                    if entry.fault or permission_fault(entry, beat.user, beat.sum, beat.mxr):
                        element.fault = 1
                        if beat.first_fault[lane]:
                            self.flags[tag] = 1
                    else:
                        element.pa = (entry.ppn << 12) | (beat.va[lane] & 0xFFF)
            if beat.last[lane]:
                self.flags[tag] = 0
            out.append(element)
        return beat, out

    def run(self, beats):
        results = []
        for beat in beats:
            self.accept(beat)
            results.append(self.release()[1])
        return results


# ==========================================================================
# Cases
# ==========================================================================
class CaseBuilder:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.tables = PageTables()
        self.beats = []
        self.spaces = []
        self.open_gathers = {}

    def space(self, asid):
        root = self.tables.new_table(3)
        self.spaces.append((asid, root))
        return asid, root

    def ppn(self):
        return self.random.getrandbits(40)

    def beat(self, space, lanes, user=0, sum_bit=0, mxr=0, flush_before=0):
        """lanes: list of (valid, va, index, tag, first_fault, last) for lanes 0 up."""
        beat = Beat(asid=space[0], root=space[1], user=user, sum=sum_bit, mxr=mxr,
                    flush_before=flush_before)
        for lane in range(LANES):
            if lane < len(lanes):
                valid, va, index, tag, first_fault, last = lanes[lane]
            else:
                valid, va, index, tag, first_fault, last = 0, 0, 0, 0, 0, 0
            if not valid:
                va = self.random.getrandbits(48)
            beat.valid[lane] = valid
            beat.va[lane] = va
            beat.index[lane] = index & 0x7FF
            beat.tag[lane] = tag & 7
            beat.first_fault[lane] = first_fault
            beat.last[lane] = last
        self.beats.append(beat)

    def page_lanes(self, vpns, tag=7):
        lanes = []
        for lane, vpn in enumerate(vpns):
            va = (vpn << 12) | self.random.getrandbits(12)
            lanes.append((1, va, lane, tag, 0, lane == len(vpns) - 1))
        return lanes

    # ----------------------------------------------------------------------
    # Permissions, one page per kind, every mode
    # ----------------------------------------------------------------------
    def permissions(self):
        space = self.space(0x051)
        base = 0x0AA_0001 << 9
        kinds = [FLAGS_R, FLAGS_RU, FLAGS_XU, FLAGS_X, FLAGS_RX, FLAGS_RWXU]
        pages = []
        for number, flags in enumerate(kinds):
            vpn = base + number
            self.tables.map(space[1], vpn, 0, make_pte(self.ppn(), flags))
            pages.append(vpn)
        for user in (0, 1):
            for sum_bit in (0, 1):
                for mxr in (0, 1):
                    self.beat(space, self.page_lanes(pages + pages[:2]), user, sum_bit, mxr)

        # A supervisor walk first, then user beats on the same page
        fresh = base + 0x40
        self.tables.map(space[1], fresh, 0, make_pte(self.ppn(), FLAGS_R))
        self.beat(space, self.page_lanes([fresh] * 8), 0, 0, 0)
        self.beat(space, self.page_lanes([fresh] * 8), 1, 1, 1)
        self.beat(space, self.page_lanes([fresh] * 8), 1, 0, 0)

    # ----------------------------------------------------------------------
    # Superpages at every level, aligned and misaligned
    # ----------------------------------------------------------------------
    def superpages(self):
        space = self.space(0x052)
        vpns = []
        for level in (1, 2, 3):
            for aligned in (True, False):
                vpn = self.random.getrandbits(36)
                ppn = self.ppn() & ~((1 << (9 * level)) - 1)
                if not aligned:
                    ppn |= 1 << self.random.randrange(9 * level)
                self.tables.map(space[1], vpn, level, make_pte(ppn, FLAGS_RX))
                vpns.append(vpn)
                vpns.append(vpn ^ self.random.getrandbits(9 * level))
        for start in range(0, len(vpns), 8):
            chunk = vpns[start:start + 8]
            self.beat(space, self.page_lanes(chunk), 0, 0, 1)

    # ----------------------------------------------------------------------
    # Walk faults
    # ----------------------------------------------------------------------
    def faults(self):
        space = self.space(0x053)
        region = self.random.getrandbits(27) << 9
        good = make_pte(self.ppn(), FLAGS_RWXU)
        leaves = [
            good & ~1,
            make_pte(self.ppn(), 0x45),
            good | (1 << 54),
            good | (1 << 61),
            good | (1 << 62),
            good | (1 << 63),
            good | (1 << 50),
            good | (1 << 53),
            good & ~(1 << PTE_A),
            make_pte(self.ppn(), FLAGS_POINTER),
            good,
            good,
        ]
        vpns = []
        for number, pte in enumerate(leaves):
            vpn = region + number
            address = self.tables.map(space[1], vpn, 0, pte)
            if number == 10:
                self.tables.errors.add(address)
            vpns.append(vpn)

        # An error on a level-2 pointer faults its whole region
        other = self.random.getrandbits(36)
        self.tables.map(space[1], other, 0, good)
        self.tables.errors.add(self.tables.slot(space[1], other, 2))
        vpns.append(other)
        vpns.append(self.random.getrandbits(36))
        for start in range(0, len(vpns), 8):
            self.beat(space, self.page_lanes(vpns[start:start + 8]), 1, 0, 0)

    # ----------------------------------------------------------------------
    # First-fault gathers
    # ----------------------------------------------------------------------
    def first_fault(self):
        space = self.space(0x054)
        region = self.random.getrandbits(27) << 9
        good = region + 1
        bad = region + 2
        self.tables.map(space[1], good, 0, make_pte(self.ppn(), FLAGS_RWXU))
        self.tables.map(space[1], bad, 0, make_pte(self.ppn(), FLAGS_RWXU & ~1))

        def va(vpn):
            return (vpn << 12) | self.random.getrandbits(12)

        # Fault on lane 2, later lanes and the next beat suppressed
        self.beat(space, [(1, va(bad if lane == 2 else good), lane, 3, 1, 0) for lane in range(8)], 1)
        # The gather ends on an invalid lane
        lanes = [(1, va(good), 8 + lane, 3, 1, 0) for lane in range(4)]
        lanes += [(0, 0, 0, 0, 0, 0), (0, 0, 12, 3, 1, 1)]
        self.beat(space, lanes, 1)
        # A new gather on the same tag is not suppressed
        self.beat(space, [(1, va(good), lane, 3, 1, lane == 3) for lane in range(4)], 1)
        # A fault on lane 0 of the second beat
        self.beat(space, [(1, va(good), lane, 2, 1, 0) for lane in range(8)], 1)
        self.beat(space, [(1, va(bad if lane == 0 else good), 8 + lane, 2, 1, lane == 7)
                          for lane in range(8)], 1)
        # Normal gathers never set the flag
        self.beat(space, [(1, va(bad), 0, 4, 0, 0), (1, va(good), 0, 5, 1, 0),
                          (1, va(good), 1, 4, 0, 1), (1, va(bad), 1, 5, 1, 0),
                          (1, va(good), 2, 5, 1, 1), (0, 0, 0, 6, 0, 1)], 1)
        # A beat with no valid element still clears flags
        self.beat(space, [(1, va(bad), 0, 6, 1, 0)], 1)
        self.beat(space, [(0, 0, 0, 6, 1, 1)], 1)
        self.beat(space, [(1, va(bad), 0, 6, 1, 1)], 1)

    # ----------------------------------------------------------------------
    # Mixed traffic
    # ----------------------------------------------------------------------
    def mixed(self, count):
        spaces = [self.space(0x060 + number) for number in range(3)]
        pages = {space: [] for space in spaces}
        for space in spaces:
            regions = [self.random.getrandbits(27) for _ in range(3)]
            for _ in range(20):
                vpn = (self.random.choice(regions) << 9) | self.random.getrandbits(9)
                kind = self.random.randrange(10)
                if kind < 6:
                    flags = 0x41 | (self.random.getrandbits(8) & 0x9E)
                    if not flags & 0xA:
                        flags |= 0x2
                    self.tables.map(space[1], vpn, 0, make_pte(self.ppn(), flags))
                elif kind < 8:
                    level = self.random.randrange(1, 3)
                    ppn = self.ppn() & ~((1 << (9 * level)) - 1)
                    self.tables.map(space[1], vpn, level, make_pte(ppn, FLAGS_RWXU))
                elif kind == 8:
                    self.tables.map(space[1], vpn, 0, make_pte(self.ppn(), FLAGS_R) & ~1)
                pages[space].append(vpn)

        gathers = {}
        for number in range(count):
            space = self.random.choice(spaces)
            lanes = []
            for lane in range(LANES):
                valid = self.random.random() < 0.8
                open_tags = [tag for tag in range(8) if tag in gathers]
                if valid:
                    if not open_tags or (len(open_tags) < 8 and self.random.random() < 0.25):
                        tag = self.random.choice([t for t in range(8) if t not in gathers])
                        gathers[tag] = [self.random.random() < 0.5, self.random.randrange(500),
                                        self.random.randrange(1, 20)]
                    else:
                        tag = self.random.choice(open_tags)
                    first_fault, index, remaining = gathers[tag]
                    last = remaining == 1
                    if last:
                        del gathers[tag]
                    else:
                        gathers[tag] = [first_fault, index + 1, remaining - 1]
                    vpn = self.random.choice(pages[space])
                    lanes.append((1, (vpn << 12) | self.random.getrandbits(12), index, tag,
                                  int(first_fault), int(last)))
                else:
                    tag = self.random.randrange(8)
                    last = tag in gathers and self.random.random() < 0.15
                    if last:
                        del gathers[tag]
                    lanes.append((0, 0, self.random.randrange(2048), tag, 0, int(last)))
            self.beat(space, lanes, self.random.randrange(2), self.random.randrange(2),
                      self.random.randrange(2), flush_before=int(number % 97 == 50))
        self.beat(spaces[0], [(0, 0, 0, tag, 0, int(tag in gathers)) for tag in range(8)])

    def build(self):
        self.permissions()
        self.superpages()
        self.faults()
        self.first_fault()
        self.mixed(300)


# --------------------------------------------------------------------------
# Files for the testbench
# --------------------------------------------------------------------------
HEADER = "// Generated by model/pwb_ref.py: python3 model/pwb_ref.py --cases tests/cases\n"


def write_words(path, title, records):
    with open(path, "w") as out:
        out.write(HEADER)
        out.write(f"// {title}\n")
        out.write(f"{len(records):016x}\n")
        for record in records:
            out.write(" ".join(f"{word:016x}" for word in record) + "\n")


def write_cases(directory, seed):
    builder = CaseBuilder(seed)
    builder.build()
    tables = builder.tables
    results = Batcher(tables).run(builder.beats)

    memory = []
    for address in sorted(tables.memory):
        level = tables.table_level[address >> 12]
        memory.append((address, tables.memory[address], (level << 4) | int(address in tables.errors)))
    for address in sorted(tables.errors - set(tables.memory)):
        memory.append((address, 0, (tables.table_level[address >> 12] << 4) | 1))

    beats = []
    for beat in builder.beats:
        header = (beat.asid | beat.root << 12 | beat.user << 52 | beat.sum << 53 | beat.mxr << 54
                  | sum(beat.valid[lane] << (55 + lane) for lane in range(LANES))
                  | beat.flush_before << 63)
        lanes = [beat.va[lane] | beat.index[lane] << 48 | beat.tag[lane] << 59
                 | beat.first_fault[lane] << 62 | int(beat.last[lane]) << 63 for lane in range(LANES)]
        beats.append([header] + lanes)

    expected = []
    for out in results:
        expected.append([element.pa | element.fault << 52 | element.suppressed << 53
                         | element.valid << 54 for element in out])

    os.makedirs(directory, exist_ok=True)
    write_words(os.path.join(directory, "pwb_cases_memory.hex"),
                "count, then address, PTE, flags (bit 0 L2 error, bits 7:4 table level)", memory)
    write_words(os.path.join(directory, "pwb_cases_beats.hex"),
                "count, then header (asid, root, user, sum, mxr, valid, flush) and eight lanes", beats)
    write_words(os.path.join(directory, "pwb_cases_expected.hex"),
                "count, then eight lanes (pa, fault, suppressed, valid)", expected)
    return len(builder.beats)


# --------------------------------------------------------------------------
# Checks of the model itself
# --------------------------------------------------------------------------
def self_check():
    tables = PageTables()
    root = tables.new_table(3)
    vpn = 0x1_2345_6789
    tables.map(root, vpn, 0, make_pte(0xABCDE, FLAGS_RU))
    assert tables.walk(root, vpn).ppn == 0xABCDE
    assert tables.walk(root, vpn + 1).fault

    giant = (0x0A5 << 27) | 0x123_4567
    tables.map(root, giant, 3, make_pte(0x0ABC << 27, FLAGS_RX))
    assert tables.walk(root, giant).ppn == (0x0ABC << 27) | 0x123_4567
    tables.map(root, giant, 3, make_pte((0x0ABC << 27) | 32, FLAGS_RX))
    assert tables.walk(root, giant).fault

    user_page = Walk(r=1, u=1)
    kernel_page = Walk(r=1, u=0)
    exec_only = Walk(x=1, u=1)
    assert permission_fault(kernel_page, 1, 0, 0)
    assert permission_fault(user_page, 0, 0, 0)
    assert not permission_fault(user_page, 0, 1, 0)
    assert permission_fault(exec_only, 1, 0, 0)
    assert not permission_fault(exec_only, 1, 0, 1)

    batcher = Batcher(tables)
    bad = Beat(asid=1, root=root, user=1)
    for lane in range(LANES):
        bad.valid[lane] = 1
        bad.va[lane] = ((vpn + (lane == 2)) << 12) | lane
        bad.tag[lane] = 3
        bad.first_fault[lane] = 1
    out = batcher.run([bad])[0]
    assert [element.fault for element in out] == [0, 0, 1, 0, 0, 0, 0, 0]
    assert [element.suppressed for element in out] == [0, 0, 0, 1, 1, 1, 1, 1]
    print("model self-check passed")


def main():
    parser = argparse.ArgumentParser(description="PWB reference model")
    parser.add_argument("--cases", metavar="DIR", help="write the cases run's files into DIR")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--check", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.check:
        self_check()
    if arguments.cases:
        count = write_cases(arguments.cases, arguments.seed)
        print(f"wrote {count} beats to {arguments.cases}")
    if not arguments.check and not arguments.cases:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
