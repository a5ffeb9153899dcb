#!/usr/bin/env python3
"""Write the design file of a source copy, with the copy's own files named from the project root."""
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the copy, relative to the project root")
    parser.add_argument("out")
    args = parser.parse_args()
    source = pathlib.Path(args.source)
    design = json.loads((source / "design.json").read_text())

    # Constraints and documents stay the project's, so only sources inside the copy move.
    def moved(paths):
        for path in paths:
            if not (source / path).exists():
                raise SystemExit(f"{path} is not in {source}")
        return [str(source / path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key])
    design["model"] = moved([design["model"]])[0]
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
