#!/usr/bin/env python3
"""Write run-time copies of the SRAM views that the flow and sign-off read.

Liberty: the 0.04 ns transition limit on the address and mask pins is dropped. The macros have a
typical view only; the router loads one copy for each of its corners, and a library name can be
loaded once, so each copy gets the corner in its name.

LEF: every input pin gets a gate area, which the kit's LEF lacks, so that antenna repair protects the
nets into the macro.
"""
import argparse
import pathlib
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CORNERS = ["ss", "ff"]
GATE_AREA_UM2 = 0.06


def relax(text):
    """Drop max_transition from the address and mask buses, keep every other line."""
    out = []
    bus = None
    removed = 0
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*(bus|pin)\s*\(\s*(\w+)", line)
        if opened:
            bus = opened.group(2)
        if bus and re.match(r"(addr|wmask)\d$", bus) and re.match(r"\s*max_transition\s*:", line):
            removed += 1
            continue
        out.append(line)
    return "".join(out), removed


def with_gate_area(text):
    """Add ANTENNAGATEAREA after the direction of every input pin."""
    out, count = re.subn(r"^(\s*)DIRECTION INPUT ;\n",
                         lambda m: f"{m.group(0)}{m.group(1)}ANTENNAGATEAREA {GATE_AREA_UM2} ;\n",
                         text, flags=re.M)
    return out, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-out", required=True)
    args = parser.parse_args()
    source = pathlib.Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros/lib"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef_out = pathlib.Path(args.lef_out)
    lef_out.mkdir(parents=True, exist_ok=True)
    lef_source = pathlib.Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros/lef"
    for macro in MACROS:
        text, removed = relax((source / f"{macro}_TT_1p8V_25C.lib").read_text())
        if removed != 3:
            sys.exit(f"{macro}: expected 3 limits on addr0, wmask0 and addr1, found {removed}")
        for corner in CORNERS:
            named, count = re.subn(r"^library\s*\(\s*(\w+)\s*\)", rf"library (\1_{corner})", text, count=1, flags=re.M)
            if count != 1:
                sys.exit(f"{macro}: no library statement")
            (out / f"{macro}_{corner}.lib").write_text(named)
        lef, inputs = with_gate_area((lef_source / f"{macro}.lef").read_text())
        if not inputs:
            sys.exit(f"{macro}: no input pin in the LEF")
        (lef_out / f"{macro}.lef").write_text(lef)
        print(f"{macro}: {removed} pin limits removed, {len(CORNERS)} copies, gate area on {inputs} inputs")


if __name__ == "__main__":
    main()
