# ============================================================================
# transmitter.py  L1 transmitter and channel for the test frames
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import bch, crc, fec, fields, scrambler
from .constellations import SCALE, points
from .demapper import LLR_MAX, demap, pack_cell

# Cell flags as in the case files
SUBFRAME_START = 4
PREAMBLE = 2
FRAME_START = 1

# ----------------------------------------------------------------------------
# Field defaults
# ----------------------------------------------------------------------------


def basic_fields(**values):
    record = {
        "L1B_version": 0,
        "L1B_mimo_scattered_pilot_encoding": 0,
        "L1B_lls_flag": 0,
        "L1B_time_info_flag": 0,
        "L1B_return_channel_flag": 0,
        "L1B_papr_reduction": 0,
        "L1B_frame_length_mode": 0,
        "L1B_frame_length": 200,
        "L1B_excess_samples_per_symbol": 0,
        "L1B_time_offset": 0,
        "L1B_additional_samples": 0,
        "L1B_num_subframes": 0,
        "L1B_preamble_num_symbols": 0,
        "L1B_preamble_reduced_carriers": 0,
        "L1B_L1_Detail_content_tag": 0,
        "L1B_L1_Detail_size_bytes": 0,
        "L1B_L1_Detail_fec_type": 0,
        "L1B_L1_Detail_additional_parity_mode": 0,
        "L1B_L1_Detail_total_cells": 0,
        "L1B_First_Sub_mimo": 0,
        "L1B_First_Sub_miso": 0,
        "L1B_First_Sub_fft_size": 1,
        "L1B_First_Sub_reduced_carriers": 0,
        "L1B_First_Sub_guard_interval": 5,
        "L1B_First_Sub_num_ofdm_symbols": 60,
        "L1B_First_Sub_scattered_pilot_pattern": 4,
        "L1B_First_Sub_scattered_pilot_boost": 0,
        "L1B_First_Sub_sbs_first": 0,
        "L1B_First_Sub_sbs_last": 0,
        "L1B_Reserved": (1 << 48) - 1,
    }
    record.update(values)
    return record


def plp(plp_id, start, size, **values):
    record = {
        "L1D_plp_id": plp_id,
        "L1D_plp_lls_flag": 0,
        "L1D_plp_layer": 0,
        "L1D_plp_start": start,
        "L1D_plp_size": size,
        "L1D_plp_scrambler_type": 0,
        "L1D_plp_fec_type": 1,
        "L1D_plp_mod": 2,
        "L1D_plp_cod": 5,
        "L1D_plp_TI_mode": 0,
        "L1D_plp_fec_block_start": 0,
        "L1D_plp_type": 0,
    }
    record.update(values)
    if not fields.has_modulation(record):
        record.pop("L1D_plp_mod", None)
        record.pop("L1D_plp_cod", None)
    ti_mode = record["L1D_plp_TI_mode"]
    defaults = {}
    if ti_mode == 1:
        defaults.update(L1D_plp_CTI_fec_block_start=0, L1D_plp_CTI_depth=2,
                        L1D_plp_CTI_start_row=0)
    if ti_mode == 2:
        defaults.update(L1D_plp_HTI_inter_subframe=0, L1D_plp_HTI_num_ti_blocks=1,
                        L1D_plp_HTI_num_fec_blocks_max=8, L1D_plp_HTI_cell_interleaver=1)
        if record.get("L1D_plp_HTI_inter_subframe", 0):
            blocks = record.get("L1D_plp_HTI_num_ti_blocks", 1) + 1
            defaults["L1D_plp_HTI_num_fec_blocks"] = [8] * blocks
        else:
            defaults["L1D_plp_HTI_num_fec_blocks"] = 8
    if ti_mode in (1, 2) and record.get("L1D_plp_mod") == 0:
        defaults["L1D_plp_TI_extended_interleaving"] = 0
    if record["L1D_plp_type"] == 1:
        defaults.update(L1D_plp_num_subslices=1, L1D_plp_subslice_interval=0)
    for name, value in defaults.items():
        record.setdefault(name, value)
    return record


def subframe(plps, index=0, **values):
    record = {"L1D_frequency_interleaver": 1, "L1D_subframe_multiplex": 0,
              "L1D_num_plp": len(plps) - 1, "plps": plps}
    if index > 0:
        record.update(L1D_mimo=0, L1D_miso=0, L1D_fft_size=2, L1D_reduced_carriers=1,
                      L1D_guard_interval=4, L1D_num_ofdm_symbols=40,
                      L1D_scattered_pilot_pattern=6, L1D_scattered_pilot_boost=1,
                      L1D_sbs_first=0, L1D_sbs_last=0)
    record.update(values)
    return record


