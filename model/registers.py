# ============================================================================
# registers.py  Register values seen after a frame
# ============================================================================

import numpy as np

# ERROR_CAUSE bits
UNCORRECTABLE = 1 << 0
CRC_ERROR = 1 << 1
SIZE_ERROR = 1 << 2
PREAMBLE_ERROR = 1 << 3
HARD_BIT_COUNT = 1 << 4
NO_BOOTSTRAP = 1 << 5
UNSUPPORTED = 1 << 6

L1B_FIELD_WORDS = 6
FRAME_NUMBER_MASK = 0xFFFF


def l1b_words(field_bits):
    """L1B_FIELDS0 to 5, field bit 32w + i in word w at [31 - i]."""
    bits = np.zeros(32 * L1B_FIELD_WORDS, dtype=np.uint8)
    bits[:len(field_bits)] = field_bits
    return [int.from_bytes(np.packbits(bits[32 * w:32 * w + 32]).tobytes(), "big")
            for w in range(L1B_FIELD_WORDS)]


def last_error(number, cause):
    """LAST_ERROR of a frame marked bad, number being the FRAME_COUNT value
    that the frame's own start produced."""
    return ((number & FRAME_NUMBER_MASK) << 16) | cause


def last_errors(results, restart=None):
    """LAST_ERROR once each frame is over. Frames count from 1, and from 1
    again at frame restart, before which a core reset clears the register."""
    value, first, values = 0, 0, []
    for number, result in enumerate(results):
        if number == restart:
            value, first = 0, number
        if not result.good:
            value = last_error(number - first + 1, result.error_cause)
        values.append(value)
    return values
