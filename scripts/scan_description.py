#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
             "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef"]
SCAN_FLOP = re.compile(r"SDFH")

# Cells that may stand between two flops of a chain: buffers and delay cells pass the bit, inverters
# invert it.
PASSING = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTING = re.compile(r"(CK)?INV\w*_ASAP7")


class Failure(Exception):
    pass


def plain(name):
    """A name without Verilog's or DEF's escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def read_pins(platform):
    """{master: {pin: (direction, use)}} from the kit's cell LEFs."""
    pins = defaultdict(dict)
    for relative in CELL_LEFS:
        master, pin, direction, use = None, None, None, None
        for line in (Path(platform) / relative).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pins[master][pin] = (direction, use)
                pin = None
    return pins


class Design:
    """Instances, their masters and pin nets, and the nets of the ports."""

    def __init__(self, source):
        self.source = source
        self.master = {}
        self.net_of = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.port_of_net = defaultdict(list)

    def connect(self, inst, pin, net):
        self.net_of[(inst, pin)] = net
        self.loads[net].append((inst, pin))

    def port(self, name, net):
        self.ports[name] = net
        self.port_of_net[net].append(name)


def read_def(path):
    text = Path(path).read_text()
    design = Design(f"DEF {path}")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M):
        design.master[plain(name)] = master
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no NETS section")
    for statement in re.split(r";\s*$", section[1], flags=re.M):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|$)", statement, re.S)
        if not head:
            continue
        net = plain(head[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2]):
            if inst == "PIN":
                design.port(plain(pin), net)
            else:
                design.connect(plain(inst), pin, net)
    return design


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().,;{}=:\[\]]|\d+")


def verilog_net(token):
    return plain(re.sub(r"\s+", "", token) if not token.startswith("\\") else token)


def read_verilog(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path} has no module {top}")
    design = Design(f"netlist {path}")
    aliases = {}
    for statement in match[1].split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = None
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                names = tokens[6:]
            else:
                names = tokens[1:]
            for name in [token for token in names if token != ","]:
                name = verilog_net(name)
                if width:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        design.port(f"{name}[{bit}]", f"{name}[{bit}]")
                else:
                    design.port(name, name)
        elif keyword == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise Failure(f"{path}: unread assignment '{statement.strip()[:80]}'")
            aliases[verilog_net(tokens[1])] = verilog_net(tokens[3])
        elif keyword in ("wire", "module", "supply0", "supply1") or tokens[0] == "(":
            continue
        else:
            if len(tokens) < 3 or tokens[2] != "(":
                raise Failure(f"{path}: unread statement '{statement.strip()[:80]}'")
            inst = verilog_net(tokens[1])
            design.master[inst] = keyword
            body = tokens[3:]
            index = 0
            while index < len(body):
                if body[index] == "." and index + 3 < len(body) and body[index + 2] == "(":
                    pin = plain(body[index + 1])
                    if body[index + 3] == ")":
                        index += 4
                        continue
                    if body[index + 3] == "{":
                        end = body.index("}", index + 4)
                        bits = [token for token in body[index + 4:end] if token != ","]
                        for bit, net in enumerate(reversed(bits)):
                            if not re.match(r"\d+'", net):
                                design.connect(inst, f"{pin}[{bit}]", verilog_net(net))
                        index = end + 2
                        continue
                    if body[index + 4] != ")":
                        raise Failure(f"{path}: {inst} pin {pin} is not connected to one net")
                    net = body[index + 3]
                    if not re.match(r"\d+'", net):
                        design.connect(inst, pin, verilog_net(net))
                    index += 5
                else:
                    index += 1

    # An assignment joins two nets, so every pin and port of one is moved onto the other.
    def root(net):
        while net in aliases:
            net = aliases[net]
        return net
    if aliases:
        joined = Design(design.source)
        joined.master = design.master
        for (inst, pin), net in design.net_of.items():
            joined.connect(inst, pin, root(net))
        for name, net in design.ports.items():
            joined.port(name, root(net))
        design = joined
    return design


def follow(design, pins, net):
    """Scan inputs and ports reached from a net through buffers and inverters, with the
    number of inverters passed on the way to each."""
    found, seen, queue = [], {net}, [(net, 0)]
    while queue:
        net, inversions = queue.pop(0)
        for port in design.port_of_net.get(net, []):
            found.append(("port", port, inversions))
        for inst, pin in design.loads.get(net, []):
            master = design.master.get(inst)
            if master is None:
                raise Failure(f"{design.source}: {inst} on net {net} has no master")
            direction = pins.get(master, {}).get(pin, (None,))[0]
            if direction != "INPUT":
                continue
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif PASSING.match(master) or INVERTING.match(master):
                outputs = [name for name, (kind, _) in pins[master].items() if kind == "OUTPUT"]
                if len(outputs) != 1:
                    raise Failure(f"{design.source}: {master} has no single output")
                after = design.net_of.get((inst, outputs[0]))
                if after and after not in seen:
                    seen.add(after)
                    queue.append((after, inversions + (1 if INVERTING.match(master) else 0)))
    return found


