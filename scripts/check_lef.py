#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SUPPLY_LAYERS = {"M8", "M9"}
TOLERANCE = 0.0005


class Failure(Exception):
    pass


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            values[match[1]] = match[2]
    return values


def read_interface(path):
    """{port: (direction, width, edge)} from the port table of the interface document."""
    rows, row, in_table = [], None, False
    for line in Path(path).read_text().splitlines():
        if line.startswith(".. list-table::"):
            if rows:
                break
            in_table = True
            continue
        if not in_table:
            continue
        match = re.match(r"\s+\* - (.*)$", line)
        if match:
            row = [match[1].strip()]
            rows.append(row)
            continue
        match = re.match(r"\s+- ?(.*)$", line)
        if match and row is not None:
            row.append(match[1].strip())
    if not rows or rows[0][:5] != ["name", "dir", "width", "clock", "edge"]:
        raise Failure(f"{path}: the first table is not the port table (name, dir, width, clock, edge)")
    ports = {}
    for row in rows[1:]:
        name = row[0].strip("`")
        if row[1] not in ("in", "out") or not row[2].isdigit() or row[4] not in ("north", "south", "east", "west"):
            raise Failure(f"{path}: unread port row {row[:5]}")
        ports[name] = (row[1], int(row[2]), row[4])
    return ports


def read_tech_layers(path):
    layers, name = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if line.startswith("LAYER ") and len(words) >= 2 and name is None:
            name = words[1]
            layers[name] = {}
        elif name and words and words[0] in ("TYPE", "DIRECTION"):
            layers[name][words[0]] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    return layers


