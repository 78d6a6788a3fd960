#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_lef

# TARGETS
SLVT_LIMIT = 0.35
START_UTILIZATION = 0.50
GROUP_LIMIT = 8
BANK = "fakeram_256x64"
BANK_CLOCK = "clk"
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

# Feedback search: logic levels from a flop's output back to its data input (buffers and
# inverters not counted), and the widest cone evaluated. Wider cones are listed, not judged.
MAX_DEPTH = 6
MAX_LEAVES = 20


# LIBRARIES
def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files += sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2[12]*.lib*"))
    return files


def read_liberty(paths):
    """Pin directions, output functions, flop and clock-gate groups of each cell."""
    pattern = re.compile(r"""\b(?:(cell|pin|ff|latch)\s*\(\s*"?(\w+)"?\s*(?:,\s*"?(\w+)"?\s*)?\)"""
                         r"""|(direction|function|next_state|clocked_on|clock_gating_integrated_cell|clock_gate_clock_pin)\s*:\s*"?([^";]*)"?\s*;)""")
    keys = ("direction", "function", "next_state", "clocked_on", "clock_gat")
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as file:
            # Only the lines that can hold a group or a wanted attribute; the tables are most of the file.
            lines = [line for line in file.read().split("\n")
                     if "(" in line and any(word in line for word in ("cell", "pin", "ff", "latch"))
                     or ":" in line and any(word in line for word in keys)]
        cell, pin, group = None, None, None
        for match in pattern.finditer("\n".join(lines)):
            kind, name, second, key, value = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "state": None, "gate": False, "latch": False, "clock": None})
                pin, group = None, None
            elif cell is None:
                continue
            elif kind == "pin":
                pin, group = name, None
            elif kind == "ff":
                cell["state"] = {"names": (name, second)}
                pin, group = None, "ff"
            elif kind == "latch":
                cell["latch"] = True
                pin, group = None, "latch"
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif pin and key == "clock_gate_clock_pin" and value.strip() == "true":
                cell["clock"] = pin
            elif group == "ff" and key in ("next_state", "clocked_on"):
                cell["state"][key] = value.strip()
                if key == "clocked_on":
                    cell["clock"] = value.strip().lstrip("!")
            elif pin and key == "direction":
                cell["pins"][pin] = value.strip()
            elif pin and key == "function":
                cell["functions"][pin] = value.strip()
    return cells


# NETLIST
def clean(name):
    """A name without its escape, and with the escaped brackets of a DEF plain."""
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    """Instances, pin nets, drivers and loads of a flat gate-level netlist."""

    def __init__(self, path, cells, macros):
        self.instances = {}
        self.connections = {}
        self.ports = {}
        self.unknown = []
        alias = {}
        for statement in Path(path).read_text().split(";"):
            if "/*" in statement or "//" in statement:
                statement = re.sub(r"/\*.*?\*/|//[^\n]*", "", statement, flags=re.S)
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            head = statement.split(None, 1)[0]
            if head in ("module", "wire"):
                continue
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", statement, re.S)
                for name in match[4].split(","):
                    name = clean(name)
                    if match[2] is None:
                        self.ports[name] = match[1]
                    else:
                        high, low = int(match[2]), int(match[3])
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = match[1]
                continue
            if head == "assign":
                match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
                if match:
                    alias[clean(match[1])] = clean(match[2])
                else:
                    self.unknown.append(statement[:100])
                continue
            match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match or (match[1] not in cells and match[1] not in macros):
                self.unknown.append(" ".join(statement.split())[:100])
                continue
            name = clean(match[2])
            self.instances[name] = match[1]
            pins = {}
            found = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match[3])
            if len(found) != len(re.findall(r"\.\w+\s*\(", match[3])):
                self.unknown.append(" ".join(statement.split())[:100])
            for pin, net in found:
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.connections[name] = pins

        # An assigned port is its source net under another name.
        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.port_nets = {port: resolve(port) for port in self.ports}
        for pins in self.connections.values():
            for pin, net in pins.items():
                pins[pin] = resolve(net)

        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.port_nets[port]] = ("PORT", port)
            else:
                self.loads[self.port_nets[port]].append(("PORT", port))
        for name, pins in self.connections.items():
            master = self.instances[name]
            directions = cells[master]["pins"] if master in cells else macros[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin, "").lower() == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# LOGIC
