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

# Strap layers below the bumps, from the landed strap down
STACK = ("M9", "M8", "M7")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--vsrc", help="prefix of the analyze_power_grid source files, one a net")
    parser.add_argument("--stack", help="CSV of the vias and straps below each bump, down to M7")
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


def strap_boxes(block, net_name, dbu, layer=LAYER):
    net = block.findNet(net_name)
    if net is None:
        return []
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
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


def via_arrays(block, net_name, dbu, pads):
    net = block.findNet(net_name)
    if net is None:
        return []
    pairs = set(zip(STACK, STACK[1:]))
    shapes = {}
    arrays = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getBlockVia() or box.getTechVia()
            top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            if (top, bottom) not in pairs:
                continue
            outline = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            if not any(overlap(outline, pad) for pad in pads):
                continue

            # Place the via's own shapes, read once for each via
            if via.getName() not in shapes:
                shapes[via.getName()] = [(shape.getTechLayer().getName(), shape.getTechLayer().getType(),
                                          shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                                         for shape in via.getBoxes()]
            origin_x, origin_y = box.getViaXY()
            array = {"top": top, "bottom": bottom, "cut": None, "cuts": [], top: None, bottom: None, "box": outline}
            for layer, kind, x1, y1, x2, y2 in shapes[via.getName()]:
                rect = ((origin_x + x1) / dbu, (origin_y + y1) / dbu, (origin_x + x2) / dbu, (origin_y + y2) / dbu)
                if kind == "CUT":
                    array["cut"] = layer
                    array["cuts"].append(rect)
                elif layer in (top, bottom):
                    array[layer] = bounding(array[layer], rect)
            arrays.append(array)
    return arrays


def bounding(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]))


def overlap(first, second):
    x1, y1 = max(first[0], second[0]), max(first[1], second[1])
    x2, y2 = min(first[2], second[2]), min(first[3], second[3])
    if x2 - x1 > 0 and y2 - y1 > 0:
        return (x1, y1, x2, y2)
    return None


def inside(inner, outer):
    return (inner[0] >= outer[0] and inner[1] >= outer[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def stack(site, straps, arrays):
    column, row, x, y, net = site
    half = PAD_UM / 2
    pad = (x - half, y - half, x + half, y + half)
    near = [array for array in arrays if overlap(array["box"], pad)]
    bump = f"B{column}_{row}"
    rows = []
    faults = []
    upper = sorted(strap for strap in straps[STACK[0]] if overlap(strap, pad))
    tally = {STACK[0] + " straps": len(upper)}
    if not upper:
        return rows, faults, None

    # Follow the vias under each strap down one layer at a time
    for top, bottom in zip(STACK, STACK[1:]):
        reached = {}
        for strap in upper:
            area = overlap(strap, pad)
            below = [array for array in near if array["top"] == top and array["bottom"] == bottom
                     and overlap(array[top], area) and any(inside(cut, pad) for cut in array["cuts"])]
            # Require vias under every landing only, because the keep-out cuts some M7 straps under the pads
            if not below and top == STACK[0]:
                faults.append(f"bump {bump} ({x}, {y}) um: {top} landing x {area[0]:g} to {area[2]:g} um "
                              f"has no via to {bottom}")
            for array in below:
                lower = sorted(other for other in straps[bottom] if overlap(other, array[bottom]))
                if not lower:
                    faults.append(f"bump {bump} ({x}, {y}) um: via at ({array['box'][0]:g}, "
                                  f"{array['box'][1]:g}) um lands on no {bottom} strap")
                    continue
                group = reached.setdefault((strap, lower[0]), {"cut": array["cut"], "arrays": 0, "cuts": 0})
                group["arrays"] += 1
                group["cuts"] += sum(1 for cut in array["cuts"] if inside(cut, pad))

        cut_layer = None
        for (strap, lower), group in sorted(reached.items()):
            cut_layer = group["cut"]
            rows.append((bump, column, row, x, y, net, group["cut"], group["arrays"], group["cuts"], top)
                        + tuple(round(value, 3) for value in strap) + (bottom,)
                        + tuple(round(value, 3) for value in lower))
        if not reached:
            faults.append(f"bump {bump} ({x}, {y}) um: no via from {top} to {bottom} inside the pad")
            break
        tally[cut_layer + " arrays"] = sum(group["arrays"] for group in reached.values())
        tally[cut_layer + " cuts"] = sum(group["cuts"] for group in reached.values())
        upper = sorted(set(lower for strap, lower in reached))
        tally[bottom + " straps"] = len(upper)
    return rows, faults, tally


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

    # Follow each bump down to M7
    straps = {net: {layer: strap_boxes(block, net, dbu, layer) for layer in STACK} for net in SUPPLY_V}
    half = PAD_UM / 2
    pads = {net: [(x - half, y - half, x + half, y + half) for column, row, x, y, site_net in sites if site_net == net]
            for net in SUPPLY_V}
    arrays = {net: via_arrays(block, net, dbu, pads[net]) for net in SUPPLY_V}
    stack_rows = []
    faults = []
    tallies = []
    for site in sites:
        net = site[4]
        found, site_faults, tally = stack(site, straps[net], arrays[net])
        stack_rows.extend(found)
        faults.extend(site_faults)
        if tally:
            tallies.append(tally)
    for key in (tallies[0] if tallies else {}):
        counts = [tally.get(key, 0) for tally in tallies]
        print(f"bump_map: each bump reaches {min(counts)} to {max(counts)} {key}")

    # Write the stack view, one row for each via group between two straps
    if args.stack:
        with open(args.stack, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["bump", "column", "row", "x_um", "y_um", "net", "via", "arrays", "cuts_in_pad",
                             "upper", "upper_x1_um", "upper_y1_um", "upper_x2_um", "upper_y2_um",
                             "lower", "lower_x1_um", "lower_y1_um", "lower_x2_um", "lower_y2_um"])
            writer.writerows(stack_rows)
        print(f"bump_map: {len(stack_rows)} via groups written to {args.stack}")

    # Write the analysis sources, one square a bump
    if args.vsrc:
        for net, volts in SUPPLY_V.items():
            with open(f"{args.vsrc}.{net}.loc", "w") as handle:
                for column, row, x, y, site_net in sites:
                    if site_net == net:
                        handle.write(f"{x}, {y}, {PAD_UM}, {volts}\n")

    for column, row, x, y, net in missing:
        print(f"bump_map: FAIL bump ({x}, {y}) um finds no {net} strap on {LAYER}")
    for fault in faults:
        print(f"bump_map: FAIL {fault}")
    if missing or faults or not rows:
        sys.exit(1)
    print("bump_map: every bump lands on its own net")
    print(f"bump_map: every landing reaches {STACK[-1]} through vias inside its pad")


if __name__ == "__main__":
    main()
