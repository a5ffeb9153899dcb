#!/usr/bin/env python3
"""Nets of a flat netlist that carry given functions of a register cone, found by random simulation."""
import argparse
import json
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN_GROUP = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_liberty(path):
    """Output functions of every combinational cell: {cell: {pin: function}}, and the set of sequential cells."""
    cells = {}
    sequential = set()
    cell = pin = None
    for line in open(path):
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            cells[cell] = {}
            continue
        if cell and re.match(r"^\s*(ff|latch|statetable)\s*\(", line):
            sequential.add(cell)
        match = PIN_GROUP.match(line)
        if match:
            pin = match.group(1)
            continue
        match = FUNCTION.match(line)
        if match and cell and pin:
            cells[cell][pin] = match.group(1)
    return {name: pins for name, pins in cells.items() if name not in sequential}, sequential


def read_netlist(path):
    instances = {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
    return instances


class Expression:
    """A Liberty function as a small tree, evaluated on words of patterns."""

    def __init__(self, text):
        self.tokens = re.findall(r"\w+|[!&|^()+*']", text)
        self.position = 0
        self.tree = self.parse_or()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("|", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("&", "*") or (self.peek() not in (None, "|", "+", "^", ")")):
            if self.peek() in ("&", "*"):
                self.take()
            node = ("&", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("!", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("!", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            self.take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "!":
            return mask ^ self.evaluate(values, mask, node[1])
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        return left & right if kind == "&" else left | right if kind == "|" else left ^ right


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True,
                        help="JSON: roots (nets) and functions, each an expression of leaf buses or a target and a patch")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="JSON of the cone, its leaves and the matches")
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    spec = json.load(open(args.targets))

    # driver of every net: (instance, output pin) of a combinational cell, or a leaf
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cell in functions and pin in functions[cell]:
                driver[net] = (name, pin)
            elif cell in sequential and pin in ("Q", "Q_N"):
                driver[net] = None

    # cone of the roots, down to flops, ports and macros
    cone = []
    leaves = set()
    seen = set()
    stack = list(spec["roots"])
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            leaves.add(net)
            continue
        name, _ = source
        cell, pins = instances[name]
        cone.append(net)
        for pin, input_net in pins.items():
            if pin in functions[cell] or input_net == "":
                continue
            stack.append(input_net)

    # random patterns on the leaves, then every cone net in order of its inputs
    mask = (1 << args.patterns) - 1
    generator = random.Random(args.seed)
    values = {leaf: generator.getrandbits(args.patterns) for leaf in sorted(leaves)}
    parsed = {}

    def evaluate(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            name, out_pin = driver[current]
            cell, pins = instances[name]
            inputs = [pins[pin] for pin in pins if pin not in functions[cell] and pins[pin] != ""]
            missing = [input_net for input_net in inputs if input_net not in values]
            if missing:
                pending.extend(missing)
                continue
            key = (cell, out_pin)
            if key not in parsed:
                parsed[key] = Expression(functions[cell][out_pin])
            values[current] = parsed[key].evaluate({pin: values[pins[pin]] for pin in pins if pins[pin] in values}, mask)
            pending.pop()
        return values[net]

    for net in cone:
        evaluate(net)

    # leaf buses as integers, pattern by pattern
    buses = {}
    for leaf in leaves:
        match = re.match(r"^(.*)\[(\d+)\]$", leaf)
        base, bit = (match.group(1), int(match.group(2))) if match else (leaf, 0)
        buses.setdefault(re.sub(r"\W", "_", base.split(".")[-1]).strip("_"), {})[bit] = leaf
    local = {}
    for base, bits in buses.items():
        words = []
        for pattern in range(args.patterns):
            words.append(sum(((values[leaf] >> pattern) & 1) << bit for bit, leaf in bits.items()))
        local[base] = words

    def signature_of(expression):
        signature = 0
        for pattern in range(args.patterns):
            scope = {base: words[pattern] for base, words in local.items()}
            scope["net"] = lambda name, pattern=pattern: (evaluate(name) >> pattern) & 1
            if eval(expression, {}, scope):
                signature |= 1 << pattern
        return signature

    # Each function is searched among the cone's nets, exactly and in either polarity, then with
    # the nets that agree on most patterns; a patch, an expression of cone nets, must equal it.
    matches = {}
    for function, entry in spec["functions"].items():
        expression = entry if isinstance(entry, str) else entry["target"]
        signature = signature_of(expression)
        found = []
        near = []
        for net in sorted(seen):
            agreement = args.patterns - bin(values[net] ^ signature).count("1")
            if agreement == args.patterns:
                found.append({"net": net, "polarity": "same"})
            elif agreement == 0:
                found.append({"net": net, "polarity": "inverted"})
            else:
                near.append((max(agreement, args.patterns - agreement), net, agreement >= args.patterns / 2))
        near = sorted(near, reverse=True)[:4]
        result = {"expression": expression, "ones": bin(signature).count("1"), "nets": found,
                  "nearest": [{"net": net, "agree_pct": round(100.0 * count / args.patterns, 1),
                               "polarity": "same" if same else "inverted"} for count, net, same in near]}
        line = f"meco_cone: {function}: {len(found)} nets " + ", ".join(
            f"{item['net']} ({item['polarity']})" for item in found[:8])
        if not found:
            line += "; nearest " + ", ".join(f"{item['net']} {item['agree_pct']}% {item['polarity']}"
                                             for item in result["nearest"])
        if not isinstance(entry, str):
            result["patch"] = entry["patch"]
            result["patch_equal"] = signature_of(entry["patch"]) == signature
            line += f"; patch {'equal' if result['patch_equal'] else 'DIFFERS'}"
        matches[function] = result
        print(line)

    json.dump({"roots": spec["roots"], "cone_nets": len(cone), "leaves": sorted(leaves),
               "buses": {base: sorted(bits) for base, bits in buses.items()}, "matches": matches},
              open(args.out, "w"), indent=1)
    print(f"meco_cone: {len(cone)} cone nets over {len(leaves)} leaves in {len(buses)} buses")
    return 1 if any(not match.get("patch_equal", True) for match in matches.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