def compile_function(expression):
    """A Liberty function as Python code over integers used as bit vectors."""
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "NONE", code))
    return compile(code if code.strip() else "NONE", expression, "eval")


class Logic:
    """What each instance of a netlist is, with the cone and register searches over it."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.code = {name: {pin: compile_function(text) for pin, text in cell["functions"].items()}
                     for name, cell in cells.items()}
        self.kinds = {name: self.classify(master) for name, master in netlist.instances.items()}

    def classify(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "macro"
        if cell["gate"]:
            return "gate"
        if cell["state"]:
            return "flop"
        if cell["latch"]:
            return "latch"
        return "logic" if cell["functions"] else "other"

    def kind(self, instance):
        return self.kinds[instance]

    def buffer(self, instance):
        """Buffer or inverter: one input, output A or !A; None for other cells."""
        if self.kinds[instance] != "logic":
            return None
        cell = self.cells[self.netlist.instances[instance]]
        functions = [text.replace(" ", "").strip("()") for text in cell["functions"].values()]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        if len(functions) != 1 or len(inputs) != 1 or functions[0] not in (inputs[0], "!" + inputs[0]):
            return None
        return "inverter" if functions[0].startswith("!") else "buffer"

    def state_pins(self, instance):
        """Data pin, output pin and the inversion from data to output of a flop (other inputs at 0)."""
        cell = self.cells[self.netlist.instances[instance]]
        names = cell["state"]["names"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input" and pin not in ("CLK",)]
        data = "D" if "D" in inputs else inputs[0]
        values = {pin: 0 for pin in inputs}
        next_state = compile_function(cell["state"]["next_state"])
        values.update(ALL=1, NONE=0, **{data: 1})
        inverted_state = (eval(next_state, {}, values) & 1) == 0
        output = next(pin for pin, text in cell["functions"].items() if text.strip().lstrip("!") in names)
        text = cell["functions"][output].strip()
        inverted_output = (text.lstrip("!") == names[1]) != text.startswith("!")
        return data, output, inverted_state != inverted_output

    def driver_gate(self, net):
        """The logic gate that drives a net, or None at a flop, gate, bank, port or constant."""
        source = self.netlist.drivers.get(net)
        if source is None or source[0] == "PORT" or self.kind(source[0]) != "logic":
            return None
        return source

    def inputs(self, instance):
        directions = self.cells[self.netlist.instances[instance]]["pins"]
        return [net for pin, net in self.netlist.connections[instance].items() if directions.get(pin) == "input"]

    def leaves(self, gates):
        """Nets that feed the gates from outside them, constants left out."""
        driven = {self.netlist.connections[instance][pin] for instance, pin in gates}
        found = []
        for instance, _ in gates:
            for net in self.inputs(instance):
                if net not in driven and net not in found and net not in ("1'b0", "1'b1"):
                    found.append(net)
        return found

    def absorb(self, gates, stop):
        """Takes the buffers and inverters in front of the leaves into the gates, so that one signal is one leaf."""
        gates = list(gates)
        while True:
            added = False
            for net in self.leaves(gates):
                source = self.driver_gate(net)
                if net != stop and source and self.buffer(source[0]) and source not in gates:
                    gates.append(source)
                    added = True
            if not added:
                return gates

    def feedback_gates(self, data, output):
        """Logic gates on the paths from a flop's output back to its data input, with their distance from the output."""
        reached = {}
        frontier = [output]
        for step in range(MAX_DEPTH):
            following = []
            for net in frontier:
                for instance, pin in self.netlist.loads.get(net, []):
                    if instance == "PORT" or self.kind(instance) != "logic" or instance in reached:
                        continue
                    if self.cells[self.netlist.instances[instance]]["pins"].get(pin) != "input":
                        continue
                    reached[instance] = step
                    directions = self.cells[self.netlist.instances[instance]]["pins"]
                    outputs = [net for name, net in self.netlist.connections[instance].items() if directions.get(name) == "output"]
                    (frontier if self.buffer(instance) else following).extend(outputs)
            frontier = following
        source = self.driver_gate(data)
        if source is None or source[0] not in reached:
            return {}
        gates, frontier, seen = {}, [source], {source}
        while frontier:
            instance, pin = frontier.pop()
            gates[instance, pin] = reached[instance]
            for net in self.inputs(instance):
                previous = self.driver_gate(net)
                if previous and previous[0] in reached and previous not in seen and net != output:
                    seen.add(previous)
                    frontier.append(previous)
        return gates

    def evaluate(self, net, gates, leaves):
        """Truth table of a net over the leaves of its cone, one bit a row."""
        rows = 1 << len(leaves)
        everything = (1 << rows) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            width = 1 << index
            block = ((1 << width) - 1) << width
            values[leaf] = everything // ((1 << (2 * width)) - 1) * block
        by_net = {self.netlist.connections[instance][pin]: (instance, pin) for instance, pin in gates}

        def value(current):
            if current in values:
                return values[current]
            if current in ("1'b0", "1'b1"):
                return everything if current.endswith("1") else 0
            instance, pin = by_net[current]
            directions = self.cells[self.netlist.instances[instance]]["pins"]
            pins = {name: value(other) for name, other in self.netlist.connections[instance].items() if directions.get(name) == "input"}
            pins.update(ALL=everything, NONE=0)
            values[current] = eval(self.code[self.netlist.instances[instance]][pin], {}, pins) & everything
            return values[current]

        return value(net), values, everything

    def hold_enable(self, flop):
        """The enable of a flop that holds its value through a feedback multiplexer; None without feedback."""
        # The cone grows from the data pin along the feedback paths, a level at a time. Its leaves
        # are taken as free inputs, which can hide a hold but never make one up.
        data, output, inverted = self.state_pins(flop)
        pins = self.netlist.connections[flop]
        if data not in pins or output not in pins:
            return None
        data_net, state_net = pins[data], pins[output]
        path = self.feedback_gates(data_net, state_net)
        if not path:
            return None
        cone = [self.driver_gate(data_net)]
        for level in range(MAX_DEPTH + 1):
            cone = self.absorb(cone, state_net)
            leaves = self.leaves(cone)
            if len(leaves) > MAX_LEAVES:
                return {"enable": None, "reason": f"cone of {len(leaves)} leaves"}
            if state_net in leaves:
                found = self.select(data_net, state_net, inverted, cone, leaves)
                if found:
                    found["level"] = level
                    return found
            # Grow toward the flop's output first, along the shortest feedback paths.
            candidates = {self.driver_gate(net) for net in leaves if net != state_net} & set(path)
            candidates -= set(cone)
            if not candidates:
                break
            nearest = min(path[gate] for gate in candidates)
            cone += sorted(gate for gate in candidates if path[gate] == nearest)
        return {"enable": None, "reason": "feedback without a hold"}

    def select(self, data_net, state_net, inverted, cone, leaves):
        """The leaf and value under which the data input holds the state."""
        # A leaf under which the data input ignores the state at the other value (a multiplexer)
        # is taken first; then one under which it depends on the state, as in a counter. A leaf
        # that forces the data input to a constant is a synchronous reset, and the search then
        # runs with that reset released.
        table, values, everything = self.evaluate(data_net, cone, leaves)
        hold = values[state_net] ^ (everything if inverted else 0)
        miss = table ^ hold
        if miss == 0:
            return None
        shift = 1 << leaves.index(state_net)
        state_low = everything & ~values[state_net]
        depends = (table ^ (table >> shift)) & state_low

        def rows(net, value):
            return values[net] if value else everything & ~values[net]

        qualifiers = [(None, None)]
        for net in leaves:
            for value in (0, 1):
                forced = rows(net, 1 - value)
                if net != state_net and (table & forced == 0 or table & forced == forced):
                    qualifiers.append((net, value))
        for multiplexer in (True, False):
            for qualifier, released in qualifiers:
                scope = everything if qualifier is None else rows(qualifier, released)
                for net in leaves:
                    if net in (state_net, qualifier):
                        continue
                    for value in (0, 1):
                        holding = scope & rows(net, value)
                        loading = scope & rows(net, 1 - value)
                        if miss & holding == 0 and (depends & loading == 0) == multiplexer:
                            return {"enable": net, "value": value, "reset": qualifier, "multiplexer": multiplexer}
        return None

    def clock_path(self, instance, pin):
        """The clock port behind a clock pin, with the clock gates and the tree cells on the way."""
        net = self.netlist.connections[instance].get(pin)
        gates, tree = [], []
        for _ in range(256):
            source = self.netlist.drivers.get(net)
            if source is None:
                return None, gates, tree
            if source[0] == "PORT":
                return source[1], gates, tree
            if self.kinds[source[0]] == "gate":
                gates.append(source[0])
                net = self.netlist.connections[source[0]].get(self.cells[self.netlist.instances[source[0]]]["clock"])
            elif self.buffer(source[0]):
                tree.append(source[0])
                net = self.inputs(source[0])[0]
            else:
                return None, gates, tree
        return None, gates, tree


