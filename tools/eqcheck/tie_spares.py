#!/usr/bin/env python3
"""Copy a flat netlist with each spare flop replaced by a tie cell that holds its Q net low: tie_spares.py < IN > OUT."""
import re
import sys

SPARE_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s+(spare_\d+_\w+)\s*\((.*?)\);\n", re.M | re.S)


def tie(match):
    output = re.search(r"\.Q\((.*?)\)", match.group(2), re.S)
    if output is None or not output.group(1).strip():
        sys.exit(f"spare flop {match.group(1)} has no Q net")
    return f"  sky130_fd_sc_hd__conb_1 {match.group(1)} (.LO({output.group(1).strip()}));\n"


def main():
    text, count = SPARE_FLOP.subn(tie, sys.stdin.read())
    sys.stdout.write(text)
    print(f"tie_spares: {count} spare flops tied low", file=sys.stderr)


if __name__ == "__main__":
    main()
