#!/usr/bin/env python3
"""Timing table by level, mode and corner"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def readable(name):
    # Drop the register suffixes that synthesis appends
    return re.sub(r"\$_\w+_", "", name)


def worst_path(report):
    # Take the path of least slack among those in the report
    paths = []
    for text in re.split(r"^(?=Startpoint: )", report.read_text(), flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        arrival = re.search(r"^\s.*?(\S+) \(\S+\)\s*\n\s+\S+\s+data arrival time", text, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
        if not start or not arrival or not slack:
            sys.exit(f"timing_table: unread path in {report}")
        paths.append((float(slack.group(1)), start.group(1), arrival.group(1)))
    if not paths:
        sys.exit(f"timing_table: no path in {report}")
    _, start, end = min(paths)
    return f"``{readable(start)}`` to ``{readable(end)}``"


def rows(signoff_dir, level):
    figures = json.loads((signoff_dir / "report.json").read_text())["figures"]
    for mode in MODES:
        for corner in CORNERS:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                sys.exit(f"timing_table: {signoff_dir} has no slack for {mode} {corner}")
            reports = signoff_dir / "timing" / mode / corner
            yield (level, mode, corner, f"{setup * 1000:+.1f}, {hold * 1000:+.1f} ps",
                   f"{worst_path(reports / 'setup.rpt')}; {worst_path(reports / 'hold.rpt')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LEVEL=SIGNOFF_DIR, for example tile=build/signoff/shf_tile")
    args = parser.parse_args()

    # Print the table in reStructuredText
    print(".. list-table::\n   :header-rows: 1\n   :widths: 9 8 8 15 60\n")
    header = ("Level", "Mode", "Corner", "Setup, hold", "Worst setup path; worst hold path")
    for row in [header] + [row for item in args.levels for row in rows(Path(item.split("=", 1)[1]), item.split("=", 1)[0])]:
        print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    main()
