#!/usr/bin/env python3
"""Deliberate test faults: damages a built file in place, in a copy of the project, so that one own check fails."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

BUILD = Path("build/flow")
FINAL = BUILD / "final"
RESULTS = BUILD / "results/asap7/fec_slice/base"
PLATFORM = "/opt/orfs/flow/platforms/asap7"
SPARES = Path("build/spares")
ECO2 = Path("build/eco2")
GRADE = Path("build/g1250_spares")
GRADE_SDC = Path("constraints/grade_1250")


def replace(path, text):
    """Writes over a built file; the copy under the sign-off run is the one damaged."""
    path.unlink()
    path.write_text(text)


# CELL CHECK
def cell_fault(kind):
    scratch = Path("build/fault_cells")
    if kind == "slvt":
        command = ["--def", str(FINAL / "fec_slice.def"), "--netlist", str(FINAL / "fec_slice.v"), "--share", "0.40"]
        files = [FINAL / "fec_slice.def", FINAL / "fec_slice.v"]
    else:
        command = ["--netlist", str(BUILD / "synth/fec_slice.v")]
        files = [BUILD / "synth/fec_slice.v"]
    subprocess.run([sys.executable, str(ROOT / "tests/cells/cell_faults.py"), kind, *command, "--out", str(scratch)],
                   check=True)
    for path in files:
        replace(path, (scratch / path.name).read_text())


# SCAN CHAIN
def scan_fault(chain):
    """The middle flop of a chain takes the previous flop's scan input, so the chain skips a flop."""
    import scan_shift

    models = scan_shift.read_models(sorted(Path(PLATFORM).glob(scan_shift.KIT_MODELS)))
    models.update(scan_shift.read_models([ROOT / "tb/models" / name for name in scan_shift.PROJECT_MODELS]))
    path = FINAL / "fec_slice.v"
    netlist = scan_shift.Netlist(str(path))
    outputs, _ = scan_shift.output_pins(netlist, models)
    tracer = scan_shift.Tracer(netlist, outputs)
    scratch = Path("build/fault_scan")
    broken, what = scan_shift.break_chain(netlist, tracer, chain, "skip", scratch)
    replace(path, Path(broken).read_text())
    print(f"scan fault: {what}")


# RESERVED M7 TRACK
def track_fault():
    """A signal net gets an M7 wire along one reserved track, 96.016 um from the die's left edge."""
    config = (ROOT / "flow/config.mk").read_text()
    offset = float(re.search(r"RESERVED_M7_OFFSET_UM\s*=\s*(\S+)", config)[1])
    pitch = float(re.search(r"RESERVED_M7_PITCH_UM\s*=\s*(\S+)", config)[1])
    path = FINAL / "fec_slice.def"
    text = path.read_text()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    x = round((offset + 500 * pitch) * dbu)
    nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    routed = re.compile(r"^\s*-\s+(\S+).*?\+\s+ROUTED.*?;", re.M | re.S).search(text, nets.end())
    end = routed.end() - 1
    wire = f"\n      NEW M7 ( {x} {20 * dbu} ) ( {x} {30 * dbu} )"
    replace(path, text[:end] + wire + text[end:])
    print(f"track fault: net {routed[1]} has an M7 wire at x {x / dbu:.3f} um")


# FLOORPLAN
def floorplan_fault():
    """line_in_valid moves from the west edge to the east edge of the placed design."""
    path = RESULTS / "3_place.def"
    text = path.read_text()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pin = re.compile(r"(^\s*-\s+line_in_valid\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M | re.S)
    match = pin.search(text)
    if not match:
        sys.exit("floorplan fault: no placed pin line_in_valid")
    east = int(die[3])
    replace(path, text[:match.start(2)] + str(east) + text[match.end(2):])
    print(f"floorplan fault: line_in_valid placed at x {east} on the east edge")


# ABSTRACT
def lef_fault():
    """line_out_data[5] moves from M4 to M5 in the abstract."""
    path = BUILD / "views/fec_slice.lef"
    text = path.read_text()
    pin = re.compile(r"(PIN line_out_data\[5\].*?LAYER )M4( ;.*?END line_out_data\[5\])", re.S)
    text, count = pin.subn(r"\1M5\2", text)
    if count != 1:
        sys.exit("lef fault: no M4 shape of line_out_data[5]")
    replace(path, text)
    print("lef fault: line_out_data[5] on M5")


# TIMING MODEL
def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("model fault: a group is not closed")


def model_fault():
    """The setup check of scan_in[15] in the shift model at SS moves 10 ps later: every value of
    its rise and fall constraint tables +10."""
    path = BUILD / "views/fec_slice_shift_ss.lib"
    text = path.read_text()
    pin = re.search(r'pin\("scan_in\[15\]"\)\s*\{', text)
    if not pin:
        sys.exit("model fault: no pin scan_in[15]")
    pin_end = group_end(text, pin.start())
    for timing in re.compile(r"timing\(\)\s*\{").finditer(text, pin.end(), pin_end):
        end = group_end(text, timing.start())
        if re.search(r"timing_type\s*:\s*setup_rising\s*;", text[timing.start():end]):
            break
    else:
        sys.exit("model fault: no setup arc at scan_in[15]")

    def moved(values):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) + 10:g}", values[0])

    arc, tables = re.subn(r"values\(.*?\);", moved, text[timing.start():end], flags=re.S)
    if tables != 2:
        sys.exit(f"model fault: {tables} tables in the setup arc of scan_in[15], two expected")
    replace(path, text[:timing.start()] + arc + text[end:])
    print("model fault: setup of scan_in[15] against clk_cfg 10 ps later in the shift model at SS")


