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
    twice: np.ndarray

    @property
    def twice_count(self):
        return int(self.twice.sum())

    def signature_bytes(self):
        return ((self.llr & 0x3F) | (self.twice.astype(np.int64) << 7)).astype(np.uint8)

    def signature(self):
        h = FNV_OFFSET
        for b in self.signature_bytes().tolist():
            h = ((h ^ b) * FNV_PRIME) & 0xFFFFFFFF
        return h


def message_memory(sizes, row_llr):
    """Final memory from the LLRs of the rows, shape (rows, eta)."""
    codeword_bit = fec.stream_map(sizes)[fec.label_stream(sizes)]
    memory = np.zeros(fec.N_LDPC, dtype=np.int64)
    count = np.bincount(codeword_bit.ravel(), minlength=fec.N_LDPC)
    np.add.at(memory, codeword_bit.ravel(), row_llr.ravel())
    memory = np.clip(memory, -LLR_MAX, LLR_MAX)
    memory[:sizes.k_ldpc][fec.shortened_mask(sizes)] = LLR_MAX
    return Memory(memory, count == 2)


def codeword_memory(sizes, words):
    """Memory of a codeword from its cell words in row order."""
    return message_memory(sizes, demap(words, sizes.mode))
