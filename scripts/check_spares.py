#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# RULES
LOGIC_KINDS = ("inverter", "buffer", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "aoi22", "xor2", "xnor2")
KINDS = LOGIC_KINDS + ("flop", "gate", "tie_high", "tie_low")
MASTERS = {
    "inverter": r"(INV|CKINV)", "buffer": r"(BUF|HB)", "nand2": r"NAND2x", "nor2": r"NOR2x", "and2": r"AND2x",
    "or2": r"OR2x", "aoi21": r"AOI21x", "oai21": r"OAI21x", "aoi22": r"AOI22x", "xor2": r"XOR2x", "xnor2": r"XNOR2x",
    "flop": r"SDFH", "gate": r"ICG", "tie_high": r"TIEHI", "tie_low": r"TIELO",
}
CLOCKS = ("clk_dec", "clk_cfg")
ROLES = ("regular", "dense", "clk_cfg")
PREFIX = "spare_"
USED = r"eco\d+"  # a spare that a later ECO took is listed with that ECO's name
REACH_UM = 25.0
CLOCK_CELLS = ("BUF", "CKINV", "INV")
SCAN_LOADS = ("BUF", "HB")
TIES = ("TIEHI", "TIELO")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = ("R", "L", "SL")
SHOWN = 20

# Inputs of the flop by rule. Any other input of its master fails, since no rule covers it. The
# gate is tied off as the logic is.
FLOP_INPUTS = {"D": "tie_low", "CLK": "driven", "SE": "driven", "SI": "driven"}
TIED_KINDS = LOGIC_KINDS + ("gate",)


class Failures(list):
    """Failure lines by rule, so that one rule's many lines cannot hide another rule's."""

    rule = "files"

    def add(self, text):
        self.append((self.rule, text))

    def lines(self):
        rules = {}
        for rule, text in self:
            rules.setdefault(rule, []).append(text)
        lines = []
        for rule, texts in rules.items():
            lines += [f"FAIL {text}" for text in texts[:SHOWN]]
            if len(texts) > SHOWN:
                lines.append(f"... {len(texts) - SHOWN} more failures of the {rule} rule not shown")
        return lines


def unescape(name):
    return name.replace("\\", "")


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match[1] if match else "other"


