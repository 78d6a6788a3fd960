#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_cells import clean
from check_floorplan import read_lef


# SLVT FAULT
def slvt_fault(arguments):
    """Swaps standard cells to their SLVT masters, in the DEF and the netlist alike, until the share is reached."""
    lef_dir = Path(arguments.platform) / "lef"
    lef = read_lef([lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")])
    lines = Path(arguments.def_file).read_text().splitlines(keepends=True)
    pattern = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(\s.*)$", re.S)

    inside, standard, slvt, candidates = False, 0, 0, []
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = pattern.match(line) if inside else None
        if not match or match[4] not in lef or not lef[match[4]]["class"].startswith("CORE") \
                or lef[match[4]]["class"].startswith(("CORE WELLTAP", "CORE SPACER")):
            continue
        standard += 1
        master = match[4]
        if master.endswith("_SL"):
            slvt += 1
        elif re.sub(r"_[LR]$", "_SL", master) in lef:
            candidates.append(index)

    wanted = int(arguments.share * standard) + 1 - slvt
    swapped = {}
    for index in candidates[:max(wanted, 0)]:
        match = pattern.match(lines[index])
        master = re.sub(r"_[LR]$", "_SL", match[4])
        lines[index] = match[1] + match[2] + match[3] + master + match[5]
        swapped[clean(match[2])] = master
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(arguments.def_file).name).write_text("".join(lines))

    statements = Path(arguments.netlist).read_text().split(";")
    for index, statement in enumerate(statements):
        match = re.match(r"(\s*)(\w+)(\s+)(\\\S+\s|\w+)(\s*\(.*)$", statement, re.S)
        if match and clean(match[4]) in swapped:
            statements[index] = match[1] + swapped[clean(match[4])] + match[3] + match[4] + match[5]
    (out / Path(arguments.netlist).name).write_text(";".join(statements))
    print(f"slvt fault: {len(swapped)} of {standard} standard cells swapped to SLVT, "
          f"{100 * (slvt + len(swapped)) / standard:.1f}% now, in {out}")


# CLOCK GATE FAULT
def connection(statement, pin):
    """The text that a pin of an instance statement connects to."""
    match = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, statement)
    return match[1] if match else None


def gate_fault(arguments):
    """Removes one clock gate: its registers take the free clock and hold through a multiplexer on its enable."""
    statements = Path(arguments.netlist).read_text().split(";")
    gate = None
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(ICG\w+)\s+(\\\S+\s|\w+)\s*\(", statement)
        if match and clean(match[2]) == arguments.gate:
            gate = index
            break
    if gate is None:
        print(f"gate fault: no clock gate {arguments.gate}")
        return 1
    clock = connection(statements[gate], "CLK")
    enable = connection(statements[gate], "ENA")
    gated = clean(connection(statements[gate], "GCLK"))
    statements[gate] = ""

    # Each register on the gated clock: free clock, data = enable ? data : state.
    added = [f"\n  wire fault_enable_n", f"\n  INVx1_ASAP7_75t_R fault_enable_invert (.A({enable}), .Y(fault_enable_n))"]
    count = 0
    for index, statement in enumerate(statements):
        match = re.match(r"\s*((?:DFF|SDF)\w+)\s+(\\\S+\s|\w+)\s*\(", statement)
        if not match or clean(connection(statement, "CLK") or "") != gated:
            continue
        data = connection(statement, "D")
        state = connection(statement, "QN")
        statement = re.sub(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".CLK({clock})", statement, count=1)
        statement = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".D(fault_data_{count})", statement, count=1)
        statements[index] = statement
        added += [f"\n  wire fault_state_{count}", f"\n  wire fault_data_{count}",
                  f"\n  INVx1_ASAP7_75t_R fault_state_invert_{count} (.A({state}), .Y(fault_state_{count}))",
                  f"\n  AO22x1_ASAP7_75t_R fault_hold_{count} (.A1({enable}), .A2({data}), .B1(fault_enable_n), "
                  f".B2(fault_state_{count}), .Y(fault_data_{count}))"]
        count += 1
    last = max(index for index, statement in enumerate(statements) if "endmodule" in statement)
    statements[last:last] = added
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(arguments.netlist).name).write_text(";".join(statement for statement in statements if statement != ""))
    print(f"gate fault: {arguments.gate} removed, {count} registers now hold through a multiplexer on {clean(enable)}, in {out}")
    return 0 if count else 1


def main():
    parser = argparse.ArgumentParser(description="Writes faulty copies of a layout or netlist for the cell check.")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    faults = parser.add_subparsers(dest="fault", required=True)
    slvt = faults.add_parser("slvt", help="swap cells to SLVT in copies of the final DEF and netlist")
    slvt.add_argument("--def", dest="def_file", required=True)
    slvt.add_argument("--netlist", required=True)
    slvt.add_argument("--share", type=float, default=0.40)
    slvt.add_argument("--out", required=True)
    gate = faults.add_parser("gate", help="remove one clock gate from a copy of a netlist")
    gate.add_argument("--netlist", required=True)
    gate.add_argument("--gate", default="u_reg_file.u_cg_answer.u_icg")
    gate.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.fault == "slvt":
        slvt_fault(arguments)
        return 0
    return gate_fault(arguments)


if __name__ == "__main__":
    sys.exit(main())
