"""Paint the marks of scripts/marked_picture.tcl onto its layout picture."""

import argparse
import sys

from klayout import lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--color", default="ffff00")
    parser.add_argument("--grow", type=int, default=2, help="pixels added round each marked pixel")
    args = parser.parse_args()

    layout = lay.PixelBuffer.read_png(f"{args.work}/layout.png")
    marks = lay.PixelBuffer.read_png(f"{args.work}/marks.png")
    empty = lay.PixelBuffer.read_png(f"{args.work}/empty.png")
    width, height = layout.width(), layout.height()
    if (marks.width(), marks.height()) != (width, height) or (empty.width(), empty.height()) != (width, height):
        sys.exit("marked_picture: the three images differ in size")

    marked = [(x, y) for y in range(height) for x in range(width) if marks.pixel(x, y) != empty.pixel(x, y)]
    if not marked:
        sys.exit("marked_picture: no marked pixel")
    color = 0xFF000000 | int(args.color, 16)
    for x, y in marked:
        for dy in range(-args.grow, args.grow + 1):
            for dx in range(-args.grow, args.grow + 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    layout.set_pixel(x + dx, y + dy, color)
    layout.write_png(args.out)
    print(f"marked_picture: {len(marked)} marked pixels of {width} x {height}, {args.out}")


if __name__ == "__main__":
    main()
