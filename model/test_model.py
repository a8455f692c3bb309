# Reference model tests

import random
import re
import struct
from fractions import Fraction
from pathlib import Path
from typing import NamedTuple

import pytest

import gen_select_table
import gen_vectors
import shf_model

REPOSITORY = Path(__file__).resolve().parents[1]
RANDOM_PATTERNS = 40000


class Format(NamedTuple):
    mantissa_bits: int
    bias: int
    sign_position: int
    largest: Fraction
    nan: int
    overflow: int


BF16 = Format(7, 127, 15, Fraction(255 * 2**120), 0x7FC0, 0x7F80)
E4M3 = Format(3, 7, 7, Fraction(448), 0x7F, 0x7F)


# Exact rational reference

def decode_fp32(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        return sign, "nan" if mantissa else "infinity", None
    if exponent == 0:
        return sign, "finite", Fraction(mantissa) * Fraction(2) ** -149
    return sign, "finite", Fraction(mantissa + 2**23) * Fraction(2) ** (exponent - 150)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_to_grid(magnitude, format):
    if magnitude == 0:
        return magnitude
    exponent = max(floor_log2(magnitude), 1 - format.bias)
    step = Fraction(2) ** (exponent - format.mantissa_bits)
    steps = magnitude / step
    whole = steps.numerator // steps.denominator
    fraction = steps - whole
    if fraction > Fraction(1, 2) or (fraction == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole * step


def encode(magnitude, format):
    if magnitude == 0:
        return 0
    exponent = floor_log2(magnitude)
    if exponent < 1 - format.bias:
        field = 0
        mantissa = magnitude / Fraction(2) ** (1 - format.bias - format.mantissa_bits)
    else:
        field = exponent + format.bias
        mantissa = magnitude / Fraction(2) ** (exponent - format.mantissa_bits) - 2**format.mantissa_bits
    assert mantissa.denominator == 1
    return (field << format.mantissa_bits) | int(mantissa)


def reference_convert(bits, format, saturate):
    sign, kind, magnitude = decode_fp32(bits)
    sign_bit = sign << format.sign_position
    if kind == "nan":
        return sign_bit | format.nan
    if kind == "finite":
        rounded = round_to_grid(magnitude, format)
        if rounded <= format.largest:
            return sign_bit | encode(rounded, format)
    if saturate:
        return sign_bit | encode(format.largest, format)
    return sign_bit | format.overflow


def e4m3_grid_value(code):
    # Code 0x7F stands for 480 here, the next step of the unbounded grid
    field, mantissa = code >> 3, code & 7
    if field == 0:
        return Fraction(mantissa, 2**9)
    return Fraction(8 + mantissa, 2**10) * 2**field


def fp32_of(value):
    return struct.unpack("<I", struct.pack("<f", float(value)))[0]


def random_test_patterns():
    generator = random.Random(90210)
    patterns = []
    for index in range(RANDOM_PATTERNS):
        sign = generator.getrandbits(1) << 31
        kind = index % 5

        # Any pattern, then exponents around E4M3, then any finite exponent
        if kind == 0:
            patterns.append(generator.getrandbits(32))
        elif kind == 1:
            patterns.append(sign | generator.randint(110, 142) << 23 | generator.getrandbits(23))
        elif kind == 2:
            patterns.append(sign | generator.randint(0, 254) << 23 | generator.getrandbits(23))

        # BF16 ties and their neighbours
        elif kind == 3:
            offset = generator.choice([0, 0, -1, 1])
            patterns.append(sign | generator.randint(0, 254) << 23 | generator.getrandbits(7) << 16 | 0x8000 + offset)

        # E4M3 midpoints and their neighbours
        else:
            code = generator.randint(0, 0x7E)
            middle = (e4m3_grid_value(code) + e4m3_grid_value(code + 1)) / 2
            offset = generator.choice([0, 0, -1, 1])
            patterns.append(sign | fp32_of(middle) + offset)
    return patterns


def check_against_reference(patterns, convert, format):
    mismatches = []
    for bits in patterns:
        for saturate in (False, True):
            got = convert(bits, saturate)
            expected = reference_convert(bits, format, saturate)
            if got != expected:
                mismatches.append(f"{bits:08x} saturate={int(saturate)}: {got:x}, expected {expected:x}")
    assert not mismatches, f"{len(mismatches)} mismatches, first: {mismatches[:5]}"


# Conversion against the reference

def test_bf16_directed():
    check_against_reference(gen_vectors.directed_patterns(), shf_model.fp32_to_bf16, BF16)


def test_e4m3_directed():
    check_against_reference(gen_vectors.directed_patterns(), shf_model.fp32_to_e4m3, E4M3)


def test_bf16_random():
    check_against_reference(random_test_patterns(), shf_model.fp32_to_bf16, BF16)


def test_e4m3_random():
    check_against_reference(random_test_patterns(), shf_model.fp32_to_e4m3, E4M3)


ANCHORS = [
    # pattern, format, saturate, result
    (0x43E80000, E4M3, False, 0x7E),
    (0x43E80001, E4M3, True, 0x7E),
    (0x43E80001, E4M3, False, 0x7F),
    (0xC3F00000, E4M3, False, 0xFF),
    (0xC3F00000, E4M3, True, 0xFE),
    (0x7F800000, E4M3, True, 0x7E),
    (0xFF800000, E4M3, False, 0xFF),
    (0xFFC12345, E4M3, True, 0xFF),
    (0x3B000000, E4M3, False, 0x01),
    (0x3A800000, E4M3, False, 0x00),
    (0xBA800000, E4M3, False, 0x80),
    (0x3AC00000, E4M3, False, 0x01),
    (0x3C700000, E4M3, False, 0x08),
    (0x3F880000, E4M3, False, 0x38),
    (0x3F980000, E4M3, False, 0x3A),
    (0x3F808000, BF16, False, 0x3F80),
    (0x3F818000, BF16, False, 0x3F82),
    (0x3FFF8000, BF16, False, 0x4000),
    (0x7F7F8000, BF16, False, 0x7F80),
    (0x7F7F8000, BF16, True, 0x7F7F),
    (0xFF800000, BF16, False, 0xFF80),
    (0xFF800000, BF16, True, 0xFF7F),
    (0x7F800001, BF16, True, 0x7FC0),
    (0xFFFFFFFF, BF16, False, 0xFFC0),
    (0x00018000, BF16, False, 0x0002),
    (0x00008000, BF16, False, 0x0000),
    (0x80008000, BF16, False, 0x8000),
]


def anchor_name(anchor):
    bits, format, saturate, _ = anchor
    return f"{bits:08x}-{'e4m3' if format is E4M3 else 'bf16'}-{'saturate' if saturate else 'plain'}"


@pytest.mark.parametrize("bits, format, saturate, result", ANCHORS, ids=[anchor_name(a) for a in ANCHORS])
def test_specification_anchors(bits, format, saturate, result):
    model = shf_model.fp32_to_e4m3 if format is E4M3 else shf_model.fp32_to_bf16
    assert model(bits, saturate) == result
    assert reference_convert(bits, format, saturate) == result


# Select tables

def matrix_fragment(matrix):
    return [[matrix[2 * r + l // 16][l % 16] for l in range(32)] for r in range(8)]


def test_select_tables_are_permutations():
    for layout in range(4):
        for group in range(4):
            assert sorted(shf_model.select_table(layout, group)) == list(range(64))


def test_reserved_layouts_run_as_layout_0():
    for group in range(4):
        for layout in (2, 3):
            assert shf_model.select_table(layout, group) == shf_model.select_table(0, group)


def test_group_elements_follow_fragment_map():
    matrix = [[(i, j) for j in range(16)] for i in range(16)]
    fragment = matrix_fragment(matrix)
    for group in range(4):
        elements = shf_model.group_elements(fragment, group)
        for e in range(64):
            assert elements[e] == matrix[4 * group + e // 16][e % 16]
            assert elements[e] == fragment[2 * group + e // 32][e % 32]


def test_layouts_place_matrix_elements():
    matrix = [[(i, j) for j in range(16)] for i in range(16)]
    fragment = matrix_fragment(matrix)
    for group in range(4):
        lane_preserving = shf_model.output_group(fragment, 0, group)
        k_major = shf_model.output_group(fragment, 1, group)
        for n in range(16):
            for k in range(4):
                assert k_major[4 * n + k] == matrix[4 * group + k][n]
                assert lane_preserving[16 * k + n] == matrix[4 * group + k][n]


# Fragments end to end

def test_bf16_fragment_end_to_end():
    # Integers below 256 in magnitude are exact in BF16
    values = [[16 * i + j - 100 for j in range(16)] for i in range(16)]
    matrix = [[gen_vectors.fp32(float(v)) for v in row] for row in values]
    fragment = matrix_fragment(matrix)
    for layout in (0, 1):
        operands = shf_model.convert_fragment(fragment, layout, shf_model.FORMAT_BF16, False)
        assert [(op.index, op.last) for op in operands] == [(0, False), (1, False), (2, False), (3, True)]
        for operand in operands:
            for o in range(64):
                if layout == 1:
                    row, column = 4 * operand.index + o % 4, o // 4
                else:
                    row, column = 4 * operand.index + o // 16, o % 16
                element = (operand.data >> (16 * o)) & 0xFFFF
                assert element == matrix[row][column] >> 16


def test_e4m3_fragment_end_to_end():
    generator = random.Random(4711)
    matrix = [[generator.getrandbits(1) << 31 | generator.randint(112, 136) << 23 | generator.getrandbits(23)
               for _ in range(16)] for _ in range(16)]
    matrix[0][0] = 0x7F800000
    matrix[5][9] = 0xFFC00001
    matrix[15][15] = 0x43E80000
    fragment = matrix_fragment(matrix)
    for layout in (0, 1):
        for saturate in (False, True):
            operands = shf_model.convert_fragment(fragment, layout, shf_model.FORMAT_E4M3, saturate)
            assert [(op.index, op.last) for op in operands] == [(0, False), (1, True)]
            for operand in operands:
                for b in range(128):
                    group, o = 2 * operand.index + b // 64, b % 64
                    if layout == 1:
                        row, column = 4 * group + o % 4, o // 4
                    else:
                        row, column = 4 * group + o // 16, o % 16
                    element = (operand.data >> (8 * b)) & 0xFF
                    assert element == reference_convert(matrix[row][column], E4M3, saturate)


def test_fragment_shape_is_checked():
    with pytest.raises(ValueError):
        shf_model.convert_fragment([[0] * 32] * 7, 0, shf_model.FORMAT_BF16, False)


# Generated files

def test_select_table_rom_is_current():
    path = REPOSITORY / "rtl" / "shf_select_table.sv"
    text = path.read_text()
    assert text == gen_select_table.render(), "rerun model/gen_select_table.py"

    entries = re.findall(r"4'h([0-9a-f]): select = 384'h([0-9a-f]{96});", text)
    assert sorted(int(key, 16) for key, _ in entries) == list(range(16))
    for key, word in entries:
        layout, group = int(key, 16) // 4, int(key, 16) % 4
        selects = [(int(word, 16) >> (6 * o)) & 0x3F for o in range(64)]
        if layout == 1:
            assert selects == [16 * (o % 4) + o // 4 for o in range(64)]
        else:
            assert selects == list(range(64))


def test_vector_file_matches_reference():
    path = REPOSITORY / "tests" / "cases" / "convert_vectors.hex"
    assert path.stat().st_size < 1_000_000
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    assert len(lines) == gen_vectors.VECTORS

    inputs = []
    mismatches = []
    for line in lines:
        assert re.fullmatch(r"[0-9a-f]{20}", line), line
        word = int(line, 16)
        bits = word >> 48
        inputs.append(bits)
        fields = [(word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 8) & 0xFF, word & 0xFF]
        expected = [
            reference_convert(bits, BF16, True),
            reference_convert(bits, BF16, False),
            reference_convert(bits, E4M3, True),
            reference_convert(bits, E4M3, False),
        ]
        if fields != expected:
            mismatches.append(line)
    assert not mismatches, f"{len(mismatches)} vectors disagree, first: {mismatches[:5]}"
    assert set(gen_vectors.directed_patterns()) <= set(inputs)
