# ============================================================================
# extractor.py  Expected PLP output cells of the data cells
# ============================================================================


def is_member(slot, n):
    if not slot.found or n < slot.start:
        return False
    offset = n - slot.start
    if slot.plp_type == 0:
        return offset < slot.size
    if slot.interval == 0:
        return False
    return offset // slot.interval < slot.subslices and offset % slot.interval < slot.length


def extract(data_cells, slots):
    """PLP output cells (slot, first, last, word) of a frame's data cells.

    data_cells holds (word, subframe_start) in arrival order.
    """
    output = []
    subframe = 0
    n = 0
    counts = [0] * len(slots)
    for word, subframe_start in data_cells:
        if subframe_start:
            subframe += 1
            n = 0
            counts = [0] * len(slots)
        for number, slot in enumerate(slots):
            if slot.subframe == subframe and is_member(slot, n):
                member = counts[number]
                counts[number] += 1
                output.append((number, member == 0, member == slot.members - 1, word))
                break
        n += 1
    return output