def detail_fields(subframes, **values):
    record = {"L1D_version": 1, "L1D_num_rf": 0, "L1D_time_sec": 0,
              "L1D_time_msec": 0, "L1D_time_usec": 0, "L1D_time_nsec": 0,
              "L1D_bsid": 0x1234, "subframes": subframes}
    record.update(values)
    return record


# ----------------------------------------------------------------------------
# Frame description
# ----------------------------------------------------------------------------


@dataclass
class FrameSpec:
    basic_mode: int
    detail_mode: int
    detail: dict
    basic: dict = field(default_factory=basic_fields)
    size_bytes: int = 0
    symbols: int = 1
    subframe_cells: tuple = (200,)
    preamble_data_cells: int = 0
    selects: tuple = (0, 0, 0, 0)
    errors: tuple = ()
    shortened_errors: tuple = ()
    uncorrectable: tuple = ()
    crc_error: bool = False
    opposed_triples: int = 0
    basic_crc_error: bool = False
    basic_changes: dict = field(default_factory=dict)
    noise: float = 0.04


@dataclass
class Codeword:
    sizes: fec.Sizes
    bits: np.ndarray
    hard_bits: np.ndarray
    cells: list

    def hb_words(self):
        padded = np.zeros(32 * self.sizes.hb_words, dtype=np.uint8)
        padded[:len(self.hard_bits)] = self.hard_bits
        return np.packbits(padded).view(">u4").astype(np.int64).tolist()


@dataclass
class Frame:
    spec: FrameSpec
    basic: dict
    basic_bits: np.ndarray
    detail_bits: np.ndarray
    codewords: list
    cells: list
    data_cells: int


# ----------------------------------------------------------------------------
# Codeword chain
# ----------------------------------------------------------------------------


def encode_codeword(sizes, information, rng):
    """16,200 codeword bits from K_sig bits, parity a seeded stand-in."""
    scrambled = scrambler.scramble(information)
    outer = bch.encode(scrambled)
    bits = np.zeros(fec.N_LDPC, dtype=np.uint8)
    bits[fec.info_positions(sizes)] = outer
    bits[sizes.k_ldpc:] = rng.integers(0, 2, fec.N_LDPC - sizes.k_ldpc, dtype=np.uint8)
    return bits


def modulate(sizes, bits, rng, noise):
    """Cell words of the codeword rows, in row order."""
    stream = bits[fec.stream_map(sizes)]
    labels = stream[fec.label_stream(sizes)]
    weights = 1 << (sizes.eta - 1 - np.arange(sizes.eta))
    index = labels.astype(np.int64) @ weights
    x, y = points(sizes.mode)
    i = np.rint(x[index] + rng.normal(0.0, noise * SCALE, sizes.rows))
    q = np.rint(y[index] + rng.normal(0.0, noise * SCALE, sizes.rows))
    i = np.clip(i, -2048, 2047).astype(np.int64)
    q = np.clip(q, -2048, 2047).astype(np.int64)
    csi = rng.integers(16, 256, sizes.rows)
    csi[rng.random(sizes.rows) < 0.01] = 0
    return [pack_cell(a, b, c) for a, b, c in zip(i, q, csi)]


def corrupt(sizes, bits, errors, shortened_errors, rng):
    """Hard bits that the decoder stand-in returns."""
    hard = bits[:sizes.k_ldpc].copy()
    if errors:
        hard[rng.choice(fec.info_positions(sizes), errors, replace=False)] ^= 1
    if shortened_errors:
        shortened = np.nonzero(fec.shortened_mask(sizes))[0]
        hard[rng.choice(shortened, shortened_errors, replace=False)] ^= 1
    return hard


def make_uncorrectable(sizes, bits, errors, rng):
    """Hard bits with errors that the BCH decoder reports uncorrectable."""
    info = fec.info_positions(sizes)
    while True:
        hard = corrupt(sizes, bits, errors, 0, rng)
        if bch.decode(hard[info])[2]:
            return hard


def build_codeword(sizes, information, spec, number, rng):
    bits = encode_codeword(sizes, information, rng)
    errors = spec.errors[number] if number < len(spec.errors) else 0
    shortened = spec.shortened_errors[number] if number < len(spec.shortened_errors) else 0
    if number in spec.uncorrectable:
        hard = make_uncorrectable(sizes, bits, errors, rng)
    else:
        hard = corrupt(sizes, bits, errors, shortened, rng)
    rows = modulate(sizes, bits, rng, spec.noise)
    return Codeword(sizes, bits, hard, rows)


