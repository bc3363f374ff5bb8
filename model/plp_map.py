# ============================================================================
# plp_map.py  PLP map words written by the L1-Detail parse
# ============================================================================

from dataclasses import dataclass

from . import fields

MAP_WORDS = 256
SLOTS = 4
SLOT_WORDS = 8
HEADER = 32
GENERAL_FIRST = 33


@dataclass
class Slot:
    found: bool = False
    plp_type: int = 0
    layer: int = 0
    subframe: int = 0
    plp_id: int = 0
    start: int = 0
    size: int = 0
    num_subslices: int = 0
    interval: int = 0
    length: int = 0
    plp_mod: int = 0
    plp_cod: int = 0
    fec_type: int = 0
    ti_mode: int = 0

    def words(self):
        if not self.found:
            return [0] * SLOT_WORDS
        return [
            (1 << 31) | (self.plp_type << 30) | (self.layer << 28)
            | (self.subframe << 16) | self.plp_id,
            self.start,
            self.size,
            self.num_subslices,
            self.interval,
            self.length,
            self.plp_mod | (self.plp_cod << 4) | (self.fec_type << 8)
            | (self.ti_mode << 12),
            0,
        ]

    @property
    def subslices(self):
        """Subslice count N of a type 1 PLP, one more than the field."""
        return self.num_subslices + 1

    @property
    def members(self):
        if self.plp_type == 0:
            return self.size
        return self.subslices * self.length


def select_fields(select):
    return bool((select >> 6) & 1), select & 0x3F


def make_slot(subframe_index, plp):
    plp_type = plp["L1D_plp_type"]
    size = plp["L1D_plp_size"]
    if plp_type == 0:
        num_subslices, interval, length = 0, 0, size
    else:
        num_subslices = plp["L1D_plp_num_subslices"]
        interval = plp["L1D_plp_subslice_interval"]
        length = size // (num_subslices + 1)
    return Slot(True, plp_type, plp["L1D_plp_layer"], subframe_index,
                plp["L1D_plp_id"], plp["L1D_plp_start"], size, num_subslices,
                interval, length, modulation(plp), coding(plp),
                plp["L1D_plp_fec_type"], plp["L1D_plp_TI_mode"])


def modulation(plp):
    """L1D_plp_mod, 0 when the fec type does not send it."""
    return plp.get("L1D_plp_mod", 0) if fields.has_modulation(plp) else 0


def coding(plp):
    return plp.get("L1D_plp_cod", 0) if fields.has_modulation(plp) else 0


def subframe_entry(basic, subframe, index):
    if index == 0:
        fft = basic["L1B_First_Sub_fft_size"]
        guard = basic["L1B_First_Sub_guard_interval"]
        mimo = basic["L1B_First_Sub_mimo"]
    else:
        fft = subframe["L1D_fft_size"]
        guard = subframe["L1D_guard_interval"]
        mimo = subframe["L1D_mimo"]
    return [(0b01 << 30) | (index << 16) | (subframe["L1D_num_plp"] << 10)
            | (fft << 8) | (guard << 4) | mimo]


def plp_entry(index, plp):
    return [(0b10 << 30) | (index << 16) | (plp["L1D_plp_type"] << 13)
            | (plp["L1D_plp_layer"] << 11) | plp["L1D_plp_id"],
            (modulation(plp) << 28) | plp["L1D_plp_start"]]


def build(basic, detail, selects):
    """Map words, the four slots and the overflow flag after a parse."""
    slots = [Slot() for _ in range(SLOTS)]
    general = []
    overflow = False
    plp_count = 0

    def add(entry):
        nonlocal overflow
        if overflow or GENERAL_FIRST + len(general) + len(entry) > MAP_WORDS:
            overflow = True
            return
        general.extend(entry)

    for index, subframe in enumerate(detail["subframes"]):
        add(subframe_entry(basic, subframe, index))
        for plp in subframe["plps"]:
            plp_count += 1
            add(plp_entry(index, plp))
            for number, select in enumerate(selects):
                enabled, plp_id = select_fields(select)
                if (enabled and not slots[number].found and plp["L1D_plp_layer"] == 0
                        and plp["L1D_plp_id"] == plp_id):
                    slots[number] = make_slot(index, plp)

    words = []
    for slot in slots:
        words.extend(slot.words())
    subframe_count = min(len(detail["subframes"]), 255)
    words.append(subframe_count | (len(general) << 8) | (int(overflow) << 16)
                 | (min(plp_count, 127) << 17))
    words.extend(general)
    words.extend([0] * (MAP_WORDS - len(words)))
    return words, slots, overflow
