# ============================================================================
# scrambler.py  L1 byte scrambler, 16-bit LFSR preset 0x018F
# ============================================================================

import numpy as np

PRESET = 0x018F
FEEDBACK = 0xD31C
MASK_TAPS = (2, 3, 4, 5, 9, 12, 13, 15)


def mask_bytes(count):
    register = PRESET
    masks = []
    for _ in range(count):
        mask = 0
        for tap in MASK_TAPS:
            mask = (mask << 1) | ((register >> tap) & 1)
        masks.append(mask)
        out = register & 1
        register >>= 1
        if out:
            register ^= FEEDBACK
    return masks


def scramble(bits):
    """XOR whole bytes of bits, first bit most significant, from the preset."""
    bits = np.asarray(bits, dtype=np.uint8)
    assert len(bits) % 8 == 0
    masks = np.array(mask_bytes(len(bits) // 8), dtype=np.uint8)
    return bits ^ np.unpackbits(masks)


descramble = scramble
