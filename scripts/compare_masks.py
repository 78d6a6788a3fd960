#!/usr/bin/env python3
"""Compares two GDS files of the block layer by layer and lists the masks that differ."""
import argparse
import multiprocessing
import sys
from pathlib import Path

import klayout.db as kdb

# ASAP7 GDS layer numbers of the metal and via stack, first metal upwards
METAL_STACK = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad",
}
BASE_NAMES = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "n select",
    13: "p select", 16: "LIG", 17: "LISD", 18: "V0", 3: "substrate", 88: "SDT", 97: "SLVT", 98: "LVT",
    100: "boundary", 235: "die area",
}


def layer_name(layer, datatype):
    name = METAL_STACK.get(layer) or BASE_NAMES.get(layer) or "layer"
    return f"{name} {layer}/{datatype}"


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return tops[0]


# WORKERS
# Each worker process reads both files once and compares the layers that it is given.
LOADED = {}


def load(before, after):
    # An error is kept for the first task, since a failing initializer would have the pool start
    # workers without end
    try:
        for key, path in (("before", before), ("after", after)):
            layout = kdb.Layout()
            layout.read(path)
            LOADED[key] = (layout, top_cell(layout, path))
    except Exception as error:
        LOADED["error"] = error


def loaded(key):
    if "error" in LOADED:
        raise LOADED["error"]
    return LOADED[key]


def layer_keys():
    before, after = loaded("before")[0], loaded("after")[0]
    if abs(before.dbu - after.dbu) > 1e-12:
        raise ValueError(f"database units differ: {before.dbu} and {after.dbu}")
    return sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})


def compare_layer(key):
    store = kdb.DeepShapeStore()
    counts, regions, texts = [], [], []
    for name in ("before", "after"):
        layout, cell = loaded(name)
        index = layout.find_layer(*key)
        if index is None:
            regions.append(kdb.Region())
            texts.append(set())
            counts.append(0)
            continue
        regions.append(kdb.Region(cell.begin_shapes_rec(index), store))
        text = {str(item) for item in kdb.Texts(cell.begin_shapes_rec(index)).each()}
        texts.append(text)
        counts.append(regions[-1].count() + len(text))
    dbu = loaded("before")[0].dbu
    difference = regions[0] ^ regions[1]
    polygons = difference.merged().count()
    box = str(difference.bbox().to_dtype(dbu)) if polygons else ""
    return counts, polygons, len(texts[0] ^ texts[1]), difference.area() * dbu * dbu, box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the layout whose base layers are made")
    parser.add_argument("--after", required=True, help="GDS of the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    for path in (arguments.before, arguments.after):
        if not Path(path).is_file():
            print(f"FAIL no GDS {path}")
            return 1
    with multiprocessing.Pool(arguments.threads, initializer=load, initargs=(arguments.before, arguments.after)) as pool:
        keys = pool.apply(layer_keys)
        results = pool.map(compare_layer, keys, chunksize=1)

    rows = []
    base_faults = []
    changed_masks = []
    for (layer, datatype), (counts, polygons, text_difference, area, box) in zip(keys, results):
        differs = polygons > 0 or text_difference > 0
        base = layer not in METAL_STACK
        rows.append((layer_name(layer, datatype), "base" if base else "metal", counts[0], counts[1],
                     polygons, text_difference, area, differs))
        if differs and base:
            base_faults.append(f"{layer_name(layer, datatype)}: {polygons} polygons, {text_difference} texts differ,"
                               f" {area:.4f} um2, first within {box}")
        if differs and not base:
            mask = METAL_STACK[layer]
            if mask not in changed_masks:
                changed_masks.append(mask)

    lines = [f"# Layer-by-layer comparison of {arguments.after} with {arguments.before}, written by"
             " scripts/compare_masks.py", "# layer\tclass\tshapes_before\tshapes_after\tpolygons_differing"
             "\ttexts_differing\tarea_differing_um2\tdiffers"]
    for name, kind, count_before, count_after, polygons, text_difference, area, differs in rows:
        lines.append(f"{name}\t{kind}\t{count_before}\t{count_after}\t{polygons}\t{text_difference}\t{area:.4f}"
                     f"\t{'yes' if differs else 'no'}")
    order = list(dict.fromkeys(METAL_STACK.values()))
    changed_masks.sort(key=order.index)
    lines.append(f"# masks that differ: {' '.join(changed_masks) if changed_masks else 'none'}")
    base_count = sum(1 for row in rows if row[1] == "base")
    if base_faults:
        lines += [f"FAIL base layer differs: {fault}" for fault in base_faults]
    else:
        lines.append(f"PASS every one of {base_count} layers below the first metal is equal shape for shape")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if base_faults else 0


if __name__ == "__main__":
    sys.exit(main())
