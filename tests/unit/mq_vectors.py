#!/usr/bin/env python3
# ============================================================================
# mq_vectors.py : stimulus and expected bytes for the MQ coder testbench
# ============================================================================

"""Write mq_stimulus.hex and mq_expected.hex for mq_coder_tb."""

import argparse
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

from slope_t1_model import MQEncoder, RawEncoder, QE_TABLE  # noqa: E402

# Stimulus words, one a line:
#   [31:28] 1  start     [0] raw, [7:4] input gap level, [11:8] stall level
#   [31:28] 2  decision  [12:8] context, [0] bit, [16] flush with it
#   [31:28] 3  raw       [11:8] count, [7:0] bits (first in bit 7), [16] flush with it
#   [31:28] 4  flush
#   [31:28] 15 end of stimulus
# Gap and stall levels are chances out of 16 in each cycle. Expected words
# are a pass header 0xA5000000 | length followed by one byte a line, and
# 0xEE000000 | number of passes after the last pass.

OP_START    = 1
OP_DECISION = 2
OP_RAW      = 3
OP_FLUSH    = 4
OP_END      = 15

NUM_CONTEXTS = 19


# ============================================================================
# Observed encoder
# ============================================================================

class ObservedEncoder(MQEncoder):
    """Model encoder that reports the shift, byte-outs and carries of a decision."""

    def _renorm(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            self.shifts += 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def _byte_out(self):
        if self.out[-1] != 0xFF and self.c >= 0x8000000:
            self.carried.append(self.out[-1])
        self.byte_outs += 1
        self.pending.append(self.out[-1])
        super()._byte_out()

    def observe(self, ctx, bit):
        self.shifts = 0
        self.byte_outs = 0
        self.carried = []
        self.pending = []
        before = (self.ct, self.out[-1])
        self.encode(ctx, bit)
        return before

    def trial(self, ctx, bit):
        """Observe a decision, then put the encoder back as it was."""
        saved = (self.a, self.c, self.ct, len(self.out), self.out[-1], list(self.contexts[ctx]), self.decisions)
        self.observe(ctx, bit)
        self.a, self.c, self.ct = saved[0], saved[1], saved[2]
        del self.out[saved[3]:]
        self.out[-1] = saved[4]
        self.contexts[ctx][:] = saved[5]
        self.decisions = saved[6]


def states_used(decisions):
    """States read at decision time, for the coverage summary."""
    encoder = MQEncoder()
    used = set()
    for ctx, bit in decisions:
        used.add(encoder.contexts[ctx][0])
        encoder.encode(ctx, bit)
    return used


# ============================================================================
# Passes
# ============================================================================

class Pass:
    def __init__(self, name, raw, items, gap=0, stall=0, merge=False):
        self.name  = name
        self.raw   = raw
        self.items = items
        self.gap   = gap
        self.stall = stall
        self.merge = merge and bool(items)

    def segment(self):
        if self.raw:
            encoder = RawEncoder()
            for count, bits in self.items:
                for position in range(count):
                    encoder.encode((bits >> (7 - position)) & 1)
        else:
            encoder = MQEncoder()
            for ctx, bit in self.items:
                encoder.encode(ctx, bit)
        return list(encoder.flush())

    def stimulus(self):
        words = [(OP_START << 28) | (self.stall << 8) | (self.gap << 4) | int(self.raw)]
        for index, item in enumerate(self.items):
            flush_bit = (1 << 16) if (self.merge and index == len(self.items) - 1) else 0
            if self.raw:
                count, bits = item
                words.append((OP_RAW << 28) | flush_bit | (count << 8) | bits)
            else:
                ctx, bit = item
                words.append((OP_DECISION << 28) | flush_bit | (ctx << 8) | bit)
        if not self.merge:
            words.append(OP_FLUSH << 28)
        return words


def random_decisions(rng, count, contexts=range(NUM_CONTEXTS)):
    contexts = list(contexts)
    bias = {ctx: rng.choice([0.5, 0.7, 0.9, 0.98, 0.995]) for ctx in contexts}
    result = []
    for _ in range(count):
        ctx = rng.choice(contexts)
        result.append((ctx, 0 if rng.random() < bias[ctx] else 1))
    return result


def random_raw(rng, count, ones=0.5):
    groups = []
    for _ in range(count):
        length = rng.randrange(9)
        bits = 0
        for position in range(length):
            if rng.random() < ones:
                bits |= 1 << (7 - position)
        groups.append((length, bits))
    return groups


# ============================================================================
# Directed cases
# ============================================================================

def empty_passes():
    return [
        Pass("empty arithmetic", False, []),
        Pass("empty raw", True, []),
        Pass("raw groups of no bit", True, [(0, 0), (0, 0xFF)]),
        Pass("raw 0xFF only", True, [(8, 0xFF)]),
        Pass("raw 0xFF then no bit", True, [(8, 0xFF), (0, 0)], merge=True),
    ]


def single_decision_passes():
    passes = []
    for ctx in range(NUM_CONTEXTS):
        for bit in (0, 1):
            passes.append(Pass(f"single {ctx}/{bit}", False, [(ctx, bit)], merge=bool(bit)))
    return passes


def context_run_passes():
    """Long MPS and LPS runs and alternations in one context, back to back."""
    passes = []
    for ctx in range(NUM_CONTEXTS):
        items = [(ctx, 0)] * 300 + [(ctx, 1)] * 300 + [(ctx, index & 1) for index in range(200)]
        items += [(ctx, 1)] * 40 + [(ctx, 0)] * 40
        passes.append(Pass(f"runs in {ctx}", False, items, merge=(ctx % 2 == 0)))
    return passes


def smallest_qe_passes(rng, count):
    """Bring one context to Qe 0x0001 and code an LPS there, from several CT values."""
    reserve = 7
    passes = []
    for trial in range(count):
        encoder = MQEncoder()
        items = []
        for _ in range(3):
            while encoder.contexts[reserve][0] != 45:
                items.append((reserve, encoder.contexts[reserve][1]))
                encoder.encode(*items[-1])
            for item in random_decisions(rng, rng.randrange(1, 12), contexts=[1, 2]):
                items.append(item)
                encoder.encode(*item)
            items.append((reserve, 1 - encoder.contexts[reserve][1]))
            encoder.encode(*items[-1])
        passes.append(Pass(f"smallest Qe {trial}", False, items, stall=4 * trial))
    return passes


def trained_context(ctx, target_state, limit=40000):
    """MPS decisions that bring one context from its start to the target state."""
    encoder = MQEncoder()
    items = []
    while encoder.contexts[ctx][0] != target_state:
        items.append((ctx, 0))
        encoder.encode(ctx, 0)
        if len(items) > limit:
            raise RuntimeError(f"context {ctx} never reached state {target_state}")
    return items


def reserved_lps_pass(rng, name, reserve, state, wanted, hits_needed):
    """Random decisions with LPS in a trained context wherever it gives the wanted case."""
    items = trained_context(reserve, state)
    encoder = ObservedEncoder()
    for item in items:
        encoder.observe(*item)
    contexts = [ctx for ctx in range(NUM_CONTEXTS) if ctx != reserve]
    hits = 0
    while hits < hits_needed:
        lps = (reserve, 1 - encoder.contexts[reserve][1])
        encoder.trial(*lps)
        if wanted(encoder):
            encoder.observe(*lps)
            items.append(lps)
            hits += 1
            while encoder.contexts[reserve][0] != state:
                step = (reserve, encoder.contexts[reserve][1])
                encoder.observe(*step)
                items.append(step)
            continue
        item = random_decisions(rng, 1, contexts=contexts)[0]
        encoder.observe(*item)
        items.append(item)
    return Pass(name, False, items, gap=hits_needed % 3, stall=3)


def two_byte_out_passes(rng):
    """Two byte-outs in one decision, plain and with a reload of 7 in either."""
    return [
        reserved_lps_pass(rng, "LPS at Qe 0x0025 from CT 1", 15, 41,
                          lambda e: e.ct == 1 and e.byte_outs == 2 and e.shifts == 10, 8),
        reserved_lps_pass(rng, "two byte-outs after 0xFF", 7, 45,
                          lambda e: e.byte_outs == 2 and e.pending[0] == 0xFF, 3),
        reserved_lps_pass(rng, "two byte-outs making 0xFF", 7, 45,
                          lambda e: e.byte_outs == 2 and e.pending[1] == 0xFF, 3),
    ]


def carry_hazard_passes(rng, wanted):
    """Carry into a pending 0xFE at CT = 1 by a shift of 1, then a shift of 7.

    The first part is searched for in random streams; the shift of 7 comes
    from an LPS in a reserved context trained to state 38 (Qe 0x0111).
    """
    reserve = 16
    training = trained_context(reserve, 38)
    passes = []
    while len(passes) < wanted:
        stream = random.Random(rng.randrange(1 << 30))
        encoder = ObservedEncoder()
        items = list(training)
        for item in items:
            encoder.observe(*item)
        contexts = [ctx for ctx in range(NUM_CONTEXTS) if ctx != reserve]
        bias = {ctx: stream.choice([0.5, 0.9, 0.98, 0.995]) for ctx in contexts}
        for _ in range(40000):
            ctx = stream.choice(contexts)
            item = (ctx, 0 if stream.random() < bias[ctx] else 1)
            ct_before, byte_before = encoder.observe(*item)
            items.append(item)
            if ct_before == 1 and byte_before == 0xFE and encoder.shifts == 1 and 0xFE in encoder.carried:
                assert encoder.ct == 7
                follow = (reserve, 1 - encoder.contexts[reserve][1])
                encoder.observe(*follow)
                assert encoder.shifts == 7 and encoder.byte_outs == 1
                items.append(follow)
                items += random_decisions(stream, 20, contexts=contexts)
                passes.append(Pass(f"carry into 0xFE {len(passes)}", False, items,
                                   gap=len(passes) % 3, stall=len(passes) % 4))
                break
    return passes


def trailing_ff_passes(rng, wanted):
    """Short passes whose final byte is 0xFF and is dropped."""
    passes = []
    while len(passes) < wanted:
        items = random_decisions(rng, rng.randrange(1, 60))
        encoder = MQEncoder()
        for item in items:
            encoder.encode(*item)
        encoder.flush()
        if encoder.out[-1] == 0xFF:
            passes.append(Pass(f"trailing 0xFF {len(passes)}", False, items,
                               stall=len(passes) % 5, merge=bool(len(passes) & 1)))
    return passes


def raw_passes(rng):
    passes = [
        Pass("raw ones", True, [(8, 0xFF)] * 40, stall=3),
        Pass("raw ones odd groups", True, [(7, 0xFE), (8, 0xFF), (1, 0x80)] * 30, gap=3),
        Pass("raw trailing 0xFF", True, [(8, 0x5A), (8, 0xFF)]),
        Pass("raw trailing 0xFF after stuffed byte", True, [(8, 0xFF), (7, 0xFE), (8, 0xFF)], merge=True),
        Pass("raw partial after 0xFF", True, [(8, 0xFF), (3, 0xE0)]),
        Pass("raw single bit", True, [(1, 0x80)]),
    ]
    for trial in range(24):
        ones = rng.choice([0.5, 0.9, 0.97, 1.0])
        passes.append(Pass(f"raw random {trial}", True, random_raw(rng, rng.randrange(1, 600), ones),
                           gap=rng.randrange(4), stall=rng.randrange(8), merge=rng.random() < 0.5))
    return passes


def random_passes(rng, count, longest):
    passes = []
    for trial in range(count):
        items = random_decisions(rng, rng.randrange(1, longest))
        passes.append(Pass(f"random {trial}", False, items,
                           gap=rng.randrange(4), stall=rng.randrange(10), merge=rng.random() < 0.5))
    return passes


def long_pass(rng, count):
    items = [(18, rng.randrange(2)) for _ in range(count // 2)] + random_decisions(rng, count // 2)
    return Pass("long random", False, items, stall=1)


# ============================================================================
# Output
# ============================================================================

def build(seed, scale):
    rng = random.Random(seed)
    passes = []
    passes += empty_passes()
    passes += single_decision_passes()
    passes += context_run_passes()
    passes += carry_hazard_passes(rng, 3 if scale >= 1 else 1)
    passes += two_byte_out_passes(rng)
    passes += trailing_ff_passes(rng, 6)
    passes += raw_passes(rng)
    if scale >= 1:
        passes += smallest_qe_passes(rng, 3)
        passes += random_passes(rng, 40, 6000)
        passes += [long_pass(rng, 100000)]
    else:
        passes += smallest_qe_passes(rng, 1)
        passes += random_passes(rng, 10, 2000)
    rng.shuffle(passes)
    passes = empty_passes()[:1] + passes + empty_passes()[1:2]
    return passes


def write(passes, folder):
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = []
    expected = []
    used = set()
    total_bytes = 0
    for item in passes:
        stimulus += item.stimulus()
        segment = item.segment()
        assert len(segment) < (1 << 15)
        expected.append(0xA5000000 | len(segment))
        expected += segment
        total_bytes += len(segment)
        if not item.raw:
            used |= states_used(item.items)
    stimulus.append(OP_END << 28)
    expected.append(0xEE000000 | len(passes))
    (folder / "mq_stimulus.hex").write_text("".join(f"{word:08x}\n" for word in stimulus))
    (folder / "mq_expected.hex").write_text("".join(f"{word:08x}\n" for word in expected))
    missing = sorted(set(range(len(QE_TABLE))) - used)
    print(f"passes {len(passes)}, stimulus words {len(stimulus)}, bytes {total_bytes}")
    print(f"probability states used {len(used)} of {len(QE_TABLE)}, missing {missing}")
    return not missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1, help="0 for a short set")
    arguments = parser.parse_args()
    passes = build(arguments.seed, arguments.scale)
    if not write(passes, arguments.out):
        sys.exit(1)


if __name__ == "__main__":
    main()
