#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
START_UTILIZATION = 0.50
START_TOLERANCE = 0.02
UTILIZATION = (0.45, 0.65)
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
CHANNEL_MIN_UM = 14.0
DEC_CHAINS = 15
TOP_ROUTING_LAYER = "M7"
SIDES = {
    "west": [r"line_in_.*"],
    "east": [r"line_out_.*"],
    "north": [r"cfg_.*", r"status_.*", r"clk_cfg", r"rst_cfg_n"],
    "south": [r"clk_dec", r"rst_dec_n", r"scan_.*"],
}
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
BANK = "fakeram_256x64"
M7_WIDTH = 0.032
M7_SPACING = 0.032
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_config(path):
    """The make variables of the flow's configuration, as written there (later lines win)."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            values[match[1]] = match[2]
    return values


def read_lef(paths):
    """Size, class and pin directions of each cell."""
    cells = {}
    for path in paths:
        name, pin = None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def sections(text):
    """The DEF's sections by name, each as its statements (split at ';')."""
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.M | re.S):
        found[match[1]] = [part.strip() for part in match[2].split(";") if part.strip()]
    return found


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        box = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.dbu for value in box]
        rows = [(float(x) / self.dbu, float(y) / self.dbu, int(nx), float(sx) / self.dbu, int(ny))
                for x, y, nx, ny, sx in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)]
        self.rows = rows
        parts = sections(text)
        self.components = {}
        for statement in parts.get("COMPONENTS", []):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
            self.components[unescape(match[1])] = {
                "master": match[2],
                "status": place[1] if place else "UNPLACED",
                "xy": (int(place[2]) / self.dbu, int(place[3]) / self.dbu) if place else None,
                "orient": place[4] if place else None,
            }
        self.pins = {}
        for statement in parts.get("PINS", []):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[unescape(match[1])] = {
                "net": unescape(match[2]),
                "layer": layer[1] if layer else None,
                "rect": [int(value) / self.dbu for value in layer.groups()[1:]] if layer else None,
                "xy": (int(place[2]) / self.dbu, int(place[3]) / self.dbu) if place else None,
                "direction": direction[1] if direction else None,
                "use": use[1] if use else "SIGNAL",
            }
        self.nets = {}
        self.net_wires = defaultdict(list)
        for statement in parts.get("NETS", []):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            name = unescape(match[1])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2].split("+")[0])]
            self.net_wires[name] = re.findall(r"(?:ROUTED|NEW)\s+(M\d)", match[2])
        self.special = []
        for statement in parts.get("SPECIALNETS", []):
            name = statement.split()[1]
            for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)(?:\s+\S+)?)+)", statement):
                self.special.append((name, layer, int(width) / self.dbu, points))
            for layer, coordinates in re.findall(r"\+\s+RECT\s+(M\d)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", statement):
                self.special.append((name, layer, None, coordinates))
        self.blockages = []
        for statement in parts.get("BLOCKAGES", []):
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append((layer[1] if layer else "placement", [int(value) / self.dbu for value in (x1, y1, x2, y2)]))
        self.vias = {}
        for statement in parts.get("VIAS", []):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            rects = [(layer, [int(value) / self.dbu for value in values])
                     for layer, *values in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match[2])]
            rule = re.search(r"\+\s+VIARULE.*?\+\s+CUTSIZE\s+(\d+)\s+(\d+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s+CUTSPACING\s+(\d+)\s+(\d+).*?\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)(.*)", match[2], re.S)
            if rule:
                cut_w, cut_h, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rest = rule.groups()
                columns, rows_ = 1, 1
                shape = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", rest)
                if shape:
                    rows_, columns = int(shape[1]), int(shape[2])
                width = (columns * int(cut_w) + (columns - 1) * int(space_x)) / self.dbu
                height = (rows_ * int(cut_h) + (rows_ - 1) * int(space_y)) / self.dbu
                for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                    rects.append((layer, [-width / 2 - ex / self.dbu, -height / 2 - ey / self.dbu, width / 2 + ex / self.dbu, height / 2 + ey / self.dbu]))
            self.vias[match[1]] = rects


def unescape(name):
    return name.replace("\\", "")


def bank_index(name):
    match = re.search(r"bank\D*?(\d+)", name) or re.search(r"\[(\d+)\][^\[]*$", name)
    return int(match[1]) if match else None


def placed_box(component, cells):
    """Bounding box of a placed instance in um."""
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["xy"]
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)


