"""Bit-accurate model of the normalizer: one return and the job's tables to 64 weight beats."""

import numpy as np

from fixed import ratio, round_amount, round_shift
from qr_slice import COLUMNS, PORTS, element, pack_element

POWER_MAX = 0xFFF0

RESET_LAMBDA = 0x0000
RESET_POWER = 0x2000
RESET_PA = 0xFFFF


def returned_mantissas(beats):
    w_re = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    w_im = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    for q in range(64):
        port, half = divmod(q, 2)
        for i in range(4):
            w_re[port, 4 * half + i], w_im[port, 4 * half + i] = element(beats[1 + q], i)
    return w_re, w_im


def scaled(w_re, w_im, factors):
    """round(w * h_l) at the output ulp for every column, with h_l = (mantissa, scale)."""
    out_re = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    out_im = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    for l, (factor, scale) in enumerate(factors):
        if factor:
            out_re[:, l] = [round_shift(int(x) * factor, -scale) for x in w_re[:, l]]
            out_im[:, l] = [round_shift(int(x) * factor, -scale) for x in w_im[:, l]]
    return out_re, out_im


def normalize(w_re, w_im, powers, limits):
    """Output mantissas (Q1.15) from the returned mantissas.

    powers holds P of slots 0..7 and limits PA of ports 0..31.
    """
    # column step: f_l = sqrt(P_l * 2^14 / sum_p |w_pl|^2) in output units
    columns = []
    for l in range(COLUMNS):
        column_power = int(np.sum(w_re[:, l] ** 2 + w_im[:, l] ** 2))
        if column_power == 0:
            columns.append((0, 0))
        else:
            columns.append(ratio(min(powers[l], POWER_MAX), column_power, -14))
    limited_re, limited_im = scaled(w_re, w_im, columns)

    # port step: the port with the smallest PA_p / power_p, by exact cross products
    port_power = [int(np.sum(limited_re[p] ** 2 + limited_im[p] ** 2)) for p in range(PORTS)]
    worst = None
    for p in range(PORTS):
        if port_power[p] == 0:
            continue
        if worst is None or limits[p] * port_power[worst] < limits[worst] * port_power[p]:
            worst = p

    # s = 1 unless that port is over its limit
    if worst is None or port_power[worst] <= limits[worst] << 14:
        out_re, out_im = limited_re, limited_im
    else:
        factor, scale = ratio(limits[worst], port_power[worst], -14)
        job_factors = []
        for column_factor, column_scale in columns:
            # h_l = f_l * s, rounded to 24 bits
            product = column_factor * factor
            amount = round_amount(product, 25)
            job_factors.append((round_shift(product, amount), column_scale + scale + amount))
        out_re, out_im = scaled(w_re, w_im, job_factors)
    assert np.max(np.abs(out_re)) <= 32767 and np.max(np.abs(out_im)) <= 32767
    return out_re, out_im


def weight_beats(subband, out_re, out_im):
    """The 64 output beats as (wgt_header, wgt_data)."""
    beats = []
    for beat in range(64):
        port, half = divmod(beat, 2)
        data = 0
        for i in range(4):
            layer = 4 * half + i
            data |= pack_element(out_re[port, layer], out_im[port, layer]) << (32 * i)
        header = (subband << 7) | (beat << 1) | (1 if beat == 63 else 0)
        beats.append((header, data))
    return beats


def normalize_return(beats, powers, limits):
    """One return (65 beats) and the job's tables to 64 output beats."""
    subband = (beats[0] >> 8) & 0x1F
    w_re, w_im = returned_mantissas(beats)
    out_re, out_im = normalize(w_re, w_im, powers, limits)
    return weight_beats(subband, out_re, out_im)
