# ============================================================================
# block.py  Expected behaviour of lismoren_l1p for one frame
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import bch, crc, extractor, fec, fields, plp_map, registers, scrambler
from .formatter import codeword_memory
from .transmitter import PREAMBLE, SUBFRAME_START


@dataclass
class CodewordResult:
    sizes: fec.Sizes
    memory: object
    uncorrectable: bool
    corrected: int


@dataclass
class FrameResult:
    mode: int
    good: bool = False
    error_cause: int = 0
    codewords: list = field(default_factory=list)
    basic: dict = None
    detail: dict = None
    l1b_words: list = field(default_factory=lambda: [0] * registers.L1B_FIELD_WORDS)
    map_words: list = field(default_factory=lambda: [0] * plp_map.MAP_WORDS)
    overflow: bool = False
    plp_cells: list = field(default_factory=list)


def unpack_hard_bits(words, count):
    data = np.array(words, dtype=">u4").view(np.uint8)
    return np.unpackbits(data)[:count]


def decode(sizes, words):
    """Corrected K_sig bits, descrambled, and the BCH result."""
    bits = unpack_hard_bits(words, sizes.k_ldpc)
    outer = bits[fec.info_positions(sizes)]
    corrected, count, uncorrectable = bch.decode(outer)
    return scrambler.descramble(corrected[:sizes.k_sig]), count, uncorrectable


def run_frame(mode, cells, hard_bit_words, selects):
    """cells holds (word, flags) of one frame, hard_bit_words the decoder's
    words of each codeword that the block sends, in order."""
    result = FrameResult(mode)
    words = [word for word, _ in cells]
    flags = [flag for _, flag in cells]

    def codeword(sizes, first, symbols):
        if not all(flag & PREAMBLE for flag in flags[first:first + sizes.rows]):
            result.error_cause |= registers.PREAMBLE_ERROR
        memory = codeword_memory(sizes, words[first:first + sizes.rows], symbols)
        number = len(result.codewords)
        bits, count, uncorrectable = decode(sizes, hard_bit_words[number])
        result.codewords.append(CodewordResult(sizes, memory, uncorrectable, count))
        if uncorrectable:
            result.error_cause |= registers.UNCORRECTABLE
        return bits

    # L1-Basic
    basic_sizes = fec.basic_sizes(mode)
    basic_bits = codeword(basic_sizes, 0, 1)
    if result.error_cause:
        return result
    if not crc.check(basic_bits):
        result.error_cause |= registers.CRC_ERROR
        return result
    basic = fields.parse_basic(basic_bits[:fields.L1B_FIELD_BITS])
    result.basic = basic
    result.l1b_words = registers.l1b_words(basic_bits[:fields.L1B_FIELD_BITS])
    if fields.unsupported(basic, None):
        result.error_cause |= registers.UNSUPPORTED
        return result

    # L1-Detail codewords
    detail_mode = basic["L1B_L1_Detail_fec_type"] + 1
    k_l1d = 8 * basic["L1B_L1_Detail_size_bytes"]
    symbols = basic["L1B_preamble_num_symbols"] + 1
    try:
        count, k_sig = fec.detail_segments(k_l1d, detail_mode)
        detail_sizes = fec.sizes(True, detail_mode, k_sig)
    except (KeyError, ValueError, ZeroDivisionError):
        result.error_cause |= registers.SIZE_ERROR
        return result
    if count * detail_sizes.rows != basic["L1B_L1_Detail_total_cells"]:
        result.error_cause |= registers.SIZE_ERROR
        return result
    first = basic_sizes.rows
    segments = []
    for _ in range(count):
        segments.append(codeword(detail_sizes, first, symbols))
        first += detail_sizes.rows
        if result.error_cause:
            return result
    detail_bits = np.concatenate(segments)[:k_l1d]
    if not crc.check(detail_bits):
        result.error_cause |= registers.CRC_ERROR
        return result

    # Parse and map
    detail, used, overrun = fields.parse_detail(basic, detail_bits[:k_l1d - 32])
    result.detail = detail
    if overrun or fields.unsupported(basic, detail):
        result.error_cause |= registers.UNSUPPORTED
        return result
    result.map_words, slots, result.overflow = plp_map.build(basic, detail, selects)
    result.good = True

    # Data cells
    data = [(word, bool(flag & SUBFRAME_START)) for word, flag in cells[first:]]
    result.plp_cells = extractor.extract(data, slots)
    return result
