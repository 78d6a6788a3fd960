#!/usr/bin/env python3
"""Power of the sustained run split by kind of cell and by threshold voltage, from the sign-off's
tables of instance power (power/instances.tsv) of two layouts, side by side.

Kinds, by cell and by the names that the flow's stages give: the SRAM banks; the clock (clock gates,
the tree's buffers, the balance buffers and the banks' clock buffers); hold delay cells (HB cells and
the cells that hold repair names); registers; spare cells and the cells of their stage; and the rest
of the logic. Flavours are the cells' LVT, RVT and SLVT suffixes; banks, taps and fill have none.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("banks", "clock", "hold delay cells", "registers", "spares", "other logic")
FLAVOURS = ("L", "R", "SL", "none")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"power split: FAIL, {path} is empty")
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or any(column not in header for column in COLUMNS):
        sys.exit(f"power split: FAIL, {path} has the header {header}")
    index = [header.index(column) for column in COLUMNS]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows.append((fields[0].replace("\\", ""), fields[1], [float(fields[i]) for i in index]))
        except (IndexError, ValueError):
            sys.exit(f"power split: FAIL, line {number} of {path} not understood: {line}")
    if not rows:
        sys.exit(f"power split: FAIL, no instance in {path}")
    return rows


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "banks"
    if cell.startswith("ICG") or re.match(r"(clkbuf_|clock_balance_|bank_clock_buffer_)", name):
        return "clock"
    if cell.startswith("HB") or re.match(r"hold\d*", name):
        return "hold delay cells"
    if re.match(r"(spare_|scan_spares_)", name):
        return "spares"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "other logic"


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match[1] if match else "none"


def split(rows):
    table = defaultdict(float)
    for name, cell, values in rows:
        table[kind_of(name, cell), flavour_of(cell)] += values[3] * 1e3
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--reference", required=True, help="instances.tsv of the reference layout")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--layout", required=True, help="instances.tsv of the layout judged")
    parser.add_argument("--layout-name", default="layout")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()
    tables = [split(read_table(args.reference)), split(read_table(args.layout))]
    names = [args.reference_name, args.layout_name]
    lines = [f"Power of the sustained run in mW by kind and threshold voltage: {names[0]} against {names[1]}",
             f"{'kind':18s} {'flavour':7s} {names[0]:>12s} {names[1]:>12s} {'change':>9s}"]
    totals = [0.0, 0.0]
    for kind in KINDS:
        kind_totals = [0.0, 0.0]
        for flavour in FLAVOURS:
            values = [table.get((kind, flavour), 0.0) for table in tables]
            if not any(values):
                continue
            lines.append(f"{kind:18s} {flavour:7s} {values[0]:12.3f} {values[1]:12.3f} {values[1] - values[0]:+9.3f}")
            kind_totals = [a + b for a, b in zip(kind_totals, values)]
        lines.append(f"{kind:18s} {'all':7s} {kind_totals[0]:12.3f} {kind_totals[1]:12.3f} {kind_totals[1] - kind_totals[0]:+9.3f}")
        totals = [a + b for a, b in zip(totals, kind_totals)]
    for flavour in FLAVOURS:
        values = [sum(v for (k, f), v in table.items() if f == flavour) for table in tables]
        lines.append(f"{'all kinds':18s} {flavour:7s} {values[0]:12.3f} {values[1]:12.3f} {values[1] - values[0]:+9.3f}")
    lines.append(f"{'total':18s} {'':7s} {totals[0]:12.3f} {totals[1]:12.3f} {totals[1] - totals[0]:+9.3f}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