def netlist_area(path, cells):
    """Cell area of a synthesized netlist with every plain flop counted as its scan twin, and its banks."""
    area, banks = 0.0, 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M):
        if master not in cells:
            continue
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = cells[twin if twin in cells else master]["size"]
        if master == BANK:
            banks += width * height
        else:
            area += width * height
    return area, banks


def check_outline(report, design, config, cells, netlist):
    core = [float(value) for value in config["CORE_AREA"].split()]
    die = [float(value) for value in config["DIE_AREA"].split()]
    report.check("outline", all(abs(a - b) < 0.002 for a, b in zip(die, design.die)),
                 f"die {design.die} against DIE_AREA {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (target {ASPECT}:1)")
    area = 0.0
    for component in design.components.values():
        kind = cells.get(component["master"], {}).get("class", "")
        if "SPACER" in kind:
            continue
        size = cells[component["master"]]["size"]
        area += size[0] * size[1]
    if netlist:
        cell_area, bank_area = netlist_area(netlist, cells)
        start = (cell_area + bank_area) / (width * height)
        report.check("start_utilization", abs(start - START_UTILIZATION) <= START_TOLERANCE,
                     f"{100 * start:.1f}% of the core: {cell_area:.0f} um2 of synthesized cells with scan flops and {bank_area:.2f} um2 of banks (target {100 * START_UTILIZATION:.0f}%)")
    utilization = area / (width * height)
    low, high = UTILIZATION
    report.check("utilization", low <= utilization <= high, f"{100 * utilization:.1f}% of the core after placement (cells, taps and banks; {100 * low:.0f} to {100 * high:.0f}%)")
    return core


def check_pins(report, design):
    west, south, east, north = design.die
    edges = {"west": lambda r: r[0] <= west + 1e-3, "east": lambda r: r[2] >= east - 1e-3,
             "south": lambda r: r[1] <= south + 1e-3, "north": lambda r: r[3] >= north - 1e-3}
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for side, patterns in SIDES.items() if any(re.fullmatch(p, re.sub(r"\[\d+\]$", "", name)) for p in patterns)), None)
        if side is None:
            wrong.append(f"{name} has no side in the plan")
            continue
        if pin["xy"] is None or pin["rect"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["xy"]
        rect = [x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3]]
        if not edges[side](rect):
            wrong.append(f"{name} not on the {side} edge")
        if LAYERS.index(pin["layer"]) > LAYERS.index(TOP_ROUTING_LAYER):
            wrong.append(f"{name} on {pin['layer']}")
    count = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    report.check("pin_sides", not wrong, f"{count} signal pins" + (": " + "; ".join(wrong[:8]) if wrong else " on their edges"))


def check_banks(report, design, config, cells, core):
    halo = float(config["BANK_HALO_UM"])
    banks = {}
    problems = []
    for name, component in design.components.items():
        if component["master"] != BANK:
            continue
        index = bank_index(name)
        if index is None or index in banks:
            problems.append(f"{name} has no bank index of its own")
            continue
        banks[index] = (name, component, placed_box(component, cells))
    if sorted(banks) != list(range(8)):
        report.check("banks", False, f"banks {sorted(banks)}")
        return banks
    for index, (name, component, box) in banks.items():
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"bank {index} is {component['status']}")
        if not (core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3):
            problems.append(f"bank {index} leaves the core")
        edge = core[1] if index < 4 else core[3]
        if abs((box[1] if index < 4 else box[3]) - edge) > 1e-3:
            problems.append(f"bank {index} is not on the {'south' if index < 4 else 'north'} edge of the core")
    for first in range(0, 8, 2):
        west, east = banks[first], banks[first + 1]
        orientations = (ORIENTATIONS[west[1]["orient"]], ORIENTATIONS[east[1]["orient"]])
        if orientations != ("MY", "R0"):
            problems.append(f"pair {first}/{first + 1} is {orientations[0]}/{orientations[1]}, not MY/R0")
        channel = east[2][0] - west[2][2]
        if channel < CHANNEL_MIN_UM:
            problems.append(f"pair {first}/{first + 1} channel {channel:.2f} um")
        if abs(west[2][1] - east[2][1]) > 1e-3:
            problems.append(f"pair {first}/{first + 1} not in one row")
    centre = (core[0] + core[2]) / 2
    left = min(box[0] for _, _, box in banks.values())
    right = max(box[2] for _, _, box in banks.values())
    if abs((left + right) / 2 - centre) > 0.5:
        problems.append(f"bank column centred at {(left + right) / 2:.2f}, core at {centre:.2f}")
    channels = [banks[i + 1][2][0] - banks[i][2][2] for i in range(0, 8, 2)]
    report.check("macro_orientation", not problems,
                 "; ".join(problems) if problems else f"four pairs MY/R0 facing channels of {min(channels):.2f} um or more, banks 0-3 south, 4-7 north")

    # Keep-outs: no cell in a bank's halo.
    zones = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for _, _, box in banks.values()]
    inside = []
    for name, component in design.components.items():
        if component["master"] == BANK or component["xy"] is None:
            continue
        box = placed_box(component, cells)
        if any(overlap(box, zone) for zone in zones):
            inside.append(name)
    report.check("keep_outs", not inside, f"{len(inside)} cells inside the {halo} um keep-out around the banks" + (f", such as {inside[:3]}" if inside else ""))
    return banks


