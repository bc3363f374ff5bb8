# ============================================================================
# crc.py  CRC-32 of the L1 signaling, mask 0x00210801
# ============================================================================

import numpy as np

POLY = 0x00210801
PRESET = 0xFFFFFFFF


def crc32(bits):
    register = PRESET
    for bit in np.asarray(bits, dtype=np.uint8).tolist():
        feedback = (register >> 31) ^ bit
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= POLY
    return register


def to_bits(value, width):
    return np.array([(value >> (width - 1 - i)) & 1 for i in range(width)],
                    dtype=np.uint8)


def from_bits(bits):
    value = 0
    for bit in np.asarray(bits).tolist():
        value = (value << 1) | int(bit)
    return value


def append(bits):
    return np.concatenate([np.asarray(bits, dtype=np.uint8), to_bits(crc32(bits), 32)])


def check(bits_with_crc):
    bits = np.asarray(bits_with_crc, dtype=np.uint8)
    return crc32(bits[:-32]) == from_bits(bits[-32:])