# LAYOUT
class Layout:
    """Components and the core of a DEF; nets and wires are not read."""

    def __init__(self, path):
        self.components = {}
        self.rows = []
        self.dbu = None
        statement = ""
        inside = False
        with open(path) as file:
            for line in file:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(line.split()[3])
                    elif line.startswith("ROW "):
                        words = line.split()
                        if len(words) < 12 or words[6] != "DO" or words[9] != "1":
                            raise ValueError(f"unread row: {line.strip()}")
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    elif line.startswith("COMPONENTS "):
                        inside = True
                        declared = int(line.split()[1])
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise ValueError(f"unread component line: {statement.strip()[:100]}")
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(", statement)
                self.components[clean(match[1])] = (match[2], placed is not None)
                statement = ""
        if self.dbu is None or not self.rows or not inside:
            raise ValueError("no UNITS, ROW or COMPONENTS section")
        if len(self.components) != declared:
            raise ValueError(f"{len(self.components)} components read, {declared} declared")

    def core(self, site_height):
        """Bounding box of the rows in um."""
        boxes = [(x, y, x + count * step, y) for x, y, count, step in self.rows]
        return (min(box[0] for box in boxes) / self.dbu, min(box[1] for box in boxes) / self.dbu,
                max(box[2] for box in boxes) / self.dbu, max(box[3] for box in boxes) / self.dbu + site_height)


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)

    def figure(self, name, detail):
        print(f"INFO {name}: {detail}")


