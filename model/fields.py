# ============================================================================
# fields.py  L1-Basic and L1-Detail field builders and parsers
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Bit writer and reader
# ----------------------------------------------------------------------------


class Writer:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        if value < 0 or value >> width:
            raise ValueError("value %d does not fit %d bits" % (value, width))
        self.bits.extend((value >> (width - 1 - i)) & 1 for i in range(width))

    def array(self):
        return np.array(self.bits, dtype=np.uint8)


class Reader:
    def __init__(self, bits):
        self.bits = np.asarray(bits, dtype=np.uint8).tolist()
        self.position = 0
        self.overrun = False

    def get(self, width):
        value = 0
        for _ in range(width):
            if self.position < len(self.bits):
                bit = self.bits[self.position]
            else:
                bit = 0
                self.overrun = True
            value = (value << 1) | bit
            self.position += 1
        return value


# ----------------------------------------------------------------------------
# L1-Basic
# ----------------------------------------------------------------------------

L1B_FIELD_BITS = 168


def _length_mode(value):
    return lambda fields: fields["L1B_frame_length_mode"] == value


# A/322, L1 signaling, L1-Basic syntax: name, width, condition
L1B_LAYOUT = (
    ("L1B_version", 3, None),
    ("L1B_mimo_scattered_pilot_encoding", 1, None),
    ("L1B_lls_flag", 1, None),
    ("L1B_time_info_flag", 2, None),
    ("L1B_return_channel_flag", 1, None),
    ("L1B_papr_reduction", 2, None),
    ("L1B_frame_length_mode", 1, None),
    ("L1B_frame_length", 10, _length_mode(0)),
    ("L1B_excess_samples_per_symbol", 13, _length_mode(0)),
    ("L1B_time_offset", 16, _length_mode(1)),
    ("L1B_additional_samples", 7, _length_mode(1)),
    ("L1B_num_subframes", 8, None),
    ("L1B_preamble_num_symbols", 3, None),
    ("L1B_preamble_reduced_carriers", 3, None),
    ("L1B_L1_Detail_content_tag", 2, None),
    ("L1B_L1_Detail_size_bytes", 13, None),
    ("L1B_L1_Detail_fec_type", 3, None),
    ("L1B_L1_Detail_additional_parity_mode", 2, None),
    ("L1B_L1_Detail_total_cells", 19, None),
    ("L1B_First_Sub_mimo", 1, None),
    ("L1B_First_Sub_miso", 2, None),
    ("L1B_First_Sub_fft_size", 2, None),
    ("L1B_First_Sub_reduced_carriers", 3, None),
    ("L1B_First_Sub_guard_interval", 4, None),
    ("L1B_First_Sub_num_ofdm_symbols", 11, None),
    ("L1B_First_Sub_scattered_pilot_pattern", 5, None),
    ("L1B_First_Sub_scattered_pilot_boost", 3, None),
    ("L1B_First_Sub_sbs_first", 1, None),
    ("L1B_First_Sub_sbs_last", 1, None),
    ("L1B_Reserved", 48, None),
)


def build_basic(fields):
    """The 168 field bits of L1-Basic, without the CRC."""
    writer = Writer()
    for name, width, condition in L1B_LAYOUT:
        if condition is None or condition(fields):
            writer.put(fields[name], width)
    bits = writer.array()
    assert len(bits) == L1B_FIELD_BITS
    return bits


def parse_basic(bits):
    reader = Reader(bits)
    fields = {}
    for name, width, condition in L1B_LAYOUT:
        if condition is None or condition(fields):
            fields[name] = reader.get(width)
    return fields


# ----------------------------------------------------------------------------
# L1-Detail
# ----------------------------------------------------------------------------

SUBFRAME_LAYOUT = (
    ("L1D_mimo", 1),
    ("L1D_miso", 2),
    ("L1D_fft_size", 2),
    ("L1D_reduced_carriers", 3),
    ("L1D_guard_interval", 4),
    ("L1D_num_ofdm_symbols", 11),
    ("L1D_scattered_pilot_pattern", 5),
    ("L1D_scattered_pilot_boost", 3),
    ("L1D_sbs_first", 1),
    ("L1D_sbs_last", 1),
)

PLP_LAYOUT = (
    ("L1D_plp_id", 6),
    ("L1D_plp_lls_flag", 1),
    ("L1D_plp_layer", 2),
    ("L1D_plp_start", 24),
    ("L1D_plp_size", 24),
    ("L1D_plp_scrambler_type", 2),
    ("L1D_plp_fec_type", 4),
)

# L1D_plp_mod and L1D_plp_cod are sent for these fec types only
FEC_TYPES_WITH_MODULATION = range(6)


def has_modulation(plp):
    return plp["L1D_plp_fec_type"] in FEC_TYPES_WITH_MODULATION


def _sbs_flags(basic, subframe, index):
    if index == 0:
        return basic["L1B_First_Sub_sbs_first"], basic["L1B_First_Sub_sbs_last"]
    return subframe["L1D_sbs_first"], subframe["L1D_sbs_last"]


