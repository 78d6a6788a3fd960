#!/usr/bin/env python3
"""Power of the spare cells and of the other cells that their stage added, from the sign-off's table of
the sustained run by instance."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or any(column not in header for column in COLUMNS):
        sys.exit(f"spare power: FAIL, {path} has the header {header}")
    index = [header.index(column) for column in COLUMNS]
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[fields[0].replace("\\", "")] = (fields[1], [float(fields[i]) for i in index])
        except (IndexError, ValueError):
            sys.exit(f"spare power: FAIL, line {number} of {path} not understood: {line}")
    return table


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            if len(fields) != 5:
                sys.exit(f"spare power: FAIL, list line not understood: {line}")
            spares[fields[1].replace("\\", "")] = fields[3]
    if not spares:
        sys.exit(f"spare power: FAIL, no spare cell in {path}")
    return spares


def components(path):
    names, inside = set(), False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not re.match(r"(FILLER|DECAP|TAPCELL)", match[2]):
                    names.add(match[1].replace("\\", ""))
    sys.exit(f"spare power: FAIL, no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--list", dest="spare_list", required=True)
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--final", required=True, help="the final DEF")
    arguments = parser.parse_args()

    table = read_table(arguments.instances)
    spares = read_spares(arguments.spare_list)
    added = components(arguments.final) - components(arguments.start)
    missing = sorted(name for name in added if name not in table)
    if missing:
        sys.exit(f"spare power: FAIL, {len(missing)} added cells have no power figure, such as {missing[0]}")

    total = sum(values[3] for _, values in table.values())
    groups = defaultdict(lambda: [0, [0.0] * 4])
    for name in sorted(added):
        if name in spares:
            group = spares[name]
        elif name.startswith("clock_spares_"):
            group = "clock"
        elif name.startswith("scan_spares_"):
            group = "scan buffer"
        else:
            group = "hold and other"
        groups[group][0] += 1
        groups[group][1] = [a + b for a, b in zip(groups[group][1], table[name][1])]
    print(f"{'cells':<16}{'count':>6}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}  (uW)")
    sums = [0, [0.0] * 4]
    for group in sorted(groups, key=lambda name: (name in ("clock", "scan buffer", "hold and other"), name)):
        count, values = groups[group]
        sums[0] += count
        sums[1] = [a + b for a, b in zip(sums[1], values)]
        print(f"{group:<16}{count:>6}" + "".join(f"{1e6 * value:>11.2f}" for value in values))
    print(f"{'all added':<16}{sums[0]:>6}" + "".join(f"{1e6 * value:>11.2f}" for value in sums[1]))
    spare_total = sum(values[3] for group, (_, values) in groups.items() if group in spares.values())
    print(f"spares: {1e3 * spare_total:.3f} mW, all added cells: {1e3 * sums[1][3]:.3f} mW, "
          f"{100 * sums[1][3] / total:.2f}% of the table's {1e3 * total:.2f} mW, which leaves out the power "
          f"that the sign-off adds for the banks")


if __name__ == "__main__":
    main()
