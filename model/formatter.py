# ============================================================================
# formatter.py  Expected decoder message memory of one codeword
# ============================================================================

from dataclasses import dataclass

import numpy as np

from . import fec
from .demapper import LLR_MAX, demap

FNV_OFFSET = 0x811C9DC5
FNV_PRIME = 0x01000193


@dataclass
class Memory:
    llr: np.ndarray
    copies: np.ndarray

    @property
    def added(self):
        return self.copies >= 2

    @property
    def add_count(self):
        """Adds of the decoder link, one for each copy after the first."""
        return int(np.maximum(self.copies - 1, 0).sum())

    def signature_bytes(self):
        return ((self.llr & 0x3F) | (self.added.astype(np.int64) << 7)).astype(np.uint8)

    def signature(self):
        h = FNV_OFFSET
        for b in self.signature_bytes().tolist():
            h = ((h ^ b) * FNV_PRIME) & 0xFFFFFFFF
        return h


def copy_order(sizes, ranks=None):
    """Order in which the formatter takes the copies of the codeword's bits,
    over the flattened (rows, eta) label positions. The rows come by their
    rank (row order when none is given), and the bits of one row by stream
    bit. The first copy taken is written and each later one is added."""
    stream = fec.label_stream(sizes)
    if ranks is None:
        ranks = np.arange(sizes.rows)
    row = np.repeat(np.asarray(ranks, dtype=np.int64), sizes.eta)
    return np.lexsort((stream.ravel(), row))


def message_memory(sizes, row_llr, ranks=None):
    """Final memory from the LLRs of the rows, shape (rows, eta), with the
    rows taken by rank. The first copy of a bit is written, and each later
    copy is added and saturated."""
    order = copy_order(sizes, ranks)
    codeword_bit = fec.stream_map(sizes)[fec.label_stream(sizes)].ravel()[order]
    values = np.asarray(row_llr, dtype=np.int64).ravel()[order]

    # Copy number of each bit, 0 for the written copy
    position = np.argsort(codeword_bit, kind="stable")
    ordered = codeword_bit[position]
    copy = np.empty(len(codeword_bit), dtype=np.int64)
    copy[position] = np.arange(len(ordered)) - np.searchsorted(ordered, ordered)

    memory = np.zeros(fec.N_LDPC, dtype=np.int64)
    for number in range(int(copy.max()) + 1):
        chosen = copy == number
        bits = codeword_bit[chosen]
        if number == 0:
            memory[bits] = values[chosen]
        else:
            memory[bits] = np.clip(memory[bits] + values[chosen], -LLR_MAX, LLR_MAX)
    memory[:sizes.k_ldpc][fec.shortened_mask(sizes)] = LLR_MAX
    copies = np.bincount(codeword_bit, minlength=fec.N_LDPC)
    return Memory(memory, copies)


def codeword_memory(sizes, words, ranks=None):
    """Memory of a codeword from its cell words in row order."""
    return message_memory(sizes, demap(words, sizes.mode), ranks)