def _walk(io, basic, detail):
    """Visit the L1-Detail fields in order, writing or reading them."""
    io.field(detail, "L1D_version", 4)
    io.field(detail, "L1D_num_rf", 3)
    flag = basic["L1B_time_info_flag"]
    if flag != 0:
        io.field(detail, "L1D_time_sec", 32)
        io.field(detail, "L1D_time_msec", 10)
        if flag >= 2:
            io.field(detail, "L1D_time_usec", 10)
            if flag == 3:
                io.field(detail, "L1D_time_nsec", 10)

    subframes = io.list(detail, "subframes", basic["L1B_num_subframes"] + 1)
    for index, subframe in enumerate(subframes):
        if index > 0:
            for name, width in SUBFRAME_LAYOUT:
                io.field(subframe, name, width)
        if basic["L1B_num_subframes"] > 0:
            io.field(subframe, "L1D_subframe_multiplex", 1)
        io.field(subframe, "L1D_frequency_interleaver", 1)
        if any(_sbs_flags(basic, subframe, index)):
            io.field(subframe, "L1D_sbs_null_cells", 13)
        io.field(subframe, "L1D_num_plp", 6)

        plps = io.list(subframe, "plps", subframe["L1D_num_plp"] + 1)
        for plp in plps:
            for name, width in PLP_LAYOUT:
                io.field(plp, name, width)
            has_mod = has_modulation(plp)
            if has_mod:
                io.field(plp, "L1D_plp_mod", 4)
                io.field(plp, "L1D_plp_cod", 4)
            io.field(plp, "L1D_plp_TI_mode", 2)
            ti_mode = plp["L1D_plp_TI_mode"]
            if ti_mode == 0:
                io.field(plp, "L1D_plp_fec_block_start", 15)
            if ti_mode == 1:
                io.field(plp, "L1D_plp_CTI_fec_block_start", 22)
            if plp["L1D_plp_layer"] == 0:
                io.field(plp, "L1D_plp_type", 1)
                if plp["L1D_plp_type"] == 1:
                    io.field(plp, "L1D_plp_num_subslices", 14)
                    io.field(plp, "L1D_plp_subslice_interval", 24)
                # A PLP without L1D_plp_mod never carries the flag
                if ti_mode in (1, 2) and has_mod and plp["L1D_plp_mod"] == 0:
                    io.field(plp, "L1D_plp_TI_extended_interleaving", 1)
                if ti_mode == 1:
                    io.field(plp, "L1D_plp_CTI_depth", 3)
                    io.field(plp, "L1D_plp_CTI_start_row", 11)
                if ti_mode == 2:
                    io.field(plp, "L1D_plp_HTI_inter_subframe", 1)
                    io.field(plp, "L1D_plp_HTI_num_ti_blocks", 4)
                    io.field(plp, "L1D_plp_HTI_num_fec_blocks_max", 12)
                    if plp["L1D_plp_HTI_inter_subframe"] == 0:
                        io.field(plp, "L1D_plp_HTI_num_fec_blocks", 12)
                    else:
                        io.fields(plp, "L1D_plp_HTI_num_fec_blocks", 12,
                                  plp["L1D_plp_HTI_num_ti_blocks"] + 1)
                    io.field(plp, "L1D_plp_HTI_cell_interleaver", 1)
            else:
                io.field(plp, "L1D_plp_ldm_injection_level", 5)
    if detail["L1D_version"] >= 1:
        io.field(detail, "L1D_bsid", 16)


class _Build:
    def __init__(self):
        self.writer = Writer()

    def field(self, record, name, width):
        self.writer.put(record[name], width)

    def fields(self, record, name, width, count):
        values = self.list(record, name, count)
        for value in values:
            self.writer.put(value, width)

    def list(self, record, name, count):
        if len(record[name]) != count:
            raise ValueError("%s holds %d entries, %d expected"
                             % (name, len(record[name]), count))
        return record[name]


class _Parse:
    def __init__(self, bits):
        self.reader = Reader(bits)

    def field(self, record, name, width):
        record[name] = self.reader.get(width)

    def fields(self, record, name, width, count):
        record[name] = [self.reader.get(width) for _ in range(count)]

    def list(self, record, name, count):
        record[name] = [{} for _ in range(count)]
        return record[name]


def detail_field_bits(basic, detail):
    """L1-Detail fields up to L1D_bsid, without reserved bits and CRC."""
    build = _Build()
    _walk(build, basic, detail)
    return build.writer.array()


def build_detail(basic, detail, size_bytes):
    """The K_L1D - 32 bits covered by the CRC, reserved bits set to 1."""
    bits = detail_field_bits(basic, detail)
    reserved = 8 * size_bytes - 32 - len(bits)
    if reserved < 0:
        raise ValueError("L1-Detail needs %d bits more" % -reserved)
    return np.concatenate([bits, np.ones(reserved, dtype=np.uint8)])


def parse_detail(basic, bits):
    """Parsed L1-Detail and the count of field bits that the parse read."""
    parse = _Parse(bits)
    detail = {}
    _walk(parse, basic, detail)
    return detail, parse.reader.position, parse.reader.overrun


def unsupported(basic, detail):
    """True for field values that the block does not handle."""
    if basic["L1B_L1_Detail_additional_parity_mode"] != 0:
        return True
    if detail is None:
        return False
    if detail["L1D_num_rf"] != 0:
        return True
    return any(plp["L1D_plp_layer"] != 0
               for subframe in detail["subframes"] for plp in subframe["plps"])