def driver(design, pins, net):
    for inst, pin in design.loads.get(net, []):
        if pins.get(design.master[inst], {}).get(pin, (None,))[0] == "OUTPUT":
            return inst
    return None


def source_port(design, pins, inst, pin, clock_path):
    """The port behind an input pin and the inverters on the way, back through buffers and
    inverters, and on a clock path also through the clock input of a clock gate."""
    net, inversions = design.net_of.get((inst, pin)), 0
    for _ in range(64):
        if net is None:
            return None, inversions
        ports = design.port_of_net.get(net, [])
        if ports:
            return ports[0], inversions
        cell = driver(design, pins, net)
        if cell is None:
            return None, inversions
        master = design.master[cell]
        inputs = [name for name, (kind, use) in pins[master].items() if kind == "INPUT"]
        if clock_path and len(inputs) > 1:
            inputs = [name for name in inputs if pins[master][name][1] == "CLOCK"]
        elif not (PASSING.match(master) or INVERTING.match(master)):
            return None, inversions
        if len(inputs) != 1:
            return None, inversions
        inversions += 1 if INVERTING.match(master) else 0
        net = design.net_of.get((cell, inputs[0]))
    return None, inversions


def trace_chains(design, pins, count):
    """{chain: entry} of the chains that trace from scan_in to scan_out, and the faults of the others."""
    chains, faults = {}, []
    for chain in range(count):
        try:
            chains[chain] = trace_chain(design, pins, chain)
        except Failure as failure:
            faults.append(str(failure))
    return chains, faults


