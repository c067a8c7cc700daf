#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Generator of the top-level testbench cases
# ============================================================================

"""Writes tests/cases/NAME/{memory,stream,bench}.txt and runs the reference model.

Usage: make_cases.py [NAME ...]     (all cases when no name is given)
"""

import contextlib
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
MODEL = ROOT / "model" / "kyanite_vaf_model.py"

ADDRESS_MASK = (1 << 40) - 1
BINNING, DEFERRED, CONFIG, CONTROL = range(4)
INVALIDATE, TILE_START = 0, 1
UNORM8, SNORM8, UNORM16, SNORM16, FP16, UNORM1010102, FP32, RESERVED = range(8)
COMPONENT_BYTES = [1, 1, 2, 2, 2, 4, 4, 4]
ALTERNATION_STEPS = 12
SPECIAL_BYTES = [0x00, 0x01, 0x03, 0x7C, 0x7E, 0x7F, 0x80, 0x81, 0xFC, 0xFE, 0xFF]


def attribute_bytes(format_code, count):
    if format_code == UNORM1010102:
        return 4
    return COMPONENT_BYTES[format_code] * (count + 1)


def lines_of(address, size):
    first = address & ADDRESS_MASK
    last = (address + size - 1) & ADDRESS_MASK
    return {first >> 4, last >> 4}


def cache_set(line):
    return (line & 127) ^ ((line >> 7) & 127)


def worst_set_load(layout, vertices):
    """Most distinct lines that one slice maps to one set for (base, stride, offset, size) layouts."""
    load = {}
    for vertex in vertices:
        for base, stride, offset, size in layout:
            for line in lines_of(base + vertex * stride + offset, size):
                load.setdefault((vertex & 7, cache_set(line)), set()).add(line)
    return max(len(lines) for lines in load.values())


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.memory = {}
        self.errors = set()
        self.items = []
        self.notes = []
        self.packets = 0
        self.special_share = 0.0

    # memory image
    def block_data(self):
        data = 0
        for number in range(32):
            if self.random.random() < self.special_share:
                byte = self.random.choice(SPECIAL_BYTES)
            else:
                byte = self.random.randrange(256)
            data |= byte << (8 * number)
        return data

    def touch(self, address, size):
        for line in lines_of(address, size):
            block = line >> 1
            if block not in self.memory:
                self.memory[block] = self.block_data()

    def touch_vertices(self, layout, vertices):
        for vertex in vertices:
            for base, stride, offset, size in layout:
                self.touch(base + vertex * stride + offset, size)

    # stream items
    def comment(self, text):
        self.items.append(f"# {text}")

    def packet(self, kind, count, data):
        self.items.append(f"P {kind} {count} {data:032x}")
        self.packets += 1

    def config(self, table, attribute, base, stride, offset, format_code, count, enable=True, garbage=False):
        data = (base & ADDRESS_MASK) | (stride << 40) | (offset << 52) | (format_code << 64) | (count << 67)
        data |= (int(enable) << 69) | (attribute << 72) | (table << 76)
        count_field = 0
        if garbage:
            data |= self.random.getrandbits(2) << 70
            data |= self.random.getrandbits(51) << 77
            count_field = self.random.randrange(4)
        self.packet(CONFIG, count_field, data)

    def disable(self, table, attribute):
        self.config(table, attribute, self.random.getrandbits(40), self.random.randrange(4096),
                    self.random.randrange(4096), self.random.randrange(8), self.random.randrange(4), enable=False)

    def beat(self, kind, indices):
        data = 0
        for lane in range(4):
            value = indices[lane] if lane < len(indices) else self.random.getrandbits(32)
            data |= (value & 0xFFFFFFFF) << (32 * lane)
        self.packet(kind, len(indices) - 1, data)

    def beats(self, kind, indices, width=4):
        for start in range(0, len(indices), width):
            self.beat(kind, indices[start:start + width])

    def control(self, command, garbage=False):
        data = command
        if garbage:
            data |= self.random.getrandbits(126) << 2
        self.packet(CONTROL, self.random.randrange(4) if garbage else 0, data)

    def tile(self, garbage=False):
        self.control(TILE_START, garbage)

    def invalidate(self, garbage=False):
        self.control(INVALIDATE, garbage)

    def rewrite(self, block, error=False):
        data = self.block_data()
        self.items.append(f"W {block:09x} {data:064x}" + (" E" if error else ""))

    @contextlib.contextmanager
    def own_random(self, seed):
        """A generator of its own for the phases inside, so that the phases after them do not depend on them."""
        kept = self.random
        self.random = random.Random(seed)
        try:
            yield
        finally:
            self.random = kept

    # bench settings
    def phase(self, name):
        self.notes.append(f"phase {name} {self.packets}")
        self.comment(name)

    def note(self, text):
        self.notes.append(text)

    def write(self):
        folder = HERE / self.name
        folder.mkdir(exist_ok=True)
        header = f"# generated by tests/cases/make_cases.py (case {self.name})\n"
        memory = [header]
        for block in sorted(self.memory):
            memory.append(f"{block:09x} {self.memory[block]:064x}" + (" E" if block in self.errors else "") + "\n")
        (folder / "memory.txt").write_text("".join(memory))
        (folder / "stream.txt").write_text(header + "".join(item + "\n" for item in self.items))
        (folder / "bench.txt").write_text(header + "".join(note + "\n" for note in self.notes))
        subprocess.run([sys.executable, str(MODEL), str(folder)], check=True)