def check_layers(report, design, config):
    problems = []
    low, high = config.get("MIN_ROUTING_LAYER", "M1"), config.get("MAX_ROUTING_LAYER", "")
    if high != TOP_ROUTING_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {high or 'unset'}")
    if low not in LAYERS[:LAYERS.index(TOP_ROUTING_LAYER) + 1]:
        problems.append(f"MIN_ROUTING_LAYER is {low}")
    for name, layers in design.net_wires.items():
        for layer in layers:
            if LAYERS.index(layer) > LAYERS.index(TOP_ROUTING_LAYER):
                problems.append(f"net {name} on {layer}")
    report.check("routing_layers", not problems, "; ".join(problems[:5]) if problems else f"signals on {low} to {high}")


def m7_shapes(design):
    """Every M7 rectangle of the supply wires, their vias and the pins, in um."""
    shapes = []
    for net, layer, width, points in design.special:
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)(?:\s+(\S+))?", points)
        previous = None
        for x, y, via in coordinates:
            x = previous[0] if x == "*" else int(x) / design.dbu
            y = previous[1] if y == "*" else int(y) / design.dbu
            if width is None:
                if previous is not None and layer == "M7":
                    shapes.append((net, [min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)]))
            elif previous is not None and layer == "M7":
                half = width / 2
                if previous[0] == x:
                    shapes.append((net, [x - half, min(previous[1], y), x + half, max(previous[1], y)]))
                else:
                    shapes.append((net, [min(previous[0], x), y - half, max(previous[0], x), y + half]))
            if width is not None:
                if via and via in design.vias:
                    for via_layer, rect in design.vias[via]:
                        if via_layer == "M7":
                            shapes.append((net, [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]))
            previous = (x, y)
    for name, pin in design.pins.items():
        if pin["layer"] == "M7" and pin["xy"]:
            x, y = pin["xy"]
            shapes.append((name, [x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3]]))
    return shapes


def check_reserved(report, design, config):
    """No M7 shape of the block comes nearer to a reserved track than the spacing of a wire on it."""
    offset, pitch = float(config["RESERVED_M7_OFFSET_UM"]), float(config["RESERVED_M7_PITCH_UM"])
    half = M7_WIDTH / 2 + M7_SPACING
    left, right = design.die[0], design.die[2]
    tracks = [left + offset + n * pitch for n in range(int((right - left - offset) / pitch) + 1)]
    hits = []
    for net, box in sorted({(net, tuple(box)) for net, box in m7_shapes(design)}):
        first = math.ceil((box[0] - half - left - offset) / pitch - 1e-9)
        last = math.floor((box[2] + half - left - offset) / pitch + 1e-9)
        for n in range(max(first, 0), last + 1):
            track = left + offset + n * pitch
            if box[0] < track + half - 1e-4 and track - half + 1e-4 < box[2]:
                hits.append(f"{net} at x {box[0]:.3f}-{box[2]:.3f} by track {track:.3f}")
    hits = list(dict.fromkeys(hits))
    report.check("reserved_m7_free", not hits, f"{len(tracks)} reserved tracks, {len(m7_shapes(design))} M7 shapes" + (": " + "; ".join(hits[:5]) if hits else f", none within {half:.3f} um of a reserved track"))
    blocked = sorted((box[0] + box[2]) / 2 for layer, box in design.blockages
                     if layer == "M7" and box[1] <= design.die[1] + 1e-3 and box[3] >= design.die[3] - 1e-3 and box[2] - box[0] >= M7_WIDTH - 1e-4)
    missing = [track for track in tracks if not any(abs(track - centre) < 1e-3 for centre in blocked)]
    report.check("reserved_m7_blocked", not missing, f"{len(tracks) - len(missing)} of {len(tracks)} reserved tracks under a full-height routing blockage")


