# ============================================================================
# block.py  Expected behaviour of lismoren_l1p for one frame
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import bch, crc, extractor, fec, fields, plp_map, registers, scrambler
from .formatter import codeword_memory
from .transmitter import PREAMBLE, SUBFRAME_START


# Largest store span W of an L1-Detail of several codewords
STORE_CELLS = 4096


@dataclass
class CodewordResult:
    sizes: fec.Sizes
    memory: object
    uncorrectable: bool
    corrected: int
    cut: bool = False


@dataclass
class FrameResult:
    mode: int
    good: bool = False
    error_cause: int = 0
    codewords: list = field(default_factory=list)
    optional: list = field(default_factory=list)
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
    """cells holds (word, flags) of one frame, which may end early, and
    hard_bit_words the decoder's words of every codeword of the frame."""
    result = FrameResult(mode)
    words = [word for word, _ in cells]
    flags = [flag for _, flag in cells]

    def codeword(sizes, places, ranks=None):
        """Result and corrected bits of the next codeword, no bits when cut.
        places holds the frame cell of each row and ranks the order in which
        the formatter takes the rows. Missing cells of a frame that ends
        early count as zero cells."""
        number = len(result.codewords) + len(result.optional)
        cell_words = [words[place] if place < len(words) else 0 for place in places]
        memory = codeword_memory(sizes, cell_words, ranks)
        if max(places) >= len(cells) or not all(flags[place] & PREAMBLE for place in places):
            return CodewordResult(sizes, memory, False, 0, cut=True), None
        bits, count, uncorrectable = decode(sizes, hard_bit_words[number])
        return CodewordResult(sizes, memory, uncorrectable, count), bits

    def required(sizes, places, ranks=None):
        expected, bits = codeword(sizes, places, ranks)
        result.codewords.append(expected)
        if expected.cut:
            result.error_cause |= registers.PREAMBLE_ERROR
        if expected.uncorrectable:
            result.error_cause |= registers.UNCORRECTABLE
        return bits

    # L1-Basic
    basic_sizes = fec.basic_sizes(mode)
    basic_bits = required(basic_sizes, np.arange(basic_sizes.rows))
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

    # L1-Detail sizes and store span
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
    if count > 1 and fec.store_span(count * detail_sizes.rows, symbols) > STORE_CELLS:
        result.error_cause |= registers.SIZE_ERROR
        return result

    # L1-Detail codewords, each from its own places in the arrival order
    first = basic_sizes.rows
    places = first + fec.detail_places(count, detail_sizes.rows, symbols)
    ranks = fec.row_ranks(count, detail_sizes.rows, symbols)
    segments = []
    for number in range(count):
        segments.append(required(detail_sizes, places[number], ranks))
        if result.error_cause:
            break
    if result.error_cause:
        # The formatter may already have sent the later codewords of a frame
        # that failed in the back end.
        if not result.codewords[-1].cut:
            for number in range(len(result.codewords) - 1, count):
                result.optional.append(codeword(detail_sizes, places[number], ranks)[0])
        return result
    first += count * detail_sizes.rows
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
