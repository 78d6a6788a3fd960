#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIGNOFF_PROCEDURES = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|\$outside")


class Failure(Exception):
    pass


def read_references(path):
    """{clock: pin} as the timer session wrote it."""
    references = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            raise Failure(f"{path}: unread line '{line}'")
        references[fields[0]] = fields[1]
    if not references:
        raise Failure(f"{path} names no reference pin")
    return references


def standalone(lines, source, references, corner):
    """The constraints with every port delay on its clock's reference pin."""
    written = [
        f"# Written by scripts/handoff_sdc.py from {source} and the reference pins that its port",
        f"# budgets took at the {corner} corner on the final layout (flow/handoff/reference_pins.tcl).",
    ]
    clock = None
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*source\s", line):
            continue
        match = re.match(r"\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$", line)
        if match:
            clock = match[1]
            if clock not in references:
                raise Failure(f"{source}:{number}: no reference pin of {clock}")
            written.append(f"# Port delays on {clock} count from the clock at {references[clock]}.")
            continue
        if "{*}$outside" in line:
            if clock is None:
                raise Failure(f"{source}:{number}: port delay before any reference")
            line = line.replace("{*}$outside", f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]")
        if SIGNOFF_PROCEDURES.search(line):
            raise Failure(f"{source}:{number}: line left that needs the sign-off's SDC procedures: {line.strip()}")
        written.append(line)
    return written


def main():
    parser = argparse.ArgumentParser(description="Writes a hand-off SDC that needs none of the sign-off's SDC procedures.")
    parser.add_argument("--sdc", required=True, help="the constraint file as signed off")
    parser.add_argument("--references", required=True, help="reference pins as the timer session wrote them")
    parser.add_argument("--corner", required=True, help="the corner of that session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        for path in (arguments.sdc, arguments.references):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        references = read_references(arguments.references)
        lines = Path(arguments.sdc).read_text().rstrip("\n").splitlines()
        written = standalone(lines, arguments.sdc, references, arguments.corner)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    Path(arguments.out).write_text("\n".join(written) + "\n")
    for clock in sorted(references):
        print(f"{clock}: port delays from {references[clock]}")
    print(f"written {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
