# ============================================================================
# make_cases.py  Writes the testbench cases from the reference model
# ============================================================================

import argparse
import functools
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

from . import block, fec, fields, registers
from . import transmitter as tx

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FULL = ROOT / "build" / "cases"

# ----------------------------------------------------------------------------
# Bench stimulus of a failed frame
# ----------------------------------------------------------------------------


@dataclass
class Fault:
    """Expected ERROR_CAUSE of a failed frame and the stimulus that the
    bench adds. preamble_low is a (codeword, arrival) whose cell is sent
    with cell_preamble low, cut_short the (codeword, arrival) before which
    the frame's cells end, and word_change a (codeword, words added) of the
    decoder's return. An arrival counts the codeword's own cells in the
    order in which they arrive. With next_at_once the next frame's bootstrap
    pulse follows the frame's last cell at once."""
    cause: int
    clear_mode: bool = False
    preamble_low: tuple = ()
    cut_short: tuple = ()
    word_change: tuple = ()
    next_at_once: bool = False


@dataclass
class Sent:
    expected: block.CodewordResult
    words: list
    cut: bool = False
    optional: bool = False


# ----------------------------------------------------------------------------
# Frame builders
# ----------------------------------------------------------------------------


def random_plp(rng, plp_id, start, size, **values):
    ti_mode = int(rng.integers(0, 3))
    settings = dict(L1D_plp_mod=int(rng.integers(0, 6)), L1D_plp_cod=int(rng.integers(0, 12)),
                    L1D_plp_fec_type=int(rng.integers(0, 6)), L1D_plp_TI_mode=ti_mode,
                    L1D_plp_lls_flag=int(rng.integers(0, 2)))
    if ti_mode == 0:
        settings["L1D_plp_fec_block_start"] = int(rng.integers(0, 1 << 15))
    settings.update(values)
    return tx.plp(plp_id, start, size, **settings)


def contiguous(rng, ids, sizes, start=0):
    plps = []
    for plp_id, size in zip(ids, sizes):
        plps.append(random_plp(rng, plp_id, start, size))
        start += size
    return plps


def select(plp_id):
    return 0x40 | plp_id


def simple_frame(rng, basic_mode, detail_mode, ids=(3, 9, 17), sizes=(240, 120, 300),
                 slot=0, chosen=1, **values):
    """One subframe of type 0 PLPs, one of them selected."""
    plps = contiguous(rng, ids, sizes)
    selects = [0, 0, 0, 0]
    selects[slot] = select(ids[chosen])
    detail = tx.detail_fields([tx.subframe(plps)], L1D_bsid=int(rng.integers(0, 1 << 16)))
    settings = dict(subframe_cells=(sum(sizes) + 16,), selects=tuple(selects),
                    errors=tuple(int(e) for e in rng.integers(0, 7, 8)))
    settings.update(values)
    return tx.FrameSpec(basic_mode, detail_mode, detail, **settings)


def fields_frame(rng, first, basic_mode, detail_mode, selects=None, **values):
    """PLP 0 with the given fields, then PLP 1 selected in slot 0."""
    plps = [tx.plp(7, 0, 150, **first), tx.plp(8, 150, 200, L1D_plp_fec_type=3,
                                               L1D_plp_mod=4, L1D_plp_cod=9)]
    detail = tx.detail_fields([tx.subframe(plps)], L1D_bsid=int(rng.integers(0, 1 << 16)))
    settings = dict(subframe_cells=(370,), selects=selects or (select(8), 0, 0, 0),
                    errors=tuple(int(e) for e in rng.integers(0, 7, 3)))
    settings.update(values)
    return tx.FrameSpec(basic_mode, detail_mode, detail, **settings)


