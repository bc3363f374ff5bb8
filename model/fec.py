# ============================================================================
# fec.py  L1 codeword sizes, shortening, puncturing and bit mapping
# ============================================================================

from dataclasses import dataclass
from fractions import Fraction

import numpy as np

from .constellations import ETA

N_LDPC = 16200
GROUP = 360
BCH_PARITY = 168
K_LDPC = {"A": 3240, "B": 6480}
K_L1B = 200

# ----------------------------------------------------------------------------
# Mode table
# ----------------------------------------------------------------------------

# A/322, L1 signaling, shortening, puncturing and repetition:
# (code, table row, A, B) of each mode
BASIC_MODES = {
    1: ("A", 0, Fraction(0), 9360),
    2: ("A", 0, Fraction(0), 11460),
    3: ("A", 0, Fraction(0), 12360),
    4: ("A", 0, Fraction(0), 12292),
    5: ("A", 0, Fraction(0), 12350),
    6: ("A", 0, Fraction(0), 12432),
    7: ("A", 0, Fraction(0), 12776),
}

DETAIL_MODES = {
    1: ("A", 1, Fraction(7, 2), 0),
    2: ("A", 2, Fraction(2), 6036),
    3: ("B", 3, Fraction(11, 16), 4653),
    4: ("B", 4, Fraction(29, 32), 3200),
    5: ("B", 5, Fraction(3, 4), 4284),
    6: ("B", 6, Fraction(11, 16), 4900),
    7: ("B", 7, Fraction(49, 256), 8246),
}

# L1-Detail segment size of each mode, the largest K_sig of one codeword
K_SEG = {1: 2352, 2: 3072, 3: 6312, 4: 6312, 5: 6312, 6: 6312, 7: 6312}

# ----------------------------------------------------------------------------
# Shortening and parity permutation rows
# ----------------------------------------------------------------------------

# A/322, L1 signaling, shortening: information groups, shortened first
SHORTENING = (
    (4, 1, 5, 2, 8, 6, 0, 7, 3),
    (7, 8, 5, 4, 1, 2, 6, 3, 0),
    (6, 1, 7, 8, 0, 2, 4, 3, 5),
    (0, 12, 15, 13, 2, 5, 7, 9, 8, 6, 16, 10, 14, 1, 17, 11, 4, 3),
    (0, 15, 5, 16, 17, 1, 6, 13, 11, 4, 7, 12, 8, 14, 2, 3, 9, 10),
    (2, 4, 5, 17, 9, 7, 1, 6, 15, 8, 10, 14, 16, 0, 11, 13, 12, 3),
    (0, 15, 5, 16, 17, 1, 6, 13, 11, 4, 7, 12, 8, 14, 2, 3, 9, 10),
    (15, 7, 8, 11, 5, 10, 16, 4, 12, 3, 0, 6, 9, 1, 14, 17, 2, 13),
)

# A/322, L1 signaling, parity permutation: absolute group numbers
PARITY_ORDER = (
    (20, 23, 25, 32, 38, 41, 18, 9, 10, 11, 31, 24, 14, 15, 26, 40, 33, 19,
     28, 34, 16, 39, 27, 30, 21, 44, 43, 35, 42, 36, 12, 13, 29, 22, 37, 17),
    (16, 22, 27, 30, 37, 44, 20, 23, 25, 32, 38, 41, 9, 10, 17, 18, 21, 33,
     35, 14, 28, 12, 15, 19, 11, 24, 29, 34, 36, 13, 40, 43, 31, 26, 39, 42),
    (9, 31, 23, 10, 11, 25, 43, 29, 36, 16, 27, 34, 26, 18, 37, 15, 13, 17,
     35, 21, 20, 24, 44, 12, 22, 40, 19, 32, 38, 41, 30, 33, 14, 28, 39, 42),
    (19, 37, 30, 42, 23, 44, 27, 40, 21, 34, 25, 32, 29, 24, 26, 35, 39, 20,
     18, 43, 31, 36, 38, 22, 33, 28, 41),
    (20, 35, 42, 39, 26, 23, 30, 18, 28, 37, 32, 27, 44, 43, 41, 40, 38, 36,
     34, 33, 31, 29, 25, 24, 22, 21, 19),
    (19, 37, 33, 26, 40, 43, 22, 29, 24, 35, 44, 31, 27, 20, 21, 39, 25, 42,
     34, 18, 32, 38, 23, 30, 28, 36, 41),
    (20, 35, 42, 39, 26, 23, 30, 18, 28, 37, 32, 27, 44, 43, 41, 40, 38, 36,
     34, 33, 31, 29, 25, 24, 22, 21, 19),
    (44, 23, 29, 33, 24, 28, 21, 27, 42, 18, 22, 31, 32, 37, 43, 30, 25, 35,
     20, 34, 39, 36, 19, 41, 40, 26, 38),
)

# ----------------------------------------------------------------------------
# Sizes of one codeword
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Sizes:
    is_detail: bool
    mode: int
    k_sig: int
    code: str
    row: int
    k_ldpc: int
    n_outer: int
    n_pad: int
    n_short_part: int
    n_punc: int
    n_fec: int
    n_repeat: int
    n_total: int
    eta: int
    rows: int
    p_tx: int

    @property
    def hb_words(self):
        return (self.k_ldpc + 31) // 32


