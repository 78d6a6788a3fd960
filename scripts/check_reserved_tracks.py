#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# RESERVED TRACKS
# A shape is on a reserved track when it comes nearer to the track's centre line than half a
# wire on it plus the spacing, the room that the top's wire needs.
M7_WIDTH = 0.032
M7_SPACING = 0.032
CLEARANCE = M7_WIDTH / 2 + M7_SPACING
GDS_LAYERS = {"M7": [(70, 0), (70, 251)], "V6": [(65, 0)], "V7": [(75, 0)]}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            values[match[1]] = match[2]
    return values


def lef_vias(path):
    """M7 and cut rectangles of each fixed via of the technology LEF, in um."""
    vias, name, layer = {}, None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1:
            name, layer = words[1], None
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer in GDS_LAYERS:
            vias[name].append((layer, [float(value) for value in words[1:5]]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return vias


def def_vias(text, dbu):
    """The same for the DEF's own vias: fixed rectangles and generated via arrays."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for statement in section[1].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        rects = [(layer, [int(value) / dbu for value in values])
                 for layer, *values in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match[2])]
        rule = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s+CUTSPACING\s+(\d+)\s+(\d+).*?\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)(.*)", match[2], re.S)
        if rule:
            cut_w, cut_h, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rest = rule.groups()
            rows, columns = 1, 1
            shape = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", rest)
            if shape:
                rows, columns = int(shape[1]), int(shape[2])
            width = (columns * int(cut_w) + (columns - 1) * int(space_x)) / dbu
            height = (rows * int(cut_h) + (rows - 1) * int(space_y)) / dbu
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty)), (cut, 0, 0)):
                rects.append((layer, [-width / 2 - ex / dbu, -height / 2 - ey / dbu, width / 2 + ex / dbu, height / 2 + ey / dbu]))
        vias[match[1]] = [(layer, rect) for layer, rect in rects if layer in GDS_LAYERS]
    return vias


def def_shapes(path, tech_lef):
    """Every M7, V6 and V7 rectangle of the DEF's routed nets, supply nets and pins, in um."""
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(value) / dbu for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    vias = lef_vias(tech_lef)
    vias.update(def_vias(text, dbu))
    shapes = []
    for kind in ("NETS", "SPECIALNETS"):
        section = re.search(rf"^{kind}\s+\d+\s*;(.*?)^END {kind}", text, re.M | re.S)
        if not section:
            continue
        for statement in section[1].split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            net = head[1]
            for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
                words = segment.split()
                if not words:
                    continue
                layer = words[0]
                width = M7_WIDTH
                if kind == "SPECIALNETS" and len(words) > 1 and words[1].isdigit():
                    width = int(words[1]) / dbu
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", segment)
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|([A-Za-z_][\w\[\]\.]*)", segment[len(layer) + 1:])
                previous = None
                for x, y, extension, word in points:
                    if word:
                        if word in vias and previous:
                            for via_layer, box in vias[word]:
                                shapes.append((net, via_layer, [previous[0] + box[0], previous[1] + box[1], previous[0] + box[2], previous[1] + box[3]]))
                        continue
                    x = previous[0] if x == "*" else int(x) / dbu
                    y = previous[1] if y == "*" else int(y) / dbu
                    if previous and layer == "M7":
                        half = width / 2
                        shapes.append((net, "M7", [min(previous[0], x) - half, min(previous[1], y) - half, max(previous[0], x) + half, max(previous[1], y) + half]))
                    previous = (x, y)
                if rect and previous and layer == "M7":
                    values = [int(value) / dbu for value in rect.groups()]
                    shapes.append((net, "M7", [previous[0] + values[0], previous[1] + values[1], previous[0] + values[2], previous[1] + values[3]]))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section[1].split(";") if section else []):
        name = re.match(r"\s*-\s+(\S+)", statement)
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if layer == "M7" and place:
                x, y = int(place[1]) / dbu, int(place[2]) / dbu
                shapes.append((name[1], "M7", [x + int(x1) / dbu, y + int(y1) / dbu, x + int(x2) / dbu, y + int(y2) / dbu]))
    return die, shapes


def tracks(die, offset, pitch):
    count = int((die[2] - die[0] - offset) / pitch) + 1
    return [die[0] + offset + n * pitch for n in range(count)]


def hits_of(boxes, die, offset, pitch):
    """Shapes within the clearance of a reserved track, each with the track."""
    hits = []
    for label, box in boxes:
        first = int((box[0] - CLEARANCE - die[0] - offset) // pitch)
        for n in range(max(first, 0), int((box[2] + CLEARANCE - die[0] - offset) // pitch) + 2):
            track = die[0] + offset + n * pitch
            if box[0] < track + CLEARANCE - 1e-4 and track - CLEARANCE + 1e-4 < box[2]:
                hits.append(f"{label} at x {box[0]:.3f} to {box[2]:.3f} by the track at {track:.3f}")
    return hits


def lef_boxes(path):
    """M7, V6 and V7 rectangles of the abstract's pins and obstructions, in um."""
    boxes, layer, owner = [], None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            owner, layer = (words[1] if words[0] == "PIN" else "OBS"), None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer in GDS_LAYERS:
            values = [float(value) for value in words[1:5] if value not in ("MASK",)]
            boxes.append((f"LEF {owner} {layer}", [min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])]))
    return boxes


def gds_boxes(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu
    boxes = []
    for name, pairs in GDS_LAYERS.items():
        region = kdb.Region()
        for layer, datatype in pairs:
            region += kdb.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
        region.merge()
        for polygon in region.each():
            box = polygon.bbox()
            boxes.append((f"GDS {name}", [box.left * scale, box.bottom * scale, box.right * scale, box.top * scale]))
    return top.name, boxes


def main():
    parser = argparse.ArgumentParser(description="Holds the routed DEF and the GDS clear of the top's reserved M7 tracks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef", help="the abstract for the top")
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.config] + [path for path in (arguments.gds, arguments.lef) if path]:
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    config = read_config(arguments.config)
    offset, pitch = float(config["RESERVED_M7_OFFSET_UM"]), float(config["RESERVED_M7_PITCH_UM"])
    failed = []

    die, shapes = def_shapes(arguments.def_file, Path(arguments.platform) / TECH_LEF)
    hits = hits_of([(f"{net} {layer}", box) for net, layer, box in shapes], die, offset, pitch)
    wires = sum(1 for _, layer, _ in shapes if layer == "M7")
    print(f"{'FAIL' if hits else 'PASS'} def: {len(tracks(die, offset, pitch))} reserved tracks, {wires} M7 shapes and "
          f"{len(shapes) - wires} V6 and V7 cuts" + (f", {len(hits)} on a reserved track: " + "; ".join(hits[:5]) if hits else f", none within {CLEARANCE:.3f} um of a reserved track"))
    if hits:
        failed.append("def")

    if arguments.gds:
        top, boxes = gds_boxes(arguments.gds)
        hits = hits_of(boxes, die, offset, pitch)
        print(f"{'FAIL' if hits else 'PASS'} gds: cell {top}, {len(boxes)} merged M7, V6 and V7 shapes" +
              (f", {len(hits)} on a reserved track: " + "; ".join(hits[:5]) if hits else ", none on a reserved track"))
        if hits or not boxes:
            failed.append("gds")

    if arguments.lef:
        boxes = lef_boxes(arguments.lef)
        hits = hits_of(boxes, die, offset, pitch)
        print(f"{'FAIL' if hits else 'PASS'} lef: {len(boxes)} M7, V6 and V7 rectangles" +
              (f", {len(hits)} on a reserved track: " + "; ".join(hits[:5]) if hits else ", none on a reserved track"))
        if hits:
            failed.append("lef")

    print(f"{len(failed)} failed: {' '.join(failed)}" if failed else "reserved track check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