def grouped_order(rng, vertices, base=0):
    """Indices in beats of four, each group of eight vertices shuffled and split over both halves."""
    if isinstance(vertices, int):
        vertices = [[base + 8 * group + lane for group in range(vertices // 8)] for lane in range(8)]
    order = []
    for group in range(len(vertices[0])):
        lanes = list(range(8))
        rng.shuffle(lanes)
        low = sorted(lanes, key=lambda lane: lane & 4)
        order.extend(vertices[lane][group] for lane in low)
    return order


def pick_vertices(layout, per_slice, start=0):
    """per_slice vertices of each slice, lowest first, that keep every set at two lines or fewer."""
    chosen = []
    for lane in range(8):
        load = {}
        taken = []
        vertex = start + lane
        while len(taken) < per_slice:
            lines = set()
            for base, stride, offset, size in layout:
                lines |= lines_of(base + vertex * stride + offset, size)
            trial = {}
            for line in lines:
                trial.setdefault(cache_set(line), set()).add(line)
            if all(len(load.get(number, set()) | extra) <= 2 for number, extra in trial.items()):
                for number, extra in trial.items():
                    load.setdefault(number, set()).update(extra)
                taken.append(vertex)
            vertex += 8
        chosen.append(taken)
    return chosen


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload():
    case = Case("workload", 11)
    position = (0x0012_3400_0000, 12, 0, 12)
    varying_base = 0x0045_6700_0000
    varyings = [(varying_base, 32, 0, 16), (varying_base, 32, 16, 8), (varying_base, 32, 24, 4),
                (varying_base, 32, 28, 4)]
    vertices = pick_vertices([position] + varyings, 32)
    case.touch_vertices([position] + varyings, sum(vertices, []))

    # descriptors
    case.config(BINNING, 0, position[0], 12, 0, FP32, 2)
    case.config(DEFERRED, 0, varying_base, 32, 0, FP32, 3)
    case.config(DEFERRED, 1, varying_base, 32, 16, FP16, 3)
    case.config(DEFERRED, 2, varying_base, 32, 24, UNORM8, 3)
    case.config(DEFERRED, 3, varying_base, 32, 28, SNORM16, 1)
    case.tile()

    # warm both passes
    case.phase("warm")
    order = grouped_order(case.random, vertices)
    case.beats(BINNING, order)
    case.beats(DEFERRED, order)

    # binning-only steady state
    case.phase("binning_rate")
    for _ in range(4):
        case.beats(BINNING, grouped_order(case.random, vertices))
    case.note("window binning_rate 256 768")

    # deferred-only steady state
    case.phase("deferred_rate")
    for _ in range(3):
        case.beats(DEFERRED, grouped_order(case.random, vertices))
    case.note("window deferred_rate 512 2560")

    # single beats for the hit latency, one index per slice, crossing positions and last lanes included
    case.phase("hit_latency")
    for number in range(24):
        width = 4 if number % 3 else 1 + number % 4
        lanes = case.random.sample(range(8), width)
        case.beat(BINNING, [case.random.choice(vertices[lane]) for lane in lanes])

    case.phase("deferred_latency")
    for number in range(16):
        lanes = case.random.sample(range(8), 1 + number % 4)
        case.beat(DEFERRED, [case.random.choice(vertices[lane]) for lane in lanes])
    case.phase("end")
    case.write()


def layouts():
    case = Case("layouts", 12)

    # power-of-two stride, both passes
    pow2 = range(64)
    position = (0x0100_0000_0000 & ADDRESS_MASK, 256, 0, 16)
    varying_base = 0x0023_0000_0080
    varyings = [(varying_base, 256, 0, 16), (varying_base, 256, 16, 8), (varying_base, 256, 24, 4)]
    assert worst_set_load([position] + varyings, pow2) <= 2
    case.touch_vertices([position] + varyings, pow2)
    case.config(BINNING, 0, position[0], 256, 0, FP32, 3)
    case.config(DEFERRED, 0, varying_base, 256, 0, FP32, 3)
    case.config(DEFERRED, 1, varying_base, 256, 16, FP16, 3)
    case.config(DEFERRED, 2, varying_base, 256, 24, UNORM8, 3)
    case.tile()
    case.phase("pow2")
    for _ in range(8):
        order = grouped_order(case.random, 64)
        for start in range(0, 64, 4):
            case.beat(BINNING, order[start:start + 4])
            case.beat(DEFERRED, order[start:start + 4])

    # planar FP32x3 at stride 12, half of the attributes cross a line
    case.phase("crossing_config")
    planar = [(0x0031_0000_0000, 12, 0, 12), (0x0031_0000_4100, 12, 0, 12)]
    crossing = pick_vertices(planar, 32)
    case.touch_vertices(planar, sum(crossing, []))
    for attribute in range(3):
        case.disable(DEFERRED, attribute)
    case.config(DEFERRED, 4, planar[0][0], 12, 0, FP32, 2)
    case.config(DEFERRED, 9, planar[1][0], 12, 0, FP32, 2)
    case.tile()
    case.beats(DEFERRED, grouped_order(case.random, crossing))
    case.phase("crossing_rate")
    for _ in range(3):
        case.beats(DEFERRED, grouped_order(case.random, crossing))
    case.note("window crossing_rate 256 1280")

    # addresses whose sum carries from the low bits into bit k, for every k of the address and every slice
    case.phase("carries")
    for round_number, first in enumerate((0, 0xFFFFFFF8)):
        vertices = [first + lane for lane in range(8)]
        for table in (BINNING, DEFERRED):
            for attribute in range(16):
                stride = case.random.choice([4, 12, 20, 36, 100, 4095])
                offset = case.random.randrange(8)
                lane = (attribute + table) % 8
                boundary = 1 << (8 + 16 * round_number + attribute)
                base = (boundary + case.random.randrange(8) - (first + lane) * stride - offset) & ADDRESS_MASK
                case.config(table, attribute, base, stride, offset, FP32, 3)
                case.touch_vertices([(base, stride, offset, 16)], vertices)
        case.tile()
        case.beats(BINNING, vertices)
        case.beats(DEFERRED, vertices)
    case.phase("end")
    case.write()


def random_descriptor(case, combination):
    format_code, count = combination
    stride = case.random.choice([0, 1, 3, 7, 12, 16, 20, 36, 64, 100, 256, 4095, case.random.randrange(4096)])
    base = case.random.choice([case.random.getrandbits(40), ADDRESS_MASK - case.random.randrange(2048),
                               case.random.getrandbits(20)])
    offset = case.random.choice([0, case.random.randrange(16), case.random.randrange(4096), 4095])
    return base, stride, offset, format_code, count


def formats():
    case = Case("formats", 13)
    case.special_share = 0.35
    combinations = [(format_code, count) for format_code in range(8) for count in range(4)]
    orders = {BINNING: combinations[:], DEFERRED: combinations[:]}
    for order in orders.values():
        case.random.shuffle(order)

    # two rounds of sixteen descriptors in each table cover every format and count
    for round_number in range(3):
        for table in (BINNING, DEFERRED):
            for attribute in range(16):
                if round_number == 2:
                    if attribute % 5 == 1:
                        case.disable(table, attribute)
                    continue
                combination = orders[table][16 * round_number + attribute]
                base, stride, offset, format_code, count = random_descriptor(case, combination)
                case.config(table, attribute, base, stride, offset, format_code, count, garbage=True)
        case.tile(garbage=True)
        for number in range(14 if round_number < 2 else 6):
            width = case.random.randrange(1, 5)
            beat = [case.random.choice([case.random.getrandbits(32), case.random.randrange(64),
                                        0xFFFFFFFF - case.random.randrange(8)]) for _ in range(width)]
            case.beat(BINNING if number % 2 else DEFERRED, beat)
            if number % 13 == 5:
                case.control(2 + number % 2, garbage=True)

    # vertices with no enabled attribute deliver nothing
    case.phase("nothing")
    for attribute in range(16):
        case.disable(BINNING, attribute)
        case.disable(DEFERRED, attribute)
    case.beat(BINNING, [1, 2, 3, 4])
    case.beat(DEFERRED, [5, 6])
    case.config(BINNING, 15, 0x0000_0000_1000, 16, 0, UNORM16, 3)
    case.beat(BINNING, [7])
    case.phase("end")

    # memory behind every enabled descriptor
    for indices, table, descriptors in read_tables(case):
        for index in indices:
            for base, stride, offset, format_code, count in descriptors:
                case.touch(base + index * stride + offset, attribute_bytes(format_code, count))
    case.write()


def read_tables(case):
    """(indices, table, enabled descriptors) of every index beat, replayed from the stream items."""
    tables = [[None] * 16, [None] * 16]
    found = []
    for item in case.items:
        fields = item.split()
        if fields[0] != "P":
            continue
        kind, count, data = int(fields[1]), int(fields[2]), int(fields[3], 16)
        if kind == CONFIG:
            descriptor = (data & ADDRESS_MASK, (data >> 40) & 0xFFF, (data >> 52) & 0xFFF, (data >> 64) & 7,
                          (data >> 67) & 3)
            tables[(data >> 76) & 1][(data >> 72) & 15] = descriptor if (data >> 69) & 1 else None
        elif kind in (BINNING, DEFERRED):
            indices = [(data >> (32 * lane)) & 0xFFFFFFFF for lane in range(count + 1)]
            found.append((indices, kind, [entry for entry in tables[kind] if entry]))
    return found


def misses():
    case = Case("misses", 14)

    # stride-12 positions and varyings shared between slices
    shared = range(384)
    positions = (0x0077_0000_0004, 12, 0, 12)
    varyings = [(0x0077_0010_0000, 12, 0, 12), (0x0077_0010_0000, 12, 0, 4)]
    case.touch_vertices([positions] + varyings, shared)
    for block in list(case.memory):
        if case.random.random() < 0.06:
            case.errors.add(block)
    case.config(BINNING, 0, positions[0], 12, 0, FP32, 2)
    case.config(DEFERRED, 0, varyings[0][0], 12, 0, FP32, 2)
    case.config(DEFERRED, 1, varyings[1][0], 12, 0, UNORM8, 3)
    case.tile()
    case.phase("shared")
    sequential = list(shared)
    for start in range(0, len(sequential), 4):
        case.beat(BINNING, sequential[start:start + 4])
        if start % 8 == 0:
            case.beat(DEFERRED, sequential[start:start + 4])

    # planar page-aligned buffers: every attribute of a vertex in one set
    case.phase("planar")
    planar = [(0x0088_0000_0000 + number * 0x4_0000, 16, 0, 16) for number in range(4)]
    vertices = list(range(64))
    case.touch_vertices(planar, vertices)
    for number, (base, stride, offset, size) in enumerate(planar):
        case.config(BINNING, number, base, stride, offset, FP32, 3)
    case.config(DEFERRED, 2, planar[0][0] + 0x1_0000, 16, 0, UNORM16, 3)
    case.touch_vertices([(planar[0][0] + 0x1_0000, 16, 0, 8)], vertices)
    case.tile()
    case.random.shuffle(vertices)
    for start in range(0, 64, 4):
        case.beat(BINNING, vertices[start:start + 4])
    for start in range(0, 64, 4):
        case.beat(DEFERRED, vertices[start:start + 4])
        case.beat(BINNING, vertices[start:start + 4])

    with case.own_random(15):
        pending_invalid_way(case)
        refill_after_invalidate(case)
        replace_after_retry(case)
        reread_after_allocation(case)
    case.phase("end")
    case.write()


def streaming():
    case = Case("streaming", 15)
    vertices = range(1024)
    case.touch_vertices([(0x0066_0000_0000, 32, 0, 16)], vertices)
    case.config(BINNING, 0, 0x0066_0000_0000, 32, 0, FP32, 3)
    case.phase("stream")
    case.beats(BINNING, list(vertices))
    case.note("window stream 128 896")
    case.phase("end")
    case.write()


def config_invalidate():
    case = Case("config_inval", 16)

    # Two lines in each set of the cache, read first in the stream. The end of the stream rewrites them and reads
    # them back behind a cache invalidate, so both ways hold data that the L2 loses at the memory-side reset that
    # follows. The stream then starts over and these lookups must miss.
    regions = [(0x007E_0000_0000 + half * 0x800 + number * 0x4_0000, 32, 0, 16)
               for number in range(2) for half in range(2)]
    vertices = list(range(64))
    way_blocks = sorted({(region[0] + 32 * vertex) >> 5 for region in regions for vertex in vertices})
    with case.own_random(24):
        case.phase("ways_first")
        case.touch_vertices(regions, vertices)
        for attribute, region in enumerate(regions):
            case.config(BINNING, attribute, region[0], 32, 0, FP32, 3)
        case.beats(BINNING, vertices)
        for attribute in range(1, len(regions)):
            case.disable(BINNING, attribute)

    # descriptor changes with misses in flight
    first = (0x0055_0000_0000, 16, 0, 16)
    second = (0x0055_0100_0008, 24, 4, 8)
    case.touch_vertices([first, second, (0x0055_0200_0000, 8, 0, 8)], range(128))
    case.config(BINNING, 0, first[0], 16, 0, FP32, 3)
    case.config(DEFERRED, 3, 0x0055_0200_0000, 8, 0, SNORM16, 3)
    case.tile()
    case.phase("reconfigure")
    for round_number in range(6):
        order = grouped_order(case.random, 32, 32 * (round_number % 4))
        case.beats(BINNING, order[:16])
        case.beats(DEFERRED, order[:8])
        if round_number % 2:
            case.config(BINNING, 0, first[0], 16, 0, FP32, 3)
            case.config(BINNING, 1, second[0], 24, 4, FP16, 3, enable=round_number == 3)
            case.config(DEFERRED, 3, 0x0055_0200_0000, 8, 0, SNORM16, 3)
        else:
            case.config(BINNING, 0, second[0], 24, 4, UNORM16, 3)
            case.config(DEFERRED, 3, 0x0055_0200_0000, 8, 0, SNORM8, 1)
        case.beats(BINNING, order[16:])
        case.beats(DEFERRED, order[8:])

    # invalidate with reads in flight
    case.phase("invalidate")
    case.config(BINNING, 1, second[0], 24, 4, FP16, 3, enable=False)
    for round_number in range(4):
        case.beats(BINNING, grouped_order(case.random, 16, 64))
        case.invalidate(garbage=round_number % 2 == 1)
        case.beats(DEFERRED, grouped_order(case.random, 8, 64))

    # memory rewritten while old reads are in flight, then invalidated
    case.phase("rewrite")
    rewritten = range(200, 216)
    case.config(BINNING, 0, first[0], 16, 0, FP32, 3)
    case.config(DEFERRED, 3, first[0], 16, 4, FP32, 2)
    case.touch_vertices([first], rewritten)
    case.beats(BINNING, list(rewritten))
    case.beats(DEFERRED, list(rewritten)[:8])
    blocks = sorted({(first[0] + 16 * vertex) >> 5 for vertex in rewritten})
    case.note(f"slow {blocks[0]:09x} {blocks[-1]:09x} 160")
    case.phase("rewrite_apply")
    for block in blocks:
        case.rewrite(block, error=block == blocks[3])
    case.invalidate()
    case.control(2)
    case.beats(BINNING, list(rewritten))
    case.beats(DEFERRED, list(rewritten))

    # kept line of one pass overwritten by the other pass between two attributes
    case.phase("interleave")
    kept = 0x0055_0300_0000
    case.touch_vertices([(kept, 64, 0, 24), (0x0055_0400_0000, 48, 0, 16)], range(128))
    case.config(DEFERRED, 3, kept, 64, 0, FP32, 2)
    case.config(DEFERRED, 5, kept, 64, 12, FP32, 2)
    case.config(BINNING, 0, 0x0055_0400_0000, 48, 0, FP32, 3)
    for _ in range(2):
        order = grouped_order(case.random, 128)
        for start in range(0, 128, 4):
            case.beat(DEFERRED, order[start:start + 4])
            case.beat(BINNING, order[(start + 64) % 128:(start + 64) % 128 + 4])

    with case.own_random(25):
        case.phase("ways_rewritten")
        for block in way_blocks:
            case.rewrite(block)
        case.invalidate()
        case.control(2)
        for attribute, region in enumerate(regions):
            case.config(BINNING, attribute, region[0], 32, 0, FP32, 3)
        case.beats(BINNING, vertices)
    case.phase("end")
    case.write()


CAPACITY_STEP_VERTICES = 214


def backpressure():
    case = Case("backpressure", 17)
    varying_base = 0x0033_0000_0000
    position_base = 0x0033_0800_0000
    case.touch_vertices([(varying_base, 32, 0, 32), (position_base, 16, 0, 16)], range(512))
    case.config(BINNING, 0, position_base, 16, 0, FP32, 3)
    case.config(DEFERRED, 0, varying_base, 32, 0, FP32, 3)
    case.config(DEFERRED, 1, varying_base, 32, 16, UNORM8, 3)
    case.config(DEFERRED, 2, varying_base, 32, 20, FP16, 2)
    case.tile()

    # link 0 waits for link 1: each slice holds less than its staging buffer
    case.phase("cross_link")
    order = []
    for number in range(20):
        order += [8 * number, 8 * number + 1]
    case.beats(DEFERRED, order)
    case.note("cross_link 60")

    # every port back-pressured
    case.phase("pressure")
    for _ in range(3):
        order = grouped_order(case.random, 512)
        for start in range(0, 512, 8):
            case.beat(BINNING, order[start:start + 4])
            case.beat(DEFERRED, order[start + 4:start + 8])

    # deferred traffic for every link while two links have no credit
    case.phase("starve")
    order = grouped_order(case.random, 512)
    for start in range(0, 512, 4):
        case.beat(DEFERRED, order[start:start + 4])
        if start % 64 == 0:
            case.beat(BINNING, order[start:start + 4])

    # Beats of four indices of one slice right behind a vertex that starts a walk, so the first fills the vertex
    # queue of that slice and the next arrives at a full queue.
    case.phase("one_slice")
    for slice_number in (2, 6):
        case.beat(DEFERRED, [slice_number + 8 * 40])
        for group in range(3):
            case.beat(DEFERRED, [slice_number + 8 * (41 + 4 * group + lane) for lane in range(4)])

    # Deferred vertices of slice 4 with one attribute and one index a packet while its link has no credit, in two
    # steps of 214 vertices, so that the staging read pointer stops two entries further on at the second step. All
    # of them read one line, so that no miss is in flight when the slice stops taking requests.
    capacity_vertices = [4 + 8 * number for number in range(64, 64 + 2 * CAPACITY_STEP_VERTICES)]
    case.config(DEFERRED, 0, varying_base, 0, 0, FP32, 3)
    case.disable(DEFERRED, 1)
    case.disable(DEFERRED, 2)
    for step in range(2):
        case.phase(f"capacity{step}")
        for vertex in capacity_vertices[step * CAPACITY_STEP_VERTICES:(step + 1) * CAPACITY_STEP_VERTICES]:
            case.beat(DEFERRED, [vertex])
    case.phase("end")
    case.write()


def reset_stream(case, blocks, deferred_link):
    """Configuration, then blocks of a tile start, a single-index deferred beat and mixed traffic."""
    positions = (0x0044_0000_0000, 16, 0, 16)
    varyings = (0x0044_0100_0000, 32, 0, 32)
    case.touch_vertices([positions, varyings], range(256))
    case.config(BINNING, 0, positions[0], 16, 0, FP32, 3)
    case.config(DEFERRED, 0, varyings[0], 32, 0, FP32, 3)
    case.config(DEFERRED, 1, varyings[0], 32, 16, UNORM16, 3)
    for block in range(blocks):
        case.phase(f"block{block}")
        case.tile()
        case.phase(f"target{block}")
        case.beat(DEFERRED, [24 + deferred_link])
        order = grouped_order(case.random, 64, 64 * (block % 2))
        for start in range(0, 64, 8):
            case.beat(DEFERRED, order[start:start + 4])
            case.beat(BINNING, order[start + 4:start + 8])


def link_beats(case):
    """Beats owed to each link by the deferred beats so far, every one of them inside a tile."""
    beats = [0] * 8
    for indices, table, descriptors in read_tables(case):
        if table == DEFERRED:
            for index in indices:
                beats[index & 7] += len(descriptors)
    return beats


def reset_mem():
    case = Case("reset_mem", 18)
    reset_stream(case, 2, 3)

    # Deferred traffic that leaves the staging pointers of every link at its own value of many changing Gray bits
    # before the buffers drain, for memory-side resets at every phase of clk_shd. Each link cycles through five
    # vertices, so the lookups hit and an entry never holds the data of the entry 128 places before it.
    case.phase("pointers")
    varyings = (0x0044_0100_0000, 32, 0, 32)
    targets = [84, 42, 170, 50, 212, 106, 22, 234]
    beats = link_beats(case)
    queues = []
    for link in range(8):
        assert (targets[link] - beats[link]) % 2 == 0 and targets[link] > beats[link]
        queues.append([link + 8 * (number % 5) for number in range((targets[link] - beats[link]) // 2)])
    case.touch_vertices([varyings], sum(queues, []))
    # beats of at most two indices of one link, starting at each link in turn
    start = 0
    while any(queues):
        beat = []
        for link in range(start, start + 8):
            queue = queues[link % 8]
            while queue and len(beat) < 4 and sum(index & 7 == link % 8 for index in beat) < 2:
                beat.append(queue.pop(0))
        case.beat(DEFERRED, beat)
        start += 1
    assert link_beats(case) == targets
    case.note("pointers " + " ".join(str(target) for target in targets))
    case.phase("drained")
    case.phase("end")
    case.write()


def reset_shd():
    case = Case("reset_shd", 19)
    reset_stream(case, 18, 5)
    case.phase("end")
    case.write()


def reset_both():
    case = Case("reset_both", 20)
    reset_stream(case, 3, 6)

    # a tile with two vertices for every link, so that every slice shows that its epoch follows the top's
    case.phase("all_links")
    case.tile()
    case.beats(DEFERRED, grouped_order(case.random, 16, 128))
    case.phase("end")
    case.write()


def reset_epoch():
    case = Case("reset_epoch", 21)
    positions = (0x0099_0000_0000, 16, 0, 16)
    varyings = (0x0099_0100_0000, 32, 0, 32)
    case.touch_vertices([positions, varyings], range(128))
    case.config(BINNING, 0, positions[0], 16, 0, FP32, 3)
    case.config(DEFERRED, 0, varyings[0], 32, 0, FP32, 3)
    case.config(DEFERRED, 1, varyings[0], 32, 16, FP32, 3)
    case.config(DEFERRED, 2, varyings[0], 32, 4, FP16, 1)
    case.config(DEFERRED, 3, varyings[0], 32, 20, UNORM8, 3)
    case.tile()

    # Slice s takes 2s binning lookups first, so the four held deferred lookups of the slices together sit in
    # every replay queue entry when the epoch changes.
    case.phase("queue_offsets")
    offsets = [lane + 8 * number for number in range(14) for lane in range(8) if number < 2 * lane]
    case.beats(BINNING, offsets)
    case.phase("held")
    case.beats(DEFERRED, list(range(8)))
    case.note(f"slow {varyings[0] >> 5:09x} {(varyings[0] + 7 * 32) >> 5:09x} 300")
    case.beats(BINNING, grouped_order(case.random, 128))
    case.phase("resume")
    case.tile()
    case.beats(DEFERRED, [10, 3, 4, 18] + grouped_order(case.random, 64) + [2])
    case.beats(BINNING, grouped_order(case.random, 64))

    # Four times the staging buffer of slice 2 in deferred results while its link holds one credit at a time, so
    # the buffer stays full and every read frees one entry at a time.
    case.phase("full_buffer")
    full = [2 + 8 * number for number in range(128)]
    case.touch_vertices([varyings], full)
    case.beats(DEFERRED, full)
    case.phase("end")
    case.write()


def reset_ratio():
    case = Case("reset_ratio", 27)
    positions = (0x0045_0000_0000, 16, 0, 16)
    varyings = (0x0045_0100_0000, 32, 0, 32)
    case.touch_vertices([positions, varyings], range(256))
    case.config(BINNING, 0, positions[0], 16, 0, FP32, 3)
    case.config(DEFERRED, 0, varyings[0], 32, 0, FP32, 3)
    case.config(DEFERRED, 1, varyings[0], 32, 16, UNORM16, 3)

    # blocks of 32 deferred beats for every link behind a tile start
    for block in range(4):
        case.phase(f"block{block}")
        case.tile()
        order = grouped_order(case.random, 128, 128 * (block % 2))
        for start in range(0, 128, 8):
            case.beat(DEFERRED, order[start:start + 4])
            case.beat(DEFERRED, order[start + 4:start + 8])
            case.beat(BINNING, order[start:start + 4])
    case.phase("end")
    case.write()


def reset_order():
    case = Case("reset_order", 28)
    positions = (0x0047_0000_0000, 16, 0, 16)
    varyings = (0x0047_0100_0000, 32, 0, 32)
    case.touch_vertices([positions, varyings], range(256))
    case.config(BINNING, 0, positions[0], 16, 0, FP32, 3)
    case.config(DEFERRED, 0, varyings[0], 32, 0, FP32, 3)
    case.config(DEFERRED, 1, varyings[0], 32, 16, UNORM16, 3)
    case.tile()

    # two vertices for every link, which must all arrive after each pair of resets
    case.phase("owed")
    case.beats(DEFERRED, grouped_order(case.random, 16))

    # deferred traffic that the next pair of resets interrupts
    case.phase("traffic")
    order = grouped_order(case.random, 256)
    for start in range(0, 256, 8):
        case.beat(DEFERRED, order[start:start + 4])
        case.beat(BINNING, order[start + 4:start + 8])
    case.phase("end")
    case.write()


def fourth_register(case):
    """A slow line missed into the last miss register of each slice behind three fast misses, then looked up again
    once the other three registers are free. The second lookup must wait for the first miss, so the line in the
    other way of its set stays and is read once. The deferred pass carries the misses, so that the binning merger
    does not hold the second lookup back."""
    base = 0x006A_0000_0000
    kept = (base, 256, 0, 16)
    slow = (base + 0x4_0000, 256, 0, 16)
    fast = [(base, 256, 0x20 * number, 16) for number in range(1, 4)]
    vertices = list(range(8))
    case.touch_vertices([kept, slow] + fast, vertices)
    for vertex in vertices:
        case.note(f"reads {(kept[0] + 256 * vertex) >> 5:09x} 1")
        case.note(f"reads {(slow[0] + 256 * vertex) >> 5:09x} 1")
        case.note(f"delay {(slow[0] + 256 * vertex) >> 5:09x} 200")
        for region in fast:
            case.note(f"delay {(region[0] + 256 * vertex + region[2]) >> 5:09x} 10")

    case.phase("fourth_warm")
    case.invalidate()
    case.config(BINNING, 0, kept[0], 256, 0, FP32, 3)
    for attribute in range(1, 4):
        case.disable(BINNING, attribute)
    case.beats(BINNING, vertices)
    for attribute, (address, stride, offset, size) in enumerate(fast + [slow]):
        case.config(DEFERRED, attribute, address, stride, offset, FP32, 3)
    case.tile()
    case.phase("fourth_first")
    case.beats(DEFERRED, vertices)
    case.phase("fourth_again")
    case.beats(DEFERRED, vertices)
    case.config(DEFERRED, 0, kept[0], 256, 0, FP32, 3)
    for attribute in range(1, 4):
        case.disable(DEFERRED, attribute)
    case.phase("fourth_check")
    case.beats(DEFERRED, vertices)


def pending_pair(case):
    """Two lines of one set whose ways both hold older lines, missed behind a slow miss of another set with a miss
    of a third set between them, so that the second finds the way of the first pending in the set state, neither
    in the last allocation nor under the lock of the waiting request. Each takes its own way and both are read
    once. The vertex of each slice is chosen so that the lines of the set fall in set 5."""
    base = 0x006D_0000_0000
    ahead = (base, 16, 0x60, 16)
    first = (base, 16, 0, 16)
    between = (base, 16, 0x20, 16)
    second = (base + 0x4_0000, 16, 0, 16)
    older = [(base + 0x8_0000, 16, 0, 16), (base + 0xC_0000, 16, 0, 16)]
    vertices = [128 * (lane ^ 5) + lane for lane in range(8)]
    assert all(cache_set((base + 16 * vertex) >> 4) == 5 for vertex in vertices)
    case.touch_vertices([ahead, first, between, second] + older, vertices)
    for vertex in vertices:
        case.note(f"delay {(ahead[0] + 16 * vertex + 0x60) >> 5:09x} 60")
        case.note(f"reads {(first[0] + 16 * vertex) >> 5:09x} 1")
        case.note(f"reads {(second[0] + 16 * vertex) >> 5:09x} 1")
        case.note(f"delay {(first[0] + 16 * vertex) >> 5:09x} 10")
        case.note(f"delay {(second[0] + 16 * vertex) >> 5:09x} 40")

    case.phase("pair_first")
    case.invalidate()
    for region in older:
        case.config(BINNING, 0, region[0], 16, 0, FP32, 3)
        case.beats(BINNING, vertices)
    for attribute, (address, stride, offset, size) in enumerate([ahead, first, between, second]):
        case.config(DEFERRED, attribute, address, stride, offset, FP32, 3)
    case.beats(DEFERRED, vertices)
    case.config(DEFERRED, 0, first[0], 16, 0, FP32, 3)
    for attribute in range(1, 4):
        case.disable(DEFERRED, attribute)
    case.config(BINNING, 0, second[0], 16, 0, FP32, 3)
    case.phase("pair_check")
    case.beats(DEFERRED, vertices)
    case.beats(BINNING, vertices)


def pending_invalid_way(case):
    """The pair above in a set that holds a single older line, so the first line takes the invalid way. The second
    must find that way pending and replace the older line, because a second fill into the same way would carry the
    tag of the first line into the other half of the row, over the older line's data. Both lines are read back
    and each is read from the L2 once. The request between the two reads the slow line again, so it waits on
    that miss register and leaves one free for the second while the older line may still be owed. The lines fall
    in set 5 of each slice."""
    base = 0x0091_0000_0000
    ahead = (base, 16, 0x60, 16)
    first = (base, 16, 0, 16)
    between = ahead
    second = (base + 0x4_0000, 16, 0, 16)
    older = (base + 0x8_0000, 16, 0, 16)
    vertices = [128 * (lane ^ 5) + lane for lane in range(8)]
    assert all(cache_set((base + 16 * vertex) >> 4) == 5 for vertex in vertices)
    case.touch_vertices([ahead, first, between, second, older], vertices)
    for vertex in vertices:
        case.note(f"delay {(ahead[0] + 16 * vertex + 0x60) >> 5:09x} 60")
        case.note(f"reads {(first[0] + 16 * vertex) >> 5:09x} 1")
        case.note(f"reads {(second[0] + 16 * vertex) >> 5:09x} 1")
        case.note(f"delay {(first[0] + 16 * vertex) >> 5:09x} 10")
        case.note(f"delay {(second[0] + 16 * vertex) >> 5:09x} 40")
        case.note(f"delay {(older[0] + 16 * vertex) >> 5:09x} 10")

    case.phase("invalid_way_first")
    case.invalidate()
    case.config(BINNING, 0, older[0], 16, 0, FP32, 3)
    for attribute in range(1, 4):
        case.disable(BINNING, attribute)
    case.beats(BINNING, vertices)
    for attribute, (address, stride, offset, size) in enumerate([ahead, first, between, second]):
        case.config(DEFERRED, attribute, address, stride, offset, FP32, 3)
    case.beats(DEFERRED, vertices)
    case.config(DEFERRED, 0, first[0], 16, 0, FP32, 3)
    for attribute in range(1, 4):
        case.disable(DEFERRED, attribute)
    case.config(BINNING, 0, second[0], 16, 0, FP32, 3)
    case.phase("invalid_way_check")
    case.beats(DEFERRED, vertices)
    case.beats(BINNING, vertices)


def refill_after_invalidate(case):
    """Three lines of one set read in turn behind a cache invalidate, then the second again. The first two take
    both ways, once their fills have cleared the pending state, and the third replaces the first, the line used
    longest ago, so the second is read from the L2 once. The first two fills are slow, so the third arrives while
    both ways are pending and waits for its turn in order. The lines fall in set 36 of each slice."""
    base = 0x0092_0000_0000
    regions = [base, base + 0x4_0000, base + 0x8_0000]
    delays = [40, 60, 10]
    vertices = [128 * (lane ^ 36) + lane for lane in range(8)]
    assert all(cache_set((base + 16 * vertex) >> 4) == 36 for vertex in vertices)
    case.touch_vertices([(region, 16, 0, 16) for region in regions], vertices)
    for vertex in vertices:
        for region, delay in zip(regions, delays):
            case.note(f"delay {(region + 16 * vertex) >> 5:09x} {delay}")
        case.note(f"reads {(regions[1] + 16 * vertex) >> 5:09x} 1")

    case.phase("refill_lines")
    case.invalidate()
    for attribute in range(1, 4):
        case.disable(BINNING, attribute)
    for region in regions + [regions[1]]:
        case.config(BINNING, 0, region, 16, 0, FP32, 3)
        case.beats(BINNING, vertices)


RETRY_SLOW_SETS = range(124, 128)
RETRY_ROUND = 8
RETRY_STRIDE = 32


def retry_vertex(base, lane, set_number):
    """The first vertex of a slice lane whose line, at a stride of one L2 block, falls in the set."""
    vertex = lane
    while cache_set((base + RETRY_STRIDE * vertex) >> 4) != set_number:
        vertex += 8
    return vertex


def replace_after_retry(case):
    """In every set of each slice but the four that carry slow lines, two lines loaded in turn, the second used
    last, so the first is the way to replace. Then, round by round, four slow misses in the other four sets take
    every miss register of each slice, and third lines of eight sets miss behind them and find no free register.
    Such a lookup must leave the replacement state as it was, so each third line takes its first line's way once
    a register is free, and the second lines still hit afterwards and are each read once. Each vertex has L2
    blocks of its own, so no two slices share a read. The deferred pass carries the misses, so that the binning
    merger does not hold the third lines back."""
    base = 0x0094_0000_0000
    first = base
    second = base + 0x4_0000
    third = base + 0x8_0000
    sets = [number for number in range(128) if number not in RETRY_SLOW_SETS]
    rounds = [sets[start:start + RETRY_ROUND] for start in range(0, len(sets), RETRY_ROUND)]
    slow = [base + 0xC_0000 + 0x4_0000 * number for number in range(len(rounds))]
    tested = {(number, lane): retry_vertex(base, lane, number) for number in sets for lane in range(8)}
    slow_vertices = [retry_vertex(base, lane, number) for number in RETRY_SLOW_SETS for lane in range(8)]
    for region in (first, second, third):
        assert all(cache_set((region + RETRY_STRIDE * vertex) >> 4) == number
                   for (number, lane), vertex in tested.items())
    assert all(cache_set((region + RETRY_STRIDE * vertex) >> 4) in RETRY_SLOW_SETS
               for region in slow for vertex in slow_vertices)
    vertices = list(tested.values())
    case.touch_vertices([(region, RETRY_STRIDE, 0, 16) for region in (first, second, third)], vertices)
    case.touch_vertices([(region, RETRY_STRIDE, 0, 16) for region in slow], slow_vertices)
    for vertex in vertices:
        case.note(f"reads {(second + RETRY_STRIDE * vertex) >> 5:09x} 1")
        for region in (first, second, third):
            case.note(f"delay {(region + RETRY_STRIDE * vertex) >> 5:09x} 10")
    for vertex in slow_vertices:
        for region in slow:
            case.note(f"delay {(region + RETRY_STRIDE * vertex) >> 5:09x} 200")

    case.phase("retry_warm")
    case.invalidate()
    for attribute in range(1, 4):
        case.disable(BINNING, attribute)
    for region in (first, second):
        case.config(BINNING, 0, region, RETRY_STRIDE, 0, FP32, 3)
        case.beats(BINNING, vertices)
    for attribute in range(1, 16):
        case.disable(DEFERRED, attribute)
    case.tile()
    case.phase("retry_full")
    for number, round_sets in enumerate(rounds):
        case.config(DEFERRED, 0, slow[number], RETRY_STRIDE, 0, FP32, 3)
        case.beats(DEFERRED, slow_vertices)
        case.config(DEFERRED, 0, third, RETRY_STRIDE, 0, FP32, 3)
        case.beats(DEFERRED, [tested[(set_number, lane)] for set_number in round_sets for lane in range(8)])
    case.config(BINNING, 0, second, RETRY_STRIDE, 0, FP32, 3)
    case.phase("retry_check")
    case.beats(BINNING, vertices)

REREAD_SETS = (11, 43, 75, 107)


def reread_after_allocation(case):
    """Two lines in both ways of one set, the first in way 0, then a vertex whose deferred attributes are a slow
    miss in another set, the two lines and a new line of the set, with the first line rewritten in the L2 ahead of
    it. The two lines hit out of order behind the slow miss and so move the replacement state back to way 0, where
    the new line is allocated with a slower fill. Once the slow miss is filled, the first line is looked up in
    order and must miss, since its way has been given to the new line, and return the rewritten data from the
    L2. The lines fall in sets 11, 43, 75 and 107 of each slice, one set at a time."""
    base = 0x0095_0000_0000
    first = (base, 16, 0, 16)
    second = (base + 0x4_0000, 16, 0, 16)
    newer = (base + 0x8_0000, 16, 0, 16)
    ahead = (base + 0xC_0000, 16, 0x60, 16)
    # One invalidate ahead of all four sets, because the L2 takes a rewrite that a later invalidate follows only
    # after that invalidate.
    case.invalidate()
    for attribute in range(1, 4):
        case.disable(BINNING, attribute)
    for set_number in REREAD_SETS:
        vertices = [128 * (lane ^ set_number) + lane for lane in range(8)]
        assert all(cache_set((base + 16 * vertex) >> 4) == set_number for vertex in vertices)
        assert all(cache_set((ahead[0] + 16 * vertex + ahead[2]) >> 4) != set_number for vertex in vertices)
        case.touch_vertices([first, second, newer, ahead], vertices)
        for vertex in vertices:
            for region, delay in ((first, 10), (second, 10), (newer, 200), (ahead, 60)):
                case.note(f"delay {(region[0] + 16 * vertex + region[2]) >> 5:09x} {delay}")

        case.phase(f"reread_set{set_number}")
        for region in (first, second):
            case.config(BINNING, 0, region[0], 16, 0, FP32, 3)
            case.beats(BINNING, vertices)
        for vertex in vertices:
            case.rewrite((first[0] + 16 * vertex) >> 5)
        for attribute, (address, stride, offset, size) in enumerate([ahead, first, second, newer]):
            case.config(DEFERRED, attribute, address, stride, offset, FP32, 3)
        case.beats(DEFERRED, vertices)
    for attribute in range(1, 4):
        case.disable(DEFERRED, attribute)


FORWARD_DELAYS = range(27, 39)


def forwarded_row(case):
    """Two lines in both ways of one set in each slice, then a miss in the set next to it, whose index differs in
    bit 0, and a miss in the first set a fixed time later, while the L2 returns the first miss at times that step
    over the arrival of the second. The second miss must keep the tag of the live line in the other way, so that
    line still hits and is read once."""
    base = 0x006B_0000_0000
    older = (base, 256, 0, 16)
    live = (base + 0x4_0000, 256, 0, 16)
    vertices = list(range(8))
    case.touch_vertices([older, live], vertices)
    for vertex in vertices:
        case.note(f"reads {(live[0] + 256 * vertex) >> 5:09x} 1")

    case.phase("forward_warm")
    case.invalidate()
    case.config(BINNING, 0, older[0], 256, 0, FP32, 3)
    case.beats(BINNING, vertices)
    case.config(BINNING, 0, live[0], 256, 0, FP32, 3)
    case.beats(BINNING, vertices)
    for step, delay in enumerate(FORWARD_DELAYS):
        adjacent = (base + 0xC_0000 + step * 0x10_0000, 256, 0x10, 16)
        newer = (base + 0x8_0000 + step * 0x10_0000, 256, 0, 16)
        case.touch_vertices([adjacent, newer], vertices)
        for vertex in vertices:
            case.note(f"delay {(adjacent[0] + 256 * vertex + 0x10) >> 5:09x} {delay}")
        case.config(BINNING, 0, adjacent[0], 256, 0x10, FP32, 3)
        case.phase(f"forward_miss{step}")
        case.beats(BINNING, vertices)
        case.config(BINNING, 0, newer[0], 256, 0, FP32, 3)
        case.phase(f"forward_new{step}")
        case.beats(BINNING, vertices)
        case.config(BINNING, 0, live[0], 256, 0, FP32, 3)
        case.phase(f"forward_check{step}")
        case.beats(BINNING, vertices)


LOCKED_DELAYS = range(34, 46)


def locked_merge(case):
    """A deferred attribute that crosses from a line that misses into one that a later attribute has missed into
    the last miss register, then a new line of that set a fixed time later, while the L2 returns the shared line
    at times that step over the arrival of the new line. The crossing request waits on that register in order and
    locks its way, so the new line takes the other way and the shared line is read once."""
    vertices = list(range(8))
    for step, delay in enumerate(LOCKED_DELAYS):
        base = 0x006C_0000_0000 + step * 0x10_0000
        crossing = (base, 256, 0x58, 16)
        shared = (base, 256, 0x60, 16)
        others = [(base, 256, 0x80, 16), (base, 256, 0xA0, 16), (base, 256, 0xC0, 16)]
        newer = (base + 0x4_0000, 256, 0x60, 16)
        case.touch_vertices([crossing, shared, newer] + others, vertices)
        for vertex in vertices:
            case.note(f"reads {(base + 256 * vertex + 0x60) >> 5:09x} 1")
            case.note(f"delay {(base + 256 * vertex + 0x60) >> 5:09x} {delay}")
            for address, stride, offset, size in [crossing] + others:
                case.note(f"delay {(address + 256 * vertex + offset) >> 5:09x} 10")
        case.phase(f"locked_setup{step}")
        case.invalidate()
        for attribute, (address, stride, offset, size) in enumerate([crossing] + others + [shared]):
            case.config(DEFERRED, attribute, address, stride, offset, FP32, 3)
        case.phase(f"locked_first{step}")
        case.beats(DEFERRED, vertices)
        case.config(DEFERRED, 0, newer[0], 256, newer[2], FP32, 3)
        for attribute in range(1, 5):
            case.disable(DEFERRED, attribute)
        case.phase(f"locked_new{step}")
        case.beats(DEFERRED, vertices)


def protocol():
    case = Case("protocol", 22)
    base = 0x0071_0000_0000
    halves = [(base, 16, 0, 16), (base, 16, 16, 16)]
    case.config(BINNING, 0, base, 16, 0, FP32, 3)
    case.config(BINNING, 1, base, 16, 16, FP32, 3)

    # both halves of one block missed by one slice, then by a second slice, while the L2 returns the first read
    # one to nine cycles after its address
    case.phase("merge")
    for delay in range(1, 10):
        vertex = 8 * delay
        case.touch_vertices(halves, [vertex])
        case.note(f"delay {(base + 16 * vertex) >> 5:09x} {delay}")
        case.beat(BINNING, [vertex])
    for delay in range(1, 10):
        vertex = 8 * (delay + 16)
        case.touch_vertices(halves, [vertex, vertex + 1])
        case.note(f"delay {(base + 16 * vertex) >> 5:09x} {delay}")
        case.beat(BINNING, [vertex, vertex + 1])

    # The three phases below draw from a generator of their own, so the later phases do not depend on them.
    with case.own_random(23):
        # Two lines of one set in every slice, then two more lines of that set missed with a lookup of one of the
        # first two between them. The second miss returns first, so the miss register of the first writes its
        # tag row last and must carry the tag that the other one wrote, or the lookup between them finds its old
        # line valid.
        case.phase("snoop")
        regions = [0x0075_0000_0000 + number * 0x4_0000 for number in range(4)]
        vertices = [800 + lane for lane in range(8)]
        case.touch_vertices([(region, 16, 0, 16) for region in regions], vertices)
        for vertex in vertices:
            case.note(f"delay {(regions[2] + 16 * vertex) >> 5:09x} 60")
            case.note(f"delay {(regions[3] + 16 * vertex) >> 5:09x} 4")
        for order in ((0, 1), (2, 1, 3), (1, 0)):
            for attribute in range(3):
                if attribute < len(order):
                    case.config(BINNING, attribute, regions[order[attribute]], 16, 0, FP32, 3)
                else:
                    case.disable(BINNING, attribute)
            case.beats(BINNING, vertices)

        # A line missed by two vertices of one slice, with a line of another set between them, while the other
        # way of its set holds a live line. The second lookup must wait for the first miss and leave that line in
        # place, so reading it again is a hit.
        case.phase("pending")
        kept = 0x0076_0000_0640
        case.touch(kept, 16)
        case.touch(kept + 0x4_0000, 16)
        case.touch(kept + 0x100, 16)
        case.config(BINNING, 0, kept, 0, 0, FP32, 3)
        case.disable(BINNING, 1)
        case.beats(BINNING, list(range(8)))
        case.config(BINNING, 0, kept + 0x4_0000, 0, 0, FP32, 3)
        case.config(BINNING, 1, kept + 0x100, 0, 0, FP32, 3)
        for lane in range(8):
            case.beat(BINNING, [lane, lane + 8])
        case.config(BINNING, 0, kept, 0, 0, FP32, 3)
        case.disable(BINNING, 1)
        case.phase("pending_hits")
        for lane in range(8):
            case.beat(BINNING, [lane])

        # A binning attribute that crosses from a line that misses into one that hits, then a lookup that hits
        # the other way of the missing line's set and a new line of that set, a fixed time later, while the L2
        # returns the missing line at times that step over the arrival of the new line. The missing line stays
        # locked until its request has replayed, so the new line never evicts it and its block is read once.
        crossing = 0x0078_0000_0000
        steps = 12
        groups = [[8 * (100 + 16 * step) + lane for lane in range(4 * half, 4 * half + 4)]
                  for step in range(steps) for half in range(2)]
        every = sum(groups, [])
        case.phase("unlock_warm")
        case.touch_vertices([(crossing + number * 0x4_0000, 64, 0, 64) for number in range(3)], every)
        for number, group in enumerate(groups):
            for vertex in group:
                case.note(f"delay {(crossing + 64 * vertex) >> 5:09x} {40 + number // 2}")
                case.note(f"reads {(crossing + 64 * vertex) >> 5:09x} 1")
        case.config(BINNING, 0, crossing, 64, 32, FP32, 3)
        case.config(BINNING, 1, crossing + 0x4_0000, 64, 16, FP32, 3)
        case.beats(BINNING, every)
        for number, group in enumerate(groups):
            case.config(BINNING, 0, crossing, 64, 24, FP32, 3)
            case.disable(BINNING, 1)
            case.phase(f"unlock_first{number}")
            case.beat(BINNING, group)
            case.config(BINNING, 0, crossing + 0x4_0000, 64, 16, FP32, 3)
            case.config(BINNING, 1, crossing + 0x8_0000, 64, 16, FP32, 3)
            case.phase(f"unlock_new{number}")
            case.beat(BINNING, group)

    # Lines that differ only in address bit 35, one packet at a time in each pass, so the second line is looked
    # up against the kept line of the first and must miss it.
    case.phase("alias")
    alias = 0x087B_0000_0000
    vertices = list(range(8))
    for table in (BINNING, DEFERRED):
        if table == BINNING:
            case.disable(BINNING, 1)
        for address in (alias, alias ^ (1 << 35)):
            case.touch_vertices([(address, 16, 0, 16)], vertices)
            case.config(table, 0, address, 16, 0, FP32, 3)
            if table == DEFERRED:
                case.tile()
            case.beats(table, vertices)

    with case.own_random(26):
        fourth_register(case)
        pending_pair(case)
        forwarded_row(case)
        locked_merge(case)

    case.phase("restore")
    case.config(BINNING, 0, base, 16, 0, FP32, 3)
    case.config(BINNING, 1, base, 16, 16, FP32, 3)

    # a missing index right before a cache invalidate, then the same line rewritten
    case.phase("invalidate")
    case.config(BINNING, 1, base, 16, 16, FP32, 3, enable=False)
    case.config(DEFERRED, 0, base, 16, 4, FP16, 3)
    case.tile()
    for number in range(6):
        vertex = 400 + 8 * number
        case.touch_vertices(halves, [vertex])
        case.beat(BINNING if number % 2 else DEFERRED, [vertex])
        case.rewrite((base + 16 * vertex) >> 5)
        case.invalidate()
        case.control(2)
        case.beat(BINNING, [vertex])
        case.beat(DEFERRED, [vertex])

    # Four regions whose lines share their sets, read back in turns of random vertices, so the sets differ in
    # what they hold. Every refill then rewrites a tag row whose other way holds a live line of another region.
    case.phase("regions")
    regions = [0x0072_0000_0000 + number * 0x4_0000 for number in range(4)]
    vertices = list(range(128))
    case.touch_vertices([(region, 16, 0, 16) for region in regions], vertices)
    for turn in range(16):
        case.config(BINNING, 0, regions[turn % 4 if turn < 4 else case.random.randrange(4)], 16, 0, FP32, 3)
        case.beats(BINNING, case.random.sample(vertices, 48))

    # Attributes that cross from a line that misses into one that a shorter attribute has just read
    case.phase("first_miss")
    block = (0x0074_0000_0000, 64, 0, 64)
    vertices = list(range(64))
    case.touch_vertices([block], vertices)
    for table in (BINNING, DEFERRED):
        for attribute in range(1, 16):
            case.disable(table, attribute)
    case.config(BINNING, 0, block[0], 64, 16, FP32, 0)
    case.config(DEFERRED, 0, block[0] + 32, 64, 16, UNORM8, 3)
    case.tile()
    case.beats(BINNING, vertices)
    case.beats(DEFERRED, vertices)
    case.config(BINNING, 0, block[0], 64, 8, FP32, 3)
    case.config(DEFERRED, 0, block[0] + 32, 64, 12, FP16, 3)
    case.beats(BINNING, vertices)
    case.beats(DEFERRED, vertices)

    # Four lines of one set and four of the set next to it in each vertex, so that over the vertices every set of
    # the cache sees four lines in some slice. The lookups alternate between the two sets, so a line that
    # finds both ways of its set taken by pending misses comes two cycles after the last of them and must wait.
    # Every vertex is read twice, then every block is rewritten and read once more behind a cache invalidate,
    # newest line of each set first, so that the first lookup in each set would find the line it held before the
    # invalidate.
    case.phase("set_conflict")
    conflict = 0x0079_0000_0000
    regions = [(conflict + half * 0x800 + number * 0x4_0000, 32, 0, 16) for number in range(4) for half in range(2)]
    vertices = list(range(64))
    case.touch_vertices(regions, vertices)
    blocks = sorted({(region[0] + 32 * vertex) >> 5 for region in regions for vertex in vertices})
    for attribute, region in enumerate(regions):
        case.config(BINNING, attribute, region[0], 32, 0, FP32, 3)
    case.beats(BINNING, vertices)
    case.beats(BINNING, vertices)
    for block in blocks:
        case.rewrite(block)
    case.invalidate()
    case.control(2)
    for attribute, region in enumerate(reversed(regions)):
        case.config(BINNING, attribute, region[0], 32, 0, FP32, 3)
    case.beats(BINNING, vertices)
    for attribute in range(1, 8):
        case.disable(BINNING, attribute)

    # An attribute that crosses from the kept line into the next, slow in the L2, then one whose line differs from
    # that next line only in address bit 29 and returns first. The second replays right behind the first and must
    # not take the crossing attribute's line as its own.
    case.phase("alias_next")
    upper = 0x007D_2000_0000
    lower = upper - (1 << 29)
    vertices = list(range(16))
    layout = [(upper, 64, 0, 16), (upper, 64, 8, 16), (lower, 64, 16, 16)]
    case.touch_vertices(layout, vertices)
    for vertex in vertices:
        case.note(f"delay {(upper + 64 * vertex + 16) >> 5:09x} 60")
        case.note(f"delay {(lower + 64 * vertex + 16) >> 5:09x} 8")
    for attribute, (address, stride, offset, size) in enumerate(layout):
        case.config(BINNING, attribute, address, stride, offset, FP32, 3)
    case.beats(BINNING, vertices)
    for attribute in range(1, 3):
        case.disable(BINNING, attribute)

    # Deferred vertices of four lines in four sets, each index sent twice in a row, so that every miss register
    # of a slice holds a line that the repeated index looks up again while its fill is owed.
    case.phase("pending_twice")
    twice = [(0x007C_0000_0000 + number * 0x1_0020, 32, 0, 16) for number in range(4)]
    vertices = list(range(128))
    case.touch_vertices(twice, vertices)
    for attribute, region in enumerate(twice):
        case.config(DEFERRED, attribute, region[0], 32, 0, FP32, 3)
    case.tile()
    for start in range(0, len(vertices), 8):
        group = vertices[start:start + 8]
        case.beats(DEFERRED, group + group)
    for attribute in range(1, 4):
        case.disable(DEFERRED, attribute)

    # A deferred vertex of sixteen attributes in slice 7 amid binning indices that all go to slice 7, all hits.
    # The arbiter alternates when both passes wait, so the vertex may not wait for the binning indices.
    lines = (0x0073_0000_0000, 16, 0, 16)
    flood = [7 + 8 * number for number in range(16)]
    case.touch_vertices([lines, (lines[0] + 0x1000, 16, 0, 16)], flood)
    case.config(BINNING, 0, lines[0], 16, 0, FP32, 3)
    for attribute in range(16):
        case.config(DEFERRED, attribute, lines[0] + 0x1000, 16, 0, attribute % 8, attribute % 4)
    case.tile()
    case.beats(BINNING, flood)
    case.beat(DEFERRED, [7, 15])
    case.phase("contention")
    for number in range(8):
        case.beat(BINNING, flood[4 * (number % 4):4 * (number % 4) + 4])
    case.beat(DEFERRED, [15])
    for number in range(64):
        case.beat(BINNING, flood[4 * (number % 4):4 * (number % 4) + 4])

    # A deferred vertex of one attribute in slices 6 and 7, sent right behind three binning lookups to slice 7 that
    # find their result places free. The deferred lookup meets the third binning lookup after a binning grant, so
    # the alternation grants it at once, level with slice 6.
    case.phase("alternation")
    case.touch_vertices([(lines[0] + 0x1000, 16, 0, 16)], [6])
    for attribute in range(1, 16):
        case.disable(DEFERRED, attribute)
    case.beat(DEFERRED, [7, 6])
    for step in range(ALTERNATION_STEPS):
        case.phase(f"alternation{step}")
        case.beat(BINNING, flood[:3])
        case.beat(DEFERRED, [7, 6])
    case.phase("end")
    case.write()


CASES = {
    "workload": workload,
    "layouts": layouts,
    "formats": formats,
    "misses": misses,
    "streaming": streaming,
    "config_inval": config_invalidate,
    "backpressure": backpressure,
    "reset_mem": reset_mem,
    "reset_shd": reset_shd,
    "reset_both": reset_both,
    "reset_epoch": reset_epoch,
    "reset_ratio": reset_ratio,
    "reset_order": reset_order,
    "protocol": protocol,
}


def main(names):
    for name in names or CASES:
        CASES[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
