"""Stream-level model of the block: accepted CSI beats and group words to the jobs' weights."""

from normalizer import RESET_LAMBDA, RESET_PA, RESET_POWER, normalize_return
from qr_slice import element, feed_beats, slice_return

SUBBANDS = 18
UE_LAYERS = 16
PORTS = 32
JOBS = 18

DECISION = 0x1
CONFIG_HEADER = 0x2
CONFIG_PAYLOAD = 0x3

LAMBDA_BASE = 0
POWER_BASE = 16
PA_BASE = 32


def reset_tables():
    return [RESET_LAMBDA] * 16 + [RESET_POWER] * 16 + [RESET_PA] * 32


class Block:
    def __init__(self):
        self.tables = reset_tables()
        self.store = {}
        self.open_vector = None
        self.vector_count = 0
        self.packet = None
        self.commits = 0
        self.decisions = []

    # CSI assembly
    def csi_beat(self, tag, data):
        subband, layer, word = tag >> 7, (tag >> 3) & 0xF, tag & 0x7
        if word == 7:
            self.vector_count = (self.vector_count + 1) & 0xFFFF
        if word == 0:
            self.open_vector = (subband, layer, [data])
        elif (self.open_vector is not None and self.open_vector[0] == subband
              and self.open_vector[1] == layer and len(self.open_vector[2]) == word):
            self.open_vector[2].append(data)
        else:
            self.open_vector = None
            return
        if word == 7:
            if subband < SUBBANDS:
                ports = []
                for beat in self.open_vector[2]:
                    ports.extend(element(beat, i) for i in range(4))
                self.store[(subband, layer)] = ports
            self.open_vector = None

    # Group and configuration words
    def group_word(self, word):
        kind = word >> 60
        if kind == CONFIG_PAYLOAD:
            if self.packet is not None:
                count, writes = self.packet
                writes.append(((word >> 48) & 0x3F, word & 0xFFFF))
                if len(writes) == count:
                    for index, value in writes:
                        self.tables[index] = value
                    self.commits += 1
                    self.packet = None
            return
        self.packet = None
        if kind == CONFIG_HEADER:
            count = word & 0x7F
            if 1 <= count <= 64:
                self.packet = (count, [])
        elif kind == DECISION:
            self.decision(word)

    def decision(self, word):
        subband = (word >> 55) & 0x1F
        n = (word >> 51) & 0xF
        layers = [(word >> (4 * slot)) & 0xF for slot in range(8)]
        if subband >= SUBBANDS or n == 0 or n > 8 or len(set(layers[:n])) != n:
            return

        # the job sees the vectors and tables as they stand now
        vectors = [self.store.get((subband, layer)) for layer in layers[:n]]
        self.decisions.append({
            "subband": subband, "n": n, "layers": layers[:n], "stamp": self.vector_count,
            "vectors": vectors, "tables": list(self.tables)})

    def jobs(self):
        """Every job that is not dropped, with its feed, return and output beats."""
        result = []
        for decision in self.decisions:
            if any(vector is None for vector in decision["vectors"]):
                continue
            n, layers, tables = decision["n"], decision["layers"], decision["tables"]
            job_id = len(result) % JOBS
            lambdas = [tables[LAMBDA_BASE + layer] for layer in layers]
            feed = feed_beats(job_id, decision["subband"], n, lambdas, decision["vectors"])
            ret = slice_return(feed)
            powers = [tables[POWER_BASE + layer] for layer in layers] + [0] * (8 - n)
            limits = tables[PA_BASE:PA_BASE + PORTS]
            wgt = normalize_return(ret, powers, limits)
            result.append(dict(decision, feed=feed, ret=ret, powers=powers, limits=limits, wgt=wgt))
        return result


def run(csi, grp):
    """csi: list of (tag, data); grp: list of (after, word) with after never decreasing."""
    block = Block()
    position = 0
    for after, word in grp:
        while position < after:
            block.csi_beat(*csi[position])
            position += 1
        block.group_word(word)
    while position < len(csi):
        block.csi_beat(*csi[position])
        position += 1
    return block, block.jobs()
