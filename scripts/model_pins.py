#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []  # (name, value) of simple attributes, (name, [values]) of complex ones
        self.groups = []

    def value(self, name):
        values = [value for key, value in self.attributes if key == name]
        return values[0] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment[0].count("\n"), text, flags=re.S)
    text = text.replace("\\\n", "\n")
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise Failure(f"{path}:{line}: unread text '{rest[:40]}'")
            return
        line += text.count("\n", position, match.end())
        position = match.end()
        yield match.group(match.lastindex), line


def read_liberty(path):
    """The library group of a Liberty file; every statement must parse."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    stream = list(tokens(path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Failure(f"{path}: ends inside a group")
        token, line = stream[index]
        if expected is not None and token != expected:
            raise Failure(f"{path}:{line}: '{expected}' expected, '{token}' found")
        index += 1
        return token

    def body(group):
        while True:
            if index >= len(stream):
                raise Failure(f"{path}: group {group.kind} is not closed")
            if stream[index][0] == "}":
                take("}")
                return
            name = take()
            after = take()
            if after == ":":
                value = take()
                if index < len(stream) and stream[index][0] == ";":
                    take(";")
                group.attributes.append((name, value.strip('"')))
            elif after == "(":
                arguments = []
                while stream[index][0] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if index < len(stream) and stream[index][0] == "{":
                    take("{")
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        take(";")
                    group.attributes.append((name, arguments))
            else:
                raise Failure(f"{path}:{stream[index - 1][1]}: unread statement at '{name} {after}'")

    take("library")
    take("(")
    library = Group("library", [take().strip('"')])
    take(")")
    take("{")
    body(library)
    if index != len(stream):
        raise Failure(f"{path}:{stream[index][1]}: text after the library group")
    return library


def cell_pins(library, path):
    """{name: pin group} of the library's one cell, bus members included."""
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.arguments[0]] = pin
    if not pins:
        raise Failure(f"{path}: the cell has no pins")
    return pins


# RESET BOUNDS
def sdc_bounds(path, ports):
    """{port: ps} of each set_max_delay -from [get_ports PORT] in the SDC, with its variables."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    variables = {}
    bounds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        setting = re.match(r"^\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
        if setting:
            variables[setting[1]] = float(setting[2])
        if not line.lstrip().startswith("set_max_delay"):
            continue
        origin = re.search(r"-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if not origin or origin[1].strip() not in ports:
            continue
        value = re.match(r"^\s*set_max_delay(?:\s+-ignore_clock_latency)?\s+(\$\w+|-?[\d.]+)\s+-from", line)
        if not value:
            raise Failure(f"{path}:{number}: unread bound '{line.strip()}'")
        word = value[1]
        if word.startswith("$"):
            if word[1:] not in variables:
                raise Failure(f"{path}:{number}: {word} is not set before it")
            bound = variables[word[1:]]
        else:
            bound = float(word)
        bounds[origin[1].strip()] = bound
    return bounds


def block_resets(path):
    """{port: (delay, slack, endpoint)} from the reset lines of a report of flow/handoff/port_slack.tcl."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    resets = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "reset":
            continue
        if len(fields) != 5:
            raise Failure(f"{path}: unread line '{line}'")
        if fields[2] == "none":
            resets[fields[1]] = None
            continue
        try:
            resets[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        except ValueError:
            raise Failure(f"{path}: unread figures in '{line}'")
    return resets


# CHECK
def check_case(label, liberty, report, sdc, resets, rows):
    """Rows for one mode and corner; the number of failures."""
    failed = 0
    try:
        library = read_liberty(liberty)
        pins = cell_pins(library, liberty)
        bounds = sdc_bounds(sdc, resets)
        measured = block_resets(report)
    except Failure as failure:
        rows.append(f"{label:<18} FAIL {failure}")
        return 1

    bare = sorted(name for name, pin in pins.items()
                  if pin.value("capacitance") is None or pin.value("max_transition") is None)
    if bare:
        rows.append(f"{label:<18} FAIL no capacitance or max_transition at {', '.join(bare)}")
        failed += 1

    for port in resets:
        pin = pins.get(port)
        problems = []
        arcs = "-"
        if pin is None:
            problems.append("no pin in the model")
        else:
            arcs = len(pin.children("timing"))
            arcs += sum(1 for other in pins.values() for timing in other.children("timing")
                        if timing.value("related_pin") == port)
            if arcs:
                problems.append(f"{arcs} arc{'s' if arcs > 1 else ''} at the pin in the model")
        bound = bounds.get(port)
        if bound is None:
            problems.append("no bound in the constraints")
        figures = measured.get(port)
        if figures is None:
            problems.append("no path in the block" if port in measured else "no reset line in the block's report")
            delay, slack, endpoint = "none", "none", "none"
        else:
            delay, slack, endpoint = figures
            if bound is not None and delay > bound:
                problems.append(f"delay over the bound by {delay - bound:.3f} ps")
            if slack < 0:
                problems.append("negative slack")
            delay, slack = f"{delay:.3f}", f"{slack:.3f}"
        result = "FAIL " + ", ".join(problems) if problems else "pass"
        failed += bool(problems)
        bound_text = "none" if bound is None else f"{bound:.0f}"
        rows.append(f"{label:<18} {port:<10} {arcs:>5} "
                    f"{bound_text:>8} {delay:>9} {slack:>9}  {endpoint}  {result}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Checks the reset pins and pin limits of the timing models.")
    parser.add_argument("--case", nargs=4, action="append", default=[], metavar=("LABEL", "LIBERTY", "BLOCK_REPORT", "SDC"),
                        help="a row label, the model, the block's report of flow/handoff/port_slack.tcl and its SDC")
    parser.add_argument("--reset", action="append", default=[], help="a reset port")
    parser.add_argument("--table", help="also add the rows to this table")
    arguments = parser.parse_args()

    rows = [f"{'reset case':<18} {'pin':<10} {'arcs':>5} {'bound ps':>8} {'delay ps':>9} {'slack ps':>9}  endpoint  result"]
    failed = 0
    if not arguments.case or not arguments.reset:
        rows.append("FAIL no model or no reset pin to check")
        failed += 1
    for label, liberty, report, sdc in arguments.case:
        failed += check_case(label, liberty, report, sdc, arguments.reset, rows)
    rows.append("reset pins: " + (f"{failed} failed" if failed else "no arc in any model, every delay within its bound, "
                                   "every pin with capacitance and max_transition"))
    print("\n".join(rows))
    if arguments.table:
        with open(arguments.table, "a") as table:
            table.write("\n".join(rows) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