def read_abstract(path, top):
    """SIZE, ORIGIN, CLASS and each pin's direction, use and rectangles by layer."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no MACRO {top}")
    macro = {"pins": {}, "obs": defaultdict(list)}
    pin, layer, section = None, None, "macro"
    for line in match[1].splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if section == "macro":
            if keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": defaultdict(list)}
                macro["pins"][words[1]] = pin
                section, name = "pin", words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            else:
                raise Failure(f"{path}: unread line in MACRO: '{line.strip()}'")
        elif section in ("pin", "port", "obs"):
            if keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "SHAPE" and section == "pin":
                continue
            elif keyword == "PORT" and section == "pin":
                section = "port"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                (pin["rects"] if section == "port" else macro["obs"])[layer].append(box)
            elif keyword == "END" and section == "port" and len(words) == 1:
                section = "pin"
            elif keyword == "END" and section == "pin" and words[1:] == [name]:
                section, pin = "macro", None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = "macro"
            else:
                raise Failure(f"{path}: unread line in {section.upper()}: '{line.strip()}'")
    for key in ("class", "size"):
        if key not in macro:
            raise Failure(f"{path}: MACRO {top} has no {key.upper()}")
    return macro


def def_die(path):
    text = Path(path).read_text(errors="replace")[:200000]
    dbu = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not dbu or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    return [int(value) / int(dbu[1]) for value in die.groups()]


def gds_outline(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.bbox()
    return top.name, [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu]


def on_edge(box, edge, width, height):
    return {"west": abs(box[0]) < TOLERANCE, "east": abs(box[2] - width) < TOLERANCE,
            "south": abs(box[1]) < TOLERANCE, "north": abs(box[3] - height) < TOLERANCE}[edge]


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description="Reads the block abstract back and checks its outline, pins and reserved tracks.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--interface", required=True, help="the interface document, for each port's edge")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="fec_slice")
    parser.add_argument("--reference", help="an earlier abstract whose size and pins this one must keep exactly")
    arguments = parser.parse_args()

    failed = []

    def judge(name, problems, summary):
        detail = f"; {len(problems)} problems: " + "; ".join(problems[:6]) + ("; ..." if len(problems) > 6 else "") if problems else ""
        print(f"{'FAIL' if problems else 'PASS'} {name}: {summary}{detail}")
        if problems:
            failed.append(name)

    try:
        for path in (arguments.lef, arguments.def_file, arguments.gds, arguments.config, arguments.interface):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        config = read_config(arguments.config)
        tech = read_tech_layers(Path(arguments.platform) / TECH_LEF)
        macro = read_abstract(arguments.lef, arguments.top)
        interface = read_interface(arguments.interface)
        die = def_die(arguments.def_file)
        gds_top, gds_box = gds_outline(arguments.gds)
        config_die = [float(value) for value in config["DIE_AREA"].split()]
        layer_of_edge = {"west": config["PIN_LAYER_HORIZONTAL"], "east": config["PIN_LAYER_HORIZONTAL"],
                         "north": config["PIN_LAYER_VERTICAL"], "south": config["PIN_LAYER_VERTICAL"]}
    except (Failure, KeyError, ValueError, OSError) as failure:
        print(f"FAIL inputs: {failure}")
        return 1

    # OUTLINE
    width, height = macro["size"]
    problems = []
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']}, not BLOCK")
    if any(abs(value) > TOLERANCE for value in macro.get("origin", (0, 0))):
        problems.append(f"ORIGIN {macro['origin']}")
    for label, box in (("DEF DIEAREA", die), (f"GDS cell {gds_top}", gds_box), ("DIE_AREA of the configuration", config_die)):
        if abs(box[0]) > TOLERANCE or abs(box[1]) > TOLERANCE or abs(box[2] - box[0] - width) > TOLERANCE or abs(box[3] - box[1] - height) > TOLERANCE:
            problems.append(f"{label} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
    judge("outline", problems, f"SIZE {width:.3f} BY {height:.3f}" + (", equal to the DEF, GDS and configuration outlines" if not problems else ""))

    # LAYERS
    used = {layer for pin in macro["pins"].values() for layer in pin["rects"]} | set(macro["obs"])
    unknown = sorted(used - set(tech))
    judge("layers", [f"layer {layer} is not in the technology LEF" for layer in unknown],
          f"{len(used)} layers used, all in the technology LEF" if not unknown else "layers not in the technology LEF")

    # SIGNAL PINS
    expected = {}
    for name, (direction, count, edge) in interface.items():
        bits = [name] if count == 1 else [f"{name}[{bit}]" for bit in range(count)]
        for bit in bits:
            expected[bit] = ("INPUT" if direction == "in" else "OUTPUT", edge, name)
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(expected) - set(signals)):
        problems.append(f"{name} missing")
    for name in sorted(set(signals) - set(expected)):
        problems.append(f"{name} is not in the interface")
    groups = defaultdict(list)
    for name in sorted(set(expected) & set(signals), key=bit_order):
        direction, edge, group = expected[name]
        pin, layer = signals[name], layer_of_edge[edge]
        if pin["direction"] != direction:
            problems.append(f"{name} is {pin['direction']}, not {direction}")
        if set(pin["rects"]) != {layer}:
            problems.append(f"{name} on {sorted(pin['rects'])}, not {layer}")
        boxes = [box for boxes in pin["rects"].values() for box in boxes]
        if not boxes or not all(on_edge(box, edge, width, height) for box in boxes):
            problems.append(f"{name} not on the {edge} edge")
        if boxes:
            box = boxes[0]
            along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            groups[(edge, layer, group)].append(along)
    judge("signal pins", problems, f"{len(signals)} pins, {len(expected)} in the interface" + ("" if problems else ", each on its edge and layer"))
    for (edge, layer, group), places in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        axis = "y" if edge in ("west", "east") else "x"
        print(f"  {edge:5s} {layer} {group:15s} {len(places):3d} pins, {axis} {min(places):8.3f} to {max(places):8.3f} um")

    # SUPPLY PINS
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    if sorted(pin["use"] for pin in supplies.values()) != ["GROUND", "POWER"]:
        problems.append(f"supply pins {sorted(supplies)}, expected one power and one ground pin")
    for name, pin in sorted(supplies.items()):
        layers = set(pin["rects"])
        if layers != SUPPLY_LAYERS:
            problems.append(f"{name} on {sorted(layers)}, expected {' and '.join(sorted(SUPPLY_LAYERS))}")
        summary = ", ".join(f"{len(boxes)} on {layer}" for layer, boxes in sorted(pin["rects"].items()))
        print(f"  {name} {pin['use']}: {summary}")
    judge("supply pins", problems, f"{len(supplies)} pins on {' and '.join(sorted(SUPPLY_LAYERS))}")

    # AGAINST AN EARLIER ABSTRACT
    # An ECO keeps the size and every pin: direction, use, and each rectangle on each layer.
    if arguments.reference:
        problems = []
        try:
            earlier = read_abstract(arguments.reference, arguments.top)
        except (Failure, OSError) as failure:
            earlier = None
            problems.append(str(failure))
        if earlier:
            for key in ("class", "size", "origin"):
                if earlier.get(key) != macro.get(key):
                    problems.append(f"{key.upper()} {macro.get(key)}, was {earlier.get(key)}")
            for name in sorted(set(earlier["pins"]) - set(macro["pins"])):
                problems.append(f"{name} missing")
            for name in sorted(set(macro["pins"]) - set(earlier["pins"])):
                problems.append(f"{name} is new")
            for name in sorted(set(earlier["pins"]) & set(macro["pins"]), key=bit_order):
                pin, old = macro["pins"][name], earlier["pins"][name]
                for key in ("direction", "use"):
                    if pin[key] != old[key]:
                        problems.append(f"{name} {key} {pin[key]}, was {old[key]}")
                if set(pin["rects"]) != set(old["rects"]):
                    problems.append(f"{name} on {sorted(pin['rects'])}, was on {sorted(old['rects'])}")
                for layer in sorted(set(pin["rects"]) & set(old["rects"])):
                    if sorted(pin["rects"][layer]) != sorted(old["rects"][layer]):
                        problems.append(f"{name} shapes on {layer} differ")
            obstructions = sum(len(boxes) for boxes in macro["obs"].values())
            before = sum(len(boxes) for boxes in earlier["obs"].values())
            print(f"  obstructions: {obstructions} rectangles, {before} in {arguments.reference} (not compared)")
        judge("against the earlier abstract", problems,
              f"{len(macro['pins'])} pins and the size compared with {arguments.reference}" + ("" if problems else ", all equal"))

    # RESERVED M7 TRACKS
    command = [sys.executable, str(Path(__file__).parent / "check_reserved_tracks.py"), "--def", arguments.def_file,
               "--lef", arguments.lef, "--config", arguments.config, "--platform", arguments.platform]
    result = subprocess.run(command, capture_output=True, text=True)
    lef_line = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL) lef:", line)]
    print("\n".join("  " + line for line in result.stdout.splitlines()))
    judge("reserved tracks", [] if result.returncode == 0 and lef_line and lef_line[0].startswith("PASS") else
          [f"check_reserved_tracks.py ended with {result.returncode}" + (f": {result.stderr.strip()[-200:]}" if result.stderr.strip() else "")],
          "M7 bands of the abstract by scripts/check_reserved_tracks.py")

    print(f"{len(failed)} failed: {' '.join(failed)}" if failed else "LEF check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