def check_netlist(report, name, netlist):
    report.check(f"{name}_read", not netlist.unknown,
                 f"{len(netlist.instances)} instances, {len(netlist.ports)} port bits" +
                 (f"; {len(netlist.unknown)} statements not understood, such as: {netlist.unknown[0]}" if netlist.unknown else ""))


def categories(logic):
    """Clock tree, clock gates, registers, buffers and logic of a netlist, by instance."""
    tree = set()
    for instance, kind in logic.kinds.items():
        pin = None
        if kind in ("flop", "latch", "gate"):
            pin = logic.cells[logic.netlist.instances[instance]]["clock"]
        elif kind == "macro":
            pin = BANK_CLOCK
        if pin:
            tree.update(logic.clock_path(instance, pin)[2])
    found = {}
    for instance, kind in logic.kinds.items():
        if kind in ("flop", "latch"):
            found[instance] = "registers"
        elif kind == "gate":
            found[instance] = "clock gates"
        elif instance in tree:
            found[instance] = "clock tree"
        elif logic.buffer(instance):
            found[instance] = "buffers and inverters"
        else:
            found[instance] = "logic" if kind != "macro" else "macro"
    return found


def check_slvt(report, layout, lef, logic):
    kinds = categories(logic)
    counted, slvt, clocked = Counter(), Counter(), []
    physical, banks, missing, unknown, differ = Counter(), 0, [], [], []
    for name, (master, _) in layout.components.items():
        if master not in lef:
            unknown.append(master)
            continue
        kind = lef[master]["class"]
        if kind.startswith(PHYSICAL_CLASSES):
            physical[kind.split()[-1].lower()] += 1
            continue
        if kind.startswith("BLOCK"):
            banks += 1
            continue
        if name not in logic.netlist.instances:
            missing.append(name)
            continue
        if logic.netlist.instances[name] != master:
            differ.append(name)
        category = kinds[name]
        counted[category] += 1
        if master.endswith("_SL"):
            slvt[category] += 1
            if category in ("registers", "clock gates", "clock tree"):
                clocked.append(name)
    placed = {name for name, (master, _) in layout.components.items()}
    absent = [name for name in logic.netlist.instances if name not in placed]
    problems = []
    if unknown:
        problems.append(f"{len(unknown)} components of masters without a LEF, such as {unknown[0]}")
    if missing or absent or differ:
        problems.append(f"layout and netlist differ: {len(missing)} cells only in the DEF, {len(absent)} only in the netlist, "
                        f"{len(differ)} with another master" + (f", such as {(missing + absent + differ)[0]}"))
    report.check("layout_matches_netlist", not problems, "; ".join(problems) if problems else
                 f"{sum(counted.values())} standard cells and {banks} banks in both")
    total, share = sum(counted.values()), sum(slvt.values()) / max(sum(counted.values()), 1)
    order = ("logic", "buffers and inverters", "registers", "clock gates", "clock tree")
    parts = ", ".join(f"{kind} {slvt[kind]} of {counted[kind]}" for kind in order if counted[kind])
    report.check("slvt_share", total > 0 and share <= SLVT_LIMIT,
                 f"{sum(slvt.values())} of {total} standard cells are SLVT, {100 * share:.1f}% (at most {100 * SLVT_LIMIT:.0f}%): {parts}; "
                 f"not counted: {physical['welltap']} taps, {physical['spacer']} fill and decap cells, {banks} banks")
    report.figure("slvt_clocked_cells", f"{len(clocked)} registers, clock gates and clock-tree cells on SLVT"
                  + (f": {', '.join(sorted(clocked)[:5])}" if clocked else ""))
    return counted


