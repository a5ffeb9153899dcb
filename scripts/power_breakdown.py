#!/usr/bin/env python3
"""Where a sign-off run's power goes, as reStructuredText tables, for one run or two side by side."""

import argparse
import collections
import itertools
import json
import math
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.5
SELECT_PINS = re.compile(r"^csb(\d)$")
SRAM_INPUTS = re.compile(r"^(addr|din|wmask|csb|web)(\d)(\[\d+\])?$")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(\w+_)?(input|output)\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_cap|remap|antbuf|antload|split|wire)\d+$")
SYNTHESIS = re.compile(r"^_\d+_$")
MEMORY_WRAPPERS = ("u_win_prev_even", "u_win_prev_odd", "u_win_next_even", "u_win_next_odd",
                   "u_field_cur", "u_field_old", "u_vec_fwd", "u_vec_bwd")


class Bad(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text, path):
    """Nested (kind, args, attributes, children) from a Liberty file."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Bad(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(tokens):
            break
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}") and not (end > index + 2 and tokens[end + 1:end + 2] == [":"]):
                end += 1
            stack[-1][2].setdefault(token, []).append(" ".join(tokens[index + 2:end]).strip('"'))
            index = end + (tokens[end:end + 1] == [";"])
            continue
        if following == "(":
            depth, end = 1, index + 2
            while depth:
                if end >= len(tokens):
                    raise Bad(f"{path}: unterminated ( after {token}")
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            args = [arg.strip('"') for arg in "".join(token if token != "," else "\0" for token in tokens[index + 2:end - 1]).split("\0")]
            if tokens[end:end + 1] == ["{"]:
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1][2].setdefault(token, []).append(args)
                index = end + (tokens[end:end + 1] == [";"])
            continue
        index += 1
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text) if isinstance(text, list) else text) if value]


def table_at(group, slew):
    """A one-dimensional (or scalar) power table at the given input transition."""
    values = numbers(group[2]["values"][0])
    if "index_1" not in group[2] or len(values) == 1:
        return values[0]
    index = numbers(group[2]["index_1"][0])
    if len(index) != len(values):
        return sum(values) / len(values)
    slew = min(max(slew, index[0]), index[-1])
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def expand_range(name):
    bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not bus:
        return [name]
    base, first, last = bus[1], int(bus[2]), int(bus[3])
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_liberty(paths, macro_paths, slew):
    cells = {}
    voltage = None
    for path in paths:
        if not Path(path).is_file():
            raise Bad(f"{path}: Liberty file missing")
        root = liberty_groups(Path(path).read_text(errors="replace"), path)
        for library in root[3]:
            if "nom_voltage" in library[2] and voltage is None:
                voltage = float(library[2]["nom_voltage"][0])
            for cell in (group for group in library[3] if group[0] == "cell"):
                pins = {}
                for group in cell[3]:
                    members = [group] if group[0] == "pin" else [inner for inner in group[3] if inner[0] == "pin"] if group[0] == "bus" else []
                    for pin in members:
                        attributes = group[2] | pin[2]
                        energy = []
                        for power in (inner for inner in pin[3] if inner[0] == "internal_power" and "related_pin" not in inner[2]):
                            tables = [table_at(inner, slew) for inner in power[3] if inner[0] in ("rise_power", "fall_power")]
                            if tables:
                                energy.append((power[2].get("when", [""])[0], sum(tables) / len(tables)))
                        for name in (bit for arg in pin[1] for bit in expand_range(arg)):
                            pins[name] = {"direction": attributes.get("direction", ["input"])[0],
                                          "clock": attributes.get("clock", ["false"])[0] == "true",
                                          "capacitance": float(attributes.get("capacitance", ["0"])[0]),
                                          "energy": energy}
                kinds = {group[0] for group in cell[3]}
                cells[cell[1][0]] = {"pins": pins, "macro": path in macro_paths,
                                     "gate": "clock_gating_integrated_cell" in cell[2],
                                     "register": bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"})}
    if voltage is None:
        raise Bad("no Liberty file states nom_voltage")
    return cells, voltage


def when_share(condition, probability):
    """Share of time in which a Liberty when condition holds, the pins taken as independent."""
    if not condition:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    if any(name not in probability for name in names):
        return None
    expression = condition.replace("!", " not ").replace("&", " and ").replace("*", " and ").replace("|", " or ").replace("+", " or ")
    share = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        weight = math.prod(probability[name] if value else 1 - probability[name] for name, value in zip(names, values))
        if eval(expression, {"__builtins__": {}}, dict(zip(names, values))):
            share += weight
    return share


def energy_per_toggle(pin, probability):
    """pJ a toggle of an input pin, from its internal_power groups without a related pin."""
    if not pin["energy"]:
        return 0.0
    shares = [when_share(condition, probability) for condition, _ in pin["energy"]]
    if any(share is None for share in shares) or not any(condition for condition, _ in pin["energy"]):
        return sum(energy for _, energy in pin["energy"]) / len(pin["energy"])
    return sum(share * energy for share, (_, energy) in zip(shares, pin["energy"]))


# sign-off folder

def need(path):
    if not path.is_file():
        raise Bad(f"{path}: missing")
    return path


def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Bad(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *map(float, fields[2:])))
            except ValueError:
                raise Bad(f"{path}:{number}: cannot parse {line.strip()[:80]!r}") from None
    if not rows:
        raise Bad(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    setter = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        if not line:
            continue
        match = setter.match(line)
        try:
            if not match:
                raise ValueError
            rates[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            raise Bad(f"{path}:{number}: cannot parse {line[:80]!r}") from None
    else:
        raise Bad(f"{path}: ends without its foreach, so it was cut short")
    return rates


VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},.;:=]", re.S)


def read_netlist(path):
    """{instance: (cell, {pin: net})} and {port: direction} of a flat Verilog netlist."""
    text = need(path).read_text()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Bad(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        position = match.end()
        token = match[0]
        if token.strip() and not token.startswith(("//", "/*")):
            tokens.append(token)
    if position != len(text):
        raise Bad(f"{path}: cannot parse the end")

    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Bad(f"{path}: ends early")
        token = tokens[index]
        if expected is not None and token != expected:
            raise Bad(f"{path}: expected {expected!r} near {' '.join(tokens[max(0, index - 5):index + 5])!r}")
        index += 1
        return token

    def name():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if tokens[index:index + 1] == ["["]:
            take("[")
            first = take()
            if tokens[index] == ":":
                take(":")
                last = take()
                take("]")
                step = 1 if int(last) >= int(first) else -1
                return [f"{token}[{bit}]" for bit in range(int(first), int(last) + step, step)]
            take("]")
            return f"{token}[{first}]"
        return token

    def nets():
        if tokens[index] == "{":
            take("{")
            found = []
            while True:
                found.extend(nets())
                if take() == "}":
                    return found
        if tokens[index] == ")":
            return []
        found = name()
        return found if isinstance(found, list) else [found]

    instances, ports, widths = {}, {}, {}
    take("module")
    take()
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            bits = None
            if tokens[index] == "[":
                take("[")
                first = int(take())
                take(":")
                last = int(take())
                take("]")
                bits = (first, last)
            while True:
                signal = name()
                if keyword != "wire":
                    ports[signal] = keyword
                    widths[signal] = bits
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            raise Bad(f"{path}: assign statements are not read")
        cell = keyword
        instance = name()
        take("(")
        pins = {}
        while tokens[index] != ")":
            take(".")
            pin = take()
            take("(")
            connected = nets()
            take(")")
            if len(connected) == 1:
                pins[pin] = connected[0]
            else:
                for bit, net in zip(range(len(connected) - 1, -1, -1), connected):
                    pins[f"{pin}[{bit}]"] = net
            if tokens[index] == ",":
                take(",")
        take(")")
        take(";")
        instances[instance] = (cell, pins)
    directions = {}
    for port, direction in ports.items():
        bits = widths[port]
        if bits is None:
            directions[port] = direction
        else:
            step = 1 if bits[1] >= bits[0] else -1
            for bit in range(bits[0], bits[1] + step, step):
                directions[f"{port}[{bit}]"] = direction
    return instances, directions


def read_groups(path):
    group_of = {}
    clocks = {}
    for line in need(path).read_text().splitlines():
        if match := re.match(r"^GROUP (\w+) (\S+)$", line):
            group_of[match[2]] = match[1]
        elif match := re.match(r"^CLOCK (\S+) (\S+) (\d+)$", line):
            clocks[match[1]] = float(match[2]) * 1e9
    if not group_of:
        raise Bad(f"{path}: no GROUP lines")
    return group_of, clocks


def liberty_paths(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        raise Bad(f"{folder / 'power' / 'power.tcl'}: no ::so::libs")
    paths = []
    for path in re.findall(r'"([^"]+)"', match[1]):
        # A copied folder keeps the macro views of its own power folder.
        own = folder / "power" / Path(path).name
        paths.append(str(own) if own.is_file() else path)
    return paths


# attribution

def unit_of(name):
    """The unit of a cell with a hierarchical name, or None."""
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_core" and len(parts) > 2:
        if parts[1] in MEMORY_WRAPPERS:
            return "SRAM pin drivers and ties" if parts[2] != "u_sram" else f"SRAM {parts[1]}"
        return ".".join(parts[:3] if parts[1].startswith("g_lane") else parts[:2])
    return parts[0]


def flow_row(name, cell, group):
    if name.startswith(("FILLER_", "TAP_", "ANTENNA_")) or "__fill" in cell or "__tap" in cell or "__decap" in cell:
        return "fill, taps and antenna diodes"
    if name.startswith("spare_"):
        return "spare cells"
    if HOLD.match(name):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if re.match(r"^u_core_u_\w+_u_sram_(addr|din|wmask|csb|web)\d", name):
        return "SRAM pin drivers and ties"
    if group == "clock" or name.startswith("clkbuf_") or re.match(r"^u_core_u_\w+_u_sram_clk\d_clock\d+$", name):
        return "clock tree"
    if SYNTHESIS.match(name) or REPAIR.match(name):
        return None
    return "other flow cells"


def attribute(instances, liberty, directions, owner):
    """Give each data-path cell without a hierarchical name a unit.

    A cell belongs to the unit of the nearest register or clock-gate input that its output reaches
    through other unnamed cells (fewest cells between). Several units equally near split by the
    number of such inputs, then by name. A cell that reaches no register (only SRAM inputs or
    output ports) takes the unit of the nearest register, SRAM output or input port driving it.
    """
    driver, loads = {}, collections.defaultdict(list)
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = liberty[cell]["pins"].get(pin, {}).get("direction", "input")
            if direction == "output":
                driver[net] = instance
            else:
                loads[net].append(instance)
    open_cells = {instance for instance, unit in owner.items() if unit is None}
    through = open_cells | {instance for instance, unit in owner.items()
                            if unit in ("hold buffers", "port buffers", "SRAM pin drivers and ties", "other flow cells")}

    def nearest(step, seeds):
        label = {}
        frontier = seeds
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance, unit in frontier.items():
                for neighbour in step(instance):
                    if neighbour in through and neighbour not in label:
                        votes[neighbour][unit] += 1
            frontier = {neighbour: sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                        for neighbour, counter in votes.items()}
            label |= frontier
        return label

    def upstream(instance):
        cell, pins = instances[instance]
        return [driver[net] for pin, net in pins.items()
                if liberty[cell]["pins"].get(pin, {}).get("direction", "input") != "output" and net in driver]

    def downstream(instance):
        cell, pins = instances[instance]
        return [load for pin, net in pins.items()
                if liberty[cell]["pins"].get(pin, {}).get("direction") == "output" for load in loads[net]]

    registers = {instance: owner[instance] for instance, (cell, _) in instances.items()
                 if (liberty[cell]["register"] or liberty[cell]["gate"]) and owner[instance] not in (None, "spare cells")}
    forward = nearest(upstream, registers)
    sources = dict(registers) | {instance: owner[instance] for instance, (cell, _) in instances.items() if liberty[cell]["macro"]}
    backward = nearest(downstream, sources)
    result = {}
    for instance in open_cells:
        result[instance] = forward.get(instance) or backward.get(instance) or "logic reaching no register"
    return result, backward


def clock_roots(instances, liberty):
    """{instance with a clock pin: (first clock gate on the way to the root or None, leaf driver)}."""
    driver = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if liberty[cell]["pins"].get(pin, {}).get("direction") == "output":
                driver[net] = (instance, pin)
    buffers = {cell for cell, data in liberty.items() if not data["register"] and not data["gate"] and not data["macro"]
               and [pin["direction"] for pin in data["pins"].values()].count("output") == 1
               and [pin["direction"] for pin in data["pins"].values()].count("input") == 1}
    found = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not liberty[cell]["pins"].get(pin, {}).get("clock"):
                continue
            leaf = driver.get(net, (None, None))[0]
            gate = None
            seen = set()
            while net in driver and net not in seen:
                seen.add(net)
                source, _ = driver[net]
                source_cell, source_pins = instances[source]
                if liberty[source_cell]["gate"]:
                    gate = source
                    break
                if source_cell not in buffers:
                    break
                net = next(value for key, value in source_pins.items()
                           if liberty[source_cell]["pins"].get(key, {}).get("direction") == "input")
            found[(instance, pin)] = (gate, leaf)
    return found


# measurement

def measure(folder, fixed_mw, slew_override):
    folder = Path(folder)
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "period_core_clk_ns", "bench_block_cycles"):
        if key not in figures:
            raise Bad(f"{folder / 'report.json'}: no figure {key}")
    rows = read_instances(folder / "power" / "instances.tsv")
    group_of, clocks = read_groups(folder / "power" / "clocks.log")
    activity = read_activity(folder / "activity" / "activity.tcl")
    instances, directions = read_netlist(folder / "layout" / "final.v")
    paths = liberty_paths(folder)
    # Sign-off lists the standard cells first and the macro views after them.
    macro_paths = set(paths[1:])
    slew = slew_override if slew_override is not None else figures.get("clock_slew_ps", 100.0) / 1e3
    liberty, voltage = read_liberty(paths, macro_paths, slew)

    names = {row[0] for row in rows}
    if set(instances) - names:
        raise Bad(f"{folder}: the netlist has {len(set(instances) - names)} instances that instances.tsv lacks "
                  f"(for example {sorted(set(instances) - names)[0]})")
    if unknown := sorted({cell for cell, _ in instances.values() if cell not in liberty}):
        raise Bad(f"{folder}: no Liberty for {', '.join(unknown[:3])}")

    period = figures["period_core_clk_ns"]
    cycles_per_second = 1e9 / period
    block = figures["bench_block_cycles"]

    power = {row[0]: row for row in rows}
    macros = [name for name, (cell, _) in instances.items() if liberty[cell]["macro"]]
    total_w = sum(row[5] for row in rows) + fixed_mw * len(macros) / 1e3
    if abs(total_w * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        raise Bad(f"{folder}: instances.tsv gives {total_w * 1e3:.3f} mW with {fixed_mw:g} mW a macro, "
                  f"report.json {figures['power_mw']:.3f} mW")

    def group(name, cell):
        if cell in liberty and liberty[cell]["macro"]:
            return "macro"
        return group_of.get(name, "combinational")

    groups = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        groups["internal"] += internal
        groups["switching"] += switching
        groups["leakage"] += leakage
        groups[group(name, cell)] += total
    groups["macro"] += fixed_mw * len(macros) / 1e3
    groups["total"] = total_w
    for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        if f"{key}_power_mw" in figures and abs(groups[key] * 1e3 - figures[f"{key}_power_mw"]) > TOLERANCE_MW:
            raise Bad(f"{folder}: {key} sums to {groups[key] * 1e3:.3f} mW, report.json has {figures[f'{key}_power_mw']:.3f} mW")

    def rate(key):
        return activity.get(key, (0.0, 0.0))

    def net_rate(net):
        if net in directions:
            return rate(net)
        return rate(driver_pin.get(net, ""))

    driver_pin = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if liberty[cell]["pins"].get(pin, {}).get("direction") == "output":
                driver_pin[net] = f"{instance}.{pin}"

    # SRAM ports
    ports = []
    macro_clock_w = 0.0
    for name in sorted(macros):
        cell, pins = instances[name]
        probability = {pin: rate(f"{name}.{pin}")[1] for pin in liberty[cell]["pins"]}
        for pin in sorted(pin for pin in pins if liberty[cell]["pins"].get(pin, {}).get("clock")):
            number = pin[-1]
            toggles = rate(f"{name}.{pin}")[0]
            energy = energy_per_toggle(liberty[cell]["pins"][pin], probability)
            select = rate(f"{name}.csb{number}")
            write = rate(f"{name}.web{number}") if f"web{number}" in pins else None
            selected = 1 - select[1]
            bursts = select[0] / 2 / cycles_per_second
            clock_w = energy * 1e-12 * toggles
            macro_clock_w += clock_w
            gated = min(1.0, selected + bursts)
            inputs = [(key, instance_pin) for key, instance_pin in pins.items()
                      if (match := SRAM_INPUTS.match(key)) and match[2] == number and not key.startswith("csb")]
            input_toggles = sum(net_rate(net)[0] for _, net in inputs) / cycles_per_second
            ports.append({"sram": name, "port": number, "cell": cell, "clock_toggles": toggles,
                          "clock_cycles": toggles / 2 / cycles_per_second,
                          "selected": selected, "bursts": bursts, "energy_pj": energy, "clock_w": clock_w,
                          "gated_share": gated, "saving_w": clock_w * (1 - gated),
                          "writes": None if write is None else 1 - write[1], "input_toggles": input_toggles,
                          "block": block})
    macro_liberty_w = sum(power[name][5] for name in macros)

    # owners
    owner = {}
    for name, cell, *_ in rows:
        hierarchical = unit_of(name)
        owner[name] = hierarchical if hierarchical else flow_row(name, cell, group(name, cell))
    attributed, source_of = attribute(instances, liberty, directions, {name: owner[name] for name in instances})
    owner |= attributed

    units = collections.defaultdict(lambda: collections.Counter())
    for name, cell, internal, switching, leakage, total in rows:
        unit = owner[name]
        data = liberty.get(cell, {"register": False, "gate": False, "macro": False})
        kind = "flops" if data["register"] else "gates" if data["gate"] else "macro" if data["macro"] else "logic"
        units[unit][f"{kind}_count"] += 1
        units[unit][f"{kind}_w"] += total
        units[unit]["total_w"] += total
        units[unit]["switching_w"] += switching
        if name in attributed and REPAIR.match(name):
            units[unit]["repair_w"] += total
            units[unit]["repair_count"] += 1
    for name in macros:
        units[owner[name]]["fixed_w"] += fixed_mw / 1e3
        units[owner[name]]["total_w"] += fixed_mw / 1e3
    if abs(sum(unit["total_w"] for unit in units.values()) - total_w) > 1e-6:
        raise Bad(f"{folder}: the units do not add up to the total")

    # clock gates and banks
    roots = clock_roots(instances, liberty)
    behind = collections.defaultdict(list)
    leaves = collections.defaultdict(list)
    for (instance, pin), (gate, leaf) in roots.items():
        cell = instances[instance][0]
        if liberty[cell]["register"]:
            behind[gate].append((instance, pin))
            leaves[leaf].append(instance)
    gates = []
    for name in sorted(name for name, (cell, _) in instances.items() if liberty[cell]["gate"]):
        cell, pins = instances[name]
        clock_in = rate(f"{name}.CLK")[0]
        clock_out = rate(f"{name}.GCLK")[0]
        gates.append({"gate": name, "unit": owner[name], "cell": cell, "flops": len(behind.get(name, [])),
                      "enable": rate(f"{name}.GATE")[1], "passed": clock_out / clock_in if clock_in else 0.0,
                      "flops_w": sum(power[flop][5] for flop, _ in behind.get(name, []))})

    def clock_pin_w(instance, pin):
        cell = instances[instance][0]
        data = liberty[cell]["pins"][pin]
        probability = {key: rate(f"{instance}.{key}")[1] for key in liberty[cell]["pins"]}
        toggles = rate(f"{instance}.{pin}")[0]
        return energy_per_toggle(data, probability) * 1e-12 * toggles, 0.5 * data["capacitance"] * 1e-12 * voltage ** 2 * toggles

    banks = collections.defaultdict(collections.Counter)
    for instance, pin in behind.get(None, []):
        internal, load = clock_pin_w(instance, pin)
        unit = owner[instance]
        banks[unit]["flops"] += 1
        banks[unit]["clock_internal_w"] += internal
        banks[unit]["clock_load_w"] += load
        banks[unit]["flops_w"] += power[instance][5]
        changes = rate(f"{instance}.Q")[0] / cycles_per_second
        banks[unit]["q_changes"] += changes
        banks[unit]["q_most"] = max(banks[unit]["q_most"], changes)
        leaf = roots[(instance, pin)][1]
        if leaf and leaves[leaf]:
            banks[unit]["leaf_w"] += power[leaf][5] / len(leaves[leaf])
    gated_clock = collections.Counter()
    for gate, flops in behind.items():
        if gate is None:
            continue
        for instance, pin in flops:
            internal, load = clock_pin_w(instance, pin)
            gated_clock["flops"] += 1
            gated_clock["clock_internal_w"] += internal
            gated_clock["clock_load_w"] += load

    # consumers
    consumers = collections.Counter()
    for name, cell, *_, total in rows:
        unit = owner[name]
        data = liberty.get(cell, {"register": False, "gate": False, "macro": False})
        if data["macro"]:
            consumers[f"{name} (Liberty)"] += total
        elif unit.startswith("u_"):
            consumers[f"{unit} {'flops and gates' if data['register'] or data['gate'] else 'logic'}"] += total
        else:
            consumers[unit] += total
    consumers["SRAM fixed figure (8 x 4 mW)" if len(macros) == 8 and fixed_mw == 4.0 else f"SRAM fixed figure ({len(macros)} x {fixed_mw:g} mW)"] += fixed_mw * len(macros) / 1e3

    switching = []
    data_cells = [row for row in rows if owner[row[0]] != "clock tree" and group(row[0], row[1]) not in ("clock", "macro")]
    bins = (0.01, 0.1, 0.3, 0.6, math.inf)
    by_rate = collections.defaultdict(collections.Counter)
    read_fed = collections.defaultdict(collections.Counter)
    for name, cell, internal, switch, leakage, total in data_cells:
        outputs = [net for pin, net in instances[name][1].items() if liberty[cell]["pins"].get(pin, {}).get("direction") == "output"] if name in instances else []
        if not outputs:
            continue
        changes = max(net_rate(net)[0] for net in outputs) / cycles_per_second
        limit = next(bound for bound in bins if changes < bound)
        by_rate[limit]["cells"] += 1
        by_rate[limit]["switching_w"] += switch
        by_rate[limit]["total_w"] += total
        if name in attributed and source_of.get(name, "").startswith("SRAM "):
            read_fed[owner[name]]["cells"] += 1
            read_fed[owner[name]]["switching_w"] += switch
            read_fed[owner[name]]["total_w"] += total
            read_fed[owner[name]]["changes"] += changes
    for name, cell, internal, switch, leakage, total in sorted(data_cells, key=lambda row: -row[3])[:15]:
        _, pins = instances[name]
        outputs = [net for pin, net in pins.items() if liberty[cell]["pins"].get(pin, {}).get("direction") == "output"]
        toggles = max((net_rate(net)[0] for net in outputs), default=0.0)
        switching.append({"instance": name, "cell": cell.removeprefix("sky130_fd_sc_hd__"), "unit": owner[name],
                          "toggles": toggles / cycles_per_second, "switching_w": switch, "total_w": total,
                          "net": outputs[0] if outputs else ""})

    # SRAM inputs while unselected
    loads = collections.defaultdict(list)
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if liberty[cell]["pins"].get(pin, {}).get("direction") != "output":
                loads[net].append((instance, pin))
    sram_inputs = []
    for port in ports:
        name, number = port["sram"], port["port"]
        _, pins = instances[name]
        kinds = collections.Counter()
        sources = set()
        for pin, net in pins.items():
            match = SRAM_INPUTS.match(pin)
            if not match or match[2] != number or match[1] in ("csb", "web"):
                continue
            source = driver_pin.get(net, "").rsplit(".", 1)[0]
            toggles = net_rate(net)[0]
            kinds[f"{match[1]}_toggles"] += toggles / cycles_per_second
            # The driver's switching power is that of its whole net, other loads included.
            if source and source not in sources:
                sources.add(source)
                kinds[f"{match[1]}_w"] += power[source][3]
            kinds[f"{match[1]}_pins"] += 1
        sram_inputs.append({"sram": name, "port": number, "selected": port["selected"], **kinds})

    return {"folder": str(folder), "name": report.get("name", folder.name), "figures": figures, "groups": groups,
            "macro_clock_w": macro_clock_w, "macro_liberty_w": macro_liberty_w, "macros": len(macros),
            "fixed_mw": fixed_mw, "ports": ports, "units": units, "gates": gates, "banks": banks,
            "gated_clock": gated_clock, "consumers": consumers, "switching": switching, "sram_inputs": sram_inputs,
            "by_rate": by_rate, "read_fed": read_fed,
            "slew": slew, "cycles_per_second": cycles_per_second, "block": block,
            "flops": sum(1 for cell, _ in instances.values() if liberty[cell]["register"]),
            "ungated_flops": len(behind.get(None, []))}


# tables

def rst_table(title, header, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        first = True
        for value in row:
            print(f"   {'* -' if first else '  -'} {value if value != '' else chr(92)}")
            first = False
    print()


def mw(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


def both(runs, title, header, rows_of, key_of=None):
    """One table, or the two runs side by side with the difference."""
    if len(runs) == 1:
        rst_table(title, header, rows_of(runs[0]))
        return
    before, after = ({row[0]: row for row in rows_of(run)} for run in runs)
    rows = []
    for key in list(before) + [key for key in after if key not in before]:
        first, second = before.get(key), after.get(key)
        line = [key]
        for column in range(1, len(header)):
            a = first[column] if first else ""
            b = second[column] if second else ""
            try:
                difference = f"{float(b or 0) - float(a or 0):+.3f}"
            except ValueError:
                difference = ""
            line += [a, b, difference]
        rows.append(line)
    wide = [header[0]] + [f"{name} {which}" for name in header[1:] for which in ("before", "after", "change")]
    rst_table(title, wide, rows)


def print_run(runs):
    run = runs[-1]
    names = " and ".join(f"{r['name']} ({r['folder']})" for r in runs)
    print(f"Power of {names}, mode func, corner tt, whole workload run.\n")

    def group_rows(r):
        g = r["groups"]
        rows = [[key, mw(g[key])] for key in ("total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")]
        rows += [["macro: Liberty clock pins", mw(r["macro_clock_w"])],
                 ["macro: Liberty rest", mw(r["macro_liberty_w"] - r["macro_clock_w"])],
                 [f"macro: fixed {r['fixed_mw']:g} mW a macro", mw(r["fixed_mw"] * r["macros"] / 1e3)]]
        return rows
    both(runs, "Power by group (mW)", ["group", "mW"], group_rows)

    def unit_rows(r):
        rows = []
        for unit, data in sorted(r["units"].items(), key=lambda item: -item[1]["total_w"]):
            rows.append([unit, data["flops_count"], data["gates_count"], data["logic_count"],
                         mw(data["flops_w"] + data["gates_w"]), mw(data["logic_w"]), mw(data["repair_w"]),
                         mw(data["macro_w"] + data["fixed_w"]), mw(data["switching_w"]), mw(data["total_w"]),
                         f"{100 * data['total_w'] / r['groups']['total']:.1f}"])
        units = r["units"].values()
        rows.append(["total", sum(u["flops_count"] for u in units), sum(u["gates_count"] for u in units),
                     sum(u["logic_count"] for u in units), mw(sum(u["flops_w"] + u["gates_w"] for u in units)),
                     mw(sum(u["logic_w"] for u in units)), mw(sum(u["repair_w"] for u in units)),
                     mw(sum(u["macro_w"] + u["fixed_w"] for u in units)), mw(sum(u["switching_w"] for u in units)),
                     mw(r["groups"]["total"]), "100.0"])
        return rows
    both(runs, "Power by unit (mW)", ["unit", "flops", "clock gates", "other cells", "flops and gates", "other cells mW",
                                      "of which repair buffers", "SRAM", "switching", "total", "share %"], unit_rows)

    def port_rows(r):
        rows = []
        for p in r["ports"]:
            rows.append([f"{p['sram'].split('.')[1]} port {p['port']}", f"{p['clock_toggles'] / 1e6:.2f}",
                         f"{p['clock_cycles'] * p['block']:.1f}",
                         f"{p['selected'] * p['block']:.1f}", f"{100 * p['selected']:.1f}", f"{p['bursts'] * p['block']:.2f}",
                         "" if p["writes"] is None else f"{100 * p['writes']:.0f}",
                         f"{p['input_toggles'] * p['block']:.0f}", f"{p['energy_pj']:.2f}", mw(p["clock_w"]),
                         f"{100 * p['gated_share']:.1f}", mw(p["saving_w"])])
        rows.append(["all ports", "", "", "", "", "", "", "", "", mw(sum(p["clock_w"] for p in r["ports"])), "",
                     mw(sum(p["saving_w"] for p in r["ports"]))])
        return rows
    block = int(run["block"])
    both(runs, f"SRAM ports (cycles and toggles a {block}-cycle block)",
         ["port", "clock toggles a us", "clock cycles", "selected cycles", "selected %", "bursts", "write %", "input toggles",
          "pJ a clock edge", "clock pin mW", "clock cycles left when gated %", "gating saves mW"], port_rows)

    def bank_rows(r):
        rows = []
        for unit, data in sorted(r["banks"].items(), key=lambda item: -item[1]["clock_internal_w"]):
            rows.append([unit, data["flops"], mw(data["clock_internal_w"]), mw(data["clock_load_w"]), mw(data["leaf_w"]),
                         mw(data["clock_internal_w"] + data["clock_load_w"] + data["leaf_w"]), mw(data["flops_w"]),
                         f"{data['q_changes'] / data['flops']:.3f}", f"{data['q_most']:.3f}"])
        banks = r["banks"].values()
        rows.append(["all", sum(b["flops"] for b in banks), mw(sum(b["clock_internal_w"] for b in banks)),
                     mw(sum(b["clock_load_w"] for b in banks)), mw(sum(b["leaf_w"] for b in banks)),
                     mw(sum(b["clock_internal_w"] + b["clock_load_w"] + b["leaf_w"] for b in banks)),
                     mw(sum(b["flops_w"] for b in banks)), "", ""])
        return rows
    both(runs, "Flops not behind a clock gate", ["unit", "flops", "clock pin internal mW", "clock pin load mW",
                                                 "leaf buffer share mW", "clock mW", "flops total mW",
                                                 "Q changes a cycle, mean", "Q changes a cycle, most"], bank_rows)

    for r in runs:
        title = f"Clock gates of {r['name']}"
        rows = [[g["gate"], g["cell"].removeprefix("sky130_fd_sc_hd__"), g["flops"], f"{100 * g['enable']:.1f}",
                 f"{100 * g['passed']:.1f}", mw(g["flops_w"])] for g in r["gates"]]
        rows.append(["all gates", "", sum(g["flops"] for g in r["gates"]), "", "", mw(sum(g["flops_w"] for g in r["gates"]))])
        rst_table(title, ["gate", "cell", "flops behind", "GATE high %", "clock edges passed %", "flops mW"], rows)
        print(f"{r['flops']} flops, {r['flops'] - r['ungated_flops']} behind a clock gate and {r['ungated_flops']} not. "
              f"Clock-pin energy at {r['slew'] * 1e3:.0f} ps of input transition.\n")

        rows = [[name, mw(watts), f"{100 * watts / r['groups']['total']:.1f}"]
                for name, watts in r["consumers"].most_common(15)]
        rst_table(f"Largest consumers of {r['name']}", ["consumer", "mW", "share %"], rows)

        rows = [[s["instance"], s["cell"], s["unit"], f"{s['toggles']:.3f}", mw(s["switching_w"]), mw(s["total_w"])]
                for s in r["switching"]]
        rst_table(f"Data cells with the most switching power in {r['name']}",
                  ["instance", "cell", "unit", "output changes a cycle", "switching mW", "total mW"], rows)

        rows, low = [], 0.0
        for bound in sorted(r["by_rate"]):
            data = r["by_rate"][bound]
            rows.append([f"{low:g} to {bound:g}" if bound != math.inf else f"{low:g} and more", data["cells"],
                         mw(data["switching_w"]), mw(data["total_w"])])
            low = bound
        rst_table(f"Data cells of {r['name']} by output changes a cycle", ["changes a cycle", "cells", "switching mW", "total mW"], rows)

        rows = [[unit, data["cells"], f"{data['changes'] / data['cells']:.3f}", mw(data["switching_w"]), mw(data["total_w"])]
                for unit, data in sorted(r["read_fed"].items(), key=lambda item: -item[1]["total_w"])]
        rst_table(f"Logic of {r['name']} whose nearest source is SRAM read data",
                  ["unit", "cells", "output changes a cycle, mean", "switching mW", "total mW"], rows)

        rows = []
        for s in r["sram_inputs"]:
            kinds = [kind for kind in ("addr", "din", "wmask") if s.get(f"{kind}_pins")]
            toggles = sum(s.get(f"{kind}_toggles", 0) for kind in kinds)
            watts = sum(s.get(f"{kind}_w", 0) for kind in kinds)
            rows.append([f"{s['sram'].split('.')[1]} port {s['port']}", " ".join(f"{kind} {s[kind + '_pins']}" for kind in kinds),
                         f"{toggles * r['block']:.0f}", f"{100 * s['selected']:.1f}", mw(watts),
                         mw(watts * (1 - s["selected"]))])
        rst_table(f"SRAM inputs of {r['name']} (toggles a {int(r['block'])}-cycle block)",
                  ["port", "pins", "changes", "selected %", "driver switching mW", "unselected share, if even"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="one sign-off folder")
    parser.add_argument("--before", help="sign-off folder of the earlier revision")
    parser.add_argument("--after", help="sign-off folder of the later revision")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="fixed mW that sign-off adds to each SRAM")
    parser.add_argument("--clock-slew-ns", type=float, help="input transition for clock-pin energy (default: the run's clock_slew_ps)")
    args = parser.parse_args()
    folders = [folder for folder in (args.before, args.after) if folder] or ([args.folder] if args.folder else [])
    if not folders or (args.folder and (args.before or args.after)):
        parser.error("give one folder, or --before and --after (or one of them)")
    try:
        runs = [measure(folder, args.macro_mw, args.clock_slew_ns) for folder in folders]
    except Bad as problem:
        print(f"power_breakdown: {problem}", file=sys.stderr)
        return 1
    print_run(runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
