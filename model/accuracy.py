"""Error of the bit-accurate weights against double precision: python3 model/accuracy.py [jobs]"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from normalizer import POWER_MAX, normalize_return  # noqa: E402
from qr_slice import decode_return, element, feed_beats, slice_return  # noqa: E402

SEED = 2024


def reference(vectors, lambdas, powers, limits):
    v = vectors / 32768.0
    weights = v @ np.linalg.inv(v.conj().T @ v + np.diag(np.asarray(lambdas) / 4096.0))
    column_power = np.sum(np.abs(weights) ** 2, axis=0)
    scaled = weights * np.sqrt(np.minimum(powers, POWER_MAX) / 65536.0 / column_power)
    port_power = np.sum(np.abs(scaled) ** 2, axis=1)
    factor = min(1.0, np.sqrt(np.min(np.asarray(limits) / 65536.0 / port_power)))
    return weights, scaled * factor


def output_weights(beats, n):
    weights = np.zeros((32, 8), dtype=complex)
    for beat, (_, data) in enumerate(beats):
        port, half = divmod(beat, 2)
        for i in range(4):
            re, im = element(data, i)
            weights[port, 4 * half + i] = complex(re, im) / 32768.0
    return weights[:, :n]


def relative_db(value, ref):
    return 20.0 * np.log10(np.linalg.norm(value - ref) / np.linalg.norm(ref))


def main():
    jobs = int(sys.argv[1]) if len(sys.argv) > 1 else 1000
    rng = np.random.default_rng(SEED)
    before = []
    after = []
    floor = []
    for _ in range(jobs):
        n = int(rng.integers(1, 9))
        vectors = (rng.normal(size=(32, n)) + 1j * rng.normal(size=(32, n))) / 8.0
        vectors = (np.clip(np.round(vectors.real * 32768), -32768, 32767)
                   + 1j * np.clip(np.round(vectors.imag * 32768), -32768, 32767))
        lambdas = np.round(2.0 ** rng.uniform(0, 16, size=n) - 0.5).astype(int)
        lambdas[rng.random(n) < 0.1] = 0
        lambdas = [int(x) for x in lambdas]
        powers = [int(x) for x in rng.integers(0x0400, 0x10000, size=n)]
        limits = [int(x) for x in rng.integers(0x0100, 0x4000, size=32)]

        ports = [[(int(vectors[p, c].real), int(vectors[p, c].imag)) for p in range(32)]
                 for c in range(n)]
        returned = slice_return(feed_beats(0, 0, n, lambdas, ports))
        _, weights = decode_return(returned)
        out = output_weights(normalize_return(returned, powers + [0] * (8 - n), limits), n)

        ideal, ideal_out = reference(vectors, lambdas, powers, limits)
        before.append(relative_db(weights[:, :n], ideal))
        after.append(relative_db(out, ideal_out))
        rounded = (np.round(ideal_out.real * 32768) + 1j * np.round(ideal_out.imag * 32768)) / 32768
        floor.append(relative_db(rounded, ideal_out))

    print(f"{jobs} random jobs, lambda 0 to 65535 (U4.12), seed {SEED}")
    print(f"slice weights:      worst {max(before):6.1f} dB, median {np.median(before):6.1f} dB")
    print(f"normalized weights: worst {max(after):6.1f} dB, median {np.median(after):6.1f} dB")
    print(f"reference rounded to the output format: worst {max(floor):6.1f} dB, "
          f"median {np.median(floor):6.1f} dB")


if __name__ == "__main__":
    main()
