#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_modules(path):
    """Masters of the instances in each module of a netlist."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if match := MODULE.match(line):
                current = modules.setdefault(match.group(1), [])
            elif line.strip().startswith("endmodule"):
                current = None
            elif current is not None and (match := CELL.match(line)):
                if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    current.append(match.group(1))
    return modules


def count(masters):
    """Standard cells by threshold flavour, leaving out fill, tap and decap."""
    flavours = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    skipped = 0
    for master in masters:
        match = STANDARD.search(master)
        if not match:
            continue
        if PHYSICAL.match(master):
            skipped += 1
            continue
        flavours[match.group(1)] += 1
    return flavours, skipped


def report(name, flavours, limit):
    cells = sum(flavours.values())
    share = flavours["SL"] / cells if cells else 1.0
    verdict = "pass" if cells and share <= limit else "FAIL"
    print(f"vt_share: {name:5s} {cells:7d} cells, SLVT {flavours['SL']:6d} ({100 * share:5.1f}%), "
          f"LVT {flavours['L']}, RVT {flavours['R']}, SRAM {flavours['SRAM']}  {verdict}")
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist that holds dibbler_shf")
    parser.add_argument("--tile", required=True, help="netlist that holds shf_tile")
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share")
    args = parser.parse_args()

    # Read both levels
    print(f"vt_share: top netlist {args.top}")
    print(f"vt_share: tile netlist {args.tile}")
    top_modules = read_modules(args.top)
    tile_modules = read_modules(args.tile)
    if "dibbler_shf" not in top_modules or "shf_tile" not in tile_modules:
        print("vt_share: FAIL, a netlist lacks its level's module")
        return 1
    top_masters = top_modules["dibbler_shf"]
    copies = top_masters.count("shf_tile")
    print(f"vt_share: counting standard cells by their _SL, _L, _R or _SRAM suffix, "
          f"without fill, tap, decap or macros; {copies} tile copies")

    # Count each level and the whole block
    top, top_skipped = count(top_masters)
    tile, tile_skipped = count(tile_modules["shf_tile"])
    if top_skipped or tile_skipped:
        print(f"vt_share: left out {top_skipped} physical cells in the top, {tile_skipped} in the tile")
    total = {key: top[key] + copies * tile[key] for key in top}
    results = [report("tile", tile, args.limit), report("top", top, args.limit), report("total", total, args.limit)]

    if not copies:
        print("vt_share: FAIL, the top holds no shf_tile")
        return 1
    if not all(results):
        print(f"vt_share: FAIL, SLVT above {100 * args.limit:.0f}% of the cells")
        return 1
    print(f"vt_share: PASS, SLVT at most {100 * args.limit:.0f}% at each level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