def sizes(is_detail, mode, k_sig):
    """Sizes of a codeword, or ValueError when the figures do not allow it."""
    table = DETAIL_MODES if is_detail else BASIC_MODES
    if mode not in table:
        raise ValueError("mode %d out of range" % mode)
    code, row, factor, offset = table[mode]
    k_ldpc = K_LDPC[code]
    n_outer = k_sig + BCH_PARITY
    shortened = k_ldpc - n_outer
    if k_sig <= 0 or k_sig % 8 or shortened < 0:
        raise ValueError("K_sig %d out of range" % k_sig)
    n_pad = shortened // GROUP
    n_short_part = shortened - GROUP * n_pad
    n_punc_temp = int(factor * shortened) + offset
    n_fec_temp = n_outer + (N_LDPC - k_ldpc) - n_punc_temp
    eta = ETA[mode]
    n_fec = -(-n_fec_temp // eta) * eta
    n_punc = n_punc_temp - (n_fec - n_fec_temp)
    if not is_detail and mode == 1:
        n_repeat = 3672
    elif is_detail and mode == 1:
        n_repeat = 2 * ((61 * n_outer) // 16) - 508
    else:
        n_repeat = 0
    p_tx = N_LDPC - k_ldpc - n_punc
    if n_punc < 0 or p_tx < 0:
        raise ValueError("K_sig %d out of range" % k_sig)
    n_total = n_fec + n_repeat
    return Sizes(is_detail, mode, k_sig, code, row, k_ldpc, n_outer, n_pad,
                 n_short_part, n_punc, n_fec, n_repeat, n_total, eta,
                 n_total // eta, p_tx)


def basic_sizes(mode):
    return sizes(False, mode, K_L1B)


def detail_segments(k_l1d, mode):
    """Codeword count and K_sig of each L1-Detail codeword."""
    count = -(-k_l1d // K_SEG[mode])
    k_sig = 8 * -(-k_l1d // (8 * count))
    return count, k_sig


# ----------------------------------------------------------------------------
# Bit positions
# ----------------------------------------------------------------------------


def shortened_mask(sizes):
    """True for the shortened information bits, over K_ldpc."""
    order = SHORTENING[sizes.row]
    mask = np.zeros(sizes.k_ldpc, dtype=bool)
    for group in order[:sizes.n_pad]:
        mask[group * GROUP:(group + 1) * GROUP] = True
    if sizes.n_short_part:
        group = order[sizes.n_pad]
        mask[group * GROUP:group * GROUP + sizes.n_short_part] = True
    return mask


def info_positions(sizes):
    return np.nonzero(~shortened_mask(sizes))[0]


def parity_positions(sizes):
    """Codeword bit of each reordered parity bit q."""
    order = np.array(PARITY_ORDER[sizes.row], dtype=np.int64)
    q = np.arange(N_LDPC - sizes.k_ldpc)
    return order[q // GROUP] * GROUP + q % GROUP


def stream_map(sizes):
    """Codeword bit c of each stream bit s."""
    parity = parity_positions(sizes)
    # A repetition longer than the parity starts again at parity bit 0, so
    # the first bits of mode 1 can be sent three times.
    repeated = parity[np.arange(sizes.n_repeat) % len(parity)]
    return np.concatenate([info_positions(sizes), repeated, parity[:sizes.p_tx]])


def label_stream(sizes):
    """Stream bit of each row j and label position k, shape (rows, eta)."""
    j = np.arange(sizes.rows)[:, None]
    k = np.arange(sizes.eta)[None, :]
    r = j % sizes.eta if sizes.eta > 2 else np.zeros_like(j)
    return ((k + r) % sizes.eta) * sizes.rows + j


# ----------------------------------------------------------------------------
# L1-Detail arrival over the preamble symbols
# ----------------------------------------------------------------------------


def spread_arrivals(total, symbols):
    """L1-Detail arrival a(i) of each cell i of the frame's L1-Detail. The
    cells are written row by row into P columns and read column by column,
    and the total mod P cells left over follow in order."""
    depth = total // symbols
    i = np.arange(total, dtype=np.int64)
    block = symbols * depth
    return np.where(i < block, (i % symbols) * depth + i // symbols, i)


def detail_places(count, rows, symbols):
    """L1-Detail arrival of row j of codeword c, shape (count, rows)."""
    return spread_arrivals(count * rows, symbols).reshape(count, rows)


def row_ranks(count, rows, symbols):
    """Rank of each row of an L1-Detail codeword in the order in which the
    formatter takes the rows. A single codeword streams in arrival order,
    while the store gives each codeword of several back in row order."""
    if count == 1:
        return spread_arrivals(rows, symbols)
    return np.arange(rows, dtype=np.int64)


def store_span(total, symbols):
    """Store span W of an L1-Detail of several codewords, the arrival of the
    last of the frame's first P cells. A single codeword is never held for
    its span."""
    return (symbols - 1) * (total // symbols)
