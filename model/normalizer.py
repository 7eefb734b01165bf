"""Bit-accurate model of the normalizer in the vector partition.

It takes one 65-beat return and the job's tables and gives the 64 output
weight beats. Every column is scaled to its layer power, then the whole job by
one factor so that no port exceeds its PA limit. Only the returned mantissas
are used: the column exponents drop out, because every column is scaled to a
power of its own.
"""

import numpy as np

from fixed import ratio, round_shift
from qr_slice import COLUMNS, PORTS, element, pack_element

POWER_MAX = 0xFFF0
LIMIT_FRAC = 8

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


def normalize(w_re, w_im, powers, limits):
    """Output mantissas (Q1.15) from the returned mantissas.

    powers holds P of slots 0..7 and limits PA of ports 0..31.
    """
    # column step: f_l = sqrt(P_l * 2^14 / sum_p |w_pl|^2) in output units
    limited_re = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    limited_im = np.zeros((PORTS, COLUMNS), dtype=np.int64)
    for l in range(COLUMNS):
        column_power = int(np.sum(w_re[:, l] ** 2 + w_im[:, l] ** 2))
        if column_power == 0:
            continue
        factor, scale = ratio(min(powers[l], POWER_MAX), column_power, -14)

        # column-scaled weight, rounded half up to LIMIT_FRAC fraction bits
        amount = -LIMIT_FRAC - scale
        limited_re[:, l] = [round_shift(int(x) * factor, amount) for x in w_re[:, l]]
        limited_im[:, l] = [round_shift(int(x) * factor, amount) for x in w_im[:, l]]

    # port step: the port with the smallest PA_p / power_p, by exact cross products
    port_power = [sum(int(limited_re[p, l]) ** 2 + int(limited_im[p, l]) ** 2
                      for l in range(COLUMNS)) for p in range(PORTS)]
    worst = None
    for p in range(PORTS):
        if port_power[p] == 0:
            continue
        if worst is None or limits[p] * port_power[worst] < limits[worst] * port_power[p]:
            worst = p
    limit_scale = 2 * LIMIT_FRAC + 14

    # s = 1 unless that port is over its limit
    if worst is None or port_power[worst] <= limits[worst] << limit_scale:
        out_re = [[round_shift(int(x), LIMIT_FRAC) for x in row] for row in limited_re]
        out_im = [[round_shift(int(x), LIMIT_FRAC) for x in row] for row in limited_im]
    else:
        factor, scale = ratio(limits[worst], port_power[worst], -limit_scale)
        amount = LIMIT_FRAC - scale
        out_re = [[round_shift(int(x) * factor, amount) for x in row] for row in limited_re]
        out_im = [[round_shift(int(x) * factor, amount) for x in row] for row in limited_im]
    out_re = np.array(out_re, dtype=np.int64)
    out_im = np.array(out_im, dtype=np.int64)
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
