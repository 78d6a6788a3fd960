"""Writes the testbench cases, their expected output tiles and counter values.

Usage: python3 model/gen_cases.py [--out tests/cases] [--case NAME ...] [--seed N] [--blocks N]
"""

import argparse
import inspect
import random
import sys
import time
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fec_model as fm  # noqa: E402

GENERATOR_NAME = "model/gen_cases.py"


# BLOCKS
def random_codeword(rng):
    count = fm.INFO_BITS * fm.INFO_BITS
    raw = rng.getrandbits(count).to_bytes((count + 7) // 8, "little")
    bits = np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")[:count]
    return fm.encode_block(bits.reshape(fm.INFO_BITS, fm.INFO_BITS))


def add_errors(block, errors):
    received = block.copy()
    for r, c in errors:
        received[r, c] ^= 1
    return received


def random_errors(rng, count, rows=range(fm.SIZE), cols=range(fm.SIZE)):
    rows = list(rows)
    cols = list(cols)
    picks = rng.sample(range(len(rows) * len(cols)), count)
    return {(rows[p // len(cols)], cols[p % len(cols)]) for p in picks}


# STAGED PATTERNS
def _tile(supplier, receiver, supplier_is_row):
    row, column = (supplier, receiver) if supplier_is_row else (receiver, supplier)
    return row // 8, column // 8


def _link(rng, suppliers, receivers, low, high, supplier_is_row, separate):
    """Two errors of every supplier component, spread over the receivers in other tiles."""
    # odd counts where possible, so a receiver fails with certainty or nearly so
    cap = min(high, len(suppliers))
    counts = [low] * len(receivers)
    extra = 2 * len(suppliers) - low * len(receivers)
    assert extra >= 0, "too many receivers"
    for step in (2, 1):
        index = 0
        while extra >= step and any(count + step <= cap for count in counts):
            if counts[index % len(counts)] + step <= cap:
                counts[index % len(counts)] += step
                extra -= step
            index += 1
    assert extra == 0, "too few receivers"
    rng.shuffle(counts)

    stubs = [receiver for receiver, count in zip(receivers, counts) for _ in range(count)]
    rng.shuffle(stubs)

    # both errors of a supplier in different tiles, so it posts two entries; with separate,
    # no two suppliers share a tile either, so the sweep posts one entry a tile
    tiles = [_tile(suppliers[k // 2], stubs[k], supplier_is_row) for k in range(len(stubs))]
    users = Counter(tiles)

    def cost(slots):
        pairs = {k // 2 for k in slots}
        total = sum(tiles[2 * p] == tiles[2 * p + 1] for p in pairs)
        if separate:
            total += sum(max(0, users[t] - 1) for t in {tiles[k] for k in slots})
        return total

    def swap(first, second):
        for k in (first, second):
            users[tiles[k]] -= 1
        stubs[first], stubs[second] = stubs[second], stubs[first]
        for k in (first, second):
            tiles[k] = _tile(suppliers[k // 2], stubs[k], supplier_is_row)
            users[tiles[k]] += 1

    for _ in range(200):
        clash = [k for k in range(len(stubs))
                 if tiles[k] == tiles[k ^ 1] or (separate and users[tiles[k]] > 1)]
        if not clash:
            break
        for k in clash:
            other = rng.randrange(len(stubs))
            if other == k:
                continue
            before = cost([k, other])
            swap(k, other)
            if cost([k, other]) > before:
                swap(k, other)
    else:
        raise RuntimeError("no tile-disjoint assignment found")

    return [(supplier, stubs[2 * s + k]) for s, supplier in enumerate(suppliers) for k in (0, 1)]


def _staged_once(rng, rows, cols, row_groups, col_groups, absorb_rows, separate):
    rows = list(rows)
    cols = list(cols)
    rng.shuffle(rows)
    rng.shuffle(cols)
    row_sets = []
    for size in row_groups:
        row_sets.append(rows[:size])
        rows = rows[size:]
    absorb = rows[:absorb_rows]
    col_sets = []
    for size in col_groups:
        col_sets.append(cols[:size])
        cols = cols[size:]

    # first row group, two errors anywhere
    errors = set()
    used = set()
    all_cols = [c for group in col_sets for c in group]
    for r in row_sets[0]:
        while True:
            pair = rng.sample(all_cols, 2)
            tiles = [(r // 8, c // 8) for c in pair]
            if tiles[0] != tiles[1] and not (separate and used.intersection(tiles)):
                break
        used.update(tiles)
        errors.update((r, c) for c in pair)

    # column groups into the next row group
    for stage, columns in enumerate(col_sets):
        if stage + 1 < len(row_sets):
            pairs = _link(rng, columns, row_sets[stage + 1], 1, 5, False, separate)
        else:
            pairs = _link(rng, columns, absorb, 3, 7, False, separate)
        errors.update((r, c) for c, r in pairs)

    # row groups into the column group of the same stage
    for stage in range(1, len(row_sets)):
        errors.update(_link(rng, row_sets[stage], col_sets[stage], 1, 5, True, separate))
    return errors


def staged_errors(rng, row_groups, col_groups, absorb_rows, rows=range(fm.SIZE), cols=range(fm.SIZE),
                  separate=False):
    """Errors that row group a clears in sweep 2a and column group b in sweep 2b+1.

    Every clearing component holds its own two errors in two tiles plus errors, an odd count where
    possible, that the previous sweep of the other direction clears, so it fails until then. The absorbing
    rows hold only errors of the last column group. With separate, the entries of one sweep all
    fall in different tiles. The pattern is decoded to confirm the schedule.
    """
    expected = []
    for rows_in_group, cols_in_group in zip(row_groups, col_groups):
        expected += [2 * rows_in_group, 2 * cols_in_group]
    for _ in range(200):
        try:
            errors = _staged_once(rng, rows, cols, row_groups, col_groups, absorb_rows, separate)
        except RuntimeError:
            continue
        result = fm.decode_block(add_errors(np.zeros((fm.SIZE, fm.SIZE), np.uint8), errors),
                                 len(col_groups))
        achieved = [sweep.corrected_bits for sweep in result.sweeps]
        entries = [len(sweep.entries) for sweep in result.sweeps]
        if achieved == expected and entries == expected and not result.failed and not result.block.any():
            return errors
    raise RuntimeError("no staged pattern met its schedule")


def bank_class(t):
    """Rows and columns whose tiles all sit in bank 0, for tile rows i with i mod 8 = t."""
    rows = [8 * i + e for i in range(t, 32, 8) for e in range(8)]
    cols = [8 * j + e for j in range((-t) % 8, 32, 8) for e in range(8)]
    return rows, cols


def grid(rng, size, rows=range(fm.SIZE), cols=range(fm.SIZE)):
    chosen_rows = rng.sample(list(rows), size)
    chosen_cols = rng.sample(list(cols), size)
    return {(r, c) for r in chosen_rows for c in chosen_cols}


def bank_layers():
    """Three layers of errors, each cleared by one sweep and written back in one bank alone.

    The tiles of bank b in tile row i sit in tile columns (b - i) mod 8 + 8k, k = 0 to 3, and u = i // 8
    tells apart the four tile rows that share a tile column. Layer 0 puts two errors into each of rows
    8i + 6 and 8i + 7, in the four bank-0 tiles of the band, and row sweep 0 clears them. Layer 1 puts one
    error into each of rows 8i to 8i + 5, at tile bits 4 to 7 of bank-1 tiles, so that every column it
    uses holds two of them. Layer 2 puts three errors into every bank-2 tile, at tile bits 0 to 3 other
    than u, so that each of its rows holds two and each of its columns three. Rows 8i to 8i + 5 then fail
    in sweep 0 and the layer-2 columns in sweep 1, so sweeps 0, 1 and 2 each correct 128 tiles of bank 0,
    1 and 2 in turn.
    """
    errors = set()
    for i in range(32):
        u = i // 8
        tile_columns = [[(bank - i) % 8 + 8 * k for k in range(4)] for bank in range(3)]

        # layer 0, cleared by row sweep 0
        for k in range(4):
            errors.add((8 * i + 6 + k // 2, 8 * tile_columns[0][k] + k))

        # layer 1, cleared by column sweep 1
        for r in range(6):
            k = r % 4
            if k >= 2:
                bit = 4 + u % 2
            elif r < 4:
                bit = 4 + u
            else:
                bit = 4 + (u + 2) % 4
            errors.add((8 * i + r, 8 * tile_columns[1][k] + bit))

        # layer 2, cleared by row sweep 2
        for k in range(4):
            rows = range(3 * (k % 2), 3 * (k % 2) + 3)
            bits = [bit for bit in range(4) if bit != u]
            errors |= {(8 * i + r, 8 * tile_columns[2][k] + bit) for r, bit in zip(rows, bits)}

    result = fm.decode_block(add_errors(np.zeros((fm.SIZE, fm.SIZE), np.uint8), errors))
    tiles = [sweep.tiles_per_bank() for sweep in result.sweeps]
    if (result.failed or result.block.any()
            or any(tiles[sweep][sweep] != 128 or tiles[sweep].sum() != 128 for sweep in range(3))
            or any(counts.any() for counts in tiles[3:])):
        raise RuntimeError("bank layers do not clear one bank per sweep")
    return errors


# POSTING PATTERNS
def _tile_bit_pairs():
    """The 28 pairs of bit positions in a tile row, in seven sets of four disjoint pairs."""
    rounds = []
    for m in range(7):
        pairs = [(m, 7)] + [((m + k) % 7, (m - k) % 7) for k in range(1, 4)]
        rounds.append([tuple(sorted(pair)) for pair in pairs])
    return rounds


def tile_pair_frame(rng, by_columns):
    """Two errors in one tile for every engine and every pair of bits, held in place by a frame.

    Row 8i + e holds the pair a < b at columns 8j + a and 8j + b, which its engine e must accept in
    the first row sweep. Three frame rows cross every column of the seven tile columns j, so these
    columns keep three errors and fail in every sweep: a pair that its row does not clear stays in
    the output. The frame fails too, so the block fails. With by_columns the pattern is transposed,
    and column engines clear the pairs in the first column sweep, after the rows failed.
    """
    rounds = _tile_bit_pairs()
    for _ in range(200):
        # tile column 31 holds parity bit 255, which no pair may use
        tile_columns = rng.sample(range(31), 7)
        frame_columns = {8 * j + x for j in tile_columns for x in range(8)}
        frame_columns.add(rng.choice([c for c in range(255) if c not in frame_columns]))
        frame_rows = rng.sample(range(fm.SIZE), 3)
        frame = {(r, c) for r in frame_rows for c in frame_columns}
        errors = set(frame)
        for e in range(8):
            bands = [i for i in range(32) if 8 * i + e not in frame_rows]
            rng.shuffle(bands)
            for m, pairs in enumerate(rounds):
                for a, b in pairs:
                    row = 8 * bands.pop() + e
                    errors |= {(row, 8 * tile_columns[m] + a), (row, 8 * tile_columns[m] + b)}
        if by_columns:
            errors = {(c, r) for r, c in errors}
            frame = {(c, r) for r, c in frame}
        result = fm.decode_block(add_errors(np.zeros((fm.SIZE, fm.SIZE), np.uint8), errors))
        expected = [448, 0, 0, 0, 0, 0, 0, 0] if not by_columns else [0, 448, 0, 0, 0, 0, 0, 0]
        achieved = [sweep.corrected_bits for sweep in result.sweeps]
        pair_entries = [(ti, tj) for ti, tj, mask in result.sweeps[int(by_columns)].entries
                        if bin(mask).count("1") == 2]
        remaining = {(int(r), int(c)) for r, c in zip(*np.nonzero(result.block))}
        if achieved == expected and len(pair_entries) == 224 and result.failed and remaining == frame:
            return errors
    raise RuntimeError("no frame pattern met its schedule")


def bank_segments(rng, classes):
    """Row errors of one bank and one tile bit per group of bands, so that the buffer fills.

    For each (bank, u, v) the rows 8i + u of a group of row bands hold two errors at column class v,
    in two different tiles of that bank. Only that bank can write them back, so the entries pile up
    and every entry index carries a mask of that bank and tile bit 8u + v.
    """
    errors = set()
    per_group = 32 // len(classes)
    for group, (bank, u, v) in enumerate(classes):
        for i in range(group * per_group, (group + 1) * per_group):
            columns = [8 * j + v for j in range(32) if (i + j) % 8 == bank and 8 * j + v != 255]
            errors |= {(8 * i + u, c) for c in rng.sample(columns, 2)}
    return errors


def alternating_bands(rng, kinds):
    """Row bands that post in turn the entry counts of kinds, each post cycle into one tile.

    Kind (first, second) gives first engines one error in a common tile of the left half and
    second of them another error in a common tile of the right half. One write-back then frees
    all entries of a post cycle at once, and such bursts meet the posts of later bands.
    """
    errors = set()
    for i in range(32):
        first, second = kinds[i % len(kinds)]
        engines = rng.sample(range(8), first)
        doubles = set(rng.sample(engines, second))
        left = rng.randrange(15)
        right = rng.randrange(16, 31)
        for e in engines:
            errors.add((8 * i + e, 8 * left + rng.randrange(8)))
            if e in doubles:
                errors.add((8 * i + e, 8 * right + rng.randrange(8)))
    return errors


# CASES
def case_workload(rng, count=8):
    return [(random_errors(rng, 48), "48 random bit errors") for _ in range(count)]


def case_wbstress(rng, count=4):
    blocks = []
    for _ in range(count):
        errors = staged_errors(rng, [88, 96, 44, 22], [144, 64, 32, 16], 6, separate=True)
        blocks.append((errors, "staged pattern, rows 88/96/44/22 and columns 144/64/32/16 "
                               "clear in turn, 6 absorbing rows, one entry a tile in each sweep"))
    return blocks


def case_onebank(rng, count=4):
    blocks = []
    for _ in range(count):
        errors = set()
        for t in range(8):
            rows, cols = bank_class(t)
            errors |= staged_errors(rng, [10, 14, 6], [20, 8, 4], 2, rows, cols)
        blocks.append((errors, "staged pattern in bank-0 tiles only, per tile-row class "
                               "rows 10/14/6 and columns 20/8/4, 2 absorbing rows"))
    return blocks


def case_bankburst(rng, count=4):
    errors = bank_layers()
    return [(errors, "three layers of 128 tiles each, in banks 0, 1 and 2, cleared by sweeps 0, 1 "
                     "and 2 in turn") for _ in range(count)]


def case_parity(rng):
    return [
        ({(255, 255)}, "single error at (255, 255)"),
        ({(17, 255)}, "single error at (17, 255)"),
        ({(255, 200)}, "single error at (255, 200)"),
        ({(0, 0)}, "single error at (0, 0)"),
        ({(128, 255), (255, 128)}, "errors at (128, 255) and (255, 128)"),
        (set(), "no error"),
    ]


def case_fail(rng):
    grid3 = grid(rng, 3)
    grid5 = grid(rng, 5)
    used_rows = {r for r, _ in grid5}
    used_cols = {c for _, c in grid5}
    extra = random_errors(rng, 24, [r for r in range(fm.SIZE) if r not in used_rows],
                          [c for c in range(fm.SIZE) if c not in used_cols])
    staged = staged_errors(rng, [4, 4, 4, 4], [6, 4, 4, 6], 4)
    cross_row = rng.randrange(fm.SIZE)
    cross_col = rng.randrange(fm.SIZE)
    cross = {(cross_row, c) for c in rng.sample(range(fm.SIZE), 4) if c != cross_col}
    cross |= {(r, cross_col) for r in rng.sample(range(fm.SIZE), 4) if r != cross_row}
    cross.add((cross_row, cross_col))
    return [
        (grid3, "3x3 grid of errors"),
        (grid5 | extra, "5x5 grid of errors plus 24 random errors outside its rows and columns"),
        (staged, "staged pattern, rows 4/4/4/4 and columns 6/4/4/6 clear in turn, 4 absorbing rows"),
        (cross, f"cross of errors in row {cross_row} and column {cross_col}"),
    ]


def case_iters(rng):
    shapes = [
        ([2, 2, 4, 4], [3, 4, 4, 6], 4),
        ([8, 4, 6, 4], [6, 6, 6, 6], 4),
        ([20, 16, 8, 4], [24, 12, 6, 4], 2),
        ([40, 40, 20, 10], [60, 30, 14, 8], 4),
    ]
    blocks = []
    for row_groups, col_groups, absorb in shapes:
        errors = staged_errors(rng, row_groups, col_groups, absorb)
        text = "/".join(map(str, row_groups)), "/".join(map(str, col_groups))
        blocks.append((errors, f"staged pattern, rows {text[0]} and columns {text[1]} clear in turn, "
                               f"{absorb} absorbing rows"))
    return blocks


def case_stalls(rng, count=3):
    return [(random_errors(rng, 24), "24 random bit errors") for _ in range(count)]


def case_short(rng, count=2):
    return [(random_errors(rng, 8), "8 random bit errors") for _ in range(count)]


def column_sweep_pairs(rng):
    """Pairs in tile row 0 that engine 6 clears in the first column sweep, bands 0 to 7.

    Column 8j + 6 (j < 8) holds two errors in rows 0 to 7, every such row holds two of them and
    one more error in a column of its own, so the rows fail and the columns clear all errors in
    the first column sweep. On the all-zero codeword the syndromes of those columns are complete
    after their first chunk, for the whole time that the sweep reads bands 0 to 7.
    """
    for _ in range(200):
        order = rng.sample(range(8), 8)
        pairs = [tuple(sorted((order[k], order[(k + 1) % 8]))) for k in range(8)]
        rng.shuffle(pairs)
        errors = set()
        for j, (a, b) in enumerate(pairs):
            errors |= {(a, 8 * j + 6), (b, 8 * j + 6)}
        own = rng.sample([c for c in range(64, 255) if c % 8 != 6], 8)
        errors |= {(r, c) for r, c in zip(range(8), own)}
        result = fm.decode_block(add_errors(np.zeros((fm.SIZE, fm.SIZE), np.uint8), errors))
        achieved = [sweep.corrected_bits for sweep in result.sweeps]
        if achieved == [0, 24, 0, 0, 0, 0, 0, 0] and not result.failed:
            return errors
    raise RuntimeError("no column pair pattern met its schedule")


def case_posting(rng):
    blocks = [
        (tile_pair_frame(rng, False), "two errors in one tile for every row engine and bit pair, "
                                      "in a frame of three failing rows"),
        (tile_pair_frame(rng, True), "two errors in one tile for every column engine and bit pair, "
                                     "in a frame of three failing columns"),
        (bank_segments(rng, [(b, b, (b + 1) % 8) for b in range(4)]),
         "rows 8i+b of eight bands per bank b = 0 to 3, two errors at column class b+1 in bank b tiles"),
        (bank_segments(rng, [(b, b, (b + 1) % 8) for b in range(4, 8)]),
         "rows 8i+b of eight bands per bank b = 4 to 7, two errors at column class b+1 in bank b tiles"),
    ]
    for _ in range(2):
        blocks.append((alternating_bands(rng, [(0, 0), (6, 6), (8, 8), (8, 8)]),
                       "bands posting in turn 0, 6+6, 8+8 and 8+8 entries, each post cycle into one tile"))
    for _ in range(2):
        blocks.append((alternating_bands(rng, [(8, 7), (7, 0)]),
                       "bands posting in turn 8+7 and 7 entries, each post cycle into one tile"))
    blocks.append((column_sweep_pairs(rng), "all-zero codeword, pairs in tile row 0 of columns 8j+6 "
                                            "(j < 8) that the first column sweep clears", "zero"))
    return blocks


# The seed of posting was picked from 1009 on as one at which, in the RTL as built, the alternating
# bands free bursts of entries in the very cycles of later first posts. At ITERATIONS 1 its block 1
# ends with a column band 31 in which seven of the eight engines post.
CASES = {
    "workload": (1001, case_workload, [4]),
    "wbstress": (1002, case_wbstress, [4]),
    "onebank": (1003, case_onebank, [4]),
    "parity": (1004, case_parity, [4]),
    "fail": (1005, case_fail, [4, 1]),
    "iters": (1006, case_iters, [1, 2, 3, 4]),
    "stalls": (1007, case_stalls, [4]),
    "short": (1008, case_short, [4]),
    "posting": (1020, case_posting, [4, 1]),
    "bankburst": (1021, case_bankburst, [4]),
}


# OUTPUT
def _header(name, seed, text):
    return (f"// generated by {GENERATOR_NAME}, case {name}, seed {seed}, do not edit\n"
            f"// {text}\n")


def _tile_lines(block):
    return "".join(f"{int(tile):016x}\n" for tile in fm.block_to_tiles(block))


def write_case(out, name, seed, builder, iteration_list, count=None):
    rng = random.Random(seed)
    patterns = builder(rng) if count is None else builder(rng, count)
    inputs = []
    # a third field "zero" gives the block the all-zero codeword
    for errors, _text, *options in patterns:
        if "zero" in options:
            codeword = np.zeros((fm.SIZE, fm.SIZE), np.uint8)
        else:
            codeword = random_codeword(rng)
        inputs.append(add_errors(codeword, errors))
    count = len(inputs)
    written = []

    path = out / f"{name}_in.hex"
    path.write_text(_header(name, seed, f"{count} blocks of 1024 tiles in tile order")
                    + "".join(_tile_lines(block) for block in inputs))
    written.append(path)

    summary = [
        f"case {name}, seed {seed}, generated by {GENERATOR_NAME}",
        f"blocks: {count}",
        "sweep tiles: tiles with an entry, counted in each sweep and summed",
        "block tiles: tiles with an entry in any sweep",
        "",
        "error patterns:",
    ]
    for index, (errors, text, *_options) in enumerate(patterns):
        plural = "" if len(errors) == 1 else "s"
        summary.append(f"  block {index}: {text}, {len(errors)} bit{plural} in error")

    figures = {}
    for iterations in iteration_list:
        results = [fm.decode_block(block, iterations) for block in inputs]
        figures[iterations] = results

        path = out / f"{name}_out_it{iterations}.hex"
        path.write_text(_header(name, seed, f"{count} decoded blocks, ITERATIONS = {iterations}")
                        + "".join(_tile_lines(result.block) for result in results))
        written.append(path)

        path = out / f"{name}_cnt_it{iterations}.hex"
        lines = "".join(f"{result.corrected_bits:08x}\n{int(result.failed):08x}\n" for result in results)
        path.write_text(_header(name, seed, f"corrected bits and failed flag a block, "
                                            f"ITERATIONS = {iterations}") + lines)
        written.append(path)

        summary += ["", f"ITERATIONS = {iterations}",
                    "block  corrected  failed  entries  sweep tiles  block tiles  "
                    "entries per bank 0..7            largest"]
        for index, result in enumerate(results):
            banks = result.entries_per_bank()
            summary.append(f"{index:5d}  {result.corrected_bits:9d}  {int(result.failed):6d}  "
                           f"{result.entry_count():7d}  {result.sweep_tiles():11d}  "
                           f"{result.tiles_touched():11d}  "
                           f"{' '.join(f'{b:3d}' for b in banks)}  {banks.max():7d}")
        summary.append("entries per sweep:")
        for index, result in enumerate(results):
            per_sweep = " ".join(str(len(sweep.entries)) for sweep in result.sweeps)
            summary.append(f"  block {index}: {per_sweep}")

    path = out / f"{name}.txt"
    path.write_text("\n".join(summary) + "\n")
    written.append(path)
    return written, figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="only this case")
    parser.add_argument("--seed", type=int, help="seed of every case written, in place of its own")
    parser.add_argument("--blocks", type=int, help="number of blocks of every case written")
    args = parser.parse_args(argv)

    names = args.case or list(CASES)
    if args.blocks is not None:
        if args.blocks < 1:
            parser.error("--blocks must be at least 1")
        fixed = [name for name in names if "count" not in inspect.signature(CASES[name][1]).parameters]
        if fixed:
            parser.error(f"--blocks: case {', '.join(fixed)} has a fixed list of blocks")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    total = 0
    for name in names:
        seed, builder, iteration_list = CASES[name]
        if args.seed is not None:
            seed = args.seed
        written, figures = write_case(out, name, seed, builder, iteration_list, args.blocks)
        for iterations, results in figures.items():
            peaks = [int(result.entries_per_bank().max()) for result in results]
            print(f"{name} ITERATIONS={iterations}: "
                  f"corrected {[result.corrected_bits for result in results]}, "
                  f"failed {[int(result.failed) for result in results]}, "
                  f"entries {[result.entry_count() for result in results]}, "
                  f"largest bank {peaks}")
        for path in written:
            size = path.stat().st_size
            total += size
            print(f"  wrote {path} ({size} bytes)")
    print(f"total {total} bytes in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
