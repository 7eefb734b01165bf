#!/usr/bin/env python3
"""Stimulus and expected results for the vector partition testbench.

Each case is a list of events in stream order (CSI beats, decisions,
configuration words, pauses, flushes). The expected feeds and returns come
from the reference model; the weights come from its normalizer.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import normalizer  # noqa: E402
import qr_slice  # noqa: E402

SUBBANDS = 18
LAYERS = 16
PORTS = 32

EV_END = 0
EV_CSI = 1
EV_JOB = 2
EV_IDLE = 3
EV_CFG = 4
EV_COMMIT = 5
EV_WAIT = 6
EV_FLUSH = 7
EV_DISCARD = 8


def tag(subband, layer, word):
    return (subband << 7) | (layer << 3) | word


def pack_word(elements):
    value = 0
    for i, (re, im) in enumerate(elements):
        value |= qr_slice.pack_element(re, im) << (32 * i)
    return value


class Case:
    """Stream of events with the contract's rules applied alongside."""

    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.events = []
        self.store = {}
        self.open = None
        self.count = 0
        self.tables = ([normalizer.RESET_LAMBDA] * 16 + [normalizer.RESET_POWER] * 16
                       + [normalizer.RESET_PA] * 32)
        self.staged = {}
        self.feeds = []
        self.jobs = []
        self.drops = []
        self.busy = set()
        self.next_id = 0

    # CSI
    def beat(self, subband, layer, word, elements):
        self.events.append((EV_CSI, (tag(subband, layer, word) << 128) | pack_word(elements)))
        continues = (self.open is not None and self.open[0] == subband and self.open[1] == layer
                     and self.open[2] == word)
        if word == 0:
            self.open = [subband, layer, 1, [elements]]
        elif continues:
            self.open[3].append(elements)
            self.open[2] += 1
            if word == 7:
                if subband < SUBBANDS:
                    self.store[(subband, layer)] = [e for words in self.open[3] for e in words]
                self.open = None
        else:
            self.open = None
        if word == 7:
            self.count = (self.count + 1) & 0xFFFF

    def random_elements(self, amplitude=6000):
        return [(self.rng.randint(-amplitude, amplitude), self.rng.randint(-amplitude, amplitude))
                for _ in range(4)]

    def vector(self, subband, layer, words=range(8), amplitude=6000):
        for word in words:
            self.beat(subband, layer, word, self.random_elements(amplitude))

    # Configuration
    def config(self, index, value):
        self.events.append((EV_CFG, (value << 16) | index))
        self.staged[index] = value

    def discard(self):
        self.events.append((EV_DISCARD, 0))
        self.staged = {}

    def commit(self):
        self.events.append((EV_COMMIT, 0))
        for index, value in self.staged.items():
            self.tables[index] = value
        self.staged = {}

    # Decisions
    def job(self, subband, layers, hold=0):
        job_id = self.next_id
        self.next_id = (self.next_id + 1) % 18
        n = len(layers)
        slots = 0
        for slot, layer in enumerate(layers):
            slots |= layer << (4 * slot)
        complete = all((subband, layer) in self.store for layer in layers)
        self.events.append((EV_JOB, job_id | (subband << 8) | (n << 16) | (slots << 32)
                            | (self.count << 64) | ((0 if complete else 1) << 150)
                            | (hold << 152)))
        if complete:
            lambdas = [self.tables[layer] for layer in layers]
            vectors = [self.store[(subband, layer)] for layer in layers]
            feed = qr_slice.feed_beats(job_id, subband, n, lambdas, vectors)
            self.feeds.append(feed)
            self.jobs.append((job_id, subband, list(layers), list(self.tables)))
        else:
            self.drops.append(job_id)

    def idle(self, cycles):
        self.events.append((EV_IDLE, cycles))

    def wait(self):
        self.events.append((EV_WAIT, 0))

    def flush(self):
        self.events.append((EV_FLUSH, 0))
        self.open = None
        self.count = 0

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        self.events.append((EV_END, 0))
        with open(os.path.join(path, "events.hex"), "w") as out:
            for kind, payload in self.events:
                out.write("%040x\n" % ((kind << 156) | payload))
        returns = [qr_slice.slice_return(feed) for feed in self.feeds]
        with open(os.path.join(path, "feeds.hex"), "w") as out:
            for feed in self.feeds:
                for beat in feed:
                    out.write("%032x\n" % beat)
        with open(os.path.join(path, "returns.hex"), "w") as out:
            for beats in returns:
                for beat in beats:
                    out.write("%032x\n" % beat)
        with open(os.path.join(path, "drops.hex"), "w") as out:
            for job_id in self.drops:
                out.write("%02x\n" % job_id)
        with open(os.path.join(path, "weights.hex"), "w") as out:
            for beats, (job_id, subband, layers, tables) in zip(returns, self.jobs):
                powers = [tables[16 + layer] for layer in layers] + [0] * (8 - len(layers))
                for _, data in normalizer.normalize_return(beats, powers, tables[32:64]):
                    out.write("%032x\n" % data)
        with open(os.path.join(path, "counts.txt"), "w") as out:
            out.write("%d %d %d\n" % (len(self.events), len(self.feeds), len(self.drops)))


