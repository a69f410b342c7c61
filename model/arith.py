# Lane multiply-add arithmetic

import math

import numpy as np

SAMPLE_MAX = 32767
SAMPLE_MIN = -32768
ACC_BITS = 36
FRACTION_BITS = 15
TWIDDLE_SCALE = 32767


def sat16(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def wrap36(value):
    return ((value + (1 << (ACC_BITS - 1))) & ((1 << ACC_BITS) - 1)) - (1 << (ACC_BITS - 1))


def negate_j(i, q):
    # Saturate the negation because -(-32768) has no 16-bit code
    return np.asarray(q), sat16(-np.asarray(i))


def multiply_add(a, b, c=None, *, forward=None, subtract=False, halve=False, minus_j=False):
    """One lane operation. a, b, c are (i, q) 16-bit pairs, forward is a 36-bit
    (i, q) result register; give c, forward or neither (C is zero). Scalars or
    numpy int64 arrays. Returns the 36-bit (i, q) result register."""
    a_i = np.asarray(a[0], dtype=np.int64)
    a_q = np.asarray(a[1], dtype=np.int64)
    b_i = np.asarray(b[0], dtype=np.int64)
    b_q = np.asarray(b[1], dtype=np.int64)

    # Apply operand modifier
    if minus_j:
        a_i, a_q = negate_j(a_i, a_q)

    # Form exact product
    product_i = a_i * b_i - a_q * b_q
    product_q = a_i * b_q + a_q * b_i

    # Select C
    if c is not None and forward is not None:
        raise ValueError("C is either a sample or the forwarded result")
    if c is not None:
        c_i = np.asarray(c[0], dtype=np.int64) << FRACTION_BITS
        c_q = np.asarray(c[1], dtype=np.int64) << FRACTION_BITS
    elif forward is not None:
        c_i = np.asarray(forward[0], dtype=np.int64)
        c_q = np.asarray(forward[1], dtype=np.int64)
    else:
        c_i = np.zeros_like(product_i)
        c_q = np.zeros_like(product_q)

    # Add or subtract in 36 bits
    if subtract:
        acc_i = wrap36(c_i - product_i)
        acc_q = wrap36(c_q - product_q)
    else:
        acc_i = wrap36(c_i + product_i)
        acc_q = wrap36(c_q + product_q)

    # Halve by arithmetic shift
    if halve:
        acc_i = acc_i >> 1
        acc_q = acc_q >> 1
    return acc_i, acc_q


def write_back(acc):
    # Round half up, then saturate
    half = 1 << (FRACTION_BITS - 1)
    out_i = sat16((np.asarray(acc[0], dtype=np.int64) + half) >> FRACTION_BITS)
    out_q = sat16((np.asarray(acc[1], dtype=np.int64) + half) >> FRACTION_BITS)
    return out_i, out_q


def butterfly(top, bottom, twiddle, minus_j=False):
    """Radix-2 pair with halving: (top + t*bottom)/2, (top - t*bottom)/2."""
    upper = write_back(multiply_add(twiddle, bottom, top, halve=True, minus_j=minus_j))
    lower = write_back(multiply_add(twiddle, bottom, top, subtract=True, halve=True, minus_j=minus_j))
    return upper, lower


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def quantise(theta):
    """Twiddle exp(j*theta) as 16-bit (i, q)."""
    return round_away(TWIDDLE_SCALE * math.cos(theta)), round_away(TWIDDLE_SCALE * math.sin(theta))


def stored_twiddle(n, k):
    """W_n^k as (stored first-quarter sample, minus_j flag). k in 0 .. n/2-1."""
    if n == 1 or k < max(1, n // 4):
        return quantise(-2.0 * math.pi * k / n), False
    if k >= n // 2:
        raise ValueError("twiddle exponent beyond the half wave")
    return quantise(-2.0 * math.pi * (k - n // 4) / n), True


def tw(n, k):
    """Quantised W_n^k as the lane sees it, for k in 0 .. n/2-1."""
    sample, minus_j = stored_twiddle(n, k)
    if minus_j:
        i, q = negate_j(sample[0], sample[1])
        return int(i), int(q)
    return sample
