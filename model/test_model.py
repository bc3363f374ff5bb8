# ============================================================================
# test_model.py  Self-tests of the reference model
# ============================================================================

import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

from . import bch, block, crc, extractor, fec, fields, make_cases, plp_map, registers
from . import scrambler
from . import transmitter as tx
from .constellations import (FIRST_QUADRANT, NUC16_R8, NUC64_R9, NUC256_R9, NUC256_R13,
                             label_bits, points)
from .demapper import demap, unpack_cells
from . import formatter
from .formatter import message_memory

# ----------------------------------------------------------------------------
# Tables and sizes
# ----------------------------------------------------------------------------


def test_basic_sizes_match_figures():
    sizes = fec.basic_sizes(1)
    assert (sizes.n_outer, sizes.n_punc, sizes.n_fec, sizes.n_repeat) == (368, 9360, 3968, 3672)
    assert (sizes.n_total, sizes.rows) == (7640, 3820)

    # Mode 7 punctures B = 12,776 bits
    sizes = fec.basic_sizes(7)
    assert (sizes.n_punc, sizes.n_fec, sizes.rows) == (12776, 552, 69)
    cells = [fec.basic_sizes(mode).rows for mode in range(1, 8)]
    assert cells == [3820, 934, 484, 259, 163, 112, 69]


def test_detail_sizes():
    assert fec.sizes(True, 3, 6312).rows == 5774
    assert fec.sizes(True, 7, 6312).rows == 995
    assert fec.sizes(True, 2, 3072).rows == 5082
    try:
        fec.sizes(True, 1, 3080)
    except ValueError:
        pass
    else:
        raise AssertionError("K_sig 3080 in mode 1 accepted")
    assert fec.detail_segments(31560, 7) == (5, 6312)
    assert fec.detail_segments(8000, 4) == (2, 4000)

    # Mode 1 segments of 2,352 bits, so 294 bytes is the largest single codeword
    assert fec.K_SEG == {1: 2352, 2: 3072, 3: 6312, 4: 6312, 5: 6312, 6: 6312, 7: 6312}
    assert fec.detail_segments(8 * 294, 1) == (1, 2352)
    assert fec.detail_segments(8 * 295, 1) == (2, 1184)
    assert fec.detail_segments(8 * 400, 1) == (2, 1600)


def test_mode_1_repetition_beyond_parity():
    sizes = fec.sizes(True, 1, 2000)
    assert (sizes.n_outer, sizes.n_punc, sizes.n_fec, sizes.n_repeat) == (2168, 3752, 11376, 16022)
    assert (sizes.rows, sizes.p_tx) == (13699, 9208)

    # Reordered parity bits 0 to 3,061 go out three times, none is punctured
    count = np.bincount(fec.stream_map(sizes), minlength=fec.N_LDPC)
    copies = count[fec.parity_positions(sizes)]
    assert (copies[:3062] == 3).all() and (copies[3062:9208] == 2).all()
    assert (copies[9208:] == 1).all()

    # The largest single codeword
    sizes = fec.sizes(True, 1, 2352)
    assert (sizes.n_repeat, sizes.rows) == (18706, 15833)
    assert (np.bincount(fec.stream_map(sizes)) == 3).sum() == 18706 - 12960


def test_tables_are_permutations():
    for row, order in enumerate(fec.SHORTENING):
        assert sorted(order) == list(range(len(order))), row
    for row, order in enumerate(fec.PARITY_ORDER):
        first = 9 if row < 3 else 18
        assert sorted(order) == list(range(first, 45)), row


def test_constellations_unit_power():
    for table in (NUC16_R8, NUC64_R9, NUC256_R9, NUC256_R13):
        power = np.mean(np.sum(np.square(table), axis=1))
        assert abs(power - 1.0) < 1e-4, power
    assert FIRST_QUADRANT[1] == ((362, 362),)


# ----------------------------------------------------------------------------
# Outer code, scrambler and CRC
# ----------------------------------------------------------------------------


def test_bch_generator_degree():
    assert len(bch.GENERATOR) - 1 == 168
    assert bch.GENERATOR[0] == 1 and bch.GENERATOR[-1] == 1


def test_bch_corrects_twelve_errors():
    rng = np.random.default_rng(7)
    for k_sig in (200, 1592, 6312):
        word = bch.encode(rng.integers(0, 2, k_sig))
        assert not any(bch.syndromes(word))
        for errors in (0, 1, 12):
            received = word.copy()
            received[rng.choice(len(word), errors, replace=False)] ^= 1
            decoded, corrected, uncorrectable = bch.decode(received)
            assert not uncorrectable and corrected == errors
            assert np.array_equal(decoded, word)


