# Dibbler-SHF reference model

from typing import NamedTuple

LAYOUT_LANE_PRESERVING = 0
LAYOUT_K_MAJOR = 1

FORMAT_BF16 = 0
FORMAT_E4M3 = 1

REGISTERS = 8
LANES = 32
GROUPS = 4
ELEMENTS = 64

BF16_LARGEST = 0x7F7F
BF16_INFINITY = 0x7F80
BF16_NAN = 0x7FC0

E4M3_LARGEST = 0x7E
E4M3_NAN = 0x7F


class OperandRegister(NamedTuple):
    index: int
    data: int
    last: bool


def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_to_bf16(bits, saturate):
    sign, exponent, mantissa = fp32_fields(bits)
    sign_bit = sign << 15

    # NaN and infinity
    if exponent == 0xFF:
        if mantissa != 0:
            return sign_bit | BF16_NAN
        return sign_bit | (BF16_LARGEST if saturate else BF16_INFINITY)

    # Round to nearest even on bits 15 to 0
    upper = bits >> 16
    round_bit = (bits >> 15) & 1
    sticky = (bits & 0x7FFF) != 0
    odd = upper & 1
    result = upper + (round_bit & (odd | sticky))

    # Overflow into the all-ones exponent
    if (result & 0x7F80) == 0x7F80:
        return sign_bit | (BF16_LARGEST if saturate else BF16_INFINITY)
    return result


def fp32_to_e4m3(bits, saturate):
    sign, exponent, mantissa = fp32_fields(bits)
    sign_bit = sign << 7

    # NaN and infinity
    if exponent == 0xFF:
        if mantissa != 0:
            return sign_bit | E4M3_NAN
        return sign_bit | (E4M3_LARGEST if saturate else E4M3_NAN)

    # Zeros and FP32 subnormals
    # Every FP32 subnormal lies far below 2^-10, half the smallest E4M3 subnormal.
    if exponent == 0:
        return sign_bit

    # Align the significand to the E4M3 grid
    significand = (1 << 23) | mantissa
    target_exponent = exponent - 127 + 7
    if target_exponent >= 1:
        shift = 20
    else:
        shift = 20 + 1 - target_exponent
    if shift > 25:
        return sign_bit

    # Round to nearest even
    quotient = significand >> shift
    remainder = significand & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1

    # Encode, letting a carry move into the exponent
    if target_exponent >= 1:
        code = (target_exponent << 3) + quotient - 8
    else:
        code = quotient

    # Overflow above 448
    if code > E4M3_LARGEST:
        return sign_bit | (E4M3_LARGEST if saturate else E4M3_NAN)
    return sign_bit | code


def convert(bits, format, saturate):
    if format == FORMAT_E4M3:
        return fp32_to_e4m3(bits, saturate)
    return fp32_to_bf16(bits, saturate)


def select_table(layout, group):
    # Reserved layouts 2 and 3 run as layout 0
    if layout == LAYOUT_K_MAJOR:
        return [16 * (o % 4) + o // 4 for o in range(ELEMENTS)]
    return list(range(ELEMENTS))


def group_elements(fragment, group):
    return [fragment[2 * group + e // LANES][e % LANES] for e in range(ELEMENTS)]


def output_group(fragment, layout, group):
    elements = group_elements(fragment, group)
    return [elements[s] for s in select_table(layout, group)]


def pack(values, width):
    data = 0
    for position, value in enumerate(values):
        data |= value << (width * position)
    return data


def convert_fragment(fragment, layout, format, saturate):
    if len(fragment) != REGISTERS or any(len(register) != LANES for register in fragment):
        raise ValueError("a fragment is eight registers of 32 lanes")

    # Convert every output group
    groups = []
    for group in range(GROUPS):
        elements = output_group(fragment, layout, group)
        groups.append([convert(bits, format, saturate) for bits in elements])

    # BF16 leaves one group per operand register
    if format == FORMAT_BF16:
        return [OperandRegister(i, pack(groups[i], 16), i == GROUPS - 1) for i in range(GROUPS)]

    # E4M3 pairs the even group in bytes 0 to 63 with the odd group above it
    operands = []
    for j in range(GROUPS // 2):
        data = pack(groups[2 * j] + groups[2 * j + 1], 8)
        operands.append(OperandRegister(j, data, j == GROUPS // 2 - 1))
    return operands