def check_utilization(report, layout, lef, site_height):
    core = layout.core(site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, taps, banks = 0.0, 0.0, 0.0
    for master, _ in layout.components.values():
        kind = lef[master]["class"] if master in lef else ""
        width, height = lef[master]["size"] if master in lef else (0.0, 0.0)
        if kind.startswith("CORE WELLTAP"):
            taps += width * height
        elif kind.startswith("BLOCK"):
            banks += width * height
        elif not kind.startswith(PHYSICAL_CLASSES):
            cells += width * height
    unplaced = [name for name, (_, placed) in layout.components.items() if not placed]
    report.check("placed", not unplaced, f"{len(layout.components)} components placed" if not unplaced
                 else f"{len(unplaced)} components not placed, such as {unplaced[0]}")
    report.figure("utilization", f"{100 * (cells + banks) / core_area:.1f}% of the core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
                  f"({core_area:.0f} um2): {cells:.0f} um2 of standard cells and {banks:.0f} um2 of banks, "
                  f"{100 * (cells + banks + taps) / core_area:.1f}% with {taps:.0f} um2 of taps; "
                  f"the start target was {100 * START_UTILIZATION:.0f}%")


def check_gating(report, name, logic):
    """Gating share, and the groups of flops that hold their value on one enable net."""
    flops = [instance for instance, kind in logic.kinds.items() if kind == "flop"]
    gated, free, lost = [], Counter(), []
    gate_of = {}
    for flop in flops:
        port, gates, _ = logic.clock_path(flop, logic.cells[logic.netlist.instances[flop]]["clock"])
        if port is None:
            lost.append(flop)
        elif gates:
            gated.append(flop)
            gate_of[flop] = gates[0]
        else:
            free[port] += 1
    gates = sum(1 for kind in logic.kinds.values() if kind == "gate")
    share = len(gated) / max(len(flops), 1)
    report.figure(f"{name}_gating_share",
                  f"{len(gated)} of {len(flops)} registers ({100 * share:.1f}%) are clocked through one of {gates} clock gates; "
                  + ", ".join(f"{count} straight from {port}" for port, count in sorted(free.items())) + "; banks not counted")
    report.check(f"{name}_clock_paths", flops and not lost,
                 f"every register clock traced to a port through buffers, inverters and clock gates" if flops and not lost
                 else f"{len(lost)} register clocks end elsewhere, such as {lost[0] if lost else 'no registers'}")

    groups, open_cones, found_by = defaultdict(list), [], {}
    for flop in flops:
        found = logic.hold_enable(flop)
        if found is None:
            continue
        found_by[flop] = found
        if found["enable"] is None:
            if found["reason"].startswith("cone"):
                open_cones.append(flop)
            continue
        groups[found["enable"]].append(flop)
    large = sorted(((enable, members) for enable, members in groups.items() if len(members) >= GROUP_LIMIT),
                   key=lambda item: (-len(item[1]), item[0]))
    sizes = Counter(len(members) for members in groups.values())
    multiplexed = sum(1 for members in groups.values() for flop in members if found_by[flop]["multiplexer"])
    detail = (f"{sum(len(members) for members in groups.values())} flops hold their value on one enable net "
              f"({multiplexed} through a multiplexer, the others through logic that also reads the state, as in a counter), "
              f"in {len(groups)} enable groups, the largest {max(sizes) if sizes else 0}; {len(large)} groups of {GROUP_LIMIT} or more")
    if open_cones:
        detail += (f"; {len(open_cones)} flops with feedback cones over {MAX_LEAVES} inputs were not resolved, "
                   f"such as {', '.join(sorted(open_cones)[:3])}")
    report.check(f"{name}_gated_enables", not large, detail)
    for enable, members in large:
        behind = sorted({gate_of.get(flop, "no clock gate") for flop in members})
        print(f"    enable {enable}: {len(members)} flops behind {', '.join(behind)}, such as {', '.join(sorted(members)[:3])}")


def main():
    parser = argparse.ArgumentParser(description="Holds the final layout to the cell, gating and utilization targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--synth", help="the synthesized netlist, for the gating rule before scan")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    report = Report()
    inputs = [arguments.def_file, arguments.netlist] + ([arguments.synth] if arguments.synth else [])
    missing = [path for path in inputs if not Path(path).is_file()]
    libraries = liberty_files(arguments.platform)
    lef_dir = Path(arguments.platform) / "lef"
    lef_files = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [lef_dir / f"{BANK}.lef"]
    missing += [str(path) for path in lef_files if not path.is_file()]
    if len(libraries) != 15:
        missing.append(f"15 Liberty files under {arguments.platform}/lib/NLDM (found {len(libraries)})")
    if missing:
        for path in missing:
            print(f"FAIL inputs: {path} is missing")
        return 1

    cells = read_liberty(libraries)
    lef = read_lef(lef_files)
    site = re.search(r"^SITE\s+\S+.*?SIZE\s+(\S+)\s+BY\s+(\S+)", lef_files[0].read_text(), re.S | re.M)
    macros = {name: cell for name, cell in lef.items() if cell["class"].startswith("BLOCK")}
    try:
        layout = Layout(arguments.def_file)
    except ValueError as error:
        report.check("def_read", False, str(error))
        print(f"{len(report.failures)} failed: {' '.join(report.failures)}")
        return 1

    final = Logic(Netlist(arguments.netlist, cells, macros), cells)
    check_netlist(report, "final_netlist", final.netlist)
    check_slvt(report, layout, lef, final)
    check_utilization(report, layout, lef, float(site[2]))
    check_gating(report, "final", final)
    if arguments.synth:
        synthesized = Logic(Netlist(arguments.synth, cells, macros), cells)
        check_netlist(report, "synthesized_netlist", synthesized.netlist)
        check_gating(report, "synthesized", synthesized)
    print(f"{len(report.failures)} failed: {' '.join(report.failures)}" if report.failures else "cell check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