def without_modulation(rng, fec_type, basic_mode, detail_mode):
    """PLP 0 of an fec type that sends neither L1D_plp_mod nor L1D_plp_cod,
    selected in slot 1, with 40 reserved bytes after the fields."""
    spec = fields_frame(rng, dict(L1D_plp_fec_type=fec_type, L1D_plp_fec_block_start=4321),
                        basic_mode, detail_mode, selects=(select(8), select(7), 0, 0))
    needed = len(fields.detail_field_bits(spec.basic, spec.detail)) + 32
    spec.size_bytes = -(-needed // 8) + 40
    return spec


def field_frames(rng):
    frames = []

    # L1D_plp_HTI_num_fec_blocks for each TI block, four and sixteen fields
    for blocks, basic_mode, detail_mode in ((3, 4, 3), (15, 2, 5)):
        counts = [int(n) for n in rng.integers(1, 1 << 12, blocks + 1)]
        hti = dict(L1D_plp_TI_mode=2, L1D_plp_HTI_inter_subframe=1,
                   L1D_plp_HTI_num_ti_blocks=blocks, L1D_plp_HTI_num_fec_blocks_max=max(counts),
                   L1D_plp_HTI_num_fec_blocks=counts)
        frames.append(fields_frame(rng, hti, basic_mode, detail_mode))

    # Fec types without L1D_plp_mod and L1D_plp_cod
    for fec_type, basic_mode, detail_mode in ((6, 5, 4), (11, 3, 6), (15, 6, 2)):
        frames.append(without_modulation(rng, fec_type, basic_mode, detail_mode))

    # L1D_version 0 has no L1D_bsid, and fewer than 16 reserved bits follow
    spec = fields_frame(rng, {}, 5, 7)
    spec.detail["L1D_version"] = 0
    frames.append(spec)
    return frames


def repetition_frames(rng):
    """L1-Detail mode 1 whose repetition is longer than the parity."""
    return [
        simple_frame(rng, 7, 1, size_bytes=250, errors=(1, 3)),
        simple_frame(rng, 6, 1, size_bytes=294, slot=1, chosen=2, errors=(0, 12)),
        simple_frame(rng, 5, 1, size_bytes=400, slot=2, chosen=0, errors=(2, 5, 7)),
    ]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def run_modes(rng):
    frames = []
    for mode in range(1, 8):
        basic = tx.basic_fields(L1B_time_info_flag=mode % 4,
                                L1B_frame_length_mode=mode % 2,
                                L1B_time_offset=1000 + mode, L1B_additional_samples=mode,
                                L1B_First_Sub_sbs_first=int(mode == 3))
        errors = (12, 0) if mode % 2 else (0, 12)
        spec = simple_frame(rng, mode, mode, slot=(mode - 1) % 4, basic=basic,
                            errors=errors, shortened_errors=(mode, mode))
        spec.detail.update(L1D_time_sec=1700000000 + mode, L1D_time_msec=mode,
                           L1D_time_usec=2 * mode, L1D_time_nsec=3 * mode)
        if mode == 3:
            spec.detail["subframes"][0]["L1D_sbs_null_cells"] = 77
        frames.append(spec)

    # These frames draw from generators of their own, so the first seven
    # keep their cells.
    frames += field_frames(np.random.default_rng(1013))
    frames += repetition_frames(np.random.default_rng(1017))
    return frames


def single_frame(rng, basic_mode, detail_mode, size_bytes, symbols, plp_id, slot=0, **values):
    """One L1-Detail codeword over the given preamble symbols and one PLP of
    60 cells, selected."""
    return simple_frame(rng, basic_mode, detail_mode, ids=(plp_id,), sizes=(60,), chosen=0,
                        slot=slot, size_bytes=size_bytes, symbols=symbols, **values)


def run_large(rng):
    frames = [simple_frame(rng, 2, 3, size_bytes=789, errors=(4, 9))]

    # Single codewords whose span (P - 1) x floor(R / P) lies above the limit
    # of several codewords. They draw from a generator of their own.
    own = np.random.default_rng(1021)
    frames += [
        single_frame(own, 6, 1, 250, 2, 33, opposed_triples=4, errors=(1, 4)),
        single_frame(own, 4, 3, 789, 4, 34, slot=1, errors=(2, 6)),
        single_frame(own, 7, 1, 200, 4, 35, slot=2, opposed_triples=4, errors=(0, 3)),
        single_frame(own, 5, 1, 235, 6, 36, slot=3, errors=(3, 1)),
    ]
    return frames


def dispersed_subframes(rng, first_ids, second_ids, sizes):
    subframes = []
    for index, ids in enumerate((first_ids, second_ids)):
        plps = [
            random_plp(rng, ids[0], 0, sizes[index][0], L1D_plp_type=1,
                       L1D_plp_num_subslices=7, L1D_plp_subslice_interval=100),
            random_plp(rng, ids[1], 40, sizes[index][1], L1D_plp_type=1,
                       L1D_plp_num_subslices=7, L1D_plp_subslice_interval=100),
            random_plp(rng, ids[2], 800, 60),
        ]
        subframes.append(tx.subframe(plps, index=index, L1D_subframe_multiplex=index))
    return subframes


def run_subframes(rng):
    frames = []
    detail = tx.detail_fields(dispersed_subframes(rng, (1, 2, 30), (5, 6, 31),
                                                  ((320, 400), (325, 407))))
    frames.append(tx.FrameSpec(4, 4, detail, symbols=2, size_bytes=520,
                               subframe_cells=(870, 900), preamble_data_cells=150,
                               selects=(select(1), select(2), select(5), select(6)),
                               errors=(3, 2, 5)))
    detail = tx.detail_fields(dispersed_subframes(rng, (11, 12, 40), (13, 14, 41),
                                                  ((312, 402), (321, 416))))
    frames.append(tx.FrameSpec(5, 2, detail, symbols=2, size_bytes=301,
                               subframe_cells=(880, 860), preamble_data_cells=97,
                               selects=(select(13), select(11), select(14), select(12)),
                               errors=(1, 6)))

    # Repeated L1-Detail bits over all eight preamble symbols. The frame draws
    # from a generator of its own, so the first two frames keep their cells.
    frames.append(simple_frame(np.random.default_rng(1031), 7, 1, symbols=8))

    # Subslice field of 2, so three subslices of 10 cells
    frames.append(subslice_frame())
    return frames


def subslice_frame():
    # Slot 2 with slot 3 empty, so that slot 2 must keep its own subslice
    # count while the extractor loads slot 3 after it
    dispersed = tx.plp(4, 5, 30, L1D_plp_type=1, L1D_plp_num_subslices=2,
                       L1D_plp_subslice_interval=30)
    detail = tx.detail_fields([tx.subframe([dispersed])])
    return tx.FrameSpec(3, 2, detail, subframe_cells=(120,), selects=(0, 0, select(4), 0),
                        errors=(2, 1))


def run_stalls(rng):
    return [
        simple_frame(rng, 3, 5, size_bytes=1400, slot=1, chosen=2),
        simple_frame(rng, 6, 1, symbols=3, slot=2, chosen=0),
        simple_frame(rng, 1, 6, slot=3, chosen=1),
    ]


def run_errors(rng):
    frames = [
        simple_frame(rng, 4, 3, size_bytes=400, errors=(2, 16), uncorrectable=(1,)),
        simple_frame(rng, 5, 4, errors=(0, 3)),
        simple_frame(rng, 6, 5, crc_error=True, errors=(1, 1)),
        simple_frame(rng, 2, 2, errors=(0, 0)),
        simple_frame(rng, 3, 4, size_bytes=1000, errors=(12, 12, 12),
                     shortened_errors=(25, 19, 31)),
    ]

    # Every cause of ERROR_CAUSE, each failure followed by a good frame. These
    # frames draw from a generator of their own, so the first five keep their
    # cells.
    extra = np.random.default_rng(1051)
    num_rf = simple_frame(extra, 6, 2)
    num_rf.detail["L1D_num_rf"] = 1
    failures = [
        (simple_frame(extra, 6, 3, basic_crc_error=True), Fault(registers.CRC_ERROR)),
        (simple_frame(extra, 5, 4, errors=(20, 0), uncorrectable=(0,)),
         Fault(registers.UNCORRECTABLE)),
        (simple_frame(extra, 7, 5, basic_changes={"L1B_L1_Detail_fec_type": 7}),
         Fault(registers.SIZE_ERROR)),
        # One cell more than the 159 of the frame's single L1-Detail codeword
        (simple_frame(extra, 4, 6, basic_changes={"L1B_L1_Detail_total_cells": 160}),
         Fault(registers.SIZE_ERROR)),
        (simple_frame(extra, 7, 1, basic_changes={"L1B_L1_Detail_size_bytes": 0}),
         Fault(registers.SIZE_ERROR)),
        (simple_frame(extra, 7, 3), Fault(registers.PREAMBLE_ERROR, preamble_low=(1, 600))),
        (simple_frame(extra, 5, 2), Fault(registers.PREAMBLE_ERROR, preamble_low=(0, 0))),
        (simple_frame(extra, 6, 4), Fault(registers.HARD_BIT_COUNT, word_change=(1, 1))),
        (simple_frame(extra, 7, 2), Fault(registers.HARD_BIT_COUNT, word_change=(0, -1))),
        (simple_frame(extra, 5, 2), Fault(registers.NO_BOOTSTRAP, clear_mode=True)),
        (simple_frame(extra, 3, 7, basic=tx.basic_fields(L1B_L1_Detail_additional_parity_mode=1)),
         Fault(registers.UNSUPPORTED)),
        (num_rf, Fault(registers.UNSUPPORTED)),
    ]
    for index, failure in enumerate(failures):
        frames.append(failure)
        frames.append(simple_frame(extra, 7 - index % 7, 1 + (3 * index) % 7,
                                   slot=index % 4, chosen=index % 3))

    # Frames marked bad just after their start: the second L1 cell low, then
    # a start with no mode followed at once by a start with its first cell low
    frames += [
        (simple_frame(extra, 6, 3), Fault(registers.PREAMBLE_ERROR, preamble_low=(0, 1))),
        simple_frame(extra, 4, 5, slot=1, chosen=2),
        (simple_frame(extra, 5, 2),
         Fault(registers.NO_BOOTSTRAP, clear_mode=True, next_at_once=True)),
        (simple_frame(extra, 7, 4), Fault(registers.PREAMBLE_ERROR, preamble_low=(0, 0))),
        simple_frame(extra, 3, 6, slot=2, chosen=1),
    ]
    return frames


def run_overflow(rng):
    # Thirteen subframes of eight PLPs fill 222 general words with the next
    # subframe entry, so its first PLP entry is the one that does not fit.
    subframes = []
    cells = []
    for index in range(14):
        if index < 13:
            ids = [(8 * index + j) % 63 for j in range(8)]
            sizes = [3] * 8
        else:
            ids = [(8 * index + j) % 63 for j in range(23)] + [63]
            sizes = [5] * 23 + [40]
        subframes.append(tx.subframe(contiguous(rng, ids, sizes), index=index,
                                     L1D_subframe_multiplex=index % 2))
        cells.append(sum(sizes) + 5)
    detail = tx.detail_fields(subframes)
    return [tx.FrameSpec(4, 5, detail, subframe_cells=tuple(cells),
                         selects=(select(63), 0, select(2), 0), errors=(1, 2, 3, 4))]


def run_short(rng):
    return [
        simple_frame(rng, 7, 2, slot=0, chosen=0),
        simple_frame(rng, 5, 6, slot=1, chosen=2),
        simple_frame(rng, 6, 7, slot=2, chosen=1),
    ]


def run_core_reset(rng):
    """A frame with no mode before the frames that the core resets strike."""
    bad = simple_frame(np.random.default_rng(1071), 5, 2)
    return [(bad, Fault(registers.NO_BOOTSTRAP, clear_mode=True))] + run_short(rng)


def run_apb_reset(rng):
    """A frame that fails its L1-Detail CRC before the frames of run_short."""
    bad = simple_frame(np.random.default_rng(1081), 6, 5, crc_error=True, errors=(1, 1))
    return [bad] + run_short(rng)


def run_registers(rng):
    frames = run_short(rng) + [simple_frame(rng, 4, 4, slot=3, chosen=0)]
    frames[1].selects = (select(9), select(10), 0x05, select(17))
    frames[2].selects = (select(17), select(9), select(17), select(63))
    return frames


def run_workload(rng):
    frames = []
    for symbols in (1, 2):
        first = contiguous(rng, (1, 2, 3, 4), (400, 500, 300, 600))
        second = contiguous(rng, (5, 6, 7), (500, 400, 300))
        detail = tx.detail_fields([tx.subframe(first), tx.subframe(second, index=1)])
        frames.append(tx.FrameSpec(7, 7, detail, size_bytes=3945, symbols=symbols,
                                   subframe_cells=(1800, 1200),
                                   selects=(select(2), select(4), select(6), select(7)),
                                   errors=tuple(int(e) for e in rng.integers(0, 13, 6))))
    return frames


def detail_cells(detail_mode, size_bytes):
    """Cells N_cw x R of an L1-Detail, or None when the size is out of range."""
    try:
        count, k_sig = fec.detail_segments(8 * size_bytes, detail_mode)
        return count * fec.sizes(True, detail_mode, k_sig).rows
    except ValueError:
        return None


@functools.lru_cache
def span_limits(limit=block.STORE_CELLS):
    """(L1-Detail mode, P, bytes) of the L1-Detail of two codewords or more
    with the largest store span allowed, then of the one with the smallest
    span above it, each the one of fewest cells. A single codeword is never
    judged by its span. The frames follow the limit, so that a change of the
    limit needs no new sizes."""
    layouts = []
    for mode in range(2, 8):
        for size_bytes in range(40, 1 << 13):
            total = detail_cells(mode, size_bytes)
            if total is None or fec.detail_segments(8 * size_bytes, mode)[0] < 2:
                continue
            for symbols in range(2, 9):
                layouts.append((fec.store_span(total, symbols), total,
                                (mode, symbols, size_bytes)))
    allowed = [(-span, total, layout) for span, total, layout in layouts if span <= limit]
    above = [(span, total, layout) for span, total, layout in layouts if span > limit]
    return min(allowed)[2], min(above)[2]


def next_span(layout):
    """The next larger size of a layout whose store span differs."""
    mode, symbols, size_bytes = layout
    span = fec.store_span(detail_cells(mode, size_bytes), symbols)
    while fec.store_span(detail_cells(mode, size_bytes), symbols) == span:
        size_bytes += 1
    return mode, symbols, size_bytes


def residue_bytes(detail_mode, symbols, leftover):
    """Smallest L1-Detail size from 40 bytes of a single codeword whose R mod P
    is 0, or other than 0 when leftover is set."""
    for size_bytes in range(40, 400):
        total = detail_cells(detail_mode, size_bytes)
        single = fec.detail_segments(8 * size_bytes, detail_mode)[0] == 1
        if total and single and bool(total % symbols) == leftover:
            return size_bytes
    raise ValueError("no size of mode %d for P = %d" % (detail_mode, symbols))


def single_codeword_frames(rng):
    """Single codewords streamed in arrival order over several symbols."""
    frames = [
        # Copies of a bit one and six arrivals apart, the last with R odd
        single_frame(rng, 3, 1, 64, 2, 41, slot=1),
        single_frame(rng, 2, 1, 65, 2, 42, slot=2),
    ]

    # R mod P of 0 and of more, modes 2 to 7. Mode 2 has R a multiple of 6.
    layouts = ((5, 4, 2, False), (6, 3, 2, True), (7, 2, 3, False), (4, 5, 3, True),
               (3, 7, 5, False), (2, 6, 5, True), (1, 3, 8, False), (6, 7, 8, True),
               (4, 2, 5, True))
    for index, (basic_mode, detail_mode, symbols, leftover) in enumerate(layouts):
        size_bytes = residue_bytes(detail_mode, symbols, leftover)
        frames.append(single_frame(rng, basic_mode, detail_mode, size_bytes, symbols,
                                   43 + index, slot=index % 4))

    # Column 6 reads the last bit of a parity group on row 1, so symbol 2
    # starts its column in the next group
    frames.append(single_frame(rng, 5, 6, 187, 3, 52, slot=1))
    return frames


def run_spread(rng):
    largest, smallest_above = span_limits()
    step_above = next_span(largest)
    frames = [
        # Two codewords of 1,901 cells, codeword 0 in the even and codeword 1
        # in the odd cells of both symbols
        simple_frame(rng, 6, 4, size_bytes=870, symbols=2, slot=1),
        simple_frame(rng, 7, 7, size_bytes=1600, symbols=4, slot=2, chosen=2),
        simple_frame(rng, 5, 6, size_bytes=800, symbols=8, slot=3, chosen=0),

        # Largest store span allowed, then one size step above
        simple_frame(rng, 7, largest[0], size_bytes=largest[2], symbols=largest[1],
                     errors=(3, 5, 7)),
        (simple_frame(rng, 6, step_above[0], size_bytes=step_above[2],
                      symbols=step_above[1]), Fault(registers.SIZE_ERROR)),

        # Selected PLP on the first data cell, after a short L1-Detail
        simple_frame(rng, 7, 7, chosen=0, sizes=(200, 120, 300)),

        # Smallest span above the limit
        (simple_frame(rng, 7, smallest_above[0], size_bytes=smallest_above[2],
                      symbols=smallest_above[1]), Fault(registers.SIZE_ERROR)),
        simple_frame(rng, 6, 2, symbols=3, slot=2, chosen=2),

        # Uncorrectable first codeword, the second spread among its cells
        simple_frame(rng, 7, 6, size_bytes=800, symbols=2, errors=(1, 20, 2),
                     uncorrectable=(1,)),
        simple_frame(rng, 5, 7, slot=3, chosen=1),

        # One codeword of 391 cells, so R mod P of 1, over two and three symbols
        simple_frame(rng, 4, 4, size_bytes=39, symbols=2, ids=(21,), sizes=(240,), chosen=0),
        simple_frame(rng, 3, 4, size_bytes=39, symbols=3, ids=(22,), sizes=(240,), chosen=0,
                     slot=1),
    ]
    frames += single_codeword_frames(np.random.default_rng(1033))
    return frames


def run_aborts(rng):
    failures = [
        (simple_frame(rng, 7, 7, size_bytes=800, errors=(2, 20, 1), uncorrectable=(1,)),
         Fault(registers.UNCORRECTABLE)),
        (simple_frame(rng, 5, 6, size_bytes=1600, errors=(0, 3, 20, 4), uncorrectable=(2,)),
         Fault(registers.UNCORRECTABLE)),
        (simple_frame(rng, 6, 5), Fault(registers.PREAMBLE_ERROR, cut_short=(0, 57))),
        (simple_frame(rng, 7, 7, size_bytes=800),
         Fault(registers.PREAMBLE_ERROR, cut_short=(1, 300))),
        (simple_frame(rng, 6, 7, size_bytes=800, crc_error=True), Fault(registers.CRC_ERROR)),
        (simple_frame(rng, 7, 6, size_bytes=800),
         Fault(registers.HARD_BIT_COUNT, word_change=(1, -1))),
    ]
    frames = []
    for index, failure in enumerate(failures):
        frames.append(failure)
        frames.append(simple_frame(rng, 7 - index % 3, 7 - (2 * index) % 5,
                                   slot=index % 4, chosen=index % 3))

    # All 30 data cells belong to the PLP selected in slot 0, so that the
    # output stall over the next frame start ends on plp_last
    frames.append(simple_frame(np.random.default_rng(1039), 6, 5, ids=(25,), sizes=(30,),
                               chosen=0, subframe_cells=(30,)))
    return frames


RUNS = {
    "modes": (101, run_modes),
    "large": (102, run_large),
    "subframes": (103, run_subframes),
    "stalls": (104, run_stalls),
    "errors": (105, run_errors),
    "overflow": (106, run_overflow),
    "core_reset": (107, run_core_reset),
    "apb_reset": (108, run_apb_reset),
    "registers": (109, run_registers),
    "workload": (110, run_workload),
    "spread": (111, run_spread),
    "aborts": (112, run_aborts),
}

# The bench's core resets strike in the first good frame of these runs, which
# is then sent again, so FRAME_COUNT starts from 0 there.
CORE_RESET_RUNS = {"core_reset"}

# Frame starts with no mode captured that the bench sends after the last
# frame. First come two single starts at each offset of the cycle sweep, then
# bursts, each given by the frame number it ends on. Together the bursts set
# every bit of LAST_ERROR[31:16] and of the FRAME_COUNT bits that it adds.
SWEEP_OFFSETS = {"registers": 16}
BURSTS = {"registers": (0x7FFF, 0x8000, 0x8001)}

# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------


def check_frame(frame, result, fault):
    """Compare the block's expected decode with what was sent."""
    spec = frame.spec
    if fault:
        assert result.error_cause == fault.cause, (result.error_cause, fault.cause)
    expect_good = not spec.uncorrectable and not spec.crc_error and not fault
    assert result.good == expect_good, (result.good, result.error_cause)
    assert not any(cw.uncorrectable or cw.cut for cw in result.optional)
    if not result.good:
        return
    assert result.basic == fields.parse_basic(frame.basic_bits[:168])
    sent = fields.detail_field_bits(frame.basic, spec.detail)
    parsed = fields.detail_field_bits(result.basic, result.detail)
    assert np.array_equal(sent, parsed)


def cell_index(frame, number, arrival):
    """Index in the frame's cells of a codeword's cell."""
    basic_rows = frame.codewords[0].sizes.rows
    if number == 0:
        return arrival
    detail = frame.codewords[1:]
    places = fec.detail_places(len(detail), detail[0].sizes.rows, frame.spec.symbols)
    return basic_rows + int(np.sort(places[number - 1])[arrival])


def failed(result, cause, count):
    """The result cut back to the first count codewords, failed by cause.
    The L1-Detail codewords after the failing one become optional."""
    if count >= 2:
        result.optional = result.codewords[count:]
    result.codewords = result.codewords[:count]
    result.error_cause = cause
    result.good = False
    result.plp_cells = []
    if count <= 1:
        result.basic = None
        result.l1b_words = [0] * registers.L1B_FIELD_WORDS
    return result


def run_faulty(frame, fault):
    """Expected result and codewords sent of a frame and its bench stimulus."""
    words = [cw.hb_words() for cw in frame.codewords]
    if fault and fault.clear_mode:
        return block.FrameResult(0, error_cause=registers.NO_BOOTSTRAP), []

    # A cell sent with cell_preamble low, or the end of a frame cut short,
    # fails the codeword that holds it. Every earlier codeword must be
    # complete by then, or the outcome would depend on timing.
    place = None
    if fault and fault.preamble_low:
        number, arrival = fault.preamble_low
        place = cell_index(frame, number, arrival)
        word, flags = frame.cells[place]
        frame.cells[place] = (word, flags & ~tx.PREAMBLE)
    if fault and fault.cut_short:
        number, arrival = fault.cut_short
        assert number <= 1, "a cut after the first L1-Detail codeword depends on timing"
        place = cell_index(frame, number, arrival)
        frame.cells = frame.cells[:place]
    if place is not None:
        for earlier, cw in enumerate(frame.codewords[:number]):
            assert cell_index(frame, earlier, cw.sizes.rows - 1) < place

    result = block.run_frame(frame.spec.basic_mode, frame.cells, words, frame.spec.selects)
    if place is not None:
        assert len(result.codewords) == number + 1 and result.codewords[-1].cut
        words[number] = []

    # A codeword returned with a wrong word count is never decoded
    if fault and fault.word_change:
        assert result.good
        number, change = fault.word_change
        if change > 0:
            words[number] = words[number] + [0x5A5A5A5A] * change
        else:
            words[number] = words[number][:change]
        result = failed(result, registers.HARD_BIT_COUNT, number + 1)
        result.codewords[number] = replace(result.codewords[number], uncorrectable=False)

    required = len(result.codewords)
    sent = [Sent(expected, words[number], expected.cut)
            for number, expected in enumerate(result.codewords)]
    sent += [Sent(expected, words[required + number], optional=True)
             for number, expected in enumerate(result.optional)]
    return result, sent


def simulate(name):
    seed, builder = RUNS[name]
    rng = np.random.default_rng(seed)
    entries = [item if isinstance(item, tuple) else (item, None) for item in builder(rng)]
    frames, results, sent, faults = [], [], [], []
    for spec, fault in entries:
        frame = tx.build_frame(spec, rng)
        result, codewords = run_faulty(frame, fault)
        check_frame(frame, result, fault)
        frames.append(frame)
        results.append(result)
        sent.append(codewords)
        faults.append(fault)
    return seed, frames, results, sent, faults


HEADER = "// Generated by model/make_cases.py from the reference model. Do not edit.\n"


def write_hex(path, values, digits):
    path.write_text(HEADER + "".join("%0*x\n" % (digits, value) for value in values))


def start_steps(name, frames):
    """Count of sweep starts and LAST_ERROR after each, then count of bursts
    and starts, FRAME_COUNT and LAST_ERROR of each."""
    number = frames
    sweep = []
    for _ in range(2 * SWEEP_OFFSETS.get(name, 0)):
        number += 1
        sweep.append(registers.last_error(number, registers.NO_BOOTSTRAP))
    bursts = []
    for target in BURSTS.get(name, ()):
        bursts.extend([target - number, target,
                       registers.last_error(target, registers.NO_BOOTSTRAP)])
        number = target
    return [len(sweep)] + sweep + [len(bursts) // 3] + bursts


def write_run(name, folder):
    seed, frames, results, sent, faults = simulate(name)
    folder.mkdir(parents=True, exist_ok=True)

    cells, frame_lines, selects, l1b, maps = [], [], [], [], []
    codewords, llr, hard_bits, plp = [], [], [], []
    for number, (frame, result) in enumerate(zip(frames, results)):
        fault = faults[number]
        clear = int(bool(fault and fault.clear_mode))
        short = int(bool(fault and fault.cut_short))
        at_once = int(bool(fault and fault.next_at_once))
        cells.extend((flags << 32) | word for word, flags in frame.cells)
        frame_lines.append((int(result.good) << 31) | (result.mode << 28) | (at_once << 26)
                           | (short << 25) | (clear << 24) | (len(result.codewords) << 16)
                           | (len(result.optional) << 8) | result.error_cause)
        selects.extend(frame.spec.selects)
        l1b.extend(result.l1b_words)
        maps.extend(result.map_words if result.good else [0] * len(result.map_words))
        for codeword in sent[number]:
            expected = codeword.expected
            sizes = expected.sizes
            codewords.append((number << 24) | (int(sizes.code == "B") << 23)
                             | (int(expected.uncorrectable) << 22) | (int(codeword.cut) << 21)
                             | (int(codeword.optional) << 20) | (len(codeword.words) << 8))
            llr.extend([expected.memory.signature(), expected.memory.add_count, 16200])
            hard_bits.extend(codeword.words)
        plp.extend((slot << 34) | (int(first) << 33) | (int(last) << 32) | word
                   for slot, first, last, word in result.plp_cells)

    restart = None
    if name in CORE_RESET_RUNS:
        restart = next(number for number, result in enumerate(results) if result.good)

    meta = [len(cells), len(frames), len(codewords), len(plp), len(hard_bits), seed]
    write_hex(folder / "meta.hex", meta, 8)
    write_hex(folder / "cells.hex", cells, 9)
    write_hex(folder / "frames.hex", frame_lines, 8)
    write_hex(folder / "select.hex", selects, 8)
    write_hex(folder / "l1b.hex", l1b, 8)
    write_hex(folder / "map.hex", maps, 8)
    write_hex(folder / "cw.hex", codewords, 8)
    write_hex(folder / "llr.hex", llr, 8)
    write_hex(folder / "hb.hex", hard_bits, 8)
    write_hex(folder / "plp.hex", plp, 9)
    write_hex(folder / "last.hex", registers.last_errors(results, restart), 8)
    write_hex(folder / "starts.hex", start_steps(name, len(frames)), 8)
    return frames, results


def write_full(name, folder):
    """Full message memories, 16,200 signature bytes a codeword."""
    _, _, results, _, _ = simulate(name)
    folder.mkdir(parents=True, exist_ok=True)
    values = []
    for result in results:
        for expected in result.codewords + result.optional:
            values.extend(expected.memory.signature_bytes().tolist())
    write_hex(folder / "memory.hex", values, 2)


def summary(name, frames, results):
    cells = sum(len(frame.cells) for frame in frames)
    l1 = [sum(c.sizes.rows for c in result.codewords) for result in results]
    plp = sum(len(result.plp_cells) for result in results)
    state = "".join("G" if result.good else "B" for result in results)
    return "%-11s %2d frames %s  cells %6d  L1 cells %s  PLP cells %d" % (
        name, len(frames), state, cells, l1, plp)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--full", metavar="RUN", choices=sorted(RUNS),
                        help="write the full message memories of RUN to build/cases")
    parser.add_argument("runs", nargs="*", metavar="RUN", help="runs to write (all)")
    arguments = parser.parse_args()

    if arguments.full:
        write_full(arguments.full, FULL / arguments.full)
        print("wrote", FULL / arguments.full / "memory.hex")
        return
    for name in arguments.runs or RUNS:
        if name not in RUNS:
            parser.error("unknown run %s" % name)
        frames, results = write_run(name, CASES / name)
        print(summary(name, frames, results))


if __name__ == "__main__":
    main()