def test_bch_thirteen_errors_not_accepted():
    rng = np.random.default_rng(8)
    for trial in range(20):
        word = bch.encode(rng.integers(0, 2, 3072))
        received = word.copy()
        received[rng.choice(len(word), 13, replace=False)] ^= 1
        decoded, _, uncorrectable = bch.decode(received)
        assert uncorrectable or not np.array_equal(decoded, word)


def test_every_mode_decodes_twelve_errors():
    rng = np.random.default_rng(16)
    for sizes in all_codewords():
        information = rng.integers(0, 2, sizes.k_sig).astype(np.uint8)
        bits = tx.encode_codeword(sizes, information, rng)
        shortened = 5 if sizes.k_ldpc > sizes.n_outer else 0
        for errors in (0, 12):
            hard = tx.corrupt(sizes, bits, errors, shortened, rng)
            assert np.count_nonzero(hard != bits[:sizes.k_ldpc]) == errors + shortened
            padded = np.zeros(32 * sizes.hb_words, dtype=np.uint8)
            padded[:sizes.k_ldpc] = hard
            words = np.packbits(padded).view(">u4").tolist()
            decoded, corrected, uncorrectable = block.decode(sizes, words)
            assert not uncorrectable and corrected == errors, sizes
            assert np.array_equal(decoded, information), sizes


def test_scrambler_round_trip():
    rng = np.random.default_rng(9)
    bits = rng.integers(0, 2, 6312).astype(np.uint8)
    scrambled = scrambler.scramble(bits)
    assert not np.array_equal(scrambled, bits)
    assert np.array_equal(scrambler.descramble(scrambled), bits)
    zeros = scrambler.scramble(np.zeros(16, dtype=np.uint8))
    assert zeros[:8].tolist() == [(0x018F >> tap) & 1 for tap in scrambler.MASK_TAPS]


def test_crc_round_trip():
    rng = np.random.default_rng(10)
    bits = rng.integers(0, 2, 168).astype(np.uint8)
    with_crc = crc.append(bits)
    assert crc.check(with_crc)
    assert crc.crc32(with_crc) == 0
    with_crc[5] ^= 1
    assert not crc.check(with_crc)
    assert crc.crc32([]) == 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Bit mapping and demapper
# ----------------------------------------------------------------------------


def all_codewords():
    for mode in range(1, 8):
        yield fec.basic_sizes(mode)
        yield fec.sizes(True, mode, 200 if mode > 1 else 400)
        yield fec.sizes(True, mode, fec.K_SEG[mode])


def test_stream_map_covers_codeword_once():
    for sizes in all_codewords():
        codeword_bit = fec.stream_map(sizes)
        assert len(codeword_bit) == sizes.n_total
        count = np.bincount(codeword_bit, minlength=fec.N_LDPC)
        shortened = np.zeros(fec.N_LDPC, dtype=bool)
        shortened[:sizes.k_ldpc] = fec.shortened_mask(sizes)
        assert shortened.sum() == sizes.k_ldpc - sizes.n_outer
        assert not count[shortened].any()
        assert np.array_equal(codeword_bit[:sizes.n_outer], fec.info_positions(sizes))

        # Reordered parity bit q: repetition copies, one more below P_tx
        parity_bits = fec.N_LDPC - sizes.k_ldpc
        q = np.arange(parity_bits)
        repeated = sizes.n_repeat // parity_bits + (q < sizes.n_repeat % parity_bits)
        expected = repeated + (q < sizes.p_tx)
        assert np.array_equal(count[fec.parity_positions(sizes)], expected), sizes
        assert expected.max() <= 3
        punctured = (count == 0) & ~shortened
        assert punctured.sum() == max(parity_bits - max(sizes.p_tx, sizes.n_repeat), 0)

    # L1-Basic mode 1 by hand: groups 20 and 11 of parity row 0
    codeword_bit = fec.stream_map(fec.basic_sizes(1))
    assert codeword_bit[368] == 20 * 360 and codeword_bit[368 + 3672] == 20 * 360
    assert codeword_bit[-1] == 11 * 360 + 359


def test_label_positions_cover_stream_once():
    for sizes in all_codewords():
        stream = fec.label_stream(sizes).ravel()
        assert np.array_equal(np.sort(stream), np.arange(sizes.n_total))


