"""Bit-accurate model of one QR slice: one 82-beat feed in, one 65-beat return out.

The slice runs modified Gram-Schmidt on the 40x8 augmented matrix with an
inner product that weights regularization row l by lambda_l, keeps the
columns unnormalized, and forms the weights as the product of the two Q
blocks. Every column has two block exponents, one for its eight
regularization rows and one for its 32 vector rows (value = mantissa *
2**(exponent - 15)), and both are chosen afresh from a growth bound before
every update. All arithmetic is on integers, and every rounding point is
marked below.
"""

import numpy as np

from fixed import (EXP_MAX, EXP_MIN, MANT_MAX, WRITE_LIMIT, bitlen, combine, component_max,
                   fit_exponent, round16, round16_amount, round_shift, rsqrt, shift)

ROWS = 40
REG_ROWS = 8
COLUMNS = 8
PORTS = 32
LAMBDA_FRAC = 12
UPDATE_GUARD = 4
RANK_THRESHOLD = 20
INTERNAL_EXP_LIMIT = 511


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def element(beat, index):
    word = (beat >> (32 * index)) & 0xFFFFFFFF
    return signed16(word >> 16), signed16(word)


def pack_element(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def parse_feed(beats):
    assert len(beats) == 82
    header = beats[0]
    job = header & 0x1F
    subband = (header >> 8) & 0x1F
    n = (header >> 16) & 0xF
    lambdas = [(beats[1] >> (16 * slot)) & 0xFFFF for slot in range(COLUMNS)]
    re = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    im = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for b in range(80):
        column = b // 10
        for i in range(4):
            row = 4 * (b % 10) + i
            re[row, column], im[row, column] = element(beats[2 + b], i)
    return job, subband, n, lambdas, re, im


class Column:
    """Mantissas of one column and its two block exponents."""

    def __init__(self, re, im):
        self.re = re.copy()
        self.im = im.copy()
        self.exp = {"reg": 1, "vec": 0}
        self.fed_peak = self.peak("vec")

    def rows(self, part):
        return slice(0, REG_ROWS) if part == "reg" else slice(REG_ROWS, ROWS)

    def peak(self, part):
        rows = self.rows(part)
        return component_max(self.re[rows], self.im[rows])


def inner(x_re, x_im, y_re, y_im):
    """Exact sum of conj(x) * y."""
    return int(np.sum(x_re * y_re + x_im * y_im)), int(np.sum(x_re * y_im - x_im * y_re))


def update_exponent(column, pivot, part, t_re, t_im, t_scale):
    """New block exponent of one part of column j from the growth bound.

    The bound is max|a_j| + (|t_re| + |t_im|) * max|a_k| on the components,
    with the smaller-scale term rounded up when the two are aligned. The
    new exponent is the smallest one that keeps the bound within
    WRITE_LIMIT, so it can also fall below the old one.
    """
    old_scale = column.exp[part] - 15
    terms = []
    if column.peak(part):
        terms.append((column.peak(part), old_scale))
    product_peak = (abs(t_re) + abs(t_im)) * pivot.peak(part)
    if product_peak:
        terms.append((product_peak, t_scale + pivot.exp[part] - 15))
    if not terms:
        return column.exp[part]
    top_scale = max(scale for _, scale in terms)
    bound = 0
    for value, scale in terms:
        bound += -((-value) >> (top_scale - scale))
    return fit_exponent(bound, WRITE_LIMIT) + top_scale + 15


def update_part(column, pivot, part, t_re, t_im, t_scale):
    """a_j -= t * a_k on one part, written at the exponent from the growth bound."""
    new_exp = update_exponent(column, pivot, part, t_re, t_im, t_scale)
    rows = column.rows(part)

    # exact products t * a_k
    p_re = t_re * pivot.re[rows] - t_im * pivot.im[rows]
    p_im = t_re * pivot.im[rows] + t_im * pivot.re[rows]

    # align to UPDATE_GUARD bits below the new ulp, floor
    old_shift = column.exp[part] - new_exp + UPDATE_GUARD
    product_shift = t_scale + pivot.exp[part] - new_exp + UPDATE_GUARD
    sum_re = shift(column.re[rows], old_shift) - shift(p_re, product_shift)
    sum_im = shift(column.im[rows], old_shift) - shift(p_im, product_shift)

    # round half up to the new ulp
    column.re[rows] = round_shift(sum_re, UPDATE_GUARD)
    column.im[rows] = round_shift(sum_im, UPDATE_GUARD)
    column.exp[part] = new_exp
    assert component_max(column.re[rows], column.im[rows]) <= MANT_MAX
    assert abs(new_exp) <= INTERNAL_EXP_LIMIT


def weighted_pivot(pivot, lambdas):
    """lambda_l * a_k[l] on the regularization rows, rounded to 16 bits as one block."""
    weights = np.array(lambdas, dtype=np.int64)
    z_re = weights * pivot.re[:REG_ROWS]
    z_im = weights * pivot.im[:REG_ROWS]
    b_re, b_im, amount = round16(z_re, z_im)
    return b_re, b_im, amount - LAMBDA_FRAC + pivot.exp["reg"] - 15


def projection(pivot, b, column):
    """Projection r_kj as a 24-bit complex integer and its scale."""
    b_re, b_im, b_scale = b
    vec = pivot.rows("vec")
    v_re, v_im = inner(pivot.re[vec], pivot.im[vec], column.re[vec], column.im[vec])
    r_re, r_im = inner(b_re, b_im, column.re[:REG_ROWS], column.im[:REG_ROWS])
    return combine([(v_re, v_im, pivot.exp["vec"] + column.exp["vec"] - 30),
                    (r_re, r_im, b_scale + column.exp["reg"] - 15)])


def norm(pivot, b):
    b_re, b_im, b_scale = b
    vec = pivot.rows("vec")
    v = int(np.sum(pivot.re[vec] ** 2 + pivot.im[vec] ** 2))
    r = int(np.sum(b_re * pivot.re[:REG_ROWS] + b_im * pivot.im[:REG_ROWS]))
    value, _, scale = combine([(v, 0, 2 * pivot.exp["vec"] - 30),
                               (r, 0, b_scale + pivot.exp["reg"] - 15)])
    return value, scale


def counts_as_zero(value, scale, fed_peak):
    """Norm at or below 2**-RANK_THRESHOLD of the fed peak squared.

    A column that lambda does not hold up and that the earlier columns cancel
    keeps only rounding noise, about 2**-22 of its fed peak squared. Taking it
    as zero gives the weights of the remaining columns instead of noise.
    """
    limit = fed_peak * fed_peak
    offset = scale + 30 + RANK_THRESHOLD
    return (value << offset if offset >= 0 else value) <= (limit if offset >= 0 else limit << -offset)


def factorize(lambdas, n, re, im, trace=None):
    """Modified Gram-Schmidt. Returns the columns and (C_k, scale_k) per column.

    When trace is a list, every scalar of every step is appended to it.
    """
    columns = [Column(re[:, c], im[:, c]) for c in range(COLUMNS)]
    factors = []
    for k in range(n):
        pivot = columns[k]
        b = weighted_pivot(pivot, lambdas)

        # c_k = rsqrt(norm)^2, truncated to 24 fraction bits
        value, scale = norm(pivot, b)
        if counts_as_zero(value, scale, pivot.fed_peak):
            c_value, c_scale = 0, 0
        else:
            y, y_scale = rsqrt(value, scale)
            c_value, c_scale = (y * y) >> 24, 2 * y_scale + 24
        factors.append((c_value, c_scale))
        if trace is not None:
            trace.append(f"step {k}: b at 2^{b[2]}  norm {value} at 2^{scale}  "
                         f"C {c_value} at 2^{c_scale}")

        for j in range(n - 1, k, -1):
            column = columns[j]
            r_re, r_im, r_scale = projection(pivot, b, column)

            # t = r * c, rounded to 16 bits with its own scale
            t_re, t_im, amount = round16(r_re * c_value, r_im * c_value)
            t_scale = r_scale + c_scale + amount

            update_part(column, pivot, "reg", t_re, t_im, t_scale)
            update_part(column, pivot, "vec", t_re, t_im, t_scale)
            if trace is not None:
                trace.append(f"  column {j}: r ({r_re}, {r_im}) at 2^{r_scale}  "
                             f"t ({t_re}, {t_im}) at 2^{t_scale}  "
                             f"exponents reg {column.exp['reg']} vec {column.exp['vec']}  "
                             f"peaks reg {column.peak('reg')} vec {column.peak('vec')}")
    return columns, factors


def weight_product(columns, factors, n):
    """W[p][l] = sum over k >= l of c_k a_vec_k[p] conj(a_reg_k[l]).

    Returns the 16-bit weight mantissas (32 x 8) and the exponent of every
    weight column (value = mantissa * 2**(exponent - 15)).
    """
    w_re = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    w_im = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    exponents = [0] * COLUMNS
    for l in range(n):
        # exact g_kl = C_k conj(a_reg_k[l]) and its rounding shift on its own
        terms = []
        for k in range(l, n):
            c_value, c_scale = factors[k]
            g_re = c_value * int(columns[k].re[l])
            g_im = -c_value * int(columns[k].im[l])
            peak = columns[k].peak("vec")
            if (g_re == 0 and g_im == 0) or peak == 0:
                continue

            # vector rows normalized by an exact left shift, so that the
            # product scale below follows the size of each term
            lift = max(0, 15 - bitlen(peak))
            a_re = columns[k].re[REG_ROWS:] << lift
            a_im = columns[k].im[REG_ROWS:] << lift
            scale = c_scale + columns[k].exp["reg"] - 15 + columns[k].exp["vec"] - lift - 15
            terms.append((g_re, g_im, a_re, a_im, peak << lift, scale,
                          round16_amount(max(abs(g_re), abs(g_im)))))
        if not terms:
            continue

        # one product scale for the whole column, set by the largest term
        column_scale = max(term[5] + term[6] for term in terms)
        acc_re = np.zeros(PORTS, dtype=np.int64)
        acc_im = np.zeros(PORTS, dtype=np.int64)
        bound = 0
        for g_re, g_im, a_re, a_im, peak, scale, _ in terms:
            # g rounded half up to 16 bits at the column's product scale
            g_re = round_shift(g_re, column_scale - scale)
            g_im = round_shift(g_im, column_scale - scale)
            acc_re += g_re * a_re - g_im * a_im
            acc_im += g_re * a_im + g_im * a_re
            bound += (abs(g_re) + abs(g_im)) * peak
        if bound == 0:
            continue

        # weight column rounded half up at the shift that fits the bound
        amount = fit_exponent(bound, MANT_MAX)
        w_re[:, l] = round_shift(acc_re, amount)
        w_im[:, l] = round_shift(acc_im, amount)
        exponents[l] = column_scale + amount + 15
    return w_re, w_im, exponents


def compute(lambdas, n, re, im):
    """The slice's result for one subband: mantissas, exponents and zero flags."""
    columns, factors = factorize(lambdas, n, re, im)
    w_re, w_im, exponents = weight_product(columns, factors, n)
    flags = sum(1 << k for k in range(n) if factors[k][0] == 0)
    return w_re, w_im, exponents, flags


def return_beats(job, subband, n, w_re, w_im, exponents, flags):
    header = job | (subband << 8) | (n << 16) | (flags << 24)
    for l, exponent in enumerate(exponents):
        header |= (min(EXP_MAX, max(EXP_MIN, exponent)) & 0xFF) << (32 + 8 * l)
    beats = [header]
    for q in range(64):
        port, half = divmod(q, 2)
        beat = 0
        for i in range(4):
            layer = 4 * half + i
            beat |= pack_element(w_re[port, layer], w_im[port, layer]) << (32 * i)
        beats.append(beat)
    return beats


def slice_return(feed):
    """One feed (82 beats) to one return (65 beats)."""
    job, subband, n, lambdas, re, im = parse_feed(feed)
    w_re, w_im, exponents, flags = compute(lambdas, n, re, im)
    return return_beats(job, subband, n, w_re, w_im, exponents, flags)


def feed_beats(job, subband, n, lambdas, vectors):
    """Build a feed from the slot lambdas and the chosen vectors (lists of 32 (I, Q) pairs)."""
    beats = [job | (subband << 8) | (n << 16)]
    lambda_beat = 0
    for slot in range(n):
        lambda_beat |= (lambdas[slot] & 0xFFFF) << (16 * slot)
    beats.append(lambda_beat)
    for column in range(COLUMNS):
        for group in range(10):
            beat = 0
            for i in range(4):
                row = 4 * group + i
                if column >= n:
                    value = (0, 0)
                elif row < REG_ROWS:
                    value = (0x4000 if row == column else 0, 0)
                else:
                    value = vectors[column][row - REG_ROWS]
                beat |= pack_element(*value) << (32 * i)
            beats.append(beat)
    return beats


def decode_return(beats):
    """Split a return into header fields and weights as floating point, for checks."""
    header = beats[0]
    exponents = []
    for l in range(COLUMNS):
        byte = (header >> (32 + 8 * l)) & 0xFF
        exponents.append(byte - 256 if byte & 0x80 else byte)
    weights = np.zeros((PORTS, COLUMNS), dtype=complex)
    for q in range(64):
        port, half = divmod(q, 2)
        for i in range(4):
            layer = 4 * half + i
            re, im = element(beats[1 + q], i)
            weights[port, layer] = complex(re, im) * 2.0 ** (exponents[layer] - 15)
    fields = {"job": header & 0x1F, "subband": (header >> 8) & 0x1F,
              "n": (header >> 16) & 0xF, "flags": (header >> 24) & 0xFF, "exponents": exponents}
    return fields, weights


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


if __name__ == "__main__":
    # trace one job of a case: python3 model/qr_slice.py tests/cases/growth/feed.hex 1
    import sys
    job_index = int(sys.argv[2]) if len(sys.argv) > 2 else 0
    feed = read_hex(sys.argv[1])[82 * job_index:82 * (job_index + 1)]
    job, subband, n, lambdas, re, im = parse_feed(feed)
    print(f"job {job} subband {subband} n {n} lambdas {lambdas[:n]}")
    steps = []
    columns, factors = factorize(lambdas, n, re, im, steps)
    print("\n".join(steps))
    w_re, w_im, exponents = weight_product(columns, factors, n)
    flags = sum(1 << k for k in range(n) if factors[k][0] == 0)
    print(f"weight exponents {exponents[:n]}  zero flags {flags:02x}")
