# Edge filters and HTDF

import numpy as np

from tables import (ALPHA_TABLE, BETA_TABLE, CLIP_TABLE, HTDF_TABLE, HTDF_THRESHOLD_LOG2,
                    SAMPLE_MAX, STRENGTH_TABLE, chroma_qp)

BS_INTRA_STRONG = 4


def clip3(low, high, value):
    return max(low, min(high, value))


def clip_sample(value):
    return clip3(0, SAMPLE_MAX, value)


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def sign_of(value):
    return -1 if value < 0 else 1


# ADDB thresholds

def addb_luma_parameters(qp, bs, alpha_offset, beta_offset):
    index_a = clip3(0, 51, qp + alpha_offset)
    index_b = clip3(0, 51, qp + beta_offset)
    alpha = ALPHA_TABLE[index_a] << 2
    beta = BETA_TABLE[index_b] << 2
    tc = CLIP_TABLE[index_a][bs] << 1
    return alpha, beta, tc


def addb_chroma_parameters(qp, bs, alpha_offset, beta_offset, chroma_offset):
    qpc = chroma_qp(qp, chroma_offset)
    index_a = clip3(0, 51, qpc + alpha_offset)
    index_b = clip3(0, 51, qpc + beta_offset)
    alpha = ALPHA_TABLE[index_a] << 2
    beta = BETA_TABLE[index_b] << 2
    tc = (CLIP_TABLE[index_a][bs] + 1) << 1
    return alpha, beta, tc


# ADDB line filters

def addb_line_active(p, q, alpha, beta):
    return abs(p[0] - q[0]) < alpha and abs(p[1] - p[0]) < beta and abs(q[1] - q[0]) < beta


def strong_luma_side(x, y):
    return [
        (x[2] + 2 * (x[1] + x[0] + y[0]) + y[1] + 4) >> 3,
        (x[2] + x[1] + x[0] + y[0] + 2) >> 2,
        (2 * x[3] + 3 * x[2] + x[1] + x[0] + y[0] + 4) >> 3,
    ]


def strong_chroma_side(x, y):
    return (2 * x[1] + x[0] + y[1] + 2) >> 2


def addb_luma_line(p, q, bs, alpha, beta, c1):
    p_out = list(p)
    q_out = list(q)
    if bs == 0 or not addb_line_active(p, q, alpha, beta):
        return p_out, q_out
    ap = abs(p[0] - p[2]) < beta
    aq = abs(q[0] - q[2]) < beta

    # Strong filter
    if bs == BS_INTRA_STRONG:
        small_step = abs(p[0] - q[0]) < (alpha >> 2) + 2
        if ap and small_step:
            p_out[0:3] = strong_luma_side(p, q)
        else:
            p_out[0] = strong_chroma_side(p, q)
        if aq and small_step:
            q_out[0:3] = strong_luma_side(q, p)
        else:
            q_out[0] = strong_chroma_side(q, p)
        return [clip_sample(v) for v in p_out], [clip_sample(v) for v in q_out]

    # Normal filter
    c0 = c1 + ((int(ap) + int(aq)) << 1)
    delta = clip3(-c0, c0, (4 * (q[0] - p[0]) + p[1] - q[1] + 4) >> 3)
    p_out[0] = clip_sample(p[0] + delta)
    q_out[0] = clip_sample(q[0] - delta)
    if ap:
        p_out[1] = p[1] + clip3(-c1, c1, ((p[2] + p[0] + q[0]) * 3 - 8 * p[1] - q[1]) >> 4)
    if aq:
        q_out[1] = q[1] + clip3(-c1, c1, ((q[2] + q[0] + p[0]) * 3 - 8 * q[1] - p[1]) >> 4)
    return [clip_sample(v) for v in p_out], [clip_sample(v) for v in q_out]