def layer_set(case, subband, n):
    stored = [layer for layer in range(LAYERS) if (subband, layer) in case.store]
    if case.rng.random() < 0.1 or len(stored) < n:
        return case.rng.sample(range(LAYERS), n)
    return case.rng.sample(stored, n)


def case_directed(rng):
    case = Case("directed", rng)

    # Reset values of the tables
    for layer in range(3):
        case.vector(2, layer)
    case.job(2, [0, 1, 2])
    case.wait()

    for index in range(64):
        case.config(index, rng.randint(1, 0xFFFF) if index >= 16 else rng.randint(0, 0x2000))
    case.commit()

    # Vectors for a few subbands, one report each
    for subband in (0, 1, 4, 9, 17):
        for layer in range(6):
            case.vector(subband, layer)
    case.idle(20)
    case.job(4, [0, 1, 2, 3])
    case.job(17, [5, 4])
    case.job(0, [0])

    # A decision in the middle of a vector of its own subband uses the old
    # vector, and the new one is stored after the job is stacked.
    case.vector(4, 3, words=range(3))
    case.job(4, [3, 2])
    case.vector(4, 3, words=range(3, 8))
    case.job(4, [3])

    # Two decisions for one subband leave in order
    case.job(1, list(range(6)))
    case.job(1, [2])

    # Dropped vectors: a gap, a wrong layer, a subband above 17
    case.vector(9, 7, words=[0, 1, 2, 4, 5, 6, 7])
    case.vector(9, 8, words=range(4))
    case.vector(9, 9, words=range(4, 8))
    case.vector(20, 1)
    case.job(9, [7, 0])
    case.job(9, [8, 1])
    case.job(9, [0, 1, 2, 3, 4, 5])

    # A decision with every layer of one subband, and one naming no vector
    for layer in range(6, 8):
        case.vector(0, layer)
    case.job(0, list(range(8)))
    case.job(17, [12])
    case.wait()

    # Lambda of zero and new power tables between bursts
    for layer in range(4):
        case.config(layer, 0)
    case.config(16 + 2, 0x8000)
    case.config(32 + 5, 0x0100)
    case.commit()
    case.job(4, [0, 1, 2, 3])
    case.job(9, [0, 1])
    case.wait()

    # A decision held by the decoder: new CSI for its subband must wait
    case.job(4, [0, 1], hold=6)
    case.vector(4, 0)
    case.vector(4, 1)
    case.vector(9, 2)
    case.job(4, [0, 1])
    case.wait()

    # A packet dropped by a new header changes no entry
    case.discard()
    for layer in range(4):
        case.config(16 + layer, 0x0800)
    case.discard()
    case.config(16 + 1, 0x4000)
    case.commit()
    case.job(4, [0, 1, 2, 3])
    case.wait()

    # A fronthaul flush with half a vector open: the rest is dropped
    case.vector(1, 3, words=range(4))
    case.idle(30)
    case.flush()
    case.vector(1, 3, words=range(4, 8))
    case.vector(1, 4)
    case.job(1, [3, 4])
    case.wait()
    return case


def case_random(rng):
    case = Case("random", rng)
    for index in range(64):
        case.config(index, rng.randint(0, 0x1000) if index < 16 else rng.randint(0x100, 0xFFFF))
    case.commit()
    for subband in range(SUBBANDS):
        for layer in rng.sample(range(LAYERS), 10):
            case.vector(subband, layer)
    pending = 0
    for _ in range(60):
        action = rng.random()
        if action < 0.55:
            subband = rng.randrange(SUBBANDS)
            case.vector(subband, rng.randrange(LAYERS), amplitude=rng.choice([3000, 6000, 12000]))
        elif action < 0.6:
            case.beat(rng.randrange(SUBBANDS), rng.randrange(LAYERS), rng.randrange(8),
                      case.random_elements())
        else:
            subband = rng.randrange(SUBBANDS)
            case.job(subband, layer_set(case, subband, rng.randint(1, 8)))
            pending += 1
            if pending == 16:
                case.wait()
                pending = 0
    case.wait()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    for build in (case_directed, case_random):
        build(rng).write(arguments.directory)


if __name__ == "__main__":
    main()
