#!/usr/bin/env python3
"""Cases for the via enclosure deck (signoff/via_enclosure.drc): a small layout of cuts, each in
metal drawn so that it meets or misses one rule of the ASAP7 design rule manual by a nanometre or
so. The deck runs on it, and each case must give exactly the markers listed for it.

Usage: via_enclosure_cases.py --out DIR [--deck signoff/via_enclosure.drc]
Exit 0 when every case gives its markers; 1 otherwise, with the cases that differ.
"""
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

METAL = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
CUT = {1: 21, 2: 25, 3: 35, 4: 45, 5: 55, 6: 65, 7: 75, 8: 85}
CUT_SIZE = {1: (18, 18), 2: (18, 18), 3: (18, 18), 4: (24, 24), 5: (24, 32), 6: (32, 32), 7: (32, 32),
            8: (40, 40)}

# Each case: a cut of layer n at the origin of its place, the metal below and above as boxes
# (x1, y1, x2, y2) in nm relative to the cut's lower left corner, and the rules it must break.
# The metal that a case does not name is a large plate around the cut (4 um across).
CASES = [
    # the fault of the layout: an M7 strap that ends 1 nm past the last cut of a V7 array
    ("v7_strap_end_1nm", 7, {7: (0, -2000, 32, 33)}, {"V7.M7.EN.1"}),
    ("v7_strap_end_11nm", 7, {7: (0, -2000, 32, 43)}, set()),
    ("v7_strap_end_10nm", 7, {7: (0, -2000, 32, 42)}, {"V7.M7.EN.1"}),
    # a strap as wide as the cut meets the rule through its two ends
    ("v7_strap_through", 7, {7: (0, -2000, 32, 2000)}, set()),
    # short on two adjacent sides, long on the others
    ("v7_corner", 7, {7: (-4, -2000, 60, 36)}, {"V7.M7.EN.1"}),
    # short on three sides
    ("v7_three_sides", 7, {7: (-9, -2000, 41, 37)}, {"V7.M7.EN.1"}),
    # short on two opposite sides, 11 nm on the other two
    ("v7_two_opposite", 7, {7: (-5, -11, 37, 43)}, set()),
    ("v7_outside_m8", 7, {8: (-100, -100, 100, 20)}, {"V7.M8.EN.2", "V7.AUX.1 (M8)"}),
    ("v6_m6_end", 6, {6: (-2000, 0, 42, 32)}, {"V6.M6.EN.1"}),
    ("v6_m7_end", 6, {7: (0, -2000, 32, 40)}, {"V6.M7.EN.2"}),
    ("v8_m8_19nm", 8, {8: (-19, -19, 59, 59)}, {"V8.M8.EN.1"}),
    ("v8_m9_20nm", 8, {9: (-20, -20, 60, 60)}, set()),
    ("v5_m5_end", 5, {5: (0, -2000, 24, 42)}, {"V5.M5.EN.1"}),
    ("v4_m4_end", 4, {4: (-2000, 0, 34, 24)}, {"V4.M4.EN.1"}),
    ("v4_m5_end", 4, {5: (0, -2000, 24, 34)}, {"V4.M5.EN.2"}),
    ("v3_m4_end", 3, {4: (-2000, -3, 28, 21)}, {"V3.M4.EN.2"}),
    ("v3_m3_4nm", 3, {3: (-4, -4, 22, 22)}, {"V3.M3.EN.1"}),
    ("v2_m2_5nm", 2, {2: (-5, -5, 23, 23)}, set()),
    ("v2_m3_5_0", 2, {3: (0, -5, 18, 18)}, set()),
    ("v2_m3_4_0", 2, {3: (0, -4, 18, 18)}, {"V2.M3.EN.2"}),
    # 5 & 2: 5 nm past one side and 2 nm past the opposite one
    ("v1_m1_5_2", 1, {1: (0, -5, 18, 20)}, set()),
    ("v1_m1_5_1", 1, {1: (0, -5, 18, 19)}, {"V1.M1.EN.1"}),
    ("v1_m2_5_0", 1, {2: (-5, 0, 18, 18)}, set()),
    ("v1_outside_m1", 1, {1: (2, -100, 20, 100)}, {"V1.M1.EN.1", "V1.AUX.1 (M1)"}),
]


def build(path):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("via_cases")
    scale = int(round(0.001 / layout.dbu))
    places = {}
    for index, (name, n, metal, _) in enumerate(CASES):
        ox, oy = (index % 6) * 10000, (index // 6) * 10000
        places[name] = (ox, oy)
        w, h = CUT_SIZE[n]
        top.shapes(layout.layer(CUT[n], 0)).insert(kdb.Box(ox * scale, oy * scale, (ox + w) * scale, (oy + h) * scale))
        for m in (n, n + 1):
            x1, y1, x2, y2 = metal.get(m, (-2000, -2000, 2000, 2000))
            top.shapes(layout.layer(METAL[m], 0)).insert(
                kdb.Box((ox + x1) * scale, (oy + y1) * scale, (ox + x2) * scale, (oy + y2) * scale))
    layout.write(str(path))
    return places


def markers(report):
    db = krdb.ReportDatabase("")
    db.load(str(report))
    found = []
    for category in db.each_category():
        for item in db.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                box = value.box() if value.is_box() else value.polygon().bbox()
                found.append((category.name(), box.center().x * 1000, box.center().y * 1000))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=str(Path(__file__).resolve().parents[2] / "signoff/via_enclosure.drc"))
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds, report = out / "via_cases.gds", out / "via_cases.lyrdb"
    report.unlink(missing_ok=True)
    places = build(gds)
    run = subprocess.run(["klayout", "-b", "-r", str(Path(args.deck).resolve()), "-rd", f"input={gds}",
                          "-rd", "top_cell=via_cases", "-rd", f"report={report}", "-rd", "threads=1"],
                         capture_output=True, text=True)
    (out / "klayout.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not report.exists():
        print(f"FAIL the deck did not run (exit {run.returncode}); see {out / 'klayout.log'}")
        return 1
    got = {name: set() for name in places}
    stray = []
    for rule, x, y in markers(report):
        owner = [name for name, (ox, oy) in places.items() if abs(x - ox) < 3000 and abs(y - oy) < 3000]
        if len(owner) != 1:
            stray.append(f"{rule} at ({x:.0f}, {y:.0f}) nm")
            continue
        got[owner[0]].add(rule)
    failed = 0
    for name, _, _, expected in CASES:
        if got[name] == expected:
            print(f"pass {name}: {', '.join(sorted(expected)) or 'no marker'}")
        else:
            failed += 1
            print(f"FAIL {name}: expected {sorted(expected) or 'no marker'}, got {sorted(got[name]) or 'no marker'}")
    for text in stray:
        failed += 1
        print(f"FAIL marker outside every case: {text}")
    print(f"via enclosure deck: {len(CASES) - failed if failed <= len(CASES) else 0} of {len(CASES)} cases as expected"
          + ("" if failed == 0 else f", {failed} differ"))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
