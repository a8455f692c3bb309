# Static drop map picture

import argparse
import csv
import struct
import sys
import zlib


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files of the sign-off's ir check")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    return parser.parse_args()


def read_drops(path, supply):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            # VSS rises above 0 V and VDD falls below the supply.
            drop = voltage if row["Terminal"] == "VSS" else supply - voltage
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit(f"drop_map: no voltages in {path}")
    return drops


# Blue through green and yellow to red, for 0 to 1
def color(fraction):
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 90)), (0.66, (230, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    args = parse_args()
    panels = []
    for path in args.voltages:
        drops = read_drops(path, args.supply)
        worst = max(drops, key=lambda entry: entry[2])
        print(f"drop_map: {path}: {len(drops)} nodes, worst {worst[2] * 1000:.2f} mV "
              f"({100 * worst[2] / args.supply:.2f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um")
        panels.append(drops)

    # Bin every node and keep the worst drop of each pixel
    columns = int(args.width * args.scale)
    rows = int(args.height * args.scale)
    gap = 10
    bar = 12
    full = max(entry[2] for drops in panels for entry in drops)
    total_width = columns * len(panels) + gap * (len(panels) - 1)
    total_height = rows + gap + bar
    pixels = [[255] * (3 * total_width) for _ in range(total_height)]
    for index, drops in enumerate(panels):
        worst = [[-1.0] * columns for _ in range(rows)]
        for x, y, drop in drops:
            column = min(columns - 1, max(0, int(x * args.scale)))
            row = min(rows - 1, max(0, rows - 1 - int(y * args.scale)))
            worst[row][column] = max(worst[row][column], drop)
        left = index * (columns + gap)
        for row in range(rows):
            for column in range(columns):
                drop = worst[row][column]
                rgb = (235, 235, 235) if drop < 0 else color(drop / full)
                pixels[row][3 * (left + column):3 * (left + column) + 3] = rgb

    # Draw the color scale, 0 to the worst drop of all panels
    for column in range(total_width):
        rgb = color(column / (total_width - 1))
        for row in range(rows + gap, total_height):
            pixels[row][3 * column:3 * column + 3] = rgb
    write_png(args.out, pixels, total_width, total_height)
    print(f"drop_map: wrote {args.out}, {total_width} x {total_height} pixels, "
          f"scale 0 to {full * 1000:.2f} mV")


if __name__ == "__main__":
    main()
