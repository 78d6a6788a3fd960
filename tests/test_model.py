import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fec_model as fm  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


# HELPERS
def random_block(seed):
    rng = np.random.default_rng(seed)
    return fm.encode_block(rng.integers(0, 2, (fm.INFO_BITS, fm.INFO_BITS), dtype=np.uint8))


def random_word(seed):
    rng = np.random.default_rng(seed)
    return fm.encode_component(rng.integers(0, 2, fm.INFO_BITS, dtype=np.uint8))


def flipped(word, positions):
    word = word.copy()
    for p in positions:
        word[p] ^= 1
    return word


def decode_both(word):
    """Plain and vectorized decode of one component, which must agree."""
    accepted, flips = fm.decode_component(word)
    accepted_vector, flip_matrix = fm.decode_components(word[None, :])
    assert accepted == bool(accepted_vector[0])
    assert flips == list(np.nonzero(flip_matrix[0])[0])
    return accepted, flips


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


# ENCODER
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_codewords_have_zero_syndromes_and_even_parity(seed):
    block = random_block(seed)
    for words in (block, block.T):
        s1, s3, parity = fm.syndromes(words)
        assert not s1.any()
        assert not s3.any()
        assert not parity.any()


def test_encoder_is_systematic():
    rng = np.random.default_rng(7)
    info = rng.integers(0, 2, (fm.INFO_BITS, fm.INFO_BITS), dtype=np.uint8)
    block = fm.encode_block(info)
    assert np.array_equal(block[16:255, 16:255], info)
    word = fm.encode_component(info[0])
    assert np.array_equal(word[16:255], info[0])
    assert np.array_equal(word, block[16, :])


def test_generator_has_both_roots():
    for exponent in (1, 3):
        root = fm.gf_pow(2, exponent)
        value = 0
        for degree in range(fm.CHECK_BITS + 1):
            if (fm.GENERATOR >> degree) & 1:
                value ^= fm.gf_pow(root, degree)
        assert value == 0


# COMPONENT DECODER
def test_every_single_error_is_corrected():
    word = random_word(11)
    for p in range(fm.SIZE):
        accepted, flips = decode_both(flipped(word, [p]))
        assert accepted
        assert flips == [p]


def test_double_errors_are_corrected():
    word = random_word(12)
    rng = random.Random(12)
    for _ in range(600):
        pair = sorted(rng.sample(range(255), 2))
        accepted, flips = decode_both(flipped(word, pair))
        assert accepted
        assert flips == pair


def test_bit_255_rule():
    word = random_word(13)
    accepted, flips = decode_both(flipped(word, [255]))
    assert accepted
    assert flips == [255]


def test_double_error_with_bit_255_fails():
    # one root and even parity: the accept test rejects it, and only the other direction can help
    word = random_word(14)
    for p in (0, 100, 254):
        accepted, flips = decode_both(flipped(word, [p, 255]))
        assert not accepted
        assert flips == []


def test_three_errors_fail_and_change_nothing():
    word = random_word(15)
    rng = random.Random(15)
    for _ in range(300):
        accepted, flips = decode_both(flipped(word, rng.sample(range(fm.SIZE), 3)))
        assert not accepted
        assert flips == []


def test_vectorized_decoder_matches_plain_decoder():
    rng = random.Random(16)
    for seed in range(40):
        word = random_word(100 + seed)
        for weight in range(7):
            decode_both(flipped(word, rng.sample(range(fm.SIZE), weight)))


# BLOCK DECODER
def test_bit_255_errors_in_a_block():
    block = random_block(21)
    for errors in ([(255, 255)], [(17, 255)], [(255, 200)], [(128, 255), (255, 128)]):
        received = flipped_block(block, errors)
        result = fm.decode_block(received, 4)
        assert np.array_equal(result.block, block)
        assert result.corrected_bits == len(errors)
        assert not result.failed


def flipped_block(block, errors):
    received = block.copy()
    for r, c in errors:
        received[r, c] ^= 1
    return received


