#!/usr/bin/env python3
"""Top power by group at the workload"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# Clock cells of the top, by instance name or cell
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf|sram_clock_buffer|tile_clock_buffer|eco_clock_buffer)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/dibbler_shf", help="top sign-off folder")
    parser.add_argument("--tile", default="build/signoff/shf_tile", help="tile sign-off folder")
    parser.add_argument("--config", default="signoff/dibbler_shf_common.toml", help="top sign-off settings with the power workload")
    args = parser.parse_args()

    # Read the top's instances and the power that sign-off adds to each macro
    config = tomllib.loads(Path(args.config).read_text())
    added_mw = config["power"]["macro_mw"]
    tile_mw = json.loads((Path(args.tile) / "report.json").read_text())["figures"]["power_mw"]
    total_mw = json.loads((Path(args.top) / "report.json").read_text())["figures"]["power_mw"]
    groups = {"srams": 0.0, "tiles": 0.0, "clock": 0.0, "other": 0.0}
    counts = dict.fromkeys(groups, 0)
    with open(Path(args.top) / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cell = row["cell"]
            power_mw = float(row["total_w"]) * 1000
            if cell in added_mw:
                group = "srams"
                power_mw += added_mw[cell]
            elif cell == "shf_tile":
                group = "tiles"
                power_mw += tile_mw
            elif cell.startswith("ICG") or CLOCK_NAMES.match(row["instance"]):
                group = "clock"
            else:
                group = "other"
            groups[group] += power_mw
            counts[group] += 1

    # Print each group and check the sum against sign-off's total
    for group, power_mw in groups.items():
        print(f"{group:6} {counts[group]:7d} cells {power_mw:7.2f} mW")
    summed = sum(groups.values())
    print(f"sum {summed:.2f} mW, sign-off's total {total_mw:.2f} mW")
    if abs(summed - total_mw) > 0.01 * total_mw:
        sys.exit("power_groups: the groups do not add up to sign-off's total")


if __name__ == "__main__":
    main()
