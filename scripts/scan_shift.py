#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

# DESIGN
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
RESETS = ["rst_dec_n", "rst_cfg_n"]
SHIFT_PERIOD_NS = {"clk_dec": 10.0, "clk_cfg": 12.0}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PROJECT_MODELS = ["fakeram_256x64.sv", "ICGx2_ASAP7_75t_L.sv"]
# The kit's models name the RVT cells only. The netlist's LVT and SLVT cells get modules of
# their own around them.
KIT_MODELS = "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
KIT_THRESHOLD = "R"

# STREAM
# Every chain first takes random bits, then the flush pattern 0011, each over its longest chain
# and a margin, and then as many more flush bits as the longest chain holds, which push the
# last checked bits out.
MARGIN = 64
FLUSH = "0011"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def blank_comments(text):
    """Comments replaced by spaces, so that every offset stays where it was."""
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match[0]), text, flags=re.S)


def cell_base(master):
    """A cell's name without its threshold suffix."""
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


# MODELS
def read_models(paths):
    """Port order and directions of every module in the given model files."""
    modules = {}
    for path in paths:
        text = blank_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            order = []
            directions = {}
            for part in header.split(","):
                words = re.findall(r"\[[^\]]*\]|\w+", part)
                if not words:
                    continue
                if words[0] in ("input", "output", "inout"):
                    directions[words[-1]] = words[0]
                order.append(words[-1])
            for declaration in re.finditer(r"(?m)^\s*(input|output|inout)\b([^;]*);", body):
                for port in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", declaration[2])):
                    if port not in ("wire", "logic", "reg"):
                        directions[port] = declaration[1]
            modules[name] = {"order": order, "directions": directions, "path": str(path)}
    return modules


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.module = None
        clean = blank_comments(self.text)
        statement = []
        start = 0
        for match in TOKEN.finditer(clean):
            if not statement:
                start = match.start()
            token = match[0]
            if token == ";":
                self.statement(statement, start, match.end())
                statement = []
            else:
                statement.append(token)
        if statement and statement != ["endmodule"]:
            raise ValueError(f"{path}: text after the last statement")

    def statement(self, tokens, start, end):
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            return
        keyword = tokens[0]
        if keyword == "module":
            if self.module is not None:
                raise ValueError(f"{self.path}: more than one module, a flat netlist is expected")
            self.module = tokens[1].lstrip("\\")
        elif keyword in ("input", "output", "inout"):
            self.declare(tokens)
        elif keyword in ("wire", "supply0", "supply1"):
            pass
        elif keyword == "assign":
            split = tokens.index("=")
            self.aliases["".join(tokens[1:split])] = "".join(tokens[split + 1:])
        else:
            self.instance(tokens, start, end)

    def declare(self, tokens):
        direction = tokens[0]
        rest = tokens[1:]
        bits = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            rest = rest[close + 1:]
        for name in [token for token in rest if token != ","]:
            self.ports[name] = {"direction": direction, "bits": bits}

    def instance(self, tokens, start, end):
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        if tokens[2] != "(":
            raise ValueError(f"{self.path}: instance {name} of {master} is not written as .pin(net)")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            net = []
            index += 2
            while True:
                token = tokens[index]
                if token == "(":
                    depth += 1
                    if depth > 1:
                        net.append(token)
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    net.append(token)
                else:
                    net.append(token)
                index += 1
            pins[pin] = "".join(net) if net else None
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
        self.instances[name] = {"master": master, "pins": pins, "span": (start, end)}

    def port_bits(self, direction):
        bits = set()
        for name, port in self.ports.items():
            if port["direction"] != direction:
                continue
            if port["bits"] is None:
                bits.add(name)
            else:
                bits.update(f"{name}[{bit}]" for bit in port["bits"])
        return bits


