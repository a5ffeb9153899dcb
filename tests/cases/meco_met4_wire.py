#!/usr/bin/env python3
"""Copy of a routed DEF, or of its GDS, with one met4 wire added to a net: meco_met4_wire.py def|gds IN OUT NET."""
import re
import sys


def edit_def(source, target, net):
    text = open(source).read()
    pattern = re.compile(rf"^(\s*-\s+{re.escape(net)}\s.*?\+ ROUTED met\d \( (\d+) (\d+) \))", re.M | re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"meco_met4_wire: no routed net {net}")
    x, y = int(match.group(2)), int(match.group(3))
    wire = f"\n      NEW met4 ( {x} {y} ) ( {x + 20000} * )"
    end = text.index(";", match.end())
    open(target, "w").write(text[:end] + wire + text[end:])


def edit_gds(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = top.bbox()
    centre = box.center()
    top.shapes(layout.layer(71, 20)).insert(db.Box(centre.x, centre.y, centre.x + 20000, centre.y + 300))
    layout.write(target)


if __name__ == "__main__":
    kind, source, target = sys.argv[1:4]
    if kind == "def":
        edit_def(source, target, sys.argv[4])
    else:
        edit_gds(source, target)
    print(f"meco_met4_wire: wrote {target}")
