#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")


class Failure(Exception):
    pass


def plain(name):
    return name.strip()[1:] if name.strip().startswith("\\") else name.strip()


def pin_directions(lef_files):
    """{master: {pin: direction}} from the cell LEFs."""
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin:
                directions[master][pin] = words[1]
    return directions


def read_netlist(path, top):
    text = Path(path).read_text()
    start = text.find(f"module {top}")
    if start < 0:
        raise Failure(f"{path}: no module {top}")
    body = text[start:text.find("endmodule", start)]
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net})
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M))
    return cells, ports


def main():
    parser = argparse.ArgumentParser(description="Writes the fan-in cone of the named registers and clock gates of a netlist, as far as "
                                                 "the registers and ports that feed it.")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--top", default="fec_slice")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pin directions")
    parser.add_argument("--cells", nargs="+", required=True, help="patterns (fnmatch) of the new registers and clock gates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    import fnmatch
    try:
        directions = pin_directions(arguments.lef)
        cells, ports = read_netlist(arguments.netlist, arguments.top)
        drivers = {}
        for name, (master, pins) in cells.items():
            if master not in directions:
                raise Failure(f"no LEF for {master} of {name}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    drivers[net] = (name, pin)

        roots = sorted(name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.cells))
        if not roots:
            raise Failure("no cell matches " + " ".join(arguments.cells))

        # Fan-in through combinational cells; the clock and scan pins of the roots are boundaries.
        cone = set(roots)
        boundary = {}
        work = list(roots)
        while work:
            name = work.pop()
            master, pins = cells[name]
            for pin, net in pins.items():
                if directions[master].get(pin) != "INPUT":
                    continue
                if net in ports:
                    boundary[net] = f"port {net}"
                    continue
                if net not in drivers:
                    raise Failure(f"{name}/{pin}: net {net} has no driver")
                driver, driver_pin = drivers[net]
                if driver in cone:
                    continue
                if SEQUENTIAL.match(cells[driver][0]):
                    boundary[net] = f"register {driver} {driver_pin}"
                else:
                    cone.add(driver)
                    work.append(driver)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    lines = [f"# Written by scripts/eco_cone.py from {arguments.netlist}: the cone of {' '.join(arguments.cells)}."]
    for net, source in sorted(boundary.items()):
        lines.append(f"boundary\t{net}\t{source}")
    for name in sorted(cone):
        master, pins = cells[name]
        lines.append(f"cell\t{name}\t{master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin\t{name}\t{pin}\t{directions[master].get(pin, '?')}\t{net}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    kinds = defaultdict(int)
    for name in cone:
        kinds[cells[name][0]] += 1
    print(f"cone of {len(roots)} cells: {len(cone)} cells, {len(boundary)} boundary nets")
    for master, count in sorted(kinds.items()):
        print(f"  {count:4d} {master}")
    for net, source in sorted(boundary.items()):
        print(f"  boundary {net}: {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
