#!/usr/bin/env python3
"""Dibbler-SHF top floorplan"""

import argparse
import re
import sys

# Bands and keep-out (um)
SRAM_BOTTOM = 20.0
SPINE_TOP = 150.0
KEEP_OUT = (8.0, 175.0, 38.0, 205.0)
WEST_PIN_GAP = (170.0, 210.0)

# Tile row
# The row starts east of the keep-out and of the strap detour beside it.
STRAP_DETOUR = 6.0
TILE_CHANNEL = 4.0
TILES = 8
# A tile's pins lie on its own M5 tracks, so it must stand on the top's M5
# track pitch (0.048 um) as well as on the site grid: off it, the router found
# no access point to the tiles' clk pins (DRT-0073). The SRAMs stand on the same
# grid, which centers their M4 pins on the top's M4 tracks and puts an M5 track
# across each pin; 12 nm off the tracks, detailed routing found no path out of
# some of their pin edges (DRT-0255).
TILE_GRID = 0.432

# SRAM blocks
PIN_CHANNEL = 35.0
PAIR_GAP = 4.0
BANK_GAP = 2.0
PAIRS = 4

EDGE_MARGIN = 5.0
ROW_MARGIN = 2.0
GRID = 0.054


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (macro, macro), text, re.S)
    if not block:
        sys.exit(f"floorplan: no macro {macro} in {path}")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)).groups()
    return float(width), float(height)


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def tile_row(tile_width):
    start = KEEP_OUT[2] + STRAP_DETOUR
    return [snap_tile(start + index * (tile_width + TILE_CHANNEL)) for index in range(TILES)]


def snap_tile(value):
    return round(round(value / TILE_GRID) * TILE_GRID, 3)


def sram_block(left, right, sram_width, sram_height):
    """Slots of one block, centered under its four tiles: {pair, upper} -> (x, y, orient)."""
    unit = 2 * sram_width + PIN_CHANNEL
    block_width = 2 * unit + PAIR_GAP
    start = left + (right - left - block_width) / 2
    slots = {}
    for pair in range(PAIRS):
        # Even columns are mirrored, so that each pair of columns faces its pin channel.
        unit_start = start + (pair // 2) * (unit + PAIR_GAP)
        x = unit_start if pair % 2 == 0 else unit_start + sram_width + PIN_CHANNEL
        orient = "MY" if pair % 2 == 0 else "R0"
        for upper in (0, 1):
            y = SRAM_BOTTOM + upper * (sram_height + BANK_GAP)
            slots[(pair, upper)] = (snap_tile(x), snap_tile(y), orient)
    return slots


def south_pins():
    """Read-data bits 0 to 15 by port and slice, control at the center, then bits 16 to 31."""
    def half(low):
        names = []
        for port in (0, 1):
            for slice_ in (0, 1):
                for lane in range(16):
                    for bit in range(16):
                        index = (slice_ * 16 + lane) * 32 + bit + (0 if low else 16)
                        names.append(f"rf{port}_rdata[{index}]")
        return names

    control = []
    for port in (0, 1):
        control += [f"rf{port}_req", f"rf{port}_gnt", f"rf{port}_rvalid"]
        control += [f"rf{port}_addr[{bit}]" for bit in range(8)]
    control += ["cmd_valid", "cmd_ready"] + [f"cmd_data[{bit}]" for bit in range(64)]
    return half(True) + control + half(False)


def north_pins():
    names = ["opd_valid", "opd_last", "opd_credit"]
    names += [f"opd_tag[{bit}]" for bit in range(8)]
    names += [f"opd_index[{bit}]" for bit in range(2)]
    names += [f"opd_data[{bit}]" for bit in range(1024)]
    return names


def west_pins(scan_chains):
    names = [f"scan_in[{chain}]" for chain in range(scan_chains)]
    names += [f"scan_out[{chain}]" for chain in range(scan_chains)]
    names += ["scan_mode", "scan_en", "ring_in_valid", "ring_out_valid"]
    names += [f"ring_in_data[{bit}]" for bit in range(32)]
    names += [f"ring_out_data[{bit}]" for bit in range(32)]
    names += ["ring_rst_n", "ring_clk", "rst_n", "clk"]
    return names


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--scan-chains", type=int, default=18)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    die_width, die_height = args.die

    tile_width, tile_height = lef_size(args.tile_lef, "shf_tile")
    sram_width, sram_height = lef_size(args.sram_lef, "fakeram7_64x256")
    print(f"floorplan: tile {tile_width} x {tile_height} um, SRAM {sram_width} x {sram_height} um")

    # Tiles in one row
    tile_x = tile_row(tile_width)
    row_end = tile_x[-1] + tile_width
    if row_end > die_width - ROW_MARGIN:
        sys.exit(f"floorplan: tile row ends at {row_end:.2f} um, past the die at {die_width} um")
    if SPINE_TOP + tile_height > die_height:
        sys.exit("floorplan: tile row does not fit under the north edge")
    print(f"floorplan: tile row {tile_x[0]} to {row_end:.3f} um")

    # SRAM blocks under their quads
    west = sram_block(tile_x[0], tile_x[3] + tile_width, sram_width, sram_height)
    east = sram_block(tile_x[4], row_end, sram_width, sram_height)
    for name, block in (("west", west), ("east", east)):
        xs = [x for x, _, _ in block.values()]
        print(f"floorplan: {name} SRAM block {min(xs)} to {max(xs) + sram_width:.3f} um")
    if min(x for x, _, _ in west.values()) < EDGE_MARGIN:
        sys.exit("floorplan: west SRAM block crosses the west edge")

    # Plan for the Tcl hooks
    with open(args.out, "w") as plan:
        plan.write("# Dibbler-SHF floorplan plan\n\n")
        plan.write(f"set plan_die {{{die_width} {die_height}}}\n")
        plan.write(f"set plan_keep_out {{{' '.join(str(v) for v in KEEP_OUT)}}}\n")
        plan.write(f"set plan_tiles {{{' '.join(f'{{{x} {SPINE_TOP}}}' for x in tile_x)}}}\n")
        plan.write("set plan_srams {\n")
        for macro, block in ((0, west), (1, east)):
            for (pair, upper), (x, y, orient) in sorted(block.items()):
                bank = pair + 4 * upper
                plan.write(f"  {{{bank} {macro}}} {{{x} {y} {orient}}}\n")
        plan.write("}\n")
        plan.write(f"set plan_south {tcl_list(south_pins())}\n")
        plan.write(f"set plan_north {tcl_list(north_pins())}\n")
        plan.write(f"set plan_west {tcl_list(west_pins(args.scan_chains))}\n")
        plan.write(f"set plan_north_span {{{snap(die_width / 2)} {die_width - EDGE_MARGIN}}}\n")
        plan.write(f"set plan_west_span {{{SRAM_BOTTOM} {WEST_PIN_GAP[0] - EDGE_MARGIN}}}\n")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