def oppose_triples(codeword, symbols, count):
    """Force the cells of count bits sent three times, in a single L1-Detail
    codeword, so that their LLRs are +31, +31 and -31 in arrival order for a
    sent 0 and the negatives for a sent 1. Only triples in three rows of
    their own whose last arrival is not their last row are taken, so that
    row order would end on 31 and arrival order ends on 0."""
    sizes = codeword.sizes
    ranks = fec.row_ranks(1, sizes.rows, symbols)
    stream = fec.label_stream(sizes)
    codeword_bit = fec.stream_map(sizes)[stream]
    labels = codeword.bits[codeword_bit]
    weights = 1 << (sizes.eta - 1 - np.arange(sizes.eta))
    x, y = points(sizes.mode)
    copies = np.bincount(codeword_bit.ravel(), minlength=fec.N_LDPC)
    taken_rows = set()
    chosen = []
    for bit in np.nonzero(copies == 3)[0]:
        if len(chosen) == count:
            break
        rows, positions = np.nonzero(codeword_bit == bit)
        if len(set(rows.tolist()) | taken_rows) != len(taken_rows) + 3:
            continue
        order = np.lexsort((stream[rows, positions], ranks[rows]))
        rows, positions = rows[order], positions[order]
        if rows[2] == rows.max():
            continue
        for row, position, flipped in zip(rows, positions, (0, 0, 1)):
            label = labels[row].copy()
            label[position] ^= flipped
            index = int(label.astype(np.int64) @ weights)
            word = pack_cell(x[index], y[index], 255)
            wanted = LLR_MAX * (1 - 2 * int(label[position]))
            assert demap([word], sizes.mode)[0, position] == wanted
            codeword.cells[row] = word
        taken_rows.update(rows.tolist())
        chosen.append(int(bit))
    assert len(chosen) == count, "too few triples to oppose"
    return chosen


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------


def build_frame(spec, rng):
    basic = dict(spec.basic)
    basic["L1B_num_subframes"] = len(spec.detail["subframes"]) - 1
    basic["L1B_preamble_num_symbols"] = spec.symbols - 1
    basic["L1B_L1_Detail_fec_type"] = spec.detail_mode - 1

    # L1-Detail bits and segments
    needed = len(fields.detail_field_bits(basic, spec.detail)) + 32
    size_bytes = spec.size_bytes or -(-needed // 8)
    basic["L1B_L1_Detail_size_bytes"] = size_bytes
    covered = fields.build_detail(basic, spec.detail, size_bytes)
    checksum = crc.crc32(covered) ^ (0x00000001 if spec.crc_error else 0)
    detail_bits = np.concatenate([covered, crc.to_bits(checksum, 32)])
    count, k_sig = fec.detail_segments(len(detail_bits), spec.detail_mode)
    padded = np.zeros(count * k_sig, dtype=np.uint8)
    padded[:len(detail_bits)] = detail_bits

    detail_codewords = []
    for number in range(count):
        sizes = fec.sizes(True, spec.detail_mode, k_sig)
        segment = padded[number * k_sig:(number + 1) * k_sig]
        detail_codewords.append(build_codeword(sizes, segment, spec, number + 1, rng))
    basic["L1B_L1_Detail_total_cells"] = sum(cw.sizes.rows for cw in detail_codewords)
    if spec.opposed_triples:
        assert count == 1
        oppose_triples(detail_codewords[0], spec.symbols, spec.opposed_triples)

    # Fields that disagree with the frame
    basic.update(spec.basic_changes)

    # L1-Basic
    basic_bits = crc.append(fields.build_basic(basic))
    if spec.basic_crc_error:
        basic_bits[-1] ^= 1
    basic_codeword = build_codeword(fec.basic_sizes(spec.basic_mode), basic_bits,
                                    spec, 0, rng)
    codewords = [basic_codeword] + detail_codewords

    # L1 cells with their flags, L1-Detail spread over the symbols
    cells = [[word, PREAMBLE] for word in basic_codeword.cells]
    detail_cells = [None] * (count * sizes.rows)
    places = fec.detail_places(count, sizes.rows, spec.symbols)
    for cw, rows in zip(detail_codewords, places):
        for word, place in zip(cw.cells, rows):
            detail_cells[place] = [word, PREAMBLE]
    cells.extend(detail_cells)
    cells[0][1] |= FRAME_START | SUBFRAME_START
    data = 0
    for index, length in enumerate(spec.subframe_cells):
        for n in range(length):
            flags = SUBFRAME_START if index > 0 and n == 0 else 0
            if data < spec.preamble_data_cells:
                flags |= PREAMBLE
            cells.append([int(rng.integers(0, 1 << 32)), flags])
            data += 1
    cells = [tuple(cell) for cell in cells]
    return Frame(spec, basic, basic_bits, detail_bits, codewords, cells, data)
