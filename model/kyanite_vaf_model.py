#!/usr/bin/env python3
# ============================================================================
# kyanite_vaf_model.py    Reference model of the Kyanite-VAF output streams
# ============================================================================

"""Expected position and varying-link streams of Kyanite-VAF.

Usage: kyanite_vaf_model.py CASE_FOLDER [CASE_FOLDER ...]
       kyanite_vaf_model.py --self-test
"""

import sys
from fractions import Fraction
from pathlib import Path

ADDRESS_MASK = (1 << 40) - 1
ATTRIBUTES = 16
LINKS = 8
POISON_WORD = 0x7FC00000
ONE_WORD = 0x3F800000

UNORM8, SNORM8, UNORM16, SNORM16, FP16, UNORM1010102, FP32, RESERVED = range(8)
COMPONENT_BYTES = {UNORM8: 1, SNORM8: 1, UNORM16: 2, SNORM16: 2, FP16: 2,
                   UNORM1010102: 4, FP32: 4, RESERVED: 4}

KIND_BINNING, KIND_DEFERRED, KIND_CONFIG, KIND_CONTROL = range(4)
COMMAND_INVALIDATE, COMMAND_TILE_START = 0, 1


# ----------------------------------------------------------------------------
# Conversions
# ----------------------------------------------------------------------------

def fp32_from_fraction(value):
    """FP32 bits of a rational, rounded to nearest, ties to even (normal range)."""
    if value == 0:
        return 0
    sign = 0
    if value < 0:
        sign = 1
        value = -value
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    scaled = value * Fraction(2) ** (23 - exponent)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    biased = exponent + 127
    assert 0 < biased < 255, "outside the normal range"
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def unorm(code, bits):
    return fp32_from_fraction(Fraction(code, (1 << bits) - 1))


def snorm(code, bits):
    if code >= 1 << (bits - 1):
        code -= 1 << bits
    value = Fraction(code, (1 << (bits - 1)) - 1)
    if value < -1:
        value = Fraction(-1)
    return fp32_from_fraction(value)


def fp16_to_fp32(half):
    sign = (half >> 15) & 1
    exponent = (half >> 10) & 0x1F
    mantissa = half & 0x3FF
    if exponent == 0x1F:
        return (sign << 31) | (0xFF << 23) | (mantissa << 13)
    if exponent == 0:
        if mantissa == 0:
            return sign << 31
        shift = 0
        while not mantissa & 0x400:
            mantissa <<= 1
            shift += 1
        return (sign << 31) | ((113 - shift) << 23) | ((mantissa & 0x3FF) << 13)
    return (sign << 31) | ((exponent + 112) << 23) | (mantissa << 13)


def convert(format_code, raw, count):
    """Four FP32 words from the attribute's raw little-endian bytes."""
    words = [0, 0, 0, ONE_WORD]
    if format_code == UNORM1010102:
        packed = int.from_bytes(raw[0:4], "little")
        fields = [(packed >> 0) & 0x3FF, (packed >> 10) & 0x3FF, (packed >> 20) & 0x3FF, (packed >> 30) & 0x3]
        for component in range(count + 1):
            words[component] = unorm(fields[component], 2 if component == 3 else 10)
        return words
    size = COMPONENT_BYTES[format_code]
    for component in range(count + 1):
        code = int.from_bytes(raw[component * size:(component + 1) * size], "little")
        if format_code == UNORM8:
            words[component] = unorm(code, 8)
        elif format_code == SNORM8:
            words[component] = snorm(code, 8)
        elif format_code == UNORM16:
            words[component] = unorm(code, 16)
        elif format_code == SNORM16:
            words[component] = snorm(code, 16)
        elif format_code == FP16:
            words[component] = fp16_to_fp32(code)
        else:
            words[component] = code
    return words


def attribute_bytes(format_code, count):
    if format_code == UNORM1010102:
        return 4
    return COMPONENT_BYTES[format_code] * (count + 1)


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

class Memory:
    def __init__(self):
        self.blocks = {}
        self.errors = set()

    def write_block(self, block, data, error):
        self.blocks[block] = data
        if error:
            self.errors.add(block)
        else:
            self.errors.discard(block)

    def byte(self, address):
        block = (address & ADDRESS_MASK) >> 5
        return (self.blocks.get(block, 0) >> (8 * (address & 31))) & 0xFF

    def line_poisoned(self, line):
        return (line >> 1) in self.errors


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

class Descriptor:
    def __init__(self):
        self.base = 0
        self.stride = 0
        self.offset = 0
        self.format = 0
        self.count = 0
        self.enable = False