def test_high_snr_llr_signs():
    rng = np.random.default_rng(11)
    for sizes in all_codewords():
        bits = tx.encode_codeword(sizes, rng.integers(0, 2, sizes.k_sig), rng)
        words = np.array(tx.modulate(sizes, bits, rng, 0.0), dtype=np.int64)
        words = (words & 0xFFFFFF) | (255 << 24)
        llr = demap(words, sizes.mode)
        sent = bits[fec.stream_map(sizes)][fec.label_stream(sizes)]
        expected_sign = 1 - 2 * sent.astype(np.int64)
        assert np.all(llr * expected_sign >= 0), sizes

        # Close NUC points leave a zero LLR where the nearest point of the
        # other bit value lies within sqrt(1280) of the sent point.
        x, y = points(sizes.mode)
        labels = label_bits(sizes.mode)
        i, q, _ = unpack_cells(words)
        distance = (i[:, None] - x[None, :]) ** 2 + (q[:, None] - y[None, :]) ** 2
        for k in range(sizes.eta):
            other = labels[None, :, k] != sent[:, k, None]
            nearest = np.where(other, distance, 1 << 30).min(axis=1)
            assert np.array_equal(llr[:, k] != 0, nearest >= 1280), (sizes, k)


def test_memory_of_clean_codeword():
    rng = np.random.default_rng(12)
    for sizes in all_codewords():
        bits = tx.encode_codeword(sizes, rng.integers(0, 2, sizes.k_sig), rng)
        sent = bits[fec.stream_map(sizes)][fec.label_stream(sizes)]
        memory = message_memory(sizes, 9 * (1 - 2 * sent.astype(np.int64)))
        count = np.bincount(fec.stream_map(sizes), minlength=fec.N_LDPC)
        expected = 9 * (1 - 2 * bits.astype(np.int64)) * count
        expected[:sizes.k_ldpc][fec.shortened_mask(sizes)] = 31
        assert np.array_equal(memory.llr, expected)
        assert memory.add_count == int(np.maximum(count - 1, 0).sum())
        assert np.array_equal(memory.added, count >= 2)


def test_copies_added_in_row_order():
    def final_llr(sizes, copies, values):
        stream = fec.label_stream(sizes)
        llr = np.zeros(stream.shape, dtype=np.int64)
        for copy, value in zip(copies, values):
            llr[stream == copy] = value
        memory = message_memory(sizes, llr)
        bit = fec.parity_positions(sizes)[0]
        assert memory.copies[bit] == 3 and memory.added[bit]
        return memory.llr[bit]

    # 250 bytes: copies of reordered parity bit 0 at stream bits 2,168 and
    # 15,128 of the repetition and 18,190 of the part sent once, in rows
    # 2,168, 1,429 and 4,491, so the copy sent once is added last
    sizes = fec.sizes(True, 1, 2000)
    copies = [sizes.n_outer, sizes.n_outer + 12960, sizes.n_outer + sizes.n_repeat]
    assert [c % sizes.rows for c in copies] == [2168, 1429, 4491]
    for values, final in (((31, 31, -31), 0), ((31, -31, 31), 31), ((-31, -31, 31), 0),
                          ((-20, -20, 15), -16)):
        assert final_llr(sizes, copies, values) == final, values

    # 294 bytes: the second repetition copy lies in row 15,480, after the copy
    # sent once in row 5,393, so that copy is added second
    sizes = fec.sizes(True, 1, 2352)
    copies = [sizes.n_outer, sizes.n_outer + 12960, sizes.n_outer + sizes.n_repeat]
    assert [c % sizes.rows for c in copies] == [2520, 15480, 5393]
    assert final_llr(sizes, copies, (31, -31, 31)) == 0
    assert final_llr(sizes, copies, (31, 31, -31)) == 31

    # Within a row the copies go by stream bit
    for sizes in all_codewords():
        order = formatter.copy_order(sizes)
        row = order // sizes.eta
        assert np.array_equal(row, np.sort(row))
        taken = fec.label_stream(sizes).ravel()[order]
        same_row = row[1:] == row[:-1]
        assert (taken[1:][same_row] > taken[:-1][same_row]).all()