def trace_chain(design, pins, chain):
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if port_in not in design.ports or port_out not in design.ports:
        raise Failure(f"{design.source}: no port {port_in} or {port_out}")
    flops, inversions = [], 0
    net, where = design.ports[port_in], port_in
    while True:
        found = follow(design, pins, net)
        nexts = [item for item in found if item[0] == "flop"]
        outs = [item for item in found if item[0] == "port" and item[1].startswith("scan_out")]
        if len(nexts) > 1:
            raise Failure(f"{design.source}: chain {chain} branches after {where} to " +
                          ", ".join(item[1] for item in nexts[:4]))
        if nexts and outs:
            raise Failure(f"{design.source}: chain {chain} reaches both {nexts[0][1]} and {outs[0][1]} after {where}")
        if nexts:
            _, flop, passed = nexts[0]
            if flop in {name for name, _ in flops}:
                raise Failure(f"{design.source}: chain {chain} loops back to {flop}")
            inversions += passed
            flops.append((flop, inversions % 2))
            inversions += 1
            net, where = design.net_of.get((flop, "QN")), flop
            if net is None:
                raise Failure(f"{design.source}: {flop} has no QN net")
            continue
        if len(outs) != 1 or outs[0][1] != port_out:
            reached = ", ".join(item[1] for item in outs) or "nothing"
            raise Failure(f"{design.source}: chain {chain} ends after {where} at {reached}, not at {port_out}")
        inversions += outs[0][2]
        break
    return {"in": port_in, "out": port_out, "flops": flops, "inverted": inversions % 2}


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "flops", "first", "last"]:
        raise Failure(f"{path}: header is not 'chain clock flops first last'")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Failure(f"{path}: unread line '{line}'")
        rows[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "first": plain(fields[3]), "last": plain(fields[4])}
    return rows


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            values[match[1]] = match[2]
    return values


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chains of the final layout and checks them against the netlist and the stitch table.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch")
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="fec_slice")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failed = []
    try:
        for path in (arguments.def_file, arguments.netlist, arguments.chains, arguments.config):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        config = read_config(arguments.config)
        dec_chains, cfg_chain = int(config["SCAN_CHAINS_DEC"]), int(config["SCAN_CHAIN_CFG"])
        count = max(dec_chains, cfg_chain + 1)
        expected_clock = {chain: "clk_dec" if chain < dec_chains else "clk_cfg" for chain in range(count)}
        pins = read_pins(arguments.platform)

        layout = read_def(arguments.def_file)
        netlist = read_verilog(arguments.netlist, arguments.top)
        chains, faults = trace_chains(layout, pins, count)
        traced, netlist_faults = trace_chains(netlist, pins, count)
        table = read_table(arguments.chains)
    except Failure as failure:
        print(f"FAIL inputs: {failure}")
        return 1
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("no description written: the DEF does not trace")
        return 1
    failed += netlist_faults

    # CLOCK AND SCAN ENABLE OF EVERY FLOP
    for chain, entry in chains.items():
        clocks = defaultdict(int)
        for flop, _ in entry["flops"]:
            clock, inversions = source_port(layout, pins, flop, "CLK", True)
            clocks[(clock, "fall" if inversions % 2 else "rise")] += 1
            enable, inversions = source_port(layout, pins, flop, "SE", False)
            if enable != "scan_en" or inversions % 2:
                failed.append(f"chain {chain}: {flop} takes SE from {enable or 'no port'}"
                              f"{' inverted' if inversions % 2 else ''}, not from scan_en")
        if list(clocks) != [(expected_clock[chain], "rise")]:
            failed.append(f"chain {chain}: flops on clock edges {dict(clocks)}, expected the rising edge of {expected_clock[chain]} only")
        entry["clock"], entry["edge"] = next(iter(clocks)) if len(clocks) == 1 else ("mixed", "mixed")

    # DEF AGAINST NETLIST
    for chain in sorted(traced):
        ours, theirs = chains[chain], traced[chain]
        if [flop for flop, _ in ours["flops"]] != [flop for flop, _ in theirs["flops"]] or ours["inverted"] != theirs["inverted"]:
            first = next((index for index, (a, b) in enumerate(zip(ours["flops"], theirs["flops"])) if a != b), min(len(ours["flops"]), len(theirs["flops"])))
            failed.append(f"chain {chain}: DEF and netlist differ at position {first + 1} "
                          f"({len(ours['flops'])} and {len(theirs['flops'])} flops)")

    # DEF AGAINST THE STITCH TABLE
    if sorted(table) != list(range(count)):
        failed.append(f"stitch table lists chains {sorted(table)}, expected 0 to {count - 1}")
    for chain in range(count):
        if chain not in table:
            continue
        row, flops = table[chain], chains[chain]["flops"]
        found = {"clock": chains[chain]["clock"], "length": len(flops),
                 "first": flops[0][0] if flops else "", "last": flops[-1][0] if flops else ""}
        for key in ("clock", "length", "first", "last"):
            if found[key] != row[key]:
                failed.append(f"chain {chain}: {key} {found[key]} traced, {row[key]} in the stitch table")

    # EVERY SCAN FLOP ON ONE CHAIN
    on_chains = [flop for entry in chains.values() for flop, _ in entry["flops"]]
    scan_flops = {inst for inst, master in layout.master.items() if SCAN_FLOP.match(master)}
    if len(on_chains) != len(set(on_chains)):
        failed.append("a flop is on more than one chain")
    missing = scan_flops - set(on_chains)
    if missing:
        failed.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    lines = [
        f"# Scan chains of {arguments.top}, written by scripts/scan_description.py from the final DEF",
        "# and checked against the netlist and the stitch table.",
        "# Shift: scan_en at 1, one bit per edge of the chain's clock as listed. Each flop takes SI and drives",
        "# QN, so every flop inverts. Instance names are the netlist's, without Verilog's escape.",
        "# inverting: scan_out gives the complement of the bit that entered at scan_in.",
        "",
        "chain\tscan_in\tscan_out\tclock\tedge\tlength\tinverting",
    ]
    for chain, entry in chains.items():
        lines.append(f"{chain}\t{entry['in']}\t{entry['out']}\t{entry['clock']}\t{entry['edge']}\t{len(entry['flops'])}\t"
                     f"{'yes' if entry['inverted'] else 'no'}")
    lines += [
        "",
        "# Flops in shift order, position 1 next to scan_in. from_scan_in: the flop holds the complement",
        "# of the bit shifted in at scan_in. to_scan_out: scan_out gives the complement of the flop's value.",
        "",
        "chain\tposition\tinstance\tcell\tfrom_scan_in\tto_scan_out",
    ]
    for chain, entry in chains.items():
        for position, (flop, inverted) in enumerate(entry["flops"], 1):
            lines.append(f"{chain}\t{position}\t{flop}\t{layout.master[flop]}\t{inverted}\t{inverted ^ entry['inverted']}")
    # A description that disagrees is not left behind for the next step to take.
    out = Path(arguments.out)
    if failed:
        out.unlink(missing_ok=True)
    else:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines) + "\n")

    for chain, entry in chains.items():
        print(f"chain {chain:2d} {entry['in']:12s} {entry['out']:13s} {entry['clock']} {len(entry['flops']):4d} flops, "
              f"{'inverting' if entry['inverted'] else 'not inverting'}")
    for failure in failed:
        print(f"FAIL {failure}")
    print(f"{len(on_chains)} flops on {count} chains, {len(failed)} disagreements" +
          (", no description written" if failed else f"; written to {arguments.out}"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
