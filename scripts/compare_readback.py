"""Worst slack of the hand-off read-back against sign-off's, for every mode and corner."""

import argparse
import json
import re
import sys

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
LATE = ("setup", "output_setup", "recovery")
EARLY = ("hold", "output_hold", "removal")
LINE = re.compile(r"^check_views: (\w+) (ss|tt|ff) setup WNS ([-+][0-9.]+) ns, hold WNS ([-+][0-9.]+) ns$")


def signoff_slacks(report):
    """(mode, corner) -> {late, early} from the slack items of sign-off's report."""
    slacks = {}
    items = report["checks"]["slack"]["items"]
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind not in LATE + EARLY:
            continue
        value = float(item["text"].split()[0])
        side = "late" if kind in LATE else "early"
        entry = slacks.setdefault((mode, corner), {})
        entry[side] = min(entry.get(side, value), value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("readback")
    parser.add_argument("report")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns, at ss")
    # The stand-alone SDC names one reference pin for each port budget, where sign-off picks one per
    # corner, so a path from or to a port can read some picoseconds apart at tt and ff.
    parser.add_argument("--other-corners", type=float, default=0.020, help="ns, at tt and ff")
    args = parser.parse_args()

    with open(args.report) as source:
        slacks = signoff_slacks(json.load(source))
    faults = 0
    seen = set()
    with open(args.readback) as source:
        for line in source:
            line = line.rstrip("\n")
            if not line.startswith("check_views:") or " WNS " not in line:
                continue
            match = LINE.match(line)
            if not match:
                print(f"compare_readback: FAIL unparsed line: {line}")
                faults += 1
                continue
            mode, corner, setup, hold = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            key = (mode, CORNERS[corner])
            seen.add(key)
            if key not in slacks or set(slacks[key]) != {"late", "early"}:
                print(f"compare_readback: FAIL sign-off has no slack of {mode} {corner}")
                faults += 1
                continue
            for side, own in (("late", setup), ("early", hold)):
                theirs = slacks[key][side]
                tolerance = args.tolerance if corner == "ss" else args.other_corners
                state = "ok" if abs(own - theirs) <= tolerance else "FAIL"
                faults += state == "FAIL"
                name = "setup" if side == "late" else "hold"
                print(f"compare_readback: {state} {mode} {corner} {name}: read-back {own:+.3f} ns, "
                      f"sign-off {theirs:+.4f} ns, difference {own - theirs:+.4f} ns")
    for key in sorted(set(slacks) - seen):
        print(f"compare_readback: FAIL no read-back of {key[0]} {key[1]}")
        faults += 1
    if not seen:
        print("compare_readback: FAIL no read-back line")
        faults += 1
    print(f"compare_readback: {len(seen)} modes and corners, {faults} faults, tolerance {args.tolerance * 1000:.0f} ps "
          f"at ss and {args.other_corners * 1000:.0f} ps at tt and ff")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
