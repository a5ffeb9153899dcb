#!/usr/bin/env python3
"""Cells of the synthesized netlist by function, in the fan-in cones of each unit's registers."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK"}
CLASSES = [
    ("flop", r"^s?e?df"),
    ("clock gate", r"^s?dlclkp"),
    ("tie", r"^conb"),
    ("inverter", r"^(clk)?inv"),
    ("buffer", r"^(clk)?buf|^dly"),
    ("xor, xnor", r"^xn?or"),
    ("mux", r"^mux"),
    ("adder", r"^(fa|ha|maj)"),
    ("nand", r"^nand"),
    ("nor", r"^nor"),
    ("aoi, ao", r"^a\d"),
    ("oai, oa", r"^o\d"),
    ("and", r"^and"),
    ("or", r"^or"),
]


def function_class(master):
    kind = master.removeprefix("sky130_fd_sc_hd__")
    for name, pattern in CLASSES:
        if re.match(pattern, kind):
            return name
    return "other"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)", body, re.S))
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pins.items()})
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("units", nargs="+", help="instance prefixes, such as u_core.u_checker")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cells read")
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    totals = collections.Counter()
    seen_all = set()
    print(f"{'unit':24s} {'flops':>6s} {'gates':>6s}  largest classes")
    for unit in args.units:
        flops = [n for n, (m, _) in cells.items() if n.startswith(unit + ".") and function_class(m) == "flop"]
        seen = set(flops)
        queue = [net for n in flops for pin, net in cells[n][1].items() if pin not in OUTPUT_PINS | {"CLK"}]
        while queue:
            source = driver.get(queue.pop())
            if source is None or source in seen:
                continue
            master, pins = cells[source]
            if function_class(master) in ("flop", "clock gate") or master.startswith("sky130_sram"):
                continue
            seen.add(source)
            queue.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
        counts = collections.Counter(function_class(cells[n][0]) for n in seen)
        for name in seen - seen_all:
            totals[function_class(cells[name][0])] += 1
        seen_all |= seen
        gates = sum(v for k, v in counts.items() if k != "flop")
        largest = ", ".join(f"{k} {v}" for k, v in counts.most_common(6) if k != "flop")
        print(f"{unit:24s} {counts['flop']:6d} {gates:6d}  {largest}")
    whole = sum(totals.values())
    print(f"\nunion of the cones: {whole} cells")
    for name, count in totals.most_common():
        print(f"  {name:12s} {count:6d} {100.0 * count / whole:5.1f}%")


if __name__ == "__main__":
    main()