# CELL LIBRARY
def read_lef(paths):
    """Size, class and signal pin directions of each macro; supply pins are left out."""
    cells = {}
    for path in paths:
        name, pin, direction, use = None, None, None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    cells[name]["pins"][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


# SPARE LIST
def read_list(path, failures):
    clusters, cells = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "cluster" and len(fields) == 8:
            name, clock, role, clock_net, gate = fields[1], fields[2], fields[3], unescape(fields[6]), unescape(fields[7])
            try:
                x, y = float(fields[4]), float(fields[5])
            except ValueError:
                failures.add(f"list line {number}: position not understood: {line.strip()}")
                continue
            if name in clusters:
                failures.add(f"list line {number}: cluster {name} declared twice")
            if clock not in CLOCKS:
                failures.add(f"list line {number}: cluster {name} clock {clock} is not one of {', '.join(CLOCKS)}")
            if role not in ROLES:
                failures.add(f"list line {number}: cluster {name} role {role} is not one of {', '.join(ROLES)}")
            clusters[name] = {"clock": clock, "role": role, "declared": (x, y), "cells": [], "clock_net": clock_net,
                              "gate": None if gate == "-" else gate}
        elif fields[0] == "cell" and len(fields) in (5, 6):
            name, master, kind, cluster = unescape(fields[1]), fields[2], fields[3], fields[4]
            use = fields[5] if len(fields) == 6 else "spare"
            if use != "spare" and not re.fullmatch(USED, use):
                failures.add(f"list line {number}: cell {name} use {use} is neither spare nor the name of an ECO")
            if name in cells:
                failures.add(f"list line {number}: cell {name} listed twice")
                continue
            if not name.startswith(PREFIX):
                failures.add(f"list line {number}: cell {name} does not start with {PREFIX}")
            if kind not in KINDS:
                failures.add(f"list line {number}: cell {name} kind {kind} unknown")
            elif not re.match(MASTERS[kind], master):
                failures.add(f"list line {number}: cell {name} master {master} is not a {kind}")
            cells[name] = {"master": master, "kind": kind, "cluster": cluster, "line": number, "use": use}
        else:
            failures.add(f"list line {number} not understood: {line.strip()[:100]}")
    for name, cell in cells.items():
        if cell["cluster"] in clusters:
            clusters[cell["cluster"]]["cells"].append(name)
        else:
            failures.add(f"list line {cell['line']}: cell {name} is in cluster {cell['cluster']}, which is not declared")
    return clusters, cells


# LAYOUT
class Layout:
    """Components, ports and net connections of a DEF, read line by line; the routing is skipped."""

    def __init__(self, path, lef, failures):
        self.lef = lef
        self.failures = failures
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        self.counts = {}
        self.drivers = {}
        section, statement, net, state = None, [], None, "next"
        with open(path) as file:
            for line in file:
                if section == "NETS":
                    # Most lines are routing, which ends at the net's semicolon.
                    if state == "routing":
                        if ";" in line:
                            state = "next"
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if state == "next":
                        if words[0] == "END" and words[1:2] == ["NETS"]:
                            section = None
                            continue
                        if words[0] != "-" or len(words) < 2:
                            failures.add(f"def: NETS line not understood: {line.strip()[:100]}")
                            continue
                        net = unescape(words[1])
                        self.nets[net] = []
                        words = words[2:]
                    state = self.connections(net, words)
                    continue
                if section in ("COMPONENTS", "PINS"):
                    if line.startswith("END " + section):
                        if statement:
                            failures.add(f"def: {section} ends inside a statement")
                        section, statement = None, []
                        continue
                    statement.append(line)
                    if ";" in line:
                        words = " ".join(statement).split() if len(statement) > 1 else line.split()
                        statement = []
                        if section == "COMPONENTS":
                            self.component(words)
                        else:
                            self.port(words)
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    self.counts[section] = int(words[1])
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
        if self.dbu is None:
            failures.add("def: no UNITS DISTANCE MICRONS")
        found = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": len(self.nets)}
        for name, count in found.items():
            if name not in self.counts:
                failures.add(f"def: no {name} section")
            elif self.counts[name] != count:
                failures.add(f"def: {name} declares {self.counts[name]} and holds {count}")
        self.complete = self.dbu is not None and all(name in self.counts for name in found) and section is None
        if section is not None:
            failures.add(f"def: {section} section not closed")

    def component(self, words):
        if len(words) < 3 or words[0] != "-":
            self.failures.add(f"def: component not understood: {' '.join(words)[:100]}")
            return
        name, master = unescape(words[1]), words[2]
        status, xy, orient = "UNPLACED", None, None
        for word in ("PLACED", "FIXED", "COVER", "FIRM"):
            if word in words:
                index = words.index(word)
                try:
                    status, xy, orient = word, (int(words[index + 2]), int(words[index + 3])), words[index + 5]
                except (IndexError, ValueError):
                    self.failures.add(f"def: placement of {name} not understood")
                break
        self.components[name] = (master, status, xy, orient)

    def port(self, words):
        if len(words) < 2 or words[0] != "-":
            self.failures.add(f"def: pin not understood: {' '.join(words)[:100]}")
            return
        direction = None
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION" and words[index - 1] == "+":
                direction = words[index + 1]
        self.ports[unescape(words[1])] = direction

    def connections(self, net, words):
        """Takes the ( instance pin ) pairs at the head of a net; returns where the next line stands."""
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                instance, pin = words[index + 1], unescape(words[index + 2])
                if instance == "*":
                    self.failures.add(f"def: net {net} has a wildcard connection, not judged")
                instance = unescape(instance)
                self.nets[net].append((instance, pin))
                self.net_of[instance, pin] = net
                index += 4
            elif word == ";" or word == "+" and ";" in words[index:]:
                return "next"
            elif word == "+":
                return "routing"
            else:
                self.failures.add(f"def: net {net} connection not understood near: {' '.join(words[index:index + 4])}")
                return "next" if ";" in words[index:] else "routing"
        return "head"

    def master(self, instance):
        component = self.components.get(instance)
        return component[0] if component else None

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), self.ports.get(pin))
        cell = self.lef.get(self.master(instance))
        return cell["pins"].get(pin) if cell else None

    def driver(self, net):
        """The output pins on a net, an input port counting as one."""
        if net not in self.drivers:
            self.drivers[net] = [(instance, pin) for instance, pin in self.nets.get(net, [])
                                 if self.direction(instance, pin) == "OUTPUT"]
        return self.drivers[net]

    def centre(self, instance):
        master, _, (x, y), orient = self.components[instance]
        width, height = self.lef[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.dbu + width / 2, y / self.dbu + height / 2


# NETLIST
class Netlist:
    def __init__(self, path, failures):
        self.instances = {}
        self.alias = {}
        text = Path(path).read_text()
        if "/*" in text:
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        instance = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        pin_start = re.compile(r"\.\w+\s*\(")
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "module":
                modules += 1
                continue
            if head in ("input", "output", "inout", "wire"):
                continue
            if head == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if match:
                    self.alias[unescape(match[1])] = unescape(match[2])
                else:
                    failures.add(f"netlist: assignment not understood: {statement[:100]}")
                continue
            match = instance.match(statement)
            found = connection.findall(match[3]) if match else []
            if not match or len(found) != len(pin_start.findall(match[3])):
                failures.add(f"netlist: statement not understood: {' '.join(statement.split())[:100]}")
                continue
            pins = {}
            for pin, net in found:
                if net.startswith("{"):
                    bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    pins[pin] = unescape(net.strip())
            self.instances[unescape(match[2])] = (match[1], pins)
        if modules != 1:
            failures.add(f"netlist: {modules} modules, one flat module expected")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# CHECKS
def check_presence(failures, clusters, cells, layout, netlist):
    for name, cell in cells.items():
        component = layout.components.get(name)
        if component is None:
            failures.add(f"{name} not in the DEF")
        elif component[0] != cell["master"]:
            failures.add(f"{name} is {component[0]} in the DEF, listed as {cell['master']}")
        elif component[1] not in ("PLACED", "FIXED"):
            failures.add(f"{name} is {component[1]} in the DEF, not PLACED or FIXED")
        elif cell["master"] not in layout.lef:
            failures.add(f"{name} master {cell['master']} not in the cell LEFs")
        instance = netlist.instances.get(name)
        if instance is None:
            failures.add(f"{name} not in the netlist")
        elif instance[0] != cell["master"]:
            failures.add(f"{name} is {instance[0]} in the netlist, listed as {cell['master']}")
    for name in sorted(layout.components):
        if name.startswith(PREFIX) and name not in cells:
            failures.add(f"DEF component {name} ({layout.components[name][0]}) is not listed")
    for name in sorted(netlist.instances):
        if name.startswith(PREFIX) and name not in cells:
            failures.add(f"netlist instance {name} ({netlist.instances[name][0]}) is not listed")
    for cluster_name, cluster in clusters.items():
        held = {cells[name]["kind"] for name in cluster["cells"]}
        for kind in KINDS:
            if kind not in held:
                failures.add(f"cluster {cluster_name} holds no {kind}")


def usable(name, cells, layout):
    component = layout.components.get(name)
    return (component is not None and component[0] == cells[name]["master"] and component[1] in ("PLACED", "FIXED")
            and component[0] in layout.lef)


def check_inputs(failures, cells, layout):
    tie_kind = {}
    for name, cell in cells.items():
        if cell["kind"] in ("tie_high", "tie_low"):
            tie_kind[name] = cell["kind"]

    for name, cell in cells.items():
        if not usable(name, cells, layout) or cell["use"] != "spare":
            continue
        kind, cluster = cell["kind"], cell["cluster"]
        pins = layout.lef[cell["master"]]["pins"]
        for pin in sorted(pin for pin, direction in pins.items() if direction == "INPUT"):
            if kind in TIED_KINDS:
                want = "tie"
            elif kind == "flop":
                want = FLOP_INPUTS.get(pin)
            else:
                want = None
            label = f"{name} ({kind}, cluster {cluster}) input {pin}"
            if want is None:
                failures.add(f"{label} has no rule for a {cell['master']}")
                continue
            floating = f"{label} is floating, not on a tie cell" if want in ("tie", "tie_low") else f"{label} is floating"
            net = layout.net_of.get((name, pin))
            if net is None:
                failures.add(f"{floating} (no net)")
                continue
            drivers = layout.driver(net)
            if not drivers:
                failures.add(f"{floating} (net {net} has no driver)")
                continue
            if len(drivers) > 1:
                failures.add(f"{label} is on net {net} with {len(drivers)} drivers")
                continue
            source, source_pin = drivers[0]
            source_master = layout.master(source) or ""
            if want == "driven":
                if source_master.startswith(TIES):
                    failures.add(f"{label} is on tie net {net} from {source}")
                continue
            if source not in tie_kind:
                what = "an unlisted tie cell" if source_master.startswith(TIES) else "not a tie cell"
                failures.add(f"{label} is not on a tie cell of its cluster (net {net} from {source} {source_pin}, {what})")
            elif cells[source]["cluster"] != cluster:
                failures.add(f"{label} is on tie cell {source} of cluster {cells[source]['cluster']}, not of its own")
            elif want == "tie_low" and tie_kind[source] != "tie_low":
                failures.add(f"{label} is on {source} ({tie_kind[source]}), not on a tie_low")


def check_outputs(failures, cells, layout):
    for name, cell in cells.items():
        if not usable(name, cells, layout) or cell["use"] != "spare":
            continue
        kind, cluster = cell["kind"], cell["cluster"]
        pins = layout.lef[cell["master"]]["pins"]
        for pin in sorted(pin for pin, direction in pins.items() if direction == "OUTPUT"):
            net = layout.net_of.get((name, pin))
            if net is None:
                continue
            label = f"{name} ({kind}, cluster {cluster}) output {pin}"
            loads = [(instance, load) for instance, load in layout.nets[net] if (instance, load) != (name, pin)]
            if kind in TIED_KINDS:
                if loads:
                    shown = ", ".join(f"{instance} {load}" for instance, load in loads[:3])
                    failures.add(f"{label} has {len(loads)} loads on net {net} ({shown})")
                continue
            for instance, load in loads:
                master = layout.master(instance) or ""
                if instance == "PIN":
                    failures.add(f"{label} reaches port {load} on net {net}")
                elif kind == "flop":
                    scan = master.startswith("SDFH") and load == "SI"
                    buffer = master.startswith(SCAN_LOADS) and layout.direction(instance, load) == "INPUT"
                    if not scan and not buffer:
                        failures.add(f"{label} loads {instance} {load} ({master or 'no component'}), not a scan input or buffer")
                elif instance not in cells or layout.direction(instance, load) != "INPUT":
                    failures.add(f"{label} loads {instance} {load}, not an input of a listed spare")


def check_netlist(failures, cells, layout, netlist):
    for name in cells:
        if name not in netlist.instances or name not in layout.components:
            continue
        master, pins = netlist.instances[name]
        signal = layout.lef.get(master, {}).get("pins", {})
        for pin in sorted(set(signal) | set(pins)):
            if pin not in signal:
                failures.add(f"{name} pin {pin} of the netlist is not a signal pin of {master}")
                continue
            in_layout, in_netlist = layout.net_of.get((name, pin)), pins.get(pin)
            same = in_layout == in_netlist or (
                in_layout is not None and in_netlist is not None and netlist.resolve(in_layout) == netlist.resolve(in_netlist))
            if not same:
                failures.add(f"{name} pin {pin} is on net {in_layout or 'none'} in the DEF and {in_netlist or 'none'} in the netlist")


def cluster_centres(failures, clusters, cells, layout):
    centres = {}
    for name, cluster in clusters.items():
        points = [layout.centre(cell) for cell in cluster["cells"] if usable(cell, cells, layout)]
        if not points:
            failures.add(f"cluster {name} has no placed cell")
            continue
        centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def check_coverage(failures, centres, layout, reach):
    """Distance of every placed standard cell to its nearest cluster centre; returns the farthest."""
    unknown = Counter()
    farthest = None
    count, beyond = 0, 0
    points = list(centres.items())
    for instance, (master, status, _, _) in layout.components.items():
        if status not in ("PLACED", "FIXED") or master.startswith(PHYSICAL):
            continue
        cell = layout.lef.get(master)
        if cell is None or cell["size"] is None:
            unknown[master] += 1
            continue
        if not cell["class"].startswith("CORE"):
            continue
        count += 1
        if not points:
            continue
        x, y = layout.centre(instance)
        nearest, cluster = math.inf, None
        for name, (cx, cy) in points:
            square = (x - cx) * (x - cx) + (y - cy) * (y - cy)
            if square < nearest:
                nearest, cluster = square, name
        distance = math.sqrt(nearest)
        if farthest is None or distance > farthest[1]:
            farthest = (instance, distance, cluster, (x, y))
        if distance > reach:
            beyond += 1
            failures.add(f"cell {instance} at ({x:.3f}, {y:.3f}) is {distance:.2f} um from the nearest cluster centre "
                         f"({cluster}), more than {reach:g} um")
    for master, number in sorted(unknown.items()):
        failures.add(f"master {master} of {number} placed components not in the cell LEFs")
    if not count:
        failures.add("def: no placed standard cell to cover")
    return farthest, count, beyond


def check_clocks(failures, clusters, cells, layout):
    traced = {}
    for name, cell in cells.items():
        if cell["kind"] != "flop" or cell["cluster"] not in clusters or not usable(name, cells, layout):
            continue
        cluster = clusters[cell["cluster"]]
        wanted = cluster["clock"]
        net, seen, path, gates = layout.net_of.get((name, "CLK")), set(), [], []
        if net != cluster["clock_net"]:
            failures.add(f"flop {name} clock is on net {net}, not on its cluster's listed {cluster['clock_net']}")
        while True:
            if net is None:
                failures.add(f"flop {name} clock: no net at {path[-1] if path else 'CLK'}")
                break
            if net in seen:
                failures.add(f"flop {name} clock: loop at net {net}")
                break
            seen.add(net)
            drivers = layout.driver(net)
            if len(drivers) != 1:
                failures.add(f"flop {name} clock: net {net} has {len(drivers)} drivers")
                break
            source, pin = drivers[0]
            if source == "PIN":
                traced[name] = pin
                if pin != wanted:
                    failures.add(f"flop {name} of cluster {cell['cluster']} is clocked from {pin}, not {wanted}")
                listed = cluster["gate"]
                if (gates[0] if gates else None) != listed:
                    failures.add(f"flop {name} of cluster {cell['cluster']} is behind "
                                 f"{gates[0] if gates else 'no gate'}, not the listed {listed or 'no gate'}")
                break
            master = layout.master(source) or "no component"
            pins = layout.lef.get(master, {}).get("pins", {})
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            if master.startswith("ICG") and pin == "GCLK" and source not in cells:
                gates.append(source)
                inputs = ["CLK"]
                if source == cluster["gate"]:
                    enable = layout.net_of.get((source, "ENA"))
                    drivers = layout.driver(enable) if enable else []
                    if len(drivers) != 1 or not (layout.master(drivers[0][0]) or "").startswith("TIEHI"):
                        failures.add(f"flop {name} clock: the enable of gate {source} is not tied high")
            if not (master.startswith(CLOCK_CELLS) or master.startswith("ICG")) or len(inputs) != 1:
                failures.add(f"flop {name} clock: traced to {source} ({master}), not a clock buffer, inverter, gate of the design or port")
                break
            path.append(source)
            net = layout.net_of.get((source, inputs[0]))
    if not any(cluster["clock"] == "clk_cfg" for cluster in clusters.values()):
        failures.add("no cluster on clk_cfg")
    return traced


# REPORT
def report_lines(clusters, cells, centres, traced, farthest, covered, beyond, reach):
    lines = ["cluster  role     clock    declared (um)       centre (um)         cells  flop clock net, behind"]
    for name, cluster in clusters.items():
        declared = "{:8.3f} {:8.3f}".format(*cluster["declared"])
        centre = "{:8.3f} {:8.3f}".format(*centres[name]) if name in centres else "none"
        lines.append(f"{name:<8} {cluster['role']:<8} {cluster['clock']:<8} {declared:<19} {centre:<19} {len(cluster['cells']):<6} "
                     f"{cluster['clock_net']}, {cluster['gate'] or 'no gate'}")
    lines.append("")

    table = defaultdict(Counter)
    for cell in cells.values():
        table[cell["kind"]][flavour(cell["master"])] += 1
    others = sorted({name for counts in table.values() for name in counts} - set(FLAVOURS))
    columns = list(FLAVOURS) + others
    lines.append("kind      " + "".join(f"{column:>7}" for column in columns) + "  total")
    for kind in KINDS:
        counts = table.get(kind, Counter())
        lines.append(f"{kind:<10}" + "".join(f"{counts[column]:>7}" for column in columns) + f"{sum(counts.values()):>7}")
    totals = Counter()
    for counts in table.values():
        totals.update(counts)
    lines.append("total     " + "".join(f"{totals[column]:>7}" for column in columns) + f"{sum(totals.values()):>7}")
    lines.append("")

    lines.append(f"{len(cells)} spare cells in {len(clusters)} clusters, "
                 f"{sum(1 for cluster in clusters.values() if cluster['clock'] == 'clk_cfg')} on clk_cfg")
    used = defaultdict(list)
    for name, cell in cells.items():
        if cell["use"] != "spare":
            used[cell["use"]].append(f"{name} ({cell['kind']})")
    for use, names in sorted(used.items()):
        lines.append(f"taken by {use}, so not held to the tie and load rules: {len(names)}, {', '.join(sorted(names))}")
    left = Counter(cell["kind"] for cell in cells.values() if cell["use"] == "spare")
    if used:
        lines.append("left by kind: " + ", ".join(f"{kind} {left[kind]}" for kind in KINDS))
    if traced:
        lines.append("flop clocks traced to " + ", ".join(f"{port} ({count})" for port, count in sorted(Counter(traced.values()).items())))
    if farthest:
        instance, distance, cluster, (x, y) = farthest
        lines.append(f"farthest of {covered} placed standard cells: {instance} at ({x:.3f}, {y:.3f}), "
                     f"{distance:.2f} um from cluster {cluster}; {beyond} beyond the limit of {reach:g} um")
    else:
        lines.append("farthest cell: not measured")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of the final layout against their list.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--list", dest="spare_list", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest distance of a cell to a cluster centre, um")
    parser.add_argument("--count", type=int, nargs=2, metavar=("MIN", "MAX"), help="bounds on the number of spare cells")
    arguments = parser.parse_args()

    failures = Failures()
    lef_dir = Path(arguments.platform) / "lef"
    lef_files = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [lef_dir / "fakeram_256x64.lef"]
    inputs = [Path(arguments.def_file), Path(arguments.netlist), Path(arguments.spare_list)] + lef_files
    missing = [path for path in inputs if not path.is_file()]
    clusters, cells, centres, traced, farthest, covered, beyond = {}, {}, {}, {}, None, 0, 0
    if missing:
        for path in missing:
            failures.add(f"input {path} is missing")
    else:
        lef = read_lef(lef_files)
        failures.rule = "list"
        clusters, cells = read_list(arguments.spare_list, failures)
        if not cells:
            failures.add("the list holds no spare cells")
        elif arguments.count and not arguments.count[0] <= len(cells) <= arguments.count[1]:
            failures.add(f"the list holds {len(cells)} spare cells, not {arguments.count[0]} to {arguments.count[1]}")
        failures.rule = "DEF"
        layout = Layout(arguments.def_file, lef, failures)
        failures.rule = "netlist"
        netlist = Netlist(arguments.netlist, failures)
        if layout.complete:
            failures.rule = "presence"
            check_presence(failures, clusters, cells, layout, netlist)
            failures.rule = "input"
            check_inputs(failures, cells, layout)
            failures.rule = "output"
            check_outputs(failures, cells, layout)
            failures.rule = "netlist match"
            check_netlist(failures, cells, layout, netlist)
            failures.rule = "coverage"
            centres = cluster_centres(failures, clusters, cells, layout)
            farthest, covered, beyond = check_coverage(failures, centres, layout, arguments.reach)
            failures.rule = "clock"
            traced = check_clocks(failures, clusters, cells, layout)

    lines = [f"spare cells of {arguments.def_file} and {arguments.netlist}, list {arguments.spare_list}", ""]
    lines += report_lines(clusters, cells, centres, traced, farthest, covered, beyond, arguments.reach)
    if failures:
        lines.append("")
        lines += failures.lines()
        lines.append(f"check-spares: FAIL ({len(failures)} failures)")
    else:
        lines.append("check-spares: PASS")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
