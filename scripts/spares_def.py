#!/usr/bin/env python3
"""Writes a DEF of the final layout's outline, banks and spare cells alone, for a picture of the clusters."""
import argparse
import re

KEPT = ("spare_", "clock_spares_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, components, entry = [], [], []
    section = "header"
    with open(arguments.def_file) as text:
        for line in text:
            if section == "header":
                header.append(line)
                if line.startswith("DIEAREA"):
                    section = "skip"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = "skip"
            elif section == "components":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", "".join(entry))
                    if match and (match[1].startswith(KEPT) or match[2].startswith("fakeram")):
                        components.append("".join(entry))
                    entry = []
    if section == "header" or not components:
        raise SystemExit(f"spares_def: no outline or no spare cell in {arguments.def_file}")
    with open(arguments.out, "w") as out:
        out.writelines(header)
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.writelines(components)
        out.write("END COMPONENTS\nEND DESIGN\n")
    print(f"spares_def: {len(components)} components written to {arguments.out}")


if __name__ == "__main__":
    main()
