# ============================================================================
# bch.py  BCH t=12 code over GF(2^14)
# ============================================================================

import numpy as np

FIELD_POLY = 0x402B
FIELD_BITS = 14
ORDER = (1 << FIELD_BITS) - 1
T = 12
PARITY_BITS = 168

# ----------------------------------------------------------------------------
# Field tables
# ----------------------------------------------------------------------------


def _tables():
    exp = np.zeros(2 * ORDER, dtype=np.int64)
    log = np.zeros(ORDER + 1, dtype=np.int64)
    value = 1
    for i in range(ORDER):
        exp[i] = value
        log[value] = i
        value <<= 1
        if value >> FIELD_BITS:
            value ^= FIELD_POLY
    exp[ORDER:] = exp[:ORDER]
    return exp, log


EXP, LOG = _tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[(LOG[a] + LOG[b]) % ORDER])


def gf_inv(a):
    return int(EXP[(ORDER - LOG[a]) % ORDER])


# ----------------------------------------------------------------------------
# Generator polynomial
# ----------------------------------------------------------------------------


def _poly_mul_gf(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= gf_mul(a, b)
    return result


def _minimal_polynomial(power):
    coset = []
    member = power
    while member not in coset:
        coset.append(member)
        member = (member * 2) % ORDER
    poly = [1]
    for member in coset:
        poly = _poly_mul_gf(poly, [int(EXP[member]), 1])
    assert all(c in (0, 1) for c in poly)
    return poly


def _generator():
    poly = [1]
    for power in range(1, 2 * T, 2):
        poly = _poly_mul_gf(poly, _minimal_polynomial(power))
    return poly


# Coefficient i of x^i, lowest degree first
GENERATOR = _generator()


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

_GENERATOR_INT = sum(c << i for i, c in enumerate(GENERATOR))


def encode(message):
    """Systematic codeword of the message bits, highest degree first."""
    remainder = 0
    top = 1 << PARITY_BITS
    for bit in message:
        feedback = ((remainder >> (PARITY_BITS - 1)) & 1) ^ int(bit)
        remainder = (remainder << 1) & (top - 1)
        if feedback:
            remainder ^= _GENERATOR_INT & (top - 1)
    parity = [(remainder >> (PARITY_BITS - 1 - i)) & 1 for i in range(PARITY_BITS)]
    return np.concatenate([np.asarray(message, dtype=np.uint8),
                           np.array(parity, dtype=np.uint8)])


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------


def syndromes(word):
    word = np.asarray(word, dtype=np.int64)
    length = len(word)
    degrees = (length - 1 - np.nonzero(word)[0]).astype(np.int64)
    result = []
    for i in range(1, 2 * T + 1):
        values = EXP[(degrees * i) % ORDER]
        result.append(int(np.bitwise_xor.reduce(values)) if len(values) else 0)
    return result


def berlekamp_massey(synd):
    locator = [1] + [0] * (2 * T)
    previous = [1] + [0] * (2 * T)
    degree = 0
    shift = 1
    last_discrepancy = 1
    for n in range(2 * T):
        discrepancy = synd[n]
        for i in range(1, degree + 1):
            discrepancy ^= gf_mul(locator[i], synd[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(last_discrepancy))
        updated = locator[:]
        for i in range(len(previous) - shift):
            updated[i + shift] ^= gf_mul(scale, previous[i])
        if 2 * degree <= n:
            previous = locator
            degree = n + 1 - degree
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator[:degree + 1], degree


def chien(locator, length):
    """Degrees d in [0, length) with locator(alpha^-d) = 0."""
    degrees = np.arange(length, dtype=np.int64)
    total = np.zeros(length, dtype=np.int64)
    for j, coefficient in enumerate(locator):
        if coefficient:
            total ^= EXP[(LOG[coefficient] - degrees * j) % ORDER]
    return degrees[total == 0]


def decode(word):
    """Corrected word, bits corrected, and the uncorrectable flag."""
    word = np.array(word, dtype=np.uint8)
    synd = syndromes(word)
    if not any(synd):
        return word, 0, False
    locator, degree = berlekamp_massey(synd)
    roots = chien(locator, len(word))
    if degree > T or len(roots) != degree:
        return word, 0, True
    positions = len(word) - 1 - roots
    word[positions] ^= 1
    return word, int(degree), False
