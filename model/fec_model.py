"""Reference model of the product-code decoder.

A component is an extended BCH(256,239) word: check bits at positions 0..15, information at
16..254 and the overall parity at 255. Information bit (a, b) of a block sits at (16 + a, 16 + b).
"""

from dataclasses import dataclass, field

import numpy as np

SIZE = 256
CHECK_BITS = 16
INFO_BITS = 239
TILES = 1024
BANKS = 8

# GF(2^8) TABLES
PRIMITIVE_POLY = 0x11D

EXP = np.zeros(512, dtype=np.int64)
LOG = np.zeros(256, dtype=np.int64)
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE_POLY
EXP[255:510] = EXP[0:255]

POSITIONS = np.arange(255)
ALPHA_POW1 = EXP[POSITIONS % 255].astype(np.uint8)
ALPHA_POW3 = EXP[(3 * POSITIONS) % 255].astype(np.uint8)


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[(LOG[a] + LOG[b]) % 255])


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return int(EXP[(LOG[a] * n) % 255])


# GENERATOR POLYNOMIAL
def _poly_mul_gf256(p, q):
    """Product of polynomials with GF(2^8) coefficients, lowest degree first."""
    out = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] ^= gf_mul(a, b)
    return out


def _minimal_poly(exponent):
    coset = []
    e = exponent % 255
    while e not in coset:
        coset.append(e)
        e = (2 * e) % 255
    poly = [1]
    for e in coset:
        poly = _poly_mul_gf256(poly, [int(EXP[e]), 1])
    assert all(c in (0, 1) for c in poly)
    return sum(c << i for i, c in enumerate(poly))


def _poly_mul_gf2(a, b):
    out = 0
    while b:
        if b & 1:
            out ^= a
        a <<= 1
        b >>= 1
    return out


