#!/usr/bin/env python3
"""Reset-domain crossing check of the RTL in functional mode."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
from collections import defaultdict

ROOT = pathlib.Path(__file__).resolve().parent.parent

# clock gates of the kit
KIT_GATES = {
    "sky130_fd_sc_hd__sdlclkp_4": {"clock": "CLK", "gclk": "GCLK", "sampled": ["GATE", "SCE"], "scan": "SCE"},
}
KIT_BLACKBOX = "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"

# SRAM macros: inputs by port clock. Their outputs are registered, so no reset passes through.
SRAM_PORTS = {"clk0": ["csb0", "web0", "wmask0", "addr0", "din0"], "clk1": ["csb1", "addr1"]}
MACROS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": SRAM_PORTS,
    "sky130_sram_2kbyte_1rw1r_32x512_8": SRAM_PORTS,
}
MACRO_MODELS = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v", "sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# flip-flops: sampled control pins and asynchronous pins
FLOPS = {
    "$dff": ([], []),
    "$dffe": (["EN"], []),
    "$adff": ([], ["ARST"]),
    "$adffe": (["EN"], ["ARST"]),
    "$aldff": ([], ["ALOAD"]),
    "$aldffe": (["EN"], ["ALOAD"]),
    "$sdff": (["SRST"], []),
    "$sdffe": (["EN", "SRST"], []),
    "$sdffce": (["EN", "SRST"], []),
    "$dffsr": ([], ["SET", "CLR"]),
    "$dffsre": (["EN"], ["SET", "CLR"]),
}
PER_BIT_ASYNC = {"SET", "CLR"}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
CARRY_UP = {"$add", "$sub", "$neg"}
WHOLE_WORD = {
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_not", "$logic_and",
    "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$lut", "$sop",
    "$alu", "$macc", "$macc_v2", "$lcu", "$fa", "$tribuf",
}
IGNORED = {"$scopeinfo"}
CLOCK_BUFFERS = {"$buf", "$pos", "$not"}


class Unclassified(Exception):
    pass


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    if isinstance(value, int):
        return value
    if set(value) - {"0", "1"}:
        raise Unclassified(f"parameter {name} is {value}")
    return int(value, 2)


def extract_kit_cells(pdk_root, out_dir):
    library = pathlib.Path(pdk_root) / KIT_BLACKBOX
    text = library.read_text()
    parts = []
    for name in KIT_GATES:
        match = re.search(rf"^module {name} \(.*?^endmodule", text, re.S | re.M)
        if not match:
            sys.exit(f"reset crossing: {name} not found in {library}")
        parts.append(match.group(0))
    path = out_dir / "kit_cells.v"
    path.write_text("\n\n".join(parts) + "\n")
    return path


def elaborate(args, files, out_dir):
    kit = extract_kit_cells(args.pdk_root, out_dir)
    netlist = out_dir / "netlist.json"
    lines = [f"read_verilog -lib {kit}"]
    lines += [f"read_verilog -lib {ROOT / model}" for model in MACRO_MODELS]
    lines.append(f"read_slang -j 1 --ignore-assertions --top {args.top} " + " ".join(str(f) for f in files))
    lines.append(f"hierarchy -top {args.top}")
    lines.append("flatten")

    # tie the test pins in functional mode
    for name in args.tie:
        lines.append(f"select -assert-count 1 {args.top}/w:{name}")
        lines.append(f"delete -input {args.top}/w:{name}")
    lines.append(f"cd {args.top}")
    lines += [f"connect -set {name} 1'b0" for name in args.tie]
    lines.append("cd ..")

    lines += ["opt_clean", "opt_expr", "opt_clean", f"write_json {netlist}"]
    script = out_dir / "reset_crossing.ys"
    script.write_text("\n".join(lines) + "\n")

    log = out_dir / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not netlist.exists():
        tail = log.read_text().splitlines()[-15:] if log.exists() else []
        print("\n".join(tail))
        sys.exit(f"reset crossing: yosys failed (exit {result.returncode}), see {log}")
    return json.loads(netlist.read_text())


class Design:
    def __init__(self, module):
        self.module = module
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.fanin = {}
        self.fanout = defaultdict(set)
        self.async_source = {}
        self.elements = []
        self.problems = []
        self.names = {}
        self.clock_of = {}

        for name, net in sorted(module["netnames"].items()):
            if name.startswith("$") or net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, (name, index, len(net["bits"])))

        # drivers and loads of every bit
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name, index)
                else:
                    self.sinks[bit].append(("port", name, index))

        for name, cell in module["cells"].items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = ("cell", name, pin, index)
                    elif direction == "input":
                        self.sinks[bit].append(("cell", name, pin, index))

        for name, cell in sorted(module["cells"].items()):
            try:
                self.add_cell(name, cell)
            except Unclassified as problem:
                self.problems.append(f"cell {name} ({cell['type']}): {problem}")

    def bit_name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit in self.names:
            name, index, width = self.names[bit]
            return name if width == 1 else f"{name}[{index}]"
        return f"net {bit}"

    def register_name(self, name, cell, pin):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if not name.startswith("$"):
            return name
        for bit in cell["connections"].get(pin, []):
            if bit in self.names:
                return self.names[bit][0]
        return name

    def connect(self, outputs, inputs):
        for out in outputs:
            if not isinstance(out, int):
                continue
            sources = [bit for bit in inputs if isinstance(bit, int)]
            self.fanin.setdefault(out, []).extend(sources)
            for bit in sources:
                self.fanout[bit].add(out)

    # sampling points, and the bits that each output bit depends on
    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in IGNORED:
            return
        if kind in FLOPS:
            self.add_flop(name, cell)
        elif kind in KIT_GATES:
            gate = KIT_GATES[kind]
            sampled = {pin: pins[pin] for pin in gate["sampled"]}
            # The scan enable must have folded to 0, or the test pins were not tied.
            if pins[gate["scan"]] != ["0"]:
                raise Unclassified(f"{gate['scan']} is {self.bit_name(pins[gate['scan']][0])}, not 0")
            self.elements.append({"name": name.removesuffix(".u_cell"), "cell": name, "kind": "clock gate",
                                  "clock": pins[gate["clock"]][0], "sampled": sampled, "async": [],
                                  "d": None, "q": None})
        elif kind in MACROS:
            for clock, inputs in MACROS[kind].items():
                sampled = {pin: pins[pin] for pin in inputs}
                self.elements.append({"name": f"{name} {clock}", "cell": name, "kind": "macro",
                                      "clock": pins[clock][0], "sampled": sampled, "async": [],
                                      "d": None, "q": None})
        elif kind == "$memwr_v2":
            if not parameter(cell, "CLK_ENABLE"):
                raise Unclassified("write port without a clock")
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            sampled = {pin: pins[pin] for pin in ("EN", "ADDR", "DATA")}
            self.elements.append({"name": f"{memory} write port", "cell": name, "kind": "memory",
                                  "clock": pins["CLK"][0], "sampled": sampled, "async": [], "d": None, "q": None})
        elif kind == "$memrd_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            if parameter(cell, "CLK_ENABLE"):
                sampled = {pin: pins[pin] for pin in ("EN", "ADDR", "SRST")}
                self.elements.append({"name": f"{memory} read port", "cell": name, "kind": "memory",
                                      "clock": pins["CLK"][0], "sampled": sampled, "async": pins["ARST"],
                                      "d": None, "q": None})
                for bit in pins["DATA"]:
                    self.async_source[bit] = (f"{memory} read port", pins["ARST"])
                    for source in pins["ARST"]:
                        if isinstance(source, int):
                            self.fanout[source].add(bit)
            else:
                self.connect(pins["DATA"], pins["ADDR"] + pins["EN"])
        elif kind in BITWISE:
            self.add_bitwise(cell)
        elif kind in CARRY_UP:
            # A sum bit depends on the operand bits at and below it.
            for index, out in enumerate(pins["Y"]):
                self.connect([out], pins["A"][:index + 1] + pins.get("B", [])[:index + 1])
        elif kind == "$mux" and not isinstance(pins["S"][0], int):
            if pins["S"][0] not in ("0", "1"):
                raise Unclassified(f"select is a constant {pins['S'][0]}")
            chosen = pins["B"] if pins["S"][0] == "1" else pins["A"]
            for out, bit in zip(pins["Y"], chosen):
                self.connect([out], [bit])
        elif kind in ("$mux", "$bwmux"):
            select = pins["S"]
            for index, out in enumerate(pins["Y"]):
                extra = [select[index]] if kind == "$bwmux" else select
                self.connect([out], [pins["A"][index], pins["B"][index]] + extra)
        elif kind == "$pmux":
            width = len(pins["Y"])
            for index, out in enumerate(pins["Y"]):
                self.connect([out], [pins["A"][index]] + pins["B"][index::width] + pins["S"])
        elif kind == "$bmux":
            width = len(pins["Y"])
            for index, out in enumerate(pins["Y"]):
                self.connect([out], pins["A"][index::width] + pins["S"])
        elif kind == "$demux":
            width = len(pins["A"])
            for index, out in enumerate(pins["Y"]):
                self.connect([out], [pins["A"][index % width]] + pins["S"])
        elif kind in WHOLE_WORD:
            directions = cell["port_directions"]
            inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
            outputs = [bit for pin, bits in pins.items() if directions[pin] == "output" for bit in bits]
            self.connect(outputs, inputs)
        else:
            raise Unclassified("unknown cell type")

    def add_bitwise(self, cell):
        pins = cell["connections"]
        for index, out in enumerate(pins["Y"]):
            inputs = []
            for pin in ("A", "B"):
                if pin not in pins:
                    continue
                bits = pins[pin]
                if index < len(bits):
                    inputs.append(bits[index])
                elif parameter(cell, f"{pin}_SIGNED") and bits:
                    inputs.append(bits[-1])
            self.connect([out], inputs)

    def add_flop(self, name, cell):
        controls, asynchronous = FLOPS[cell["type"]]
        pins = cell["connections"]
        register = self.register_name(name, cell, "Q")
        width = len(pins["Q"])
        for pin in asynchronous + ["CLK"]:
            for bit in pins[pin]:
                if bit in ("x", "z"):
                    raise Unclassified(f"{pin} is a constant {bit}")
        for index in range(width):
            async_bits = []
            for pin in asynchronous:
                async_bits += [pins[pin][index]] if pin in PER_BIT_ASYNC else pins[pin]
            carried = async_bits + ([pins["AD"][index]] if "AD" in pins else [])
            q = pins["Q"][index]
            sampled = {"D": [pins["D"][index]]}
            sampled.update({pin: pins[pin] for pin in controls})
            self.elements.append({"name": register if width == 1 else f"{register}[{index}]",
                                  "group": register, "bit": index, "width": width, "cell": name,
                                  "kind": "register", "clock": pins["CLK"][0], "sampled": sampled,
                                  "async": async_bits, "d": pins["D"][index], "q": q})
            if isinstance(q, int):
                self.async_source[q] = (register, carried)
                for bit in carried:
                    if isinstance(bit, int):
                        self.fanout[bit].add(q)

    def trace_clock(self, bit, clocks):
        seen = []
        while True:
            if bit in self.clock_of:
                return self.clock_of[bit]
            if not isinstance(bit, int):
                raise Unclassified(f"clock is a constant {bit}")
            seen.append(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                raise Unclassified(f"clock {self.bit_name(bit)} has no driver")
            if driver[0] == "port":
                if driver[1] not in clocks:
                    raise Unclassified(f"clock from input {driver[1]}, which is not a domain clock")
                domain = driver[1]
                break
            cell = self.module["cells"][driver[1]]
            if cell["type"] in KIT_GATES and driver[2] == KIT_GATES[cell["type"]]["gclk"]:
                bit = cell["connections"][KIT_GATES[cell["type"]]["clock"]][0]
            elif cell["type"] in CLOCK_BUFFERS and driver[3] < len(cell["connections"]["A"]):
                bit = cell["connections"]["A"][driver[3]]
            else:
                raise Unclassified(f"clock {self.bit_name(bit)} comes from {cell['type']} cell {driver[1]}")
        for bit in seen:
            self.clock_of[bit] = domain
        return domain

    # A reset passes through logic and through asynchronous controls, never from D to Q.
    def reach(self, start):
        reached = {start}
        stack = [start]
        while stack:
            bit = stack.pop()
            for out in self.fanout.get(bit, ()):
                if out not in reached:
                    reached.add(out)
                    stack.append(out)
        return reached

    # the pin or the registers that launch the reset into a sampled input
    def startpoints(self, bit, reached, pin_bit, memo):
        if bit in memo:
            return memo[bit]
        memo[bit] = set()
        if bit == pin_bit:
            found = {self.drivers[bit][1]}
        elif bit in self.async_source:
            found = {self.async_source[bit][0]}
        else:
            found = set()
            for source in self.fanin.get(bit, ()):
                if source in reached:
                    found |= self.startpoints(source, reached, pin_bit, memo)
        memo[bit] = found
        return found

    # D straight from the pin or one register, and Q straight into exactly one register of the same clock
    def first_stage(self, element, reached_pins, registers_by_q):
        if element["kind"] != "register" or set(reached_pins) != {"D"}:
            return False
        driver = self.drivers.get(element["d"])
        if driver is None:
            return False
        direct = driver[0] == "port" or element["d"] in registers_by_q
        loads = self.sinks.get(element["q"], [])
        if not direct or len(loads) != 1 or loads[0][0] != "cell" or loads[0][2] != "D":
            return False
        following = [other for other in registers_by_q.values()
                     if other["cell"] == loads[0][1] and other["d"] == element["q"]]
        return len(following) == 1 and following[0]["clock"] == element["clock"]


def compress(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def check(design, domains):
    clocks = set(domains)
    unclassified = list(design.problems)
    ports = design.module["ports"]
    missing = [port for clock, reset in domains.items() for port in (clock, reset)
               if port not in ports or ports[port]["direction"] != "input" or len(ports[port]["bits"]) != 1]
    if missing:
        unclassified += [f"port {port}: not a one-bit input of the top" for port in missing]
        return {}, unclassified, defaultdict(int)

    for element in design.elements:
        try:
            element["domain"] = design.trace_clock(element["clock"], clocks)
        except Unclassified as problem:
            element["domain"] = None
            unclassified.append(f"{element['kind']} {element['name']}: {problem}")

    registers_by_q = {e["q"]: e for e in design.elements if e["kind"] == "register" and isinstance(e["q"], int)}
    counts = defaultdict(int)
    violations = {}
    for element in design.elements:
        if element["domain"]:
            counts[element["domain"]] += 1

    # each reset against the registers of the other domains
    for clock, reset in domains.items():
        pin_bit = ports[reset]["bits"][0]
        reached = design.reach(pin_bit)
        memo = {}
        for element in design.elements:
            if element["domain"] in (None, clock):
                continue
            reached_pins = {pin: [bit for bit in bits if bit in reached]
                            for pin, bits in element["sampled"].items()}
            reached_pins = {pin: bits for pin, bits in reached_pins.items() if bits}
            if not reached_pins:
                continue
            # held in reset by the same reset
            if any(bit in reached for bit in element["async"]):
                counts["held in reset"] += 1
                continue
            if design.first_stage(element, reached_pins, registers_by_q):
                counts["first stages"] += 1
                continue
            starts = set()
            for bits in reached_pins.values():
                for bit in bits:
                    starts |= design.startpoints(bit, reached, pin_bit, memo)
            key = (element.get("group", element["name"]), element["domain"], reset)
            entry = violations.setdefault(key, {"pins": set(), "starts": set(), "bits": set(),
                                                "width": element.get("width", 1)})
            entry["pins"] |= set(reached_pins)
            entry["starts"] |= starts
            entry["bits"].add(element.get("bit", 0))
    return violations, unclassified, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design file with the top and the RTL files")
    parser.add_argument("--root", help="folder that the design file's paths start from")
    parser.add_argument("--top", help="top module (with --files)")
    parser.add_argument("--files", nargs="+", help="RTL files, instead of a design file")
    parser.add_argument("--domain", action="append", metavar="CLOCK:RESET",
                        help="clock port and the reset pin of its domain")
    parser.add_argument("--tie", action="append", metavar="PORT", help="input tied to 0 in functional mode")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    if args.design:
        design_path = pathlib.Path(args.design)
        description = json.loads(design_path.read_text())
        base = pathlib.Path(args.root) if args.root else design_path.resolve().parent
        args.top = args.top or description["top"]
        files = [base / name for name in description["files"]]
    elif args.files and args.top:
        files = [pathlib.Path(name) for name in args.files]
    else:
        parser.error("give --design, or --top with --files")
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        sys.exit("reset crossing: missing RTL files: " + " ".join(missing))
    files = [f.resolve() for f in files]

    args.tie = args.tie or ["test_mode", "scan_en"]
    pairs = args.domain or ["core_clk:core_rst_n", "fab_clk:fab_rst_n"]
    if any(item.count(":") != 1 for item in pairs):
        parser.error("--domain takes CLOCK:RESET")
    domains = dict(item.split(":") for item in pairs)

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist = elaborate(args, files, out_dir)
    if args.top not in netlist["modules"]:
        sys.exit(f"reset crossing: top {args.top} missing from the netlist")

    design = Design(netlist["modules"][args.top])
    violations, unclassified, counts = check(design, domains)

    lines = []
    for (group, domain, reset), entry in sorted(violations.items(), key=lambda item: (item[0][1], item[0][0])):
        name = f"{group}[{compress(entry['bits'])}]" if len(entry["bits"]) < entry["width"] else group
        lines.append(f"violation: {name} in {domain} samples {reset} at {'/'.join(sorted(entry['pins']))} "
                     f"from {', '.join(sorted(entry['starts']))}")
    lines += [f"unclassified: {line}" for line in unclassified]

    verdict = "FAIL" if violations or unclassified else "PASS"
    per_domain = ", ".join(f"{counts[clock]} in {clock}" for clock in domains)
    lines.append(f"reset crossing {verdict}: {len(violations)} violations, {len(unclassified)} unclassified; "
                 f"sampling points {per_domain}; accepted {counts['held in reset']} held in reset by the other "
                 f"domain's reset and {counts['first stages']} synchronizer first stages")
    (out_dir / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