def test_single_codeword_copies_in_arrival_order():
    # 250 bytes over two symbols: even rows 0 to 13,696, odd rows 1 to
    # 13,697, then the leftover row 13,698
    sizes = fec.sizes(True, 1, 2000)
    ranks = fec.row_ranks(1, sizes.rows, 2)
    assert sizes.rows == 13699
    assert np.argsort(ranks).tolist() == (list(range(0, 13697, 2)) + list(range(1, 13698, 2))
                                          + [13698])
    assert np.array_equal(fec.row_ranks(2, sizes.rows, 2), np.arange(sizes.rows))

    # Rows in arrival order, and by stream bit within a row
    order = formatter.copy_order(sizes, ranks)
    row = order // sizes.eta
    assert np.array_equal(ranks[row], np.arange(sizes.rows).repeat(sizes.eta))
    taken = fec.label_stream(sizes).ravel()[order]
    same_row = row[1:] == row[:-1]
    assert (taken[1:][same_row] > taken[:-1][same_row]).all()

    # Reordered parity bit 1 arrives in rows 1,430, 4,492 and 2,169, so
    # +31, +31 and -31 in that order end on 0, and on 31 in row order
    stream = fec.label_stream(sizes)
    copies = {1430: sizes.n_outer + 12961, 4492: sizes.n_outer + sizes.n_repeat + 1,
              2169: sizes.n_outer + 1}
    assert [c % sizes.rows for c in copies.values()] == list(copies)
    assert ranks[list(copies)].tolist() == [715, 2246, 7933]
    llr = np.zeros(stream.shape, dtype=np.int64)
    for copy, value in zip(copies.values(), (31, 31, -31)):
        llr[stream == copy] = value
    bit = fec.parity_positions(sizes)[1]
    assert message_memory(sizes, llr, ranks).llr[bit] == 0
    assert message_memory(sizes, llr).llr[bit] == 31

    # The first copy to arrive is written, so a pair sums alike in both orders
    for rows in (4678, 11274):
        sizes = fec.sizes(True, 1, {4678: 512, 11274: 1600}[rows])
        assert sizes.rows == rows
        rng = np.random.default_rng(rows)
        llr = rng.integers(-31, 32, (sizes.rows, sizes.eta))
        arrival = message_memory(sizes, llr, fec.row_ranks(1, sizes.rows, 2))
        in_rows = message_memory(sizes, llr)
        twice = arrival.copies == 2
        assert np.array_equal(arrival.llr[twice], in_rows.llr[twice])
        assert arrival.add_count == in_rows.add_count