# SPARE CELLS
def spare_fault():
    """Input A of the first nand2 of the spare list leaves its tie net in the final DEF and netlist.
    The routed wire stays in the DEF, since only the connection is judged."""
    listing = SPARES / "results/asap7/fec_slice/base/spares.txt"
    cells = [line.split() for line in listing.read_text().splitlines() if line.startswith("cell")]
    names = [fields[1] for fields in cells if len(fields) == 5 and fields[3] == "nand2"]
    if not names:
        sys.exit("spare fault: no nand2 in the spare list")
    plain = names[0].replace("\\", "")

    # The list may give the name with or without the DEF's escapes.
    path = SPARES / "final/fec_slice.def"
    text = path.read_text()
    nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    escaped = "".join("\\\\?" + re.escape(char) if char in "[]/" else re.escape(char) for char in plain)
    pins = list(re.compile(r"\(\s*" + escaped + r"\s+A\s*\)\s*").finditer(text, nets.end()))
    if len(pins) != 1:
        sys.exit(f"spare fault: {plain} A is on {len(pins)} nets of the DEF")
    replace(path, text[:pins[0].start()] + text[pins[0].end():])

    path = SPARES / "final/fec_slice.v"
    text = path.read_text()
    found = list(re.finditer(r"\s\\?" + re.escape(plain) + r"\s*\(", text))
    if len(found) != 1:
        sys.exit(f"spare fault: {len(found)} instances {plain} in the netlist")
    end = text.index(");", found[0].end())
    statement, count = re.subn(r"\.A\s*\(\s*(?:\\\S+\s|[^()\s]*)\s*\)", ".A()", text[found[0].end():end])
    if count != 1:
        sys.exit(f"spare fault: {count} connections of pin A at {plain} in the netlist")
    replace(path, text[:found[0].end()] + statement + text[end:])
    print(f"spare fault: input A of {plain} on no net")


# MASKS
def mask_fault():
    """A gate shape of 0.1 x 0.5 um lands in the top cell of the ECO's GDS, over the first spare that it took."""
    import klayout.db as kdb

    listing = ECO2 / "results/asap7/fec_slice/base/spares.txt"
    taken = [line.split()[1] for line in listing.read_text().splitlines() if line.startswith("cell") and line.split()[-1] == "eco2"]
    if not taken:
        sys.exit("mask fault: the ECO's spare list names no spare taken")
    text = (ECO2 / "final/fec_slice.def").read_text()
    place = re.search(r"^\s*-\s+" + re.escape(taken[0]) + r"\s+\S+.*?PLACED\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    if not place:
        sys.exit(f"mask fault: {taken[0]} not placed in the ECO's DEF")
    path = ECO2 / "final/fec_slice.gds"
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cells()[0]
    dbu_def = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    x, y = int(place[1]) / dbu_def, int(place[2]) / dbu_def
    top.shapes(layout.layer(7, 0)).insert(kdb.DBox(x + 0.2, y + 0.1, x + 0.3, y + 0.6))
    path.unlink()
    layout.write(str(path))
    print(f"mask fault: a gate shape at ({x + 0.2:.3f}, {y + 0.1:.3f}) um over {taken[0]}")



# 1.25 GHZ GRADE
def grade_sdc_fault():
    """One more exception in the grade's constraints, which the base part's lack."""
    path = GRADE_SDC / "func.sdc"
    text = path.read_text()
    replace(path, text + "\nset_false_path -from [get_ports line_in_valid]\n")


def hold_fault(limit=1000):
    """Buffers of the grade's final DEF take a delay cell's master of the same pins until the delay
    cells number ten more than the limit. The session counts a delay cell only where it delays a
    pin, so it may count a few fewer than this count of masters and names (three fewer on run
    G13's layout)."""
    path = GRADE / "final/fec_slice.def"
    text = path.read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    head, section, tail = text[:start], text[start:end], text[end:]
    components = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(\s)", re.M)
    # Counted as the hold-cell session counts them: a delay cell's master, or a hold repair's name.
    delay = sum(1 for match in components.finditer(section) if match[2].startswith("HB") or match[1].split()[-1].startswith("hold"))
    wanted = limit + 10 - delay
    changed = 0

    def swap(match):
        nonlocal changed
        if changed < wanted and re.fullmatch(r"BUFx2_ASAP7_75t_[RLS]+", match[2]) and "clk" not in match[1]:
            changed += 1
            return match[1] + "HB1xp67_ASAP7_75t_" + match[2].rsplit("_", 1)[1] + match[3]
        return match[0]

    section = components.sub(swap, section)
    if changed < wanted:
        raise SystemExit(f"hold fault: only {changed} of {wanted} buffers found")
    replace(path, head + section + tail)
    print(f"hold fault: {changed} buffers made delay cells, {delay + changed} delay cells in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["slvt", "gate", "scan", "track", "floorplan", "lef", "model", "spare", "mask", "grade_sdc", "hold"])
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()
    if arguments.fault in ("slvt", "gate"):
        cell_fault(arguments.fault)
    elif arguments.fault == "scan":
        scan_fault(arguments.chain)
    elif arguments.fault == "track":
        track_fault()
    elif arguments.fault == "lef":
        lef_fault()
    elif arguments.fault == "model":
        model_fault()
    elif arguments.fault == "spare":
        spare_fault()
    elif arguments.fault == "mask":
        mask_fault()
    elif arguments.fault == "grade_sdc":
        grade_sdc_fault()
    elif arguments.fault == "hold":
        hold_fault()
    else:
        floorplan_fault()
    return 0


if __name__ == "__main__":
    sys.exit(main())
