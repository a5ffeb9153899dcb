#!/usr/bin/env python3
"""Print a field of design.json for make: the top, or the RTL files with the project root as base."""
import json
import pathlib
import sys


def main():
    path, field = sys.argv[1], sys.argv[2]
    design = json.loads(pathlib.Path(path).read_text())
    if field == "top":
        print(design["top"])
    elif field == "files":
        print(" ".join(design["files"]))
    else:
        sys.exit(f"unknown field {field}")


if __name__ == "__main__":
    main()
