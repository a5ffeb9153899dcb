#!/usr/bin/env python3
"""Draw the global-route congestion table of scripts/congestion_map.tcl as a PNG."""
import argparse
import csv
import re
import struct
import zlib


def colour(percent):
    # blue below half use, through green and yellow to red at full; over capacity in magenta
    if percent > 100.0:
        return (255, 0, 255)
    stops = [(0, (20, 30, 90)), (50, (30, 160, 80)), (80, (240, 220, 40)), (100, (220, 30, 20))]
    for (p0, c0), (p1, c1) in zip(stops, stops[1:]):
        if percent <= p1:
            t = (percent - p0) / (p1 - p0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for p in pixels[y * width:(y + 1) * width] for v in p) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="table from congestion_map.tcl, without .csv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--report", help="the router's congestion report, whose edges are drawn in magenta")
    args = parser.parse_args()

    die = None
    macros = []
    with open(args.map + ".macros") as table:
        for line in table:
            kind, *box = line.split()
            box = [float(v) for v in box]
            if kind == "die":
                die = box
            else:
                macros.append(box)
    if die is None:
        raise SystemExit("congestion_picture: no die in " + args.map + ".macros")

    scale = args.width / die[2]
    height = int(round(die[3] * scale))
    pixels = [(0, 0, 0)] * (args.width * height)
    cells = 0
    over = 0
    with open(args.map + ".csv") as table:
        for row in csv.DictReader(table):
            x0, y0, x1, y1 = (float(row[k]) for k in ("x0", "y0", "x1", "y1"))
            percent = float(row["value (%)"])
            cells += 1
            over += percent > 100.0
            for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
                for px in range(int(x0 * scale), min(args.width, int(x1 * scale) + 1)):
                    pixels[(height - 1 - py) * args.width + px] = colour(percent)
    if not cells:
        raise SystemExit("congestion_picture: the table has no gcells")

    # macro outlines in white
    for x0, y0, x1, y1 in macros:
        for px in range(int(x0 * scale), min(args.width, int(x1 * scale) + 1)):
            for py in (int(y0 * scale), min(height - 1, int(y1 * scale))):
                pixels[(height - 1 - py) * args.width + px] = (255, 255, 255)
        for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            for px in (int(x0 * scale), min(args.width - 1, int(x1 * scale))):
                pixels[(height - 1 - py) * args.width + px] = (255, 255, 255)

    # edges left over the reduced capacity, each as its gcell pair's box
    edges = 0
    if args.report:
        with open(args.report) as report:
            for line in report:
                found = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not found:
                    continue
                x0, y0, x1, y1 = (float(v) for v in found.groups())
                edges += 1
                for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
                    for px in range(int(x0 * scale), min(args.width, int(x1 * scale) + 1)):
                        pixels[(height - 1 - py) * args.width + px] = (255, 0, 255)

    write_png(args.out, args.width, height, pixels)
    print(f"congestion_picture: {cells} gcells, {over} over their reduced capacity, {edges} edges from the report,"
          f" wrote {args.out}")


if __name__ == "__main__":
    main()