def _poly_mod_gf2(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


GENERATOR = _poly_mul_gf2(_minimal_poly(1), _minimal_poly(3))
assert GENERATOR.bit_length() - 1 == CHECK_BITS

# check bits of each information bit, one row per information position 16..254
CHECK_MATRIX = np.array(
    [[(_poly_mod_gf2(1 << (CHECK_BITS + k), GENERATOR) >> b) & 1 for b in range(CHECK_BITS)]
     for k in range(INFO_BITS)],
    dtype=np.int64,
)


# ENCODER
def encode_component(info):
    """Systematic codeword (256 bits) of 239 information bits."""
    info = np.asarray(info, dtype=np.uint8).reshape(INFO_BITS)
    word = np.zeros(SIZE, dtype=np.uint8)
    word[CHECK_BITS:255] = info
    word[0:CHECK_BITS] = (info.astype(np.int64) @ CHECK_MATRIX) % 2
    word[255] = word[0:255].sum() % 2
    return word


def _encode_rows(info_rows):
    count = info_rows.shape[0]
    words = np.zeros((count, SIZE), dtype=np.uint8)
    words[:, CHECK_BITS:255] = info_rows
    words[:, 0:CHECK_BITS] = (info_rows.astype(np.int64) @ CHECK_MATRIX) % 2
    words[:, 255] = words[:, 0:255].sum(axis=1) % 2
    return words


def encode_block(info):
    """256x256 product-code block of a 239x239 information array; rows first, then columns."""
    info = np.asarray(info, dtype=np.uint8).reshape(INFO_BITS, INFO_BITS)
    block = np.zeros((SIZE, SIZE), dtype=np.uint8)
    block[CHECK_BITS:255, :] = _encode_rows(info)
    block[:, :] = _encode_rows(block[CHECK_BITS:255, :].T).T
    return block


# SYNDROMES
def syndromes(words):
    """S1, S3 and parity of each 256-bit row of a 2-D array."""
    words = np.asarray(words, dtype=np.uint8)
    data = words[:, 0:255].astype(bool)
    s1 = np.bitwise_xor.reduce(np.where(data, ALPHA_POW1, 0).astype(np.uint8), axis=1)
    s3 = np.bitwise_xor.reduce(np.where(data, ALPHA_POW3, 0).astype(np.uint8), axis=1)
    parity = np.bitwise_xor.reduce(words, axis=1) & 1
    return s1.astype(np.int64), s3.astype(np.int64), parity.astype(np.int64)


# COMPONENT DECODER
def decode_component(word):
    """Accept flag and flip positions of one component, written out plainly."""
    s1 = 0
    s3 = 0
    parity = 0
    for p in range(SIZE):
        if word[p]:
            parity ^= 1
            if p < 255:
                s1 ^= gf_pow(2, p)
                s3 ^= gf_pow(2, 3 * p)

    if s1 == 0:
        if s3 != 0:
            return False, []
        if parity:
            return True, [255]
        return True, []

    s1_cube = gf_pow(s1, 3)
    expected = 1 if s3 == s1_cube else 2
    constant = s3 ^ s1_cube
    roots = []
    for p in range(255):
        value = gf_mul(s1, gf_pow(2, 2 * p)) ^ gf_mul(gf_mul(s1, s1), gf_pow(2, p)) ^ constant
        if value == 0:
            roots.append(p)
    if len(roots) == expected and parity == expected % 2:
        return True, roots
    return False, []


def decode_components(words):
    """Vectorized decode of every row of a 2-D array: accept flags and a flip matrix."""
    words = np.asarray(words, dtype=np.uint8)
    count = words.shape[0]
    s1, s3, parity = syndromes(words)
    accepted = np.zeros(count, dtype=bool)
    flips = np.zeros((count, SIZE), dtype=np.uint8)

    # no syndrome, bit 255 rule
    clean = (s1 == 0) & (s3 == 0)
    accepted[clean] = True
    flips[clean & (parity == 1), 255] = 1

    # chien search where S1 is not zero
    busy = np.nonzero(s1 != 0)[0]
    if busy.size:
        log_s1 = LOG[s1[busy]]
        s1_cube = EXP[(3 * log_s1) % 255]
        constant = s3[busy] ^ s1_cube
        expected = np.where(s3[busy] == s1_cube, 1, 2)
        term2 = EXP[(log_s1[:, None] + 2 * POSITIONS[None, :]) % 255]
        term1 = EXP[(2 * log_s1[:, None] + POSITIONS[None, :]) % 255]
        roots = (term2 ^ term1 ^ constant[:, None]) == 0
        ok = (roots.sum(axis=1) == expected) & (parity[busy] == expected % 2)
        accepted[busy[ok]] = True
        flips[busy[ok], 0:255] = roots[ok]

    return accepted, flips


# BLOCK DECODER
@dataclass
class Sweep:
    direction: str          # "row" or "column"
    corrected_bits: int
    failed_components: int
    entries: list = field(default_factory=list)   # (ti, tj, mask) per posted entry

    def tiles_per_bank(self):
        """Tiles with an entry in this sweep, by bank."""
        counts = np.zeros(BANKS, dtype=np.int64)
        for ti, tj in {(ti, tj) for ti, tj, _mask in self.entries}:
            counts[bank_of_tile(ti, tj)] += 1
        return counts


@dataclass
class DecodeResult:
    block: np.ndarray
    corrected_bits: int
    failed: bool
    sweeps: list

    def entries_per_bank(self):
        counts = np.zeros(BANKS, dtype=np.int64)
        for sweep in self.sweeps:
            for ti, tj, _mask in sweep.entries:
                counts[(ti + tj) % BANKS] += 1
        return counts

    def entry_count(self):
        return sum(len(sweep.entries) for sweep in self.sweeps)

    def tiles_touched(self):
        return len({(ti, tj) for sweep in self.sweeps for ti, tj, _mask in sweep.entries})

    def sweep_tiles(self):
        return sum(len({(ti, tj) for ti, tj, _mask in sweep.entries}) for sweep in self.sweeps)


def _sweep_entries(flips, direction):
    """One entry per component and touched tile, components in order, tiles ascending."""
    entries = []
    for component, position in zip(*np.nonzero(flips)):
        row, column = (component, position) if direction == "row" else (position, component)
        tile = (int(row) // 8, int(column) // 8)
        bit = 1 << (8 * (int(row) % 8) + int(column) % 8)
        if entries and entries[-1][0] == component and entries[-1][1] == tile:
            entries[-1][2] |= bit
        else:
            entries.append([component, tile, bit])
    return [(tile[0], tile[1], mask) for _component, tile, mask in entries]


def decode_block(block, iterations=4):
    """Decode a 256x256 block with 2 * iterations sweeps, row sweep first."""
    state = np.array(block, dtype=np.uint8, copy=True)
    sweeps = []
    for index in range(2 * iterations):
        direction = "row" if index % 2 == 0 else "column"
        view = state if direction == "row" else state.T
        accepted, flips = decode_components(view)
        view ^= flips
        sweeps.append(Sweep(
            direction=direction,
            corrected_bits=int(flips.sum()),
            failed_components=int((~accepted).sum()),
            entries=_sweep_entries(flips, direction),
        ))
    return DecodeResult(
        block=state,
        corrected_bits=sum(sweep.corrected_bits for sweep in sweeps),
        failed=sweeps[-1].failed_components > 0,
        sweeps=sweeps,
    )


# TILE LAYOUT
def block_to_tiles(block):
    """1024 tiles as uint64 in tile order 32i + j, tile bit 8(r mod 8) + (c mod 8)."""
    bits = np.asarray(block, dtype=np.uint8).reshape(32, 8, 32, 8).transpose(0, 2, 1, 3)
    packed = np.packbits(bits.reshape(TILES, 64), axis=1, bitorder="little")
    return np.ascontiguousarray(packed).view("<u8").reshape(TILES)


def tiles_to_block(tiles):
    raw = np.asarray(tiles, dtype="<u8").reshape(TILES, 1).view(np.uint8)
    bits = np.unpackbits(raw, axis=1, bitorder="little")
    return bits.reshape(32, 32, 8, 8).transpose(0, 2, 1, 3).reshape(SIZE, SIZE)


def tile_order_matches(block, tiles):
    """True when every tile bit equals its block bit under the plan's layout."""
    tiles = [int(t) for t in tiles]
    if len(tiles) != TILES:
        return False
    for r in range(SIZE):
        for c in range(SIZE):
            tile = tiles[32 * (r // 8) + c // 8]
            if (tile >> (8 * (r % 8) + c % 8)) & 1 != block[r][c]:
                return False
    return True


def bank_of_tile(ti, tj):
    return (ti + tj) % BANKS