def output_pins(netlist, models):
    """The output pins of every master of the netlist."""
    outputs = {}
    missing = set()
    for instance in netlist.instances.values():
        master = instance["master"]
        if master in outputs:
            continue
        model = models.get(master) or models.get(f"{cell_base(master)}_ASAP7_75t_{KIT_THRESHOLD}")
        if model is None:
            missing.add(master)
            continue
        outputs[master] = {pin for pin, direction in model["directions"].items() if direction == "output"}
    return outputs, missing


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.inputs = netlist.port_bits("input")
        self.drivers = {}
        self.conflicts = set()
        for name, instance in netlist.instances.items():
            for pin, net in instance["pins"].items():
                if net is not None and pin in outputs.get(instance["master"], ()):
                    if net in self.drivers:
                        self.conflicts.add(net)
                    self.drivers[net] = (name, pin)
        self.clocks = {}
        self.enables = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.drivers and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        """The driving instance and pin of a net, or the input port it is, or the reason for neither."""
        net = self.resolve(net)
        if net in self.inputs:
            return "port", net
        if net in self.conflicts:
            return "fault", f"net {net} has more than one driver"
        if net not in self.drivers:
            return "fault", f"net {net} has no driver"
        return "cell", self.drivers[net]

    def source(self, net, through, cache):
        """The input port behind a net through the given kinds of cells, with the inversions on the way."""
        path = []
        result = None
        for _ in range(256):
            if net in cache:
                result = cache[net]
                break
            kind, found = self.driver(net)
            if kind == "port":
                result = (found, 0)
                break
            if kind == "fault":
                result = (None, found)
                break
            name, pin = found
            master = self.netlist.instances[name]["master"]
            base = cell_base(master)
            pins = self.netlist.instances[name]["pins"]
            path.append(net)
            if BUFFER.match(base) or INVERTER.match(base):
                net = pins.get("A")
            elif CLOCK_GATE.match(base) and "clock" in through:
                net = pins.get("CLK")
            else:
                result = (None, f"{name} ({master})")
                break
            if net is None:
                result = (None, f"{name} ({master}) has an open input")
                break
        if result is None:
            result = (None, "a path of 256 cells")
        port, inversions = result
        for step in reversed(path):
            name = self.drivers[self.resolve(step)][0]
            if port is not None and INVERTER.match(cell_base(self.netlist.instances[name]["master"])):
                inversions += 1
            cache[step] = (port, inversions)
        return port, inversions

    def clock_of(self, flop):
        return self.source(self.netlist.instances[flop]["pins"].get("CLK"), "clock", self.clocks)

    def enable_of(self, flop):
        return self.source(self.netlist.instances[flop]["pins"].get("SE"), "data", self.enables)

    def chain(self, index):
        """Walk from a scan output back to a scan input: the flops in shift order, the inversions and faults."""
        flops = []
        faults = []
        inversions = 0
        net = f"{SCAN_OUT}[{index}]"
        seen = set()
        while True:
            kind, found = self.driver(net)
            if kind == "port":
                if found != f"{SCAN_IN}[{index}]":
                    faults.append(f"the chain starts at port {found}")
                break
            if kind == "fault":
                faults.append(found)
                break
            name, pin = found
            if name in seen:
                faults.append(f"the chain loops at {name}")
                break
            seen.add(name)
            instance = self.netlist.instances[name]
            base = cell_base(instance["master"])
            if SCAN_FLOP.match(base) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = instance["pins"].get("SI")
            elif BUFFER.match(base):
                net = instance["pins"].get("A")
            elif INVERTER.match(base):
                inversions += 1
                net = instance["pins"].get("A")
            else:
                faults.append(f"net {net} is driven by {name} ({instance['master']}), not by a buffer or scan flop")
                break
            if net is None:
                faults.append(f"{name} has an open input")
                break
        flops.reverse()
        return flops, inversions, faults


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise ValueError(f"{path}: the header is not 'chain clock flops first last'")
    for line in lines[1:]:
        if not line.strip():
            continue
        chain, clock, flops, first, last = line.split("\t")
        rows[int(chain)] = {
            "clock": clock,
            "flops": int(flops),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    return rows


# BROKEN COPY
def break_chain(netlist, tracer, index, kind, out):
    """A copy of the netlist in which one scan input of the given chain takes a wrong net."""
    flops, _, faults = tracer.chain(index)
    if faults or len(flops) < 3:
        raise ValueError(f"chain {index} cannot be broken on purpose: {'; '.join(faults) or 'too short'}")
    position = len(flops) // 2
    victim = flops[position]
    instance = netlist.instances[victim]
    if kind == "skip":
        wrong = netlist.instances[flops[position - 1]]["pins"]["SI"]
        what = f"the scan input of {flops[position - 1]}, so the chain skips that flop"
    else:
        wrong = instance["pins"]["D"]
        what = "its own data input"
    start, end = instance["span"]
    text = netlist.text[start:end]
    pin = re.search(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text)
    # An escaped name ends at white space
    if wrong.startswith("\\"):
        wrong += " "
    edited = text[:pin.start()] + f".SI({wrong})" + text[pin.end():]
    out.mkdir(parents=True, exist_ok=True)
    path = out / netlist.path.name
    path.write_text(netlist.text[:start] + edited + netlist.text[end:])
    return path, f"chain {index}: the scan input of {victim} (flop {position + 1} of {len(flops)}) now takes {what}"


# CELL WRAPPERS
def write_cells(netlist, models, project, out):
    """Modules for the netlist's cells of other thresholds, each around the kit's cell of the kit's threshold.

    A flop's outputs change 1 ps after its clock edge. Without that, in a zero-delay run a flop
    whose clock passes more buffers than its scan input can take the new value of the previous flop.
    """
    lines = [
        "// Cell models for a zero-delay netlist run, generated by scripts/scan_shift.py; do not edit.",
        "`timescale 1ps/1ps",
        "",
    ]
    for master in sorted({instance["master"] for instance in netlist.instances.values()}):
        if master in project or master in models:
            continue
        kit = f"{cell_base(master)}_ASAP7_75t_{KIT_THRESHOLD}"
        model = models[kit]
        sequential = "SEQ" in Path(model["path"]).name and not CLOCK_GATE.match(master)
        lines.append(f"module {master} ({', '.join(model['order'])});")
        for port in model["order"]:
            lines.append(f"  {model['directions'][port]} {port};")
        connections = []
        for port in model["order"]:
            if sequential and model["directions"][port] == "output":
                lines.append(f"  wire {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {kit} kit_cell ({', '.join(connections)});")
        for port in model["order"]:
            if sequential and model["directions"][port] == "output":
                lines.append(f"  assign #1 {port} = {port}_cell;")
        lines.append("endmodule")
        lines.append("")
    path = out / "cells.v"
    path.write_text("\n".join(lines))
    return path


# TESTBENCH
def make_streams(chains, seed):
    generator = random.Random(seed)
    domains = {}
    for chain in chains.values():
        domains.setdefault(chain["clock"], []).append(chain["expected"])
    cycles = {}
    for clock, lengths in domains.items():
        longest = max(lengths)
        cycles[clock] = {"random": longest + MARGIN, "total": 3 * longest + 2 * MARGIN}
    for index in sorted(chains):
        chain = chains[index]
        count = cycles[chain["clock"]]
        bits = [generator.randint(0, 1) for _ in range(count["random"])]
        bits += [int(FLUSH[position % len(FLUSH)]) for position in range(count["total"] - count["random"])]
        chain["stream"] = bits
    return cycles


def vector(bits):
    """Bit i of the stream as bit i of a hexadecimal literal."""
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{len(bits)}'h{value:x}"


def write_testbench(netlist, chains, cycles, seed, out, resets_held=False):
    clocks = sorted(cycles)
    widest = max(count["total"] for count in cycles.values())
    longest_ns = max(count["total"] * SHIFT_PERIOD_NS[clock] for clock, count in cycles.items())
    reset_ns = 6 * max(SHIFT_PERIOD_NS.values())
    limit_ns = 2 * (longest_ns + 2 * reset_ns)
    lines = [
        f"// Scan shift test of {netlist.module}, generated by scripts/scan_shift.py with seed {seed}; do not edit.",
        "`timescale 1ns/1ps",
        "",
        "module tb;",
        "",
        f"  localparam int WIDEST = {widest};",
        "",
    ]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    for reset in RESETS:
        lines.append(f"  logic {reset} = 1'b0;")
    lines += [
        f"  logic {SCAN_ENABLE} = 1'b1;",
        f"  logic [{netlist.ports[SCAN_IN]['bits'][-1]}:0] {SCAN_IN} = '0;",
        f"  wire [{netlist.ports[SCAN_OUT]['bits'][-1]}:0] {SCAN_OUT};",
        "  logic shift_start = 1'b0;",
        "  int failures = 0;",
        "",
        "  // CLOCKS",
    ]
    for clock in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS[clock] / 2:g} {clock} = ~{clock};")
    lines += ["", "  // DESIGN", f"  {netlist.module} dut ("]
    connections = []
    driven = set(clocks) | set(RESETS) | {SCAN_ENABLE, SCAN_IN, SCAN_OUT}
    for name, port in netlist.ports.items():
        if name in driven:
            connections.append(f"    .{name}({name})")
        elif port["direction"] == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "  // STREAMS AND CAPTURES"]
    for index in sorted(chains):
        chain = chains[index]
        lines.append(f"  localparam logic [{len(chain['stream']) - 1}:0] STREAM_{index} = {vector(chain['stream'])};")
        lines.append(f"  logic [{len(chain['stream']) - 1}:0] captured_{index};")
    if resets_held:
        lines += [
            "",
            "  // RESET",
            "  // Both resets stay asserted throughout, with the scan enable high.",
            "  initial begin",
            f"    #{2 * reset_ns:g};",
        ]
    else:
        lines += [
            "",
            "  // RESET",
            "  // Both resets are released with the scan enable high throughout, and the shift starts",
            "  // once the reset synchronizers have let go.",
            "  initial begin",
            f"    #{reset_ns:g};",
        ]
        for reset in RESETS:
            lines.append(f"    {reset} = 1'b1;")
        lines.append(f"    #{reset_ns:g};")
    lines += ["    shift_start = 1'b1;", "  end", ""]
    for clock in clocks:
        members = [index for index in sorted(chains) if chains[index]["clock"] == clock]
        lines += [
            f"  // SHIFT ON {clock.upper()}",
            f"  // Sample {index_word(members)} after each rising edge, then drive the next bit.",
            f"  bit {clock}_done = 1'b0;",
            "",
            "  initial begin",
            "    wait (shift_start);",
            f"    for (int cycle = 0; cycle < {cycles[clock]['total']}; cycle++) begin",
            f"      @(negedge {clock});",
        ]
        for index in members:
            lines.append(f"      captured_{index}[cycle] = {SCAN_OUT}[{index}];")
        for index in members:
            lines.append(f"      {SCAN_IN}[{index}] = STREAM_{index}[cycle];")
        lines += ["    end", f"    {clock}_done = 1'b1;", "  end", ""]
    lines += [
        "  // CHECK",
        "  // The bit driven before edge k leaves the chain after edge k + length, inverted when the",
        "  // path inverts an odd number of times. Every sample from then on is checked, the flush included.",
        "  task automatic check(input int chain, input string clock, input int length, input bit invert,",
        "                       input int cycles, input logic [WIDEST-1:0] stream, input logic [WIDEST-1:0] captured);",
        "    int errors;",
        "    int unknown;",
        "    int first;",
        "    logic expected;",
        "    errors = 0;",
        "    unknown = 0;",
        "    first = -1;",
        "    for (int cycle = length; cycle < cycles; cycle++) begin",
        "      expected = stream[cycle - length] ^ invert;",
        "      if (captured[cycle] !== expected) begin",
        "        errors++;",
        "        if ($isunknown(captured[cycle])) begin",
        "          unknown++;",
        "        end",
        "        if (first < 0) begin",
        "          first = cycle;",
        "        end",
        "      end",
        "    end",
        "    if (errors > 0) begin",
        "      failures++;",
        "    end",
        '    $display("SCAN CHAIN %0d clock %s length %0d checked %0d errors %0d unknown %0d first_error %0d",',
        "             chain, clock, length, cycles - length, errors, unknown, first);",
        '    $write("SCAN STREAM %0d ", chain);',
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        '      $write("%b", captured[cycle]);',
        "    end",
        '    $write("\\n");',
        "  endtask",
        "",
        "  initial begin",
        f"    wait ({' && '.join(f'{clock}_done' for clock in clocks)});",
    ]
    for index in sorted(chains):
        chain = chains[index]
        lines.append(
            f"    check({index}, \"{chain['clock']}\", {chain['expected']}, 1'b{chain['inversions'] % 2}, "
            f"{len(chain['stream'])}, WIDEST'(STREAM_{index}), WIDEST'(captured_{index}));"
        )
    lines += [
        f'    $display("SCAN SHIFT DONE chains %0d failing %0d", {len(chains)}, failures);',
        "    if (failures > 0) begin",
        '      $error("scan shift: %0d chains failed", failures);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "  // TIME LIMIT",
        "  initial begin",
        f"    #{limit_ns:g};",
        '    $display("SCAN SHIFT TIME LIMIT");',
        '    $fatal(1, "scan shift: time limit reached");',
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = out / "tb.sv"
    path.write_text("\n".join(lines))
    return path


def index_word(members):
    return "chain " + str(members[0]) if len(members) == 1 else f"chains {members[0]} to {members[-1]}"


# SIMULATION
def simulate(simulator, sources, libraries, seed, threads, timeout, log_path):
    environment = dict(os.environ, SIM_THREADS=str(threads))
    with open(log_path, "w") as log:
        process = subprocess.Popen(
            ["bash", str(simulator), str(sources), str(libraries), "tb", str(seed)],
            stdout=log,
            stderr=subprocess.STDOUT,
            env=environment,
            start_new_session=True,
        )
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def read_log(path):
    results = {}
    streams = {}
    done = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(
            r"SCAN CHAIN (\d+) clock (\S+) length (\d+) checked (\d+) errors (\d+) unknown (\d+) first_error (-?\d+)$",
            line.strip(),
        )
        if match:
            chain = int(match[1])
            results[chain] = {
                "clock": match[2],
                "length": int(match[3]),
                "checked": int(match[4]),
                "errors": int(match[5]),
                "unknown": int(match[6]),
                "first": int(match[7]),
            }
            continue
        match = re.match(r"SCAN STREAM (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            streams[int(match[1])] = match[2].lower()
            continue
        match = re.match(r"SCAN SHIFT DONE chains (\d+) failing (\d+)$", line.strip())
        if match:
            done = (int(match[1]), int(match[2]))
    return results, streams, done


def observed_delay(stream, captured):
    """The delay and polarity under which the captured samples repeat the stream exactly, if any."""
    count = len(captured)
    value = 0
    known = 0
    for position, char in enumerate(captured):
        if char in "01":
            known |= 1 << position
            value |= int(char) << position
    driven = 0
    for position, bit in enumerate(stream[:count]):
        driven |= bit << position
    full = (1 << count) - 1
    for delay in range(count - MARGIN):
        window = full & ~((1 << delay) - 1)
        shifted = (driven << delay) & full
        if known & window != window:
            continue
        for invert in (0, 1):
            expected = shifted ^ (full if invert else 0)
            if (expected ^ value) & window == 0:
                return delay, invert
    return None


def bit_indexes(bits, port):
    return {int(bit[len(port) + 1:-1]) for bit in bits if bit.startswith(port + "[")}


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shift a stream through every scan chain of a netlist in simulation.")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--chains", required=True, help="the stitcher's chain table")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms/asap7"))
    parser.add_argument("--models", default=str(Path(__file__).resolve().parent.parent / "tb/models"))
    parser.add_argument("--simulator", default=str(Path(__file__).resolve().parent.parent / "tools/scan_sim.sh"))
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    parser.add_argument("--break-chain", type=int, help="run on a copy of the netlist with this chain broken")
    parser.add_argument("--break-kind", choices=["skip", "data"], default="skip",
                        help="skip: the scan input takes the previous one's net; data: it takes the flop's data input")
    parser.add_argument("--resets-held", action="store_true", help="shift with both resets asserted throughout")
    args = parser.parse_args()
    started = time.monotonic()
    out = Path(args.out)
    if args.break_chain is not None:
        out = out / f"broken_chain_{args.break_chain}_{args.break_kind}"
    if args.resets_held:
        out = out / "resets_held"
    out.mkdir(parents=True, exist_ok=True)

    # INPUTS
    kit = sorted(Path(args.platform).glob(KIT_MODELS))
    project = [Path(args.models) / name for name in PROJECT_MODELS]
    inputs = [Path(args.netlist), Path(args.chains), Path(args.simulator)] + project
    missing = [str(path) for path in inputs if not path.is_file()]
    if not kit:
        missing.append(f"{args.platform}/{KIT_MODELS}")
    if missing:
        print(f"scan shift: FAIL, missing input {', '.join(missing)}")
        return 1
    models = read_models(kit)
    project_models = read_models(project)
    models.update(project_models)
    table = read_table(args.chains)
    netlist = Netlist(args.netlist)
    outputs, unknown_cells = output_pins(netlist, models)
    if unknown_cells:
        print(f"scan shift: FAIL, no simulation model for {', '.join(sorted(unknown_cells))}")
        return 1
    tracer = Tracer(netlist, outputs)
    print(f"Netlist {args.netlist}, chain table {args.chains}")

    if args.break_chain is not None:
        if args.break_chain not in table:
            print(f"scan shift: FAIL, no chain {args.break_chain} to break")
            return 1
        broken, what = break_chain(netlist, tracer, args.break_chain, args.break_kind, out)
        print(f"Broken copy {broken}, {what}")
        netlist = Netlist(broken)
        outputs, _ = output_pins(netlist, models)
        tracer = Tracer(netlist, outputs)

    # TRACE
    scan_in_bits = bit_indexes(netlist.port_bits("input"), SCAN_IN)
    scan_out_bits = bit_indexes(netlist.port_bits("output"), SCAN_OUT)
    chains = {}
    problems = {}
    for index in sorted(set(scan_out_bits) | set(table)):
        flops, inversions, faults = tracer.chain(index)
        row = table.get(index)
        clocks = {tracer.clock_of(flop) for flop in flops}
        enables = {tracer.enable_of(flop) for flop in flops}
        if index not in scan_in_bits or index not in scan_out_bits:
            faults.append("no scan input or output port of this index")
        if row is None:
            faults.append("not in the chain table")
        else:
            if row["flops"] != len(flops):
                faults.append(f"{len(flops)} flops traced, {row['flops']} in the table")
            if flops and row["first"] != flops[0]:
                faults.append(f"first flop {flops[0]}, {row['first']} in the table")
            if flops and row["last"] != flops[-1]:
                faults.append(f"last flop {flops[-1]}, {row['last']} in the table")
        clock_ports = {port for port, _ in clocks}
        if len(clocks) != 1 or None in clock_ports:
            names = sorted(port or f"no clock port ({reason})" for port, reason in clocks)
            faults.append(f"flops on clocks {', '.join(names)}")
        elif list(clocks)[0][1] % 2:
            faults.append("the clock reaches the flops inverted")
        elif row is not None and row["clock"] not in clock_ports:
            faults.append(f"clock {list(clocks)[0][0]}, {row['clock']} in the table")
        wrong_enables = sorted(str(port) for port, inversions in enables if port != SCAN_ENABLE or inversions % 2)
        if wrong_enables:
            faults.append(f"scan enables from {', '.join(wrong_enables)}")
        clock = row["clock"] if row is not None else (list(clocks)[0][0] if len(clocks) == 1 else None)
        if clock not in SHIFT_PERIOD_NS:
            faults.append(f"no shift period for clock {clock}")
            clock = None
        expected = row["flops"] if row is not None else len(flops)
        polarity = inversions - len(flops) + expected
        chains[index] = {"clock": clock, "traced": len(flops), "table": row["flops"] if row else None,
                         "expected": expected, "inversions": polarity, "flops": flops}
        problems[index] = faults

    scan_flops = {name for name, cell in netlist.instances.items() if SCAN_FLOP.match(cell_base(cell["master"]))}
    chained = set()
    for chain in chains.values():
        chained.update(chain["flops"])
    loose = sorted(scan_flops - chained)
    print(f"Traced {len(chains)} chains with {len(chained)} of {len(scan_flops)} scan flops")
    if loose:
        print(f"Scan flops on no chain: {len(loose)}, such as {loose[0]}")

    runnable = {index: chain for index, chain in chains.items() if chain["clock"] is not None and chain["expected"] > 0}
    if not runnable:
        print("scan shift: FAIL, no chain to simulate")
        return 1

    # RUN
    cycles = make_streams(runnable, args.seed)
    cells = write_cells(netlist, models, project_models, out)
    testbench = write_testbench(netlist, runnable, cycles, args.seed, out, args.resets_held)
    sources = out / "sources.f"
    sources.write_text("\n".join(str(path.resolve()) for path in project + [cells, netlist.path, testbench]) + "\n")
    libraries = out / "libraries.f"
    libraries.write_text("\n".join(str(path.resolve()) for path in kit) + "\n")
    log = out / "sim.log"
    counts = ", ".join(f"{clock} {count['total']}" for clock, count in sorted(cycles.items()))
    print(f"Simulating the shift ({counts} cycles), log {log}")
    sim_start = time.monotonic()
    status = simulate(args.simulator, sources, libraries, args.seed, args.threads, args.timeout, log)
    sim_seconds = time.monotonic() - sim_start
    results, streams, done = read_log(log)

    # VERDICT
    print()
    print(f"{'chain':>5}  {'clock':8} {'traced':>6} {'table':>6} {'shifted':>7}  result")
    failed = []
    for index in sorted(chains):
        chain = chains[index]
        reasons = list(problems[index])
        result = results.get(index)
        shifted = "-"
        if index not in runnable:
            reasons.append("not simulated")
        elif result is None:
            reasons.append("no result in the simulation log")
        else:
            # The log's samples are judged here once more, and the delay that they do show is named.
            found = observed_delay(chain["stream"], streams.get(index, ""))
            if found is not None:
                shifted = str(found[0])
            if result["errors"] > 0:
                reasons.append(f"{result['errors']} of {result['checked']} samples wrong, {result['unknown']} unknown, "
                               f"first at cycle {result['first']}")
            if found is None:
                reasons.append("the output repeats the stream under no delay")
            elif found != (chain["expected"], chain["inversions"] % 2):
                reasons.append(f"the stream comes out after {found[0]} edges{', inverted' if found[1] else ''}")
            if result["length"] != chain["expected"]:
                reasons.append(f"checked for {result['length']} flops")
        verdict = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        if reasons:
            failed.append(index)
        table_length = chain["table"] if chain["table"] is not None else "-"
        print(f"{index:>5}  {str(chain['clock']):8} {chain['traced']:>6} {table_length:>6} {shifted:>7}  {verdict}")

    general = []
    if status is None:
        general.append(f"the simulation passed its time limit of {args.timeout} s")
    elif status != 0 and (done is None or done[1] == 0):
        general.append(f"the simulator ended with exit code {status}")
    if done is None:
        general.append("the simulation log has no closing line")
    elif done[0] != len(runnable):
        general.append(f"the simulation checked {done[0]} of {len(runnable)} chains")
    elif done[1] != sum(1 for result in results.values() if result["errors"] > 0):
        general.append(f"the simulation counts {done[1]} failing chains")
    if loose:
        general.append(f"{len(loose)} scan flops on no chain")
    elapsed = time.monotonic() - started
    print()
    print(f"Chains {len(chains)}, scan flops {len(chained)}, simulation {sim_seconds:.0f} s, total {elapsed:.0f} s")
    if failed or general:
        detail = []
        if failed:
            detail.append(f"chains {', '.join(str(index) for index in failed)} fail")
        detail += general
        print(f"scan shift: FAIL, {'; '.join(detail)}")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: FAIL, {error.__class__.__name__}: {error}")
        sys.exit(1)