class Model:
    def __init__(self, memory):
        self.memory = memory
        self.tables = [[Descriptor() for _ in range(ATTRIBUTES)] for _ in range(2)]
        self.deferred_running = False
        self.tiles = 0
        self.positions = []
        self.links = [[] for _ in range(LINKS)]

    def element(self, descriptor, index):
        address = (descriptor.base + index * descriptor.stride + descriptor.offset) & ADDRESS_MASK
        size = attribute_bytes(descriptor.format, descriptor.count)
        first_line = address >> 4
        last_line = ((address + size - 1) & ADDRESS_MASK) >> 4
        poisoned = self.memory.line_poisoned(first_line) or self.memory.line_poisoned(last_line)
        if poisoned:
            return [POISON_WORD] * 4
        raw = bytes(self.memory.byte((address + offset) & ADDRESS_MASK) for offset in range(size))
        return convert(descriptor.format, raw, descriptor.count)

    def packet(self, kind, count, data):
        if kind in (KIND_BINNING, KIND_DEFERRED):
            for lane in range(count + 1):
                index = (data >> (32 * lane)) & 0xFFFFFFFF
                if kind == KIND_BINNING:
                    self.vertex_positions(index)
                elif self.deferred_running:
                    self.vertex_varyings(index)
        elif kind == KIND_CONFIG:
            table = self.tables[(data >> 76) & 1]
            descriptor = table[(data >> 72) & 0xF]
            descriptor.base = data & ADDRESS_MASK
            descriptor.stride = (data >> 40) & 0xFFF
            descriptor.offset = (data >> 52) & 0xFFF
            descriptor.format = (data >> 64) & 0x7
            descriptor.count = (data >> 67) & 0x3
            descriptor.enable = bool((data >> 69) & 1)
        else:
            command = data & 0x3
            if command == COMMAND_TILE_START:
                self.deferred_running = True
                for link in self.links:
                    link.append(("T", self.tiles))
                self.tiles += 1

    def vertex_positions(self, index):
        for number, descriptor in enumerate(self.tables[0]):
            if descriptor.enable:
                self.positions.append((self.element(descriptor, index), index, number))

    def vertex_varyings(self, index):
        link = self.links[index & 7]
        for number, descriptor in enumerate(self.tables[1]):
            if descriptor.enable:
                link.append((self.element(descriptor, index), index, number))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def words_hex(words):
    value = 0
    for component, word in enumerate(words):
        value |= word << (32 * component)
    return f"{value:032x}"


def read_memory(path):
    memory = Memory()
    for line in path.read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) not in (2, 3) or (len(fields) == 3 and fields[2] != "E"):
            raise ValueError(f"{path}: bad line: {line}")
        memory.write_block(int(fields[0], 16), int(fields[1], 16), len(fields) == 3)
    return memory


def run_case(folder):
    folder = Path(folder)
    memory = read_memory(folder / "memory.txt")
    model = Model(memory)
    for number, line in enumerate((folder / "stream.txt").read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "P" and len(fields) == 4:
            model.packet(int(fields[1], 16), int(fields[2], 16), int(fields[3], 16))
        elif fields[0] == "W" and len(fields) in (3, 4):
            memory.write_block(int(fields[1], 16), int(fields[2], 16), len(fields) == 4 and fields[3] == "E")
        else:
            raise ValueError(f"{folder}/stream.txt:{number}: bad line: {line}")
    return model


def write_expected(folder, model):
    folder = Path(folder)
    header = f"# generated by model/kyanite_vaf_model.py from {folder.name}/stream.txt and memory.txt\n"
    lines = [header]
    for words, index, number in model.positions:
        lines.append(f"{words_hex(words)}  # idx {index:08x} attr {number}\n")
    (folder / "positions.txt").write_text("".join(lines))
    for link_number, link in enumerate(model.links):
        lines = [header]
        for item in link:
            if item[0] == "T":
                lines.append(f"T {item[1]}\n")
            else:
                words, index, number = item
                lines.append(f"{words_hex(words)}  # idx {index:08x} attr {number}\n")
        (folder / f"vry{link_number}.txt").write_text("".join(lines))


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    import struct
    failures = 0

    def expect(name, got, want):
        nonlocal failures
        if got != want:
            failures += 1
            print(f"FAIL {name}: got {got:08x}, want {want:08x}")

    expect("unorm8 255", unorm(255, 8), ONE_WORD)
    expect("unorm8 0", unorm(0, 8), 0)
    expect("snorm8 -128", snorm(0x80, 8), 0xBF800000)
    expect("snorm8 -127", snorm(0x81, 8), 0xBF800000)
    expect("snorm16 32767", snorm(0x7FFF, 16), ONE_WORD)
    expect("unorm2 3", unorm(3, 2), ONE_WORD)
    for code in range(1 << 16):
        want = struct.unpack("<I", struct.pack("<f", struct.unpack("<e", struct.pack("<H", code))[0]))[0]
        exponent = (code >> 10) & 0x1F
        if exponent == 0x1F and code & 0x3FF:
            want = ((code >> 15) << 31) | (0xFF << 23) | ((code & 0x3FF) << 13)
        expect(f"fp16 {code:04x}", fp16_to_fp32(code), want)
    for bits in (8, 10, 16):
        for code in range(1 << bits):
            exact = Fraction(code, (1 << bits) - 1)
            got = unorm(code, bits)
            value = struct.unpack("<f", struct.pack("<I", got))[0]
            below = struct.unpack("<f", struct.pack("<I", max(got - 1, 0)))[0]
            above = struct.unpack("<f", struct.pack("<I", got + 1))[0]
            if code and not (abs(Fraction(value) - exact) <= abs(Fraction(below) - exact)
                             and abs(Fraction(value) - exact) <= abs(Fraction(above) - exact)):
                failures += 1
                print(f"FAIL unorm{bits} {code}: {got:08x} is not the nearest")
    print(f"self-test: {failures} failures")
    return 1 if failures else 0


def main(arguments):
    if arguments == ["--self-test"]:
        return self_test()
    if not arguments:
        print(__doc__)
        return 2
    for folder in arguments:
        write_expected(folder, run_case(folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
