#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires: strip_ports.py PORT.. < IN > OUT."""
import re
import sys


def main():
    ports = sys.argv[1:]
    text = sys.stdin.read()
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"no output {port}")
        header_end = text.index(");")
        header = re.sub(rf",?\s*\\?{re.escape(port)}\b(?=\s*[,)])", "", text[:header_end + 1], count=1)
        text = header + text[header_end + 1:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
