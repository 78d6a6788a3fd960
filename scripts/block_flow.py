#!/usr/bin/env python3
"""Derived one-bank rate at 24 entries: its figures, and the check of its premises on bench logs.

The fec_slice specification, section Bank budget, derives a bound on the one-bank rate at
FB_ENTRIES = 24 from the rules of the slice and from one measured figure, the longest decode of a
block of the pattern. This script holds the constants of that derivation, prints the bound for a
rate window of n blocks, and checks each log of a one-bank stream (lines FLOW of
tb/block_flow_monitor.sv) against every premise and every step of the derivation, so that a stream
that breaks one of them fails instead of passing on a bound that no longer holds.

  block_flow.py bound --entries 24 --window 12
  block_flow.py check --entries 24 --window 12 LOG...

The check exits 1 on a broken premise or step, a missing or unparsed FLOW line, a missing event or
a log without blocks.
"""
import argparse
import math
import re
import sys

# CONSTANTS
# Measured premise: the longest decode of a one-bank block at 24 entries, run B6 (512 streams of
# twelve blocks and the bench case, 8,713 decodes). A longer decode fails the check.
DECODE_MAX = {24: 2876}


def constants(entries):
    """Cycle figures of the derivation, fec_slice specification, section Bank budget."""
    if entries not in DECODE_MAX:
        raise SystemExit(f"no derived one-bank rate at FB_ENTRIES = {entries}")
    c = {}
    c["decode_max"] = DECODE_MAX[entries]
    # the decoder takes the next block one cycle after the later of its full slot and the end
    c["start_latency"] = 1
    # with no decode and no fill or drain, up to FB_ENTRIES write-backs of one bank, four cycles each
    c["tail"] = 4 * entries + 8
    # the same write-backs beside a fill and a drain, which may each hold a write-back read four cycles
    c["short_gap"] = 12 * entries + 8
    # a fill behind a drain with no decode: 9 cycles a group, 3 more for each write-back's reserved
    # write at the fill and 3 at the drain
    c["fill_idle"] = 128 * 9 + 8 + 6 * entries
    # a fill or a drain of 128 groups, each held up to 3 cycles by reserved writes beside a decode
    c["group_span_max"] = 128 * 12 + 8
    # drain start to the last tile taken, at a sink that takes every tile
    c["drain_last_min"] = 4 + 1024
    c["drain_last_max"] = c["group_span_max"]
    c["drain_slack"] = 0
    c["gap_max"] = c["tail"] + c["fill_idle"]
    # a block's decode must outlast a fill or a drain for the drain to keep up and the long gaps to
    # stay apart
    c["decode_min"] = c["group_span_max"] + max(0, c["group_span_max"] + c["drain_slack"] - (4 + 127 * 9)) - 1
    return c


def bounds(entries, window):
    c = constants(entries)
    per = c["decode_max"] + c["start_latency"]
    long_run = per + c["gap_max"] / 2
    span = ((window + 1) * per + math.ceil(window / 2) * c["gap_max"] + c["short_gap"] + c["tail"]
            + c["drain_last_max"] - c["drain_last_min"])
    return c, math.ceil(long_run), math.ceil(span / window)


# LOGS
EVENTS = ("fill_start", "full", "decode_start", "decode_end", "clear", "drain_start", "drain_end", "last_tile")


def read_log(path):
    events = {name: {} for name in EVENTS}
    problems = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        if not line.startswith("FLOW"):
            continue
        match = re.fullmatch(r"FLOW (\w+) (\d+) (\d+)", line.strip())
        if not match or match.group(1) not in events:
            problems.append(f"{path}:{number}: unparsed line {line.strip()!r}")
            continue
        name, block, cycle = match.group(1), int(match.group(2)), int(match.group(3))
        if block in events[name]:
            problems.append(f"{path}:{number}: {name} of block {block} twice")
        events[name][block] = cycle
    return events, problems


