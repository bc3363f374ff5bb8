# ============================================================================
# demapper.py  Max-log LLRs of L1 cells, 6-bit saturated
# ============================================================================

import numpy as np

from .constellations import label_bits, points

LLR_MAX = 31
T_MAX = 4095
DQ_MAX = 65535


def unpack_cells(words):
    words = np.asarray(words, dtype=np.int64)
    i = words & 0xFFF
    q = (words >> 12) & 0xFFF
    i = np.where(i >= 2048, i - 4096, i)
    q = np.where(q >= 2048, q - 4096, q)
    csi = (words >> 24) & 0xFF
    return i, q, csi


def pack_cell(i, q, csi):
    return ((int(csi) & 0xFF) << 24) | ((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)


def demap(words, mode):
    """LLR of every cell and label position, shape (cells, eta)."""
    i, q, csi = unpack_cells(words)
    x, y = points(mode)
    distance = (i[:, None] - x[None, :]) ** 2 + (q[:, None] - y[None, :]) ** 2
    quantized = np.minimum(distance >> 8, DQ_MAX)
    labels = label_bits(mode)
    eta = labels.shape[1]
    llr = np.zeros((len(i), eta), dtype=np.int64)
    for k in range(eta):
        ones = quantized[:, labels[:, k] == 1].min(axis=1)
        zeros = quantized[:, labels[:, k] == 0].min(axis=1)
        t = np.clip(ones - zeros, -T_MAX, T_MAX)
        llr[:, k] = np.sign(t) * np.minimum(LLR_MAX, (np.abs(t) * csi) >> 10)
    return llr
