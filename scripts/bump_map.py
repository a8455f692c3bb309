# Bump-to-grid map

import argparse
import csv
import sys

import odb

BUMP_FIRST_UM = 25.0
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"
SUPPLY_V = {"VDD": 0.7, "VSS": 0.0}

# Feed points along each landed strap, 2 um apart, as the pad touches the strap's whole run under it
POINT_STEP_UM = 2.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--vsrc", help="prefix of the analyze_power_grid source files, one a net")
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    return parser.parse_args(argv)


def bump_sites(die_width, die_height):
    sites = []
    column = 0
    while BUMP_FIRST_UM + column * BUMP_PITCH_UM < die_width:
        row = 0
        while BUMP_FIRST_UM + row * BUMP_PITCH_UM < die_height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = BUMP_FIRST_UM + column * BUMP_PITCH_UM
            y = BUMP_FIRST_UM + row * BUMP_PITCH_UM
            sites.append((column, row, x, y, net))
            row += 1
        column += 1
    return sites


def strap_boxes(block, net_name, dbu):
    net = block.findNet(net_name)
    if net is None:
        return []
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


def landings(site, boxes):
    column, row, x, y, net = site
    half = PAD_UM / 2
    found = []
    for x1, y1, x2, y2 in boxes:
        land_x1, land_x2 = max(x1, x - half), min(x2, x + half)
        land_y1, land_y2 = max(y1, y - half), min(y2, y + half)
        if land_x2 - land_x1 > 0 and land_y2 - land_y1 > 0:
            found.append((land_x1, land_x2, land_y1, land_y2))
    return sorted(set(found))


def feed_points(landing):
    x1, x2, y1, y2 = landing
    x = round((x1 + x2) / 2, 3)
    points = []
    y = y1 + POINT_STEP_UM / 2
    while y < y2:
        points.append((x, round(y, 3)))
        y += POINT_STEP_UM
    return points


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    sites = bump_sites(die.dx() / dbu, die.dy() / dbu)
    print(f"bump_map: {len(sites)} bumps on {die.dx() / dbu:g} x {die.dy() / dbu:g} um")

    # Find each bump's straps
    boxes = {net: strap_boxes(block, net, dbu) for net in SUPPLY_V}
    rows = []
    points = {net: [] for net in SUPPLY_V}
    missing = []
    for site in sites:
        column, row, x, y, net = site
        found = landings(site, boxes[net])
        if not found:
            missing.append(site)
        for landing in found:
            rows.append((f"B{column}_{row}", column, row, x, y, net) + tuple(round(v, 3) for v in landing))
            points[net].append(feed_points(landing))

    # Write the hand-off view
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bump", "column", "row", "x_um", "y_um", "net",
                         "strap_x1_um", "strap_x2_um", "land_y1_um", "land_y2_um"])
        writer.writerows(rows)
    print(f"bump_map: {len(rows)} strap landings written to {args.csv}")

    # Write the sign-off feed points, one line a landing
    count = 0
    with open(args.toml, "w") as handle:
        handle.write(f"# feed points on the {LAYER} straps under each bump, from scripts/bump_map.py\n")
        for net in SUPPLY_V:
            handle.write(f"sources.{net} = [\n")
            for strap in points[net]:
                handle.write("  " + " ".join(f'["{LAYER}", {x}, {y}],' for x, y in strap) + "\n")
                count += len(strap)
            handle.write("]\n")
    print(f"bump_map: {count} feed points written to {args.toml}")

    # Write the analysis sources, one square a bump
    if args.vsrc:
        for net, volts in SUPPLY_V.items():
            with open(f"{args.vsrc}.{net}.loc", "w") as handle:
                for column, row, x, y, site_net in sites:
                    if site_net == net:
                        handle.write(f"{x}, {y}, {PAD_UM}, {volts}\n")

    for column, row, x, y, net in missing:
        print(f"bump_map: FAIL bump ({x}, {y}) um finds no {net} strap on {LAYER}")
    if missing or not rows:
        sys.exit(1)
    print("bump_map: every bump lands on its own net")


if __name__ == "__main__":
    main()