def check_log(path, c):
    events, problems = read_log(path)
    fs, full, start, end, clear, dstart, dend, last = (events[name] for name in EVENTS)
    blocks = len(last)
    if blocks == 0:
        return [f"{path}: no block left the slice"], {}
    for name in EVENTS:
        missing = [k for k in range(blocks) if k not in events[name]]
        if missing:
            problems.append(f"{path}: no {name} of block {missing[0]} ({len(missing)} missing)")
    if problems:
        return problems, {}

    figures = {"blocks": blocks, "decode_max": 0, "decode_min": None, "gap_max": 0, "tail_max": 0,
               "long_gaps": 0, "drain_last_min": None, "drain_last_max": 0, "group_span_max": 0}

    def bad(text):
        problems.append(f"{path}: {text}")

    gaps = {}
    for k in range(blocks):
        decode = end[k] - start[k]
        figures["decode_max"] = max(figures["decode_max"], decode)
        figures["decode_min"] = decode if figures["decode_min"] is None else min(figures["decode_min"], decode)
        if decode > c["decode_max"]:
            bad(f"block {k} decodes in {decode} cycles, over the {c['decode_max']} of the derivation")
        if decode < c["decode_min"]:
            bad(f"block {k} decodes in {decode} cycles, under the {c['decode_min']} that the derivation needs")
        if k >= 1:
            latency = start[k] - max(end[k - 1], full[k])
            if latency != c["start_latency"]:
                bad(f"block {k} starts {latency} cycles after its slot was full and block {k - 1} done, "
                    f"not {c['start_latency']}")
            gaps[k] = start[k] - end[k - 1] - c["start_latency"]
            figures["gap_max"] = max(figures["gap_max"], gaps[k])
            if gaps[k] > c["gap_max"]:
                bad(f"the decoder waits {gaps[k]} cycles for block {k}, over {c['gap_max']}")
        if k + 1 < blocks and clear[k] > end[k + 1]:
            tail = clear[k] - end[k + 1]
            figures["tail_max"] = max(figures["tail_max"], tail)
            if tail > c["tail"]:
                bad(f"block {k} keeps entries {tail} cycles after block {k + 1} is done, over {c['tail']}")
        ready = clear[k] if k == 0 else max(clear[k], dend[k - 1])
        if not 0 <= dstart[k] - ready <= c["drain_slack"]:
            bad(f"block {k} starts draining {dstart[k] - ready} cycles after its slot was clear and the drain "
                f"free, not 0 to {c['drain_slack']}")
        drain_last = last[k] - dstart[k]
        figures["drain_last_max"] = max(figures["drain_last_max"], drain_last)
        figures["drain_last_min"] = (drain_last if figures["drain_last_min"] is None
                                     else min(figures["drain_last_min"], drain_last))
        if not c["drain_last_min"] <= drain_last <= c["drain_last_max"]:
            bad(f"block {k} leaves {drain_last} cycles after its drain start, outside {c['drain_last_min']} to "
                f"{c['drain_last_max']}")
        spans = [dend[k] - dstart[k], full[k] - fs[k]]
        figures["group_span_max"] = max([figures["group_span_max"]] + spans)
        if max(spans) > c["group_span_max"]:
            bad(f"block {k} fills or drains in {max(spans)} cycles, over {c['group_span_max']}")
    for k, gap in gaps.items():
        if gap > c["short_gap"]:
            figures["long_gaps"] += 1
            if gaps.get(k + 1, 0) != 0:
                bad(f"the decoder waits {gap} cycles for block {k} and {gaps[k + 1]} for block {k + 1}; a wait over "
                    f"{c['short_gap']} is followed by none")
    return problems, figures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["bound", "check"])
    parser.add_argument("--entries", type=int, required=True)
    parser.add_argument("--window", type=int, required=True, help="blocks in the rate window")
    parser.add_argument("--decode-max", type=int, help="premise in place of the measured one, for a probe")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_intermixed_args(argv)
    if args.window < 1:
        parser.error("--window must be positive")
    if args.decode_max is not None:
        DECODE_MAX[args.entries] = args.decode_max
    c, long_run, window_bound = bounds(args.entries, args.window)
    if args.action == "bound":
        print(f"long_run {long_run}")
        print(f"window {args.window} {window_bound}")
        for key in sorted(c):
            print(f"constant {key} {c[key]}")
        return 0
    if not args.logs:
        parser.error("check needs at least one log")
    failed = False
    for path in args.logs:
        problems, figures = check_log(path, c)
        for problem in problems:
            print(f"FAIL {problem}")
        failed |= bool(problems)
        if figures:
            print(f"{path}: " + ", ".join(f"{key} {value}" for key, value in figures.items())
                  + f"; bound {window_bound} over {args.window} blocks" + (" FAIL" if problems else " PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
