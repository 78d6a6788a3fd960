#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INTERNAL = re.compile(r"^set_(max_delay|min_delay|false_path|multicycle_path)\b.*-from\s+\[all_registers\b")
DELAY = re.compile(r"^(set_(input|output)_delay)\s+-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]\s+-(max|min)\s+(-?[\d.]+)\s+(.*)$")


class Failure(Exception):
    pass


def ports_of(netlist, top):
    """[(direction, range, name)] of the top module's declarations."""
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z]\w*_ASAP7\w*|endmodule)\b", text, re.M | re.S)
    if not match:
        raise Failure(f"{netlist}: no module {top}")
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match[2], re.M)
    if not ports:
        raise Failure(f"{netlist}: module {top} declares no ports")
    return [(direction, width.strip(), name) for direction, width, name in ports]


def read_arrivals(path):
    """{pin: (early, late)} from the block's slack report."""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "arrival":
            if len(fields) != 4:
                raise Failure(f"{path}: unread line '{line}'")
            arrivals[fields[1]] = (float(fields[2]), float(fields[3]))
    return arrivals


def wrapper_sdc(lines, arrivals, source):
    """The hand-off constraints for a top around the model. Each port delay counts from the
    clock port instead of a register inside, so the reference pin's arrival in the block's own
    session is added to it: the late arrival for a late input and an early output, and so on.
    The derates stay. The model's delay arcs are nominal and take them like any cell, while its
    checks hold the block's own."""
    written = [f"# Written by scripts/model_wrapper.py from {source} for the timing model check."]
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if "all_registers" in stripped:
            # In the wrapper the model itself counts as a register of every clock, so an exception
            # from the block's registers would catch its port paths. Such exceptions bound paths
            # inside the block only, which the model does not hold, and are left out.
            if not INTERNAL.match(stripped):
                raise Failure(f"{source}:{number}: unread register list '{stripped}'")
            written.append(f"# left out, inside the block only: {stripped}")
            continue
        if "-reference_pin" in stripped:
            match = DELAY.match(stripped)
            if not match:
                raise Failure(f"{source}:{number}: unread port delay '{stripped}'")
            command, kind, clock, pin, side, value, rest = match.groups()
            if pin not in arrivals:
                raise Failure(f"{source}:{number}: no arrival of {pin} in the block's session")
            early, late = arrivals[pin]
            if kind == "input":
                shifted = float(value) + (late if side == "max" else early)
            else:
                shifted = float(value) - (early if side == "max" else late)
            line = f"{command} -clock {clock} -{side} {shifted:.3f} {rest}"
        written.append(line)
    return written


def main():
    parser = argparse.ArgumentParser(description="Writes a top around the block's timing model and its constraints.")
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--sdc", required=True, help="the block's hand-off SDC")
    parser.add_argument("--arrivals", required=True, help="the block's slack report with the reference arrivals")
    parser.add_argument("--top", default="fec_slice")
    parser.add_argument("--wrapper", default="fec_slice_wrapper")
    parser.add_argument("--out-verilog", required=True)
    parser.add_argument("--out-sdc", required=True)
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.sdc, arguments.arrivals):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        ports = ports_of(arguments.netlist, arguments.top)
        arrivals = read_arrivals(arguments.arrivals)
        sdc = wrapper_sdc(Path(arguments.sdc).read_text().splitlines(), arrivals, arguments.sdc)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    names = [name for _, _, name in ports]
    verilog = [f"// Written by scripts/model_wrapper.py: {arguments.top} alone, for the timing model check.",
               f"module {arguments.wrapper} ({', '.join(names)});"]
    verilog += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    verilog.append(f"  {arguments.top} u_block (")
    verilog.append(",\n".join(f"    .{name}({name})" for name in names))
    verilog += ["  );", "endmodule"]
    Path(arguments.out_verilog).write_text("\n".join(verilog) + "\n")
    Path(arguments.out_sdc).write_text("\n".join(sdc) + "\n")
    print(f"written {arguments.out_verilog} and {arguments.out_sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
