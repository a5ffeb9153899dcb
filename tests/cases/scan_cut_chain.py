#!/usr/bin/env python3
"""Cut one scan chain of a stitched netlist: tie the scan input of its Nth flop to 0."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=600)
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)

# loads of each net: (cell, instance, pin, span of the instance)
loads = {}
outputs = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = {p: n for p, n in pin.findall(body)}
    for p, net in pins.items():
        loads.setdefault(net, []).append((cell, name, p, match.span()))
    outputs[name] = pins

net = f"scan_in[{args.chain}]"
count = 0
target = None
for _ in range(100000):
    step = None
    for cell, name, p, span in loads.get(net, []):
        if p == "SCD" and re.search(r"__sdf", cell):
            step = ("flop", name, span)
            break
        if p == "A" and re.search(r"__(clk)?buf_", cell):
            step = ("buffer", name, span)
    if step is None:
        break
    kind, name, span = step
    if kind == "buffer":
        net = outputs[name]["X"]
        continue
    count += 1
    if count == args.position:
        target = (name, span)
        break
    net = outputs[name].get("Q")
    if net is None:
        break

if target is None:
    sys.exit(f"chain {args.chain} has fewer than {args.position} flops ({count} found)")

name, (start, end) = target
body = text[start:end]
cut = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", body, count=1)
open(args.output, "w").write(text[:start] + cut + text[end:])
print(f"chain {args.chain} cut at flop {args.position} ({name})")