def test_opposed_triples():
    rng = np.random.default_rng(30)
    for k_sig, symbols in ((2000, 2), (1600, 4)):
        sizes = fec.sizes(True, 1, k_sig)
        spec = make_cases.single_frame(rng, 7, 1, k_sig // 8, symbols, 40)
        codeword = tx.build_codeword(sizes, rng.integers(0, 2, k_sig), spec, 1, rng)
        bits = tx.oppose_triples(codeword, symbols, 4)
        ranks = fec.row_ranks(1, sizes.rows, symbols)
        arrival = formatter.codeword_memory(sizes, codeword.cells, ranks)
        in_rows = formatter.codeword_memory(sizes, codeword.cells)
        assert len(bits) == 4 and (arrival.copies[bits] == 3).all()
        assert (arrival.llr[bits] == 0).all()
        assert np.array_equal(np.abs(in_rows.llr[bits]), [31] * 4)
        assert np.array_equal(in_rows.llr[bits], 31 * (1 - 2 * codeword.bits[bits].astype(int)))


def test_demapper_saturation_and_zero_csi():
    words = np.array([(255 << 24) | (0x800 << 12) | 0x7FF, (0 << 24) | (362 << 12) | 362])
    llr = demap(words, 1)
    assert llr[0].tolist() == [-31, 31]
    assert llr[1].tolist() == [0, 0]


# ----------------------------------------------------------------------------
# L1-Detail arrival order and store span
# ----------------------------------------------------------------------------


def test_detail_arrival_order():
    # R = 5 and P = 2: rows 0, 2, 1, 3, 4, which a single codeword keeps
    assert fec.spread_arrivals(5, 2).tolist() == [0, 2, 1, 3, 4]
    assert np.argsort(fec.spread_arrivals(5, 2)).tolist() == [0, 2, 1, 3, 4]
    assert np.argsort(fec.row_ranks(1, 5, 2)).tolist() == [0, 2, 1, 3, 4]
    assert fec.row_ranks(3, 5, 2).tolist() == [0, 1, 2, 3, 4]

    # Codewords of three rows over two symbols, then seven cells over three
    assert fec.detail_places(2, 3, 2).tolist() == [[0, 3, 1], [4, 2, 5]]
    assert fec.spread_arrivals(7, 3).tolist() == [0, 2, 4, 1, 3, 5, 6]

    # One symbol keeps codeword after codeword
    assert fec.detail_places(3, 5, 1).tolist() == [list(range(5 * c, 5 * c + 5))
                                                  for c in range(3)]

    # Every arrival once, each column in increasing cell order
    for total, symbols in ((3802, 2), (2073, 4), (1514, 8), (391, 3), (3, 8)):
        arrival = fec.spread_arrivals(total, symbols)
        assert np.array_equal(np.sort(arrival), np.arange(total))
        cell = np.argsort(arrival)
        depth = total // symbols
        for column in range(symbols):
            part = cell[column * depth:(column + 1) * depth]
            assert (part % symbols == column).all() and (np.diff(part) == symbols).all()
        assert (cell[symbols * depth:] == np.arange(symbols * depth, total)).all()


def test_store_span():
    assert fec.store_span(5, 2) == 2
    assert fec.store_span(5774, 1) == 0
    assert fec.store_span(3802, 2) == 1901

    # Arrival of the last of the first P cells
    for total, symbols in ((3802, 2), (2073, 4), (4680, 8), (391, 3), (8, 8)):
        arrival = fec.spread_arrivals(total, symbols)
        assert fec.store_span(total, symbols) == arrival[:symbols].max()

    # The spread run's frames at and above the limit
    largest, smallest_above = make_cases.span_limits()
    step_above = make_cases.next_span(largest)
    spans = [fec.store_span(make_cases.detail_cells(mode, size_bytes), symbols)
             for mode, symbols, size_bytes in (largest, smallest_above, step_above)]
    assert spans[0] <= block.STORE_CELLS < min(spans[1:])
    for mode, _, size_bytes in (largest, smallest_above, step_above):
        assert fec.detail_segments(8 * size_bytes, mode)[0] > 1
    if block.STORE_CELLS == 4096:
        assert (largest, smallest_above, step_above) == ((4, 5, 1215), (5, 2, 3196),
                                                         (4, 5, 1217))
        assert spans == [4096, 4097, 4100]


# ----------------------------------------------------------------------------
# Fields, map and extraction
# ----------------------------------------------------------------------------


def test_fields_round_trip():
    rng = np.random.default_rng(13)
    basic = tx.basic_fields(L1B_time_info_flag=3, L1B_num_subframes=1)
    plps = [make_cases.random_plp(rng, n, 10 * n, 10) for n in range(6)]
    plps.append(tx.plp(9, 0, 90, L1D_plp_type=1, L1D_plp_num_subslices=3,
                       L1D_plp_subslice_interval=40))
    detail = tx.detail_fields([tx.subframe(plps[:4]), tx.subframe(plps[4:], index=1)])
    bits = fields.detail_field_bits(basic, detail)
    parsed, used, overrun = fields.parse_detail(basic, bits)
    assert used == len(bits) and not overrun
    assert np.array_equal(fields.detail_field_bits(basic, parsed), bits)
    basic_bits = fields.build_basic(basic)
    assert len(basic_bits) == 168
    assert fields.parse_basic(basic_bits) == {
        name: basic[name] for name in fields.parse_basic(basic_bits)}


def test_hti_fec_blocks_per_ti_block():
    basic = tx.basic_fields()
    lengths = {}
    for inter, blocks in ((0, 3), (1, 3), (1, 15)):
        counts = list(range(1, blocks + 2)) if inter else 5
        hti = tx.plp(1, 0, 10, L1D_plp_TI_mode=2, L1D_plp_HTI_inter_subframe=inter,
                     L1D_plp_HTI_num_ti_blocks=blocks, L1D_plp_HTI_num_fec_blocks=counts)
        detail = tx.detail_fields([tx.subframe([hti, tx.plp(2, 10, 10)])])
        bits = fields.detail_field_bits(basic, detail)
        parsed, used, overrun = fields.parse_detail(basic, bits)
        assert used == len(bits) and not overrun
        assert parsed["subframes"][0]["plps"][0]["L1D_plp_HTI_num_fec_blocks"] == counts
        assert parsed["subframes"][0]["plps"][1]["L1D_plp_id"] == 2
        lengths[(inter, blocks)] = len(bits)

    # Four and sixteen fields of 12 bits against one
    assert lengths[(1, 3)] - lengths[(0, 3)] == 3 * 12
    assert lengths[(1, 15)] - lengths[(0, 3)] == 15 * 12


def test_fec_types_without_modulation():
    basic = tx.basic_fields()
    lengths = []
    for fec_type in (5, 6, 11, 15):
        first = tx.plp(1, 0, 10, L1D_plp_fec_type=fec_type, L1D_plp_mod=3, L1D_plp_cod=7)
        detail = tx.detail_fields([tx.subframe([first, tx.plp(2, 10, 10)])])
        bits = fields.detail_field_bits(basic, detail)
        parsed, _, _ = fields.parse_detail(basic, bits)
        plp = parsed["subframes"][0]["plps"][0]
        assert ("L1D_plp_mod" in plp) == (fec_type <= 5)
        lengths.append(len(bits))

        # Slot word 6 and the entry's second word hold mod and cod as 0
        words, slots, _ = plp_map.build(basic, parsed, (0x41, 0x42, 0, 0))
        mod_cod = 0x73 if fec_type <= 5 else 0
        assert words[6] == mod_cod | (fec_type << 8)
        assert words[35] >> 28 == mod_cod & 0xF
        assert slots[1].found and words[8 + 1] == 10
    assert lengths[0] - lengths[1] == 8 and len(set(lengths[1:])) == 1


def test_bsid_from_version_1():
    basic = tx.basic_fields()
    lengths = []
    for version in (0, 1, 2):
        detail = tx.detail_fields([tx.subframe([tx.plp(1, 0, 10)])], L1D_version=version)
        bits = fields.detail_field_bits(basic, detail)
        parsed, _, _ = fields.parse_detail(basic, bits)
        assert ("L1D_bsid" in parsed) == (version >= 1)
        lengths.append(len(bits))
    assert lengths == [lengths[1] - 16, lengths[1], lengths[1]]

    # The last field frame of the modes run leaves fewer than 16 reserved bits
    spec = make_cases.field_frames(np.random.default_rng(1013))[-1]
    frame, (result, _) = run_spec(spec, 31)
    reserved = 8 * frame.basic["L1B_L1_Detail_size_bytes"] - 32 - len(
        fields.detail_field_bits(frame.basic, spec.detail))
    assert 0 <= reserved < 16 and result.good and "L1D_bsid" not in result.detail


def test_l1b_register_words():
    bits = np.zeros(168, dtype=np.uint8)
    bits[[0, 31, 32, 167]] = 1
    words = registers.l1b_words(bits)
    assert words == [0x80000001, 0x80000000, 0, 0, 0, 0x01000000]


def test_extractor_type_0_and_type_1():
    slot0 = plp_map.make_slot(0, tx.plp(1, 10, 25))
    slot1 = plp_map.make_slot(0, tx.plp(2, 5, 30, L1D_plp_type=1, L1D_plp_num_subslices=4,
                                         L1D_plp_subslice_interval=20))
    assert slot1.subslices == 5 and slot1.length == 6 and slot1.members == 30
    cells = [(n, False) for n in range(120)]
    out = extractor.extract(cells, [slot0, plp_map.Slot(), plp_map.Slot(), plp_map.Slot()])
    assert [word for _, _, _, word in out] == list(range(10, 35))
    assert out[0][1] and out[-1][2] and sum(first + last for _, first, last, _ in out) == 2
    out = extractor.extract(cells, [plp_map.Slot(), slot1, plp_map.Slot(), plp_map.Slot()])
    expected = [n for n in range(5, 120) if (n - 5) // 20 <= 4 and (n - 5) % 20 < 6]
    assert [word for _, _, _, word in out] == expected and len(expected) == 30
    assert out[0][1] and out[-1][2] and all(slot == 1 for slot, _, _, _ in out)

    # overlap goes out once on the lower slot
    out = extractor.extract(cells, [plp_map.Slot(), slot1, slot0, plp_map.Slot()])
    words = [word for _, _, _, word in out]
    assert len(words) == len(set(words)) == len(set(expected) | set(range(10, 35)))
    assert all(slot == 1 for slot, _, _, word in out if word in expected)
    own = [(first, last) for slot, first, last, _ in out if slot == 2]
    assert own[0] == (True, False) and not any(last for _, last in own)

    # the second subframe restarts the count
    slot2 = plp_map.make_slot(1, tx.plp(3, 2, 3))
    cells = [(n, n == 50) for n in range(60)]
    out = extractor.extract(cells, [slot2])
    assert [word for _, _, _, word in out] == [52, 53, 54]

    # an interval of 0 has no members
    slot3 = plp_map.make_slot(0, tx.plp(4, 5, 30, L1D_plp_type=1, L1D_plp_num_subslices=2))
    assert slot3.interval == 0 and not extractor.extract([(n, False) for n in range(50)],
                                                         [slot3])


def test_subslice_field_is_count_less_one():
    spec = make_cases.subslice_frame()
    frame, (result, _) = run_spec(spec, 30)
    assert result.good and result.map_words[16 + 3] == 2 and result.map_words[16 + 5] == 10
    assert result.map_words[24:32] == [0] * 8
    assert all(slot == 2 for slot, _, _, _ in result.plp_cells)
    members = [word for _, _, _, word in result.plp_cells]
    data = [word for word, _ in frame.cells[-120:]]
    assert members == [data[n] for n in list(range(5, 15)) + list(range(35, 45))
                       + list(range(65, 75))]
    flags = [(first, last) for _, first, last, _ in result.plp_cells]
    assert flags[0] == (True, False) and flags[-1] == (False, True)
    assert sum(first + last for first, last in flags) == 2


def test_map_overflow():
    rng = np.random.default_rng(14)
    basic = tx.basic_fields(L1B_num_subframes=9)
    subframes = [tx.subframe(make_cases.contiguous(rng, [n % 63 for n in range(12 * i, 12 * i + 12)], [5] * 12),
                             index=i) for i in range(10)]
    subframes[-1]["plps"][-1]["L1D_plp_id"] = 63
    detail = tx.detail_fields(subframes)
    words, slots, overflow = plp_map.build(basic, detail, (0x40 | 63, 0, 0x40 | 1, 0x41))
    assert overflow and slots[0].found and slots[0].subframe == 9
    assert slots[2].found and slots[2].subframe == 0
    assert not slots[1].found and words[8:16] == [0] * 8
    used = (words[32] >> 8) & 0xFF
    assert used <= 223 and words[33 + used:] == [0] * (223 - used)
    assert words[32] & 0xFF == 10 and (words[32] >> 16) & 1
    assert (words[32] >> 17) == 120


# ----------------------------------------------------------------------------
# Frames and cases
# ----------------------------------------------------------------------------


def test_frame_with_corrected_and_uncorrectable_errors():
    rng = np.random.default_rng(15)
    spec = make_cases.simple_frame(rng, 3, 4, size_bytes=1000, errors=(12, 12, 12),
                                   shortened_errors=(9, 9, 9))
    frame = tx.build_frame(spec, rng)
    hard_bits = [cw.hb_words() for cw in frame.codewords]
    result = block.run_frame(3, frame.cells, hard_bits, spec.selects)
    assert result.good and [c.corrected for c in result.codewords] == [12, 12, 12]
    assert len(result.plp_cells) == 120

    spec = make_cases.simple_frame(rng, 5, 2, errors=(0, 14), uncorrectable=(1,))
    frame = tx.build_frame(spec, rng)
    hard_bits = [cw.hb_words() for cw in frame.codewords]
    result = block.run_frame(5, frame.cells, hard_bits, spec.selects)
    assert not result.good and result.error_cause == registers.UNCORRECTABLE
    assert not result.plp_cells


def run_spec(spec, seed, fault=None):
    rng = np.random.default_rng(seed)
    frame = tx.build_frame(spec, rng)
    return frame, make_cases.run_faulty(frame, fault)


def test_spread_detail_cells():
    rng = np.random.default_rng(17)
    spec = make_cases.simple_frame(rng, 7, 7, size_bytes=800, symbols=3, errors=(1, 2, 3))
    frame, (result, sent) = run_spec(spec, 18)
    detail = frame.codewords[1:]
    rows = detail[0].sizes.rows
    first = frame.codewords[0].sizes.rows
    assert len(detail) == 2 and rows == 531

    # Column p holds cells p, p + 3 and so on of both codewords, 354 each
    words = [word for word, _ in frame.cells[first:first + 2 * rows]]
    cells = detail[0].cells + detail[1].cells
    assert words[:177] == detail[0].cells[0::3]
    assert words[177:354] == detail[1].cells[0::3]
    assert words[354:531] == detail[0].cells[1::3]
    assert words == [cells[i] for i in np.argsort(fec.spread_arrivals(2 * rows, 3))]

    # The block takes each codeword's rows from their places
    assert result.good and len(sent) == 3
    for cw, expected in zip(detail, result.codewords[1:]):
        memory = formatter.codeword_memory(cw.sizes, cw.cells)
        assert memory.signature() == expected.memory.signature()

    # One symbol keeps codeword after codeword
    spec = make_cases.simple_frame(rng, 7, 7, size_bytes=800, errors=(1, 2, 3))
    frame, (result, _) = run_spec(spec, 19)
    words = [word for word, _ in frame.cells[first:first + 2 * rows]]
    assert words == frame.codewords[1].cells + frame.codewords[2].cells
    assert result.good

    # The leftover cells of 391 over two symbols go last
    spec = make_cases.simple_frame(rng, 4, 4, size_bytes=39, symbols=2, ids=(21,),
                                   sizes=(240,), chosen=0)
    frame, (result, _) = run_spec(spec, 29)
    cells = frame.codewords[1].cells
    words = [word for word, _ in frame.cells[259:259 + 391]]
    assert words == cells[0:390:2] + cells[1:390:2] + cells[390:]
    assert result.good


def test_store_span_marks_frame_bad():
    rng = np.random.default_rng(20)
    largest, _ = make_cases.span_limits()
    for (mode, symbols, size_bytes), good in ((largest, True),
                                              (make_cases.next_span(largest), False)):
        spec = make_cases.simple_frame(rng, 7, mode, size_bytes=size_bytes, symbols=symbols,
                                       errors=(0,) * 9)
        fault = None if good else make_cases.Fault(registers.SIZE_ERROR)
        _, (result, sent) = run_spec(spec, 21, fault)
        count = fec.detail_segments(8 * size_bytes, mode)[0]
        assert count > 1 and result.good == good
        assert len(sent) == (1 + count if good else 1)
        if not good:
            assert result.error_cause == registers.SIZE_ERROR
            assert result.basic is not None and not result.optional

    # A single codeword is never judged by its span
    for mode, symbols, size_bytes in ((1, 2, 250), (3, 4, 789)):
        spec = make_cases.single_frame(rng, 6, mode, size_bytes, symbols, 33, errors=(0, 0))
        _, (result, sent) = run_spec(spec, 22)
        rows = sent[1].expected.sizes.rows
        assert fec.store_span(rows, symbols) > block.STORE_CELLS
        assert result.good and len(sent) == 2


def test_frame_cut_short():
    rng = np.random.default_rng(22)
    for cut, arrival in ((0, 40), (1, 300)):
        spec = make_cases.simple_frame(rng, 6, 7, size_bytes=800, errors=(1, 1, 1))
        fault = make_cases.Fault(registers.PREAMBLE_ERROR, cut_short=(cut, arrival))
        frame, (result, sent) = run_spec(spec, 23, fault)
        assert len(frame.cells) == cut * 112 + arrival
        assert result.error_cause == registers.PREAMBLE_ERROR and not result.good
        assert [s.cut for s in sent] == [False] * cut + [True]
        assert sent[-1].words == [] and not result.optional
        assert (result.basic is not None) == (cut == 1)

    # A cut after the first L1-Detail codeword would depend on timing
    spec = make_cases.simple_frame(rng, 6, 7, size_bytes=800)
    try:
        run_spec(spec, 24, make_cases.Fault(registers.PREAMBLE_ERROR, cut_short=(2, 5)))
    except AssertionError:
        pass
    else:
        raise AssertionError("cut in the second L1-Detail codeword accepted")


def test_optional_codewords():
    rng = np.random.default_rng(25)

    # Uncorrectable second of three L1-Detail codewords
    spec = make_cases.simple_frame(rng, 5, 7, size_bytes=1600, errors=(0, 2, 20, 1),
                                   uncorrectable=(2,))
    frame, (result, sent) = run_spec(spec, 26)
    assert result.error_cause == registers.UNCORRECTABLE
    assert [(s.optional, s.expected.uncorrectable) for s in sent] == [
        (False, False), (False, False), (False, True), (True, False)]
    assert sent[-1].words == frame.codewords[3].hb_words()
    assert result.optional[0].memory.signature() == formatter.codeword_memory(
        frame.codewords[3].sizes, frame.codewords[3].cells).signature()

    # Wrong word count on L1-Basic, on the first of two and on the last
    for number, optional in ((0, 0), (1, 1), (2, 0)):
        spec = make_cases.simple_frame(rng, 7, 7, size_bytes=800, errors=(0, 0, 0))
        fault = make_cases.Fault(registers.HARD_BIT_COUNT, word_change=(number, -2))
        frame, (result, sent) = run_spec(spec, 27, fault)
        assert len(result.codewords) == number + 1 and len(result.optional) == optional
        assert len(sent[number].words) == frame.codewords[number].sizes.hb_words - 2
        assert [s.optional for s in sent] == [False] * (number + 1) + [True] * optional

    # L1-Basic failures leave no codeword in flight
    spec = make_cases.simple_frame(rng, 7, 7, size_bytes=800, errors=(20, 0, 0),
                                   uncorrectable=(0,))
    _, (result, sent) = run_spec(spec, 28)
    assert len(sent) == 1 and not result.optional


def test_last_error():
    good = block.FrameResult(7, good=True)
    no_mode = block.FrameResult(0, error_cause=registers.NO_BOOTSTRAP)
    cut = block.FrameResult(6, error_cause=registers.PREAMBLE_ERROR)
    results = [good, no_mode, good, cut, good]
    assert registers.last_errors(results) == [0, 0x20020, 0x20020, 0x40008, 0x40008]
    assert registers.last_errors(results, restart=2) == [0, 0x20020, 0, 0x20008, 0x20008]
    assert registers.last_error(0x18001, registers.UNSUPPORTED) == 0x80010040

    # The sweep counts on from the frames, each burst ends on its number
    steps = make_cases.start_steps("registers", 4)
    assert steps[:3] == [32, 0x50020, 0x60020] and steps[32] == 0x240020
    bursts = steps[33:]
    assert bursts[0] == 3 and sum(bursts[1::3]) == 0x8001 - 36
    assert bursts[2::3] == [0x7FFF, 0x8000, 0x8001]
    assert make_cases.start_steps("modes", 7) == [0, 0]


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        for name in make_cases.RUNS:
            committed = make_cases.CASES / name
            if not committed.is_dir():
                raise AssertionError("case %s is missing" % name)
            make_cases.write_run(name, Path(scratch) / name)
            for path in sorted((Path(scratch) / name).iterdir()):
                assert path.read_bytes() == (committed / path.name).read_bytes(), path.name
                assert path.stat().st_size < 1 << 20, path.name


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------


def main():
    failures = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_") or not callable(test):
            continue
        try:
            test()
        except Exception:
            failures += 1
            print("FAIL", name)
            traceback.print_exc()
        else:
            print("pass", name)
    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