def test_failing_grid_is_left_unchanged():
    block = random_block(22)
    grid = [(r, c) for r in (3, 90, 200) for c in (5, 77, 250)]
    received = flipped_block(block, grid)
    for iterations in (1, 4):
        result = fm.decode_block(received, iterations)
        assert np.array_equal(result.block, received)
        assert result.corrected_bits == 0
        assert result.failed
        assert all(sweep.failed_components == 3 for sweep in result.sweeps)


@pytest.mark.parametrize("seed,count", [(31, 8), (32, 24), (33, 48), (34, 48)])
def test_round_trip_random_errors(seed, count):
    block = random_block(seed)
    rng = random.Random(seed)
    errors = [(p // 256, p % 256) for p in rng.sample(range(65536), count)]
    result = fm.decode_block(flipped_block(block, errors), 4)
    assert np.array_equal(result.block, block)
    assert result.corrected_bits == count
    assert not result.failed


def test_round_trip_two_errors_a_row():
    block = random_block(35)
    rng = random.Random(35)
    # bit 255 left out, since a row with errors at p and 255 fails by the accept test
    errors = [(r, c) for r in range(fm.SIZE) for c in rng.sample(range(255), 2)]
    result = fm.decode_block(flipped_block(block, errors), 1)
    assert np.array_equal(result.block, block)
    assert result.corrected_bits == 512
    assert [sweep.corrected_bits for sweep in result.sweeps] == [512, 0]


def test_staged_pattern_needs_every_iteration():
    rng = random.Random(36)
    errors = gen_cases.staged_errors(rng, [2, 2, 4, 4], [3, 4, 4, 6], 4)
    block = random_block(36)
    received = flipped_block(block, errors)
    outputs = [fm.decode_block(received, iterations) for iterations in (1, 2, 3, 4)]
    assert [result.failed for result in outputs] == [True, True, True, False]
    assert np.array_equal(outputs[3].block, block)
    for first in range(4):
        for second in range(first + 1, 4):
            assert not np.array_equal(outputs[first].block, outputs[second].block)


# LAYOUT
def test_row_and_column_positions():
    block = np.zeros((fm.SIZE, fm.SIZE), dtype=np.uint8)
    block[40, 100] = 1
    s1, s3, _ = fm.syndromes(block)
    assert s1[40] == fm.gf_pow(2, 100)
    assert s3[40] == fm.gf_pow(2, 300)
    s1, s3, _ = fm.syndromes(block.T)
    assert s1[100] == fm.gf_pow(2, 40)


@pytest.mark.parametrize("row,column", [(0, 0), (0, 1), (1, 0), (7, 7), (8, 0), (0, 8), (17, 255),
                                        (255, 200), (255, 255), (129, 66)])
def test_tile_index_and_bit(row, column):
    block = np.zeros((fm.SIZE, fm.SIZE), dtype=np.uint8)
    block[row, column] = 1
    tiles = fm.block_to_tiles(block)
    index = 32 * (row // 8) + column // 8
    assert int(tiles[index]) == 1 << (8 * (row % 8) + column % 8)
    assert np.count_nonzero(tiles) == 1
    assert np.array_equal(fm.tiles_to_block(tiles), block)


def test_tile_order_check_accepts_layout():
    block = random_block(41)
    assert fm.tile_order_matches(block, fm.block_to_tiles(block))


def test_tile_order_check_rejects_transposed_block():
    block = random_block(42)
    tiles = fm.block_to_tiles(block)
    assert not fm.tile_order_matches(block.T, tiles)
    assert not fm.tile_order_matches(block, fm.block_to_tiles(block.T))


def test_entries_follow_tile_layout():
    block = random_block(43)
    # row 20 fixes its own error; rows 30 and 31 hold three errors each and wait for the columns
    errors = [(20, 70), (30, 5), (30, 9), (30, 100), (31, 5), (31, 9), (31, 101)]
    result = fm.decode_block(flipped_block(block, errors), 1)
    assert np.array_equal(result.block, block)
    rows, columns = result.sweeps
    assert rows.entries == [(2, 8, 1 << 38)]
    assert columns.entries == [
        (3, 0, (1 << 53) | (1 << 61)),
        (3, 1, (1 << 49) | (1 << 57)),
        (3, 12, 1 << 52),
        (3, 12, 1 << 61),
    ]
    assert list(result.entries_per_bank()) == [0, 0, 1, 1, 1, 0, 0, 2]
    assert result.entry_count() == 5
    assert result.sweep_tiles() == 4


# GENERATOR
def test_generator_is_deterministic(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    gen_cases.main(["--out", str(first), "--case", "short", "--case", "parity"])
    gen_cases.main(["--out", str(second), "--case", "short", "--case", "parity"])
    names = sorted(path.name for path in first.iterdir())
    assert names == sorted(path.name for path in second.iterdir())
    for name in names:
        assert (first / name).read_bytes() == (second / name).read_bytes()


def test_committed_cases_match_generator(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.iterdir())
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_case_files_start_with_generator_line():
    for path in CASES.iterdir():
        first = path.read_text().splitlines()[0]
        if path.suffix == ".hex":
            assert first.startswith("// generated by model/gen_cases.py, case ")
            assert first.endswith(", do not edit")
        else:
            assert "generated by model/gen_cases.py" in first


def test_iters_outputs_differ_between_iteration_counts():
    outputs = [read_hex(CASES / f"iters_out_it{iterations}.hex") for iterations in (1, 2, 3, 4)]
    for block in range(len(outputs[0]) // fm.TILES):
        tiles = [tuple(out[block * fm.TILES:(block + 1) * fm.TILES]) for out in outputs]
        assert len(set(tiles)) == 4


def test_fail_case_has_failing_and_passing_blocks():
    for iterations in (1, 4):
        flags = read_hex(CASES / f"fail_cnt_it{iterations}.hex")[1::2]
        assert 0 in flags
        assert 1 in flags


def test_wbstress_spreads_entries_over_banks():
    rng = random.Random(gen_cases.CASES["wbstress"][0])
    for errors, _text in gen_cases.case_wbstress(rng)[:1]:
        result = fm.decode_block(flipped_block(np.zeros((fm.SIZE, fm.SIZE), np.uint8), errors), 4)
        assert result.entry_count() >= 1000
        assert result.entries_per_bank().max() <= 160
        assert result.sweep_tiles() == result.entry_count()


def test_bankburst_writes_back_one_bank_a_sweep():
    # a write-back serves one tile, so the tiles of a sweep stand for its write-backs
    rng = random.Random(gen_cases.CASES["bankburst"][0])
    errors, _text = gen_cases.case_bankburst(rng)[0]
    block = random_block(44)
    result = fm.decode_block(flipped_block(block, errors), 4)
    assert np.array_equal(result.block, block)
    assert result.corrected_bits == 704
    assert not result.failed
    for sweep in range(3):
        counts = result.sweeps[sweep].tiles_per_bank()
        assert counts[sweep] == 128
        assert counts.sum() == 128
    assert not any(sweep.entries for sweep in result.sweeps[3:])


def test_posting_frames_hold_every_engine_and_bit_pair():
    rng = random.Random(gen_cases.CASES["posting"][0])
    blocks = gen_cases.case_posting(rng)
    for index, sweep in ((0, 0), (1, 1)):
        result = fm.decode_block(flipped_block(np.zeros((fm.SIZE, fm.SIZE), np.uint8), blocks[index][0]), 4)
        seen = set()
        for _ti, _tj, mask in result.sweeps[sweep].entries:
            bits = [k for k in range(64) if (mask >> k) & 1]
            if len(bits) != 2:
                continue
            if sweep == 0:
                seen.add((bits[0] // 8, bits[0] % 8, bits[1] % 8))
            else:
                seen.add((bits[0] % 8, bits[0] // 8, bits[1] // 8))
        assert len(seen) == 8 * 28


def test_posting_column_frame_ends_with_posts_in_band_31():
    # run rst_dec resets the slice at rest after this block at ITERATIONS 1
    tiles = read_hex(CASES / "posting_in.hex")[fm.TILES:2 * fm.TILES]
    state = fm.tiles_to_block(np.array(tiles, dtype=np.uint64))
    _accepted, row_flips = fm.decode_components(state)
    accepted, flips = fm.decode_components((state ^ row_flips).T)
    engines = [e for e in range(8) if accepted[248 + e] and flips[248 + e].any()]
    assert len(engines) == 7
