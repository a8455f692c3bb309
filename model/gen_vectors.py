#!/usr/bin/env python3
# Conversion vector generator
#
# Each line of the file is one 80-bit vector in 20 hex digits, most significant first:
#   [79:48] FP32 input
#   [47:32] BF16 with saturate
#   [31:16] BF16 without saturate
#   [15:8]  E4M3 with saturate
#   [7:0]   E4M3 without saturate

import random
import struct
from pathlib import Path

import shf_model

REPOSITORY = Path(__file__).resolve().parents[1]
OUTPUT = REPOSITORY / "tests" / "cases" / "convert_vectors.hex"

VECTORS = 8192
SEED = 7301
SIGN = 0x80000000


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_from(exponent, mantissa):
    return (exponent << 23) | mantissa


def e4m3_grid(code_steps, scale_exponent):
    # Value of code_steps units of 2^scale_exponent, which must be exact in FP32
    return fp32(code_steps * 2.0 ** scale_exponent)


def directed_patterns():
    magnitudes = []

    # Zeros and FP32 subnormals
    magnitudes += [0x00000000, 0x00000001, 0x00000080, 0x00007FFF, 0x00008000, 0x00008001]
    magnitudes += [0x00018000, 0x00400000, 0x007F7FFF, 0x007F8000, 0x007FFFFF, 0x00800000]

    # BF16 ties, even and odd, and their neighbours
    magnitudes += [0x3F808000, 0x3F818000, 0x3F807FFF, 0x3F808001, 0x3F818001, 0x3F817FFF]
    magnitudes += [0x00808000, 0x00818000, 0x40490FDB, 0x3EAAAAAB, 0x3DCCCCCD]

    # BF16 carries into the exponent
    magnitudes += [0x3F7F8000, 0x3FFF8000, 0x3FFFFFFF, 0x3FFF7FFF, 0x407FC000, 0x00FF8000]

    # BF16 largest finite and overflow
    magnitudes += [0x7F7F0000, 0x7F7F7FFF, 0x7F7F8000, 0x7F7F8001, 0x7F7FFFFF, 0x7F7E8000]
    magnitudes += [0x7F7EFFFF, 0x7F000000, 0x7F7E0000]

    # E4M3 largest finite and overflow
    for value in [448.0, 464.0, 480.0, 496.0, 512.0, 416.0, 432.0, 440.0, 456.0, 472.0]:
        magnitudes.append(fp32(value))
    magnitudes += [fp32(464.0) - 1, fp32(464.0) + 1, fp32(448.0) - 1, fp32(448.0) + 1]
    magnitudes += [fp32(480.0) - 1, fp32(65504.0), fp32(1.0e6), fp32(3.0e38)]

    # E4M3 normal ties and carries into the exponent
    for value in [1.0625, 1.1875, 1.9375, 1.96875, 0.96875, 3.875, 240.0, 248.0, 15.5, 0.5]:
        magnitudes.append(fp32(value))
    for value in [1.0625, 1.1875, 1.9375]:
        magnitudes += [fp32(value) - 1, fp32(value) + 1]

    # E4M3 normal and subnormal boundary
    magnitudes += [e4m3_grid(8, -9), e4m3_grid(7, -9), e4m3_grid(7.5, -9), e4m3_grid(7.75, -9)]
    magnitudes += [e4m3_grid(7.5, -9) - 1, e4m3_grid(7.5, -9) + 1, e4m3_grid(8.5, -9)]

    # E4M3 subnormals and their ties
    for steps in range(8):
        magnitudes += [e4m3_grid(steps, -9), e4m3_grid(steps + 0.5, -9)]
        magnitudes += [e4m3_grid(steps + 0.5, -9) - 1, e4m3_grid(steps + 0.5, -9) + 1]
        magnitudes += [e4m3_grid(steps + 0.25, -9), e4m3_grid(steps + 0.75, -9)]

    # Below half the smallest E4M3 subnormal
    magnitudes += [e4m3_grid(1, -10), e4m3_grid(1, -10) - 1, e4m3_grid(1, -10) + 1]
    magnitudes += [e4m3_grid(1, -11), e4m3_grid(1, -20), fp32(1.0e-30), fp32_from(1, 0)]

    # Infinities and NaNs with several payloads
    magnitudes += [0x7F800000, 0x7FC00000, 0x7F800001, 0x7FFFFFFF, 0x7FA5A5A5, 0x7F810000]
    magnitudes += [0x7F80FFFF, 0x7FBFFFFF, 0x7FC00001, 0x7FE00000]

    # Both signs of every magnitude
    patterns = []
    for magnitude in magnitudes:
        patterns += [magnitude, magnitude | SIGN]
    return list(dict.fromkeys(patterns))


def random_patterns(count, seed=SEED):
    generator = random.Random(seed)
    patterns = []
    for index in range(count):
        kind = index % 4
        sign = generator.getrandbits(1) << 31

        # Any pattern
        if kind == 0:
            patterns.append(generator.getrandbits(32))

        # Exponents around the E4M3 range
        elif kind == 1:
            exponent = generator.randint(112, 140)
            patterns.append(sign | fp32_from(exponent, generator.getrandbits(23)))

        # BF16 ties
        elif kind == 2:
            exponent = generator.randint(0, 254)
            upper = generator.getrandbits(7) << 16
            patterns.append(sign | fp32_from(exponent, upper | 0x8000))

        # E4M3 ties, subnormal ties included
        else:
            exponent = generator.randint(117, 135)
            target = exponent - 127 + 7
            shift = 20 if target >= 1 else 21 - target
            kept = generator.getrandbits(23) >> shift << shift
            half = 1 << (shift - 1)
            patterns.append(sign | fp32_from(exponent, (kept | half) & 0x7FFFFF))
    return patterns


def vector_line(bits):
    bf16_saturate = shf_model.fp32_to_bf16(bits, True)
    bf16_plain = shf_model.fp32_to_bf16(bits, False)
    e4m3_saturate = shf_model.fp32_to_e4m3(bits, True)
    e4m3_plain = shf_model.fp32_to_e4m3(bits, False)
    return f"{bits:08x}{bf16_saturate:04x}{bf16_plain:04x}{e4m3_saturate:02x}{e4m3_plain:02x}"


def all_patterns():
    directed = directed_patterns()
    return directed + random_patterns(VECTORS - len(directed))


def render():
    lines = ["// Conversion vectors, generated by model/gen_vectors.py, do not edit by hand"]
    lines += [vector_line(bits) for bits in all_patterns()]
    return "\n".join(lines) + "\n"


def main():
    print(f"writing {OUTPUT.relative_to(REPOSITORY)}")
    directed = directed_patterns()
    print(f"{len(directed)} directed and {VECTORS - len(directed)} random patterns, seed {SEED}")
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text(render())
    print(f"{VECTORS} vectors written, {OUTPUT.stat().st_size} bytes")


if __name__ == "__main__":
    main()