def addb_chroma_line(p, q, bs, alpha, beta, c0):
    p_out = list(p)
    q_out = list(q)
    if bs == 0 or not addb_line_active(p, q, alpha, beta):
        return p_out, q_out
    if bs == BS_INTRA_STRONG:
        p_out[0] = strong_chroma_side(p, q)
        q_out[0] = strong_chroma_side(q, p)
    else:
        delta = clip3(-c0, c0, (4 * (q[0] - p[0]) + p[1] - q[1] + 4) >> 3)
        p_out[0] = p[0] + delta
        q_out[0] = q[0] - delta
    return [clip_sample(v) for v in p_out], [clip_sample(v) for v in q_out]


# Non-ADDB line filters

def main_threshold(strength_row, qp):
    return STRENGTH_TABLE[strength_row][qp] << 2


def main_chroma_threshold(strength_row, qp, chroma_offset):
    # Clip the mapped QP to the table row. The map gives -12 to 54, and a negative index would
    # otherwise wrap to the end of the row.
    return STRENGTH_TABLE[strength_row][clip3(0, 51, chroma_qp(qp, chroma_offset))] << 2


def main_line(a, b, c, d, threshold, is_luma):
    # Divisions truncate toward zero here, unlike every other filter of the block.
    if threshold == 0:
        return a, b, c, d
    difference = truncating_divide(a - 4 * b + 4 * c - d, 8)
    magnitude = abs(difference)
    excess = max(0, (magnitude - threshold) << 1)
    limit = max(0, magnitude - excess)
    delta1 = sign_of(difference) * limit
    b = b + delta1
    c = c - delta1
    if is_luma:
        outer_limit = limit >> 1
        delta2 = clip3(-outer_limit, outer_limit, truncating_divide(a - d, 4))
        a = a - delta2
        d = d + delta2
    return clip_sample(a), clip_sample(b), clip_sample(c), clip_sample(d)


# HTDF

def htdf_table_index(qp):
    return clip3(0, 4, (qp - 20 + 4) >> 3)


def htdf_lookup(values, table_index):
    threshold_log2 = HTDF_THRESHOLD_LOG2[table_index]
    shift = threshold_log2 - 4
    rounding = (1 << shift) >> 1
    threshold = (1 << threshold_log2) - (1 << shift)
    table = np.array(HTDF_TABLE[table_index], dtype=np.int64)
    magnitude = np.abs(values)
    index = np.minimum((magnitude + rounding) >> shift, 15)
    mapped = np.where(values < 0, -table[index], table[index])
    return np.where(magnitude < threshold, mapped, values)


def htdf_filter(temp_block, table_index):
    block = temp_block.astype(np.int64)
    rows, columns = block.shape
    x0 = block[:-1, :-1]
    x1 = block[:-1, 1:]
    x2 = block[1:, :-1]
    x3 = block[1:, 1:]

    # Forward Hadamard
    y0 = x0 + x2
    y1 = x1 + x3
    y2 = x0 - x2
    y3 = x1 - x3
    z0 = y0 + y1
    z1 = htdf_lookup(y0 - y1, table_index)
    z2 = htdf_lookup(y2 + y3, table_index)
    z3 = htdf_lookup(y2 - y3, table_index)

    # Inverse and accumulate
    inverse0 = z0 + z2
    inverse1 = z1 + z3
    inverse2 = z0 - z2
    inverse3 = z1 - z3
    accumulator = np.zeros((rows, columns), dtype=np.int64)
    accumulator[:-1, :-1] += (inverse0 + inverse1) >> 2
    accumulator[:-1, 1:] += (inverse0 - inverse1) >> 2
    accumulator[1:, :-1] += (inverse2 + inverse3) >> 2
    accumulator[1:, 1:] += (inverse2 - inverse3) >> 2

    interior = accumulator[1:-1, 1:-1]
    return np.clip((interior + 2) >> 2, 0, SAMPLE_MAX)


def htdf_skip(width, height, intra, qp):
    if qp <= 17:
        return True, qp
    if width * height < 64:
        return True, qp
    if max(width, height) >= 128:
        return True, qp
    if not intra and min(width, height) >= 32:
        return True, qp
    if intra and width == height and min(width, height) >= 32:
        qp -= 8
    return False, qp
