#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes the design description of an ECO's patched sources.")
    parser.add_argument("--design", required=True, help="the released design description")
    parser.add_argument("--root", required=True, help="the folder that holds the patched copies")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    root = Path(arguments.root)

    # Every source that has a patched copy is taken from the copy, the rest stays as released
    def moved(path):
        copy = root / path
        return str(copy) if copy.is_file() else path

    missing = [path for path in design["files"] + design["bench"]["files"] if not (root / path).is_file()]
    if missing:
        print(f"FAIL no patched copy of {', '.join(missing)}")
        return 1
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"written {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