def check_chains(report, design, config, cells):
    """Traces every chain from scan_in[k] to scan_out[k] through the DEF's nets."""
    by_pin = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            by_pin[inst, pin] = net
    pin_net = {name: pin["net"] for name, pin in design.pins.items()}

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design.pins[pin]["direction"] == "INPUT" else "INPUT"
        return cells[design.components[inst]["master"]]["pins"].get(pin, "")

    def is_buffer(inst):
        return inst != "PIN" and re.match(r"BUF", design.components[inst]["master"])

    def loads(net):
        return [(inst, pin) for inst, pin in design.nets.get(net, []) if direction(inst, pin) == "INPUT"]

    def driver(net):
        return next(((inst, pin) for inst, pin in design.nets.get(net, []) if direction(inst, pin) == "OUTPUT"), None)

    def clock_of(inst):
        net = by_pin.get((inst, "CLK"))
        for _ in range(200):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design.components[source[0]]["master"]
            following = {"GCLK": "CLK", "Y": "A"}.get(source[1])
            if following is None or not re.match(r"ICG|BUF|CKBUF|HB", master):
                return None
            net = by_pin.get((source[0], following))
        return None

    scan = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in design.components.items() if component["master"].startswith("DFFHQ")]
    problems = []
    chains = {}
    def reached(net, chain):
        """Scan inputs and the chain's scan output behind a net, through buffers."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI" and inst in scan:
                    found.append((inst, pin))
                elif is_buffer(inst) and pin == "A":
                    nets.append(by_pin.get((inst, "Y")))
        return found

    for chain in range(16):
        net = pin_net.get(f"scan_in[{chain}]")
        members = []
        seen = set()
        while True:
            found = reached(net, chain)
            if len(found) != 1:
                problems.append(f"chain {chain} {'forks' if found else 'stops'} after {len(members)} flops")
                members = None
                break
            inst = found[0][0]
            if inst == "PIN":
                break
            if inst in seen:
                problems.append(f"chain {chain} loops at {inst}")
                members = None
                break
            seen.add(inst)
            members.append(inst)
            net = by_pin.get((inst, "QN"))
        chains[chain] = members
    complete = {chain: members for chain, members in chains.items() if members}
    dec_lengths = [len(complete.get(chain, [])) for chain in range(DEC_CHAINS)]
    if len(complete) == 16:
        if max(dec_lengths) - min(dec_lengths) > 1:
            problems.append(f"clk_dec chains range from {min(dec_lengths)} to {max(dec_lengths)} flops")
        for chain, members in complete.items():
            wanted = "clk_cfg" if chain == 15 else "clk_dec"
            others = [inst for inst in members if clock_of(inst) != wanted]
            if others:
                problems.append(f"chain {chain} holds {len(others)} flops not on {wanted}, such as {others[0]}")
    stitched = {inst for members in complete.values() for inst in members}
    if scan - stitched:
        problems.append(f"{len(scan - stitched)} scan flops in no chain, such as {sorted(scan - stitched)[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    for name, component in design.components.items():
        if component["master"] == BANK and name in stitched:
            problems.append(f"bank {name} in a chain")
    if config.get("SCAN_CHAINS_DEC") != str(DEC_CHAINS) or config.get("SCAN_CHAIN_CFG") != "15":
        problems.append("the flow's chain settings differ from 15 clk_dec chains and chain 15 on clk_cfg")
    detail = f"{len(complete)} chains, clk_dec {min(dec_lengths)} to {max(dec_lengths)} flops, clk_cfg {len(complete.get(15, []))}"
    report.check("scan_chains", not problems and len(complete) == 16, detail + ("; " + "; ".join(problems[:6]) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--netlist", help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="a setting given to make on its command line")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.config) + ((arguments.netlist,) if arguments.netlist else ()):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    config = read_config(arguments.config)
    config.update(setting.split("=", 1) for setting in arguments.set)
    lef = Path(arguments.platform) / "lef"
    cells = read_lef([lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [lef / f"{BANK}.lef"])
    design = Design(arguments.def_file)

    report = Report()
    core = check_outline(report, design, config, cells, arguments.netlist)
    check_pins(report, design)
    check_banks(report, design, config, cells, core)
    check_layers(report, design, config)
    check_reserved(report, design, config)
    check_chains(report, design, config, cells)
    print(f"{len(report.failures)} failed: {' '.join(report.failures)}" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
