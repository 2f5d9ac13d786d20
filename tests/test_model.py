# ============================================================================
# test_model.py : reference model coder and round-trip tests
# ============================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import slope_t1_model as model
from slope_t1_model import (MQDecoder, MQEncoder, RawDecoder, RawEncoder, QE_TABLE,
                            decode_block, encode_block, mq_encode, raw_encode)


# ============================================================================
# Common routines
# ============================================================================

class EventEncoder(MQEncoder):
    """MQ encoder that logs every byte-out with the decision that caused it."""

    def __init__(self):
        super().__init__()
        self.events = []

    def _byte_out(self):
        previous = self.out[-1]
        carry = previous != 0xFF and self.c >= 0x8000000
        super()._byte_out()
        self.events.append((self.decisions, previous, carry, self.out[-1]))


def exact_code_value(decisions):
    """Return (C, shifts) of an unbounded-precision MQ interval after SETBITS."""
    contexts = model.initial_states()
    a, c, shifts = 0x8000, 0, 0
    for ctx, bit in decisions:
        state = contexts[ctx]
        qe, nmps, nlps, switch = QE_TABLE[state[0]]
        a -= qe
        if bit == state[1]:
            if a >= 0x8000:
                c += qe
                continue
            if a < qe:
                a = qe
            else:
                c += qe
            state[0] = nmps
        else:
            if a < qe:
                c += qe
            else:
                a = qe
            if switch:
                state[1] ^= 1
            state[0] = nlps
        while a < 0x8000:
            a <<= 1
            c <<= 1
            shifts += 1
    upper = c + a
    c |= 0xFFFF
    if c >= upper:
        c -= 0x8000
    return c, shifts


def stream_value(out, shifts):
    """Weigh the bytes after the dummy, with seven-bit spacing after 0xFF.

    Returns (value, position of the last byte), both scaled by 2^32 so that
    flush bytes below the last shift stay integral.
    """
    value = 0
    position = shifts + 7 + 32
    for index, byte in enumerate(out[1:]):
        if index:
            position -= 7 if out[index] == 0xFF else 8
        value += byte << position
    return value, position


def random_decisions(rng, count, contexts, probability):
    return [(rng.randrange(contexts), int(rng.random() < probability)) for _ in range(count)]


def normalized(coefs):
    return [word if word & 0x7FFF else 0 for word in coefs]


def random_block(rng, density):
    words = []
    for _ in range(model.NUM_COEFS):
        if density == "uniform":
            magnitude = rng.getrandbits(15)
        elif density == "exponential":
            magnitude = min(int(rng.expovariate(1 / 256)), 0x7FFF)
        elif density == "sparse":
            magnitude = rng.getrandbits(rng.randrange(1, 16)) if rng.random() < 0.03 else 0
        elif density == "small":
            magnitude = rng.randrange(4)
        else:
            magnitude = rng.getrandbits(15) >> rng.randrange(15)
        words.append(rng.getrandbits(1) << 15 | magnitude)
    return words


def special_blocks():
    blocks = {"zero": [0] * model.NUM_COEFS,
              "negative_zero": [0x8000] * model.NUM_COEFS,
              "full": [(0x8000 if index % 3 else 0) | 0x7FFF for index in range(model.NUM_COEFS)],
              "equal": [0x0100] * model.NUM_COEFS,
              "alternating": [(index & 1) << 15 | 0x55 for index in range(model.NUM_COEFS)],
              "top_plane_0": [(index % 5 == 0) | (index & 8) << 12 for index in range(model.NUM_COEFS)]}
    for name, (x, y, z) in {"corner_first": (0, 0, 0), "corner_last": (15, 15, 7),
                            "corner_mixed": (15, 0, 7), "slice_boundary": (7, 3, 4)}.items():
        block = [0] * model.NUM_COEFS
        block[model.raster_index(x, y, z)] = 0x8123
        blocks[name] = block
    return blocks


def round_trip(coefs, band, bypass, slice_causal):
    result = encode_block(coefs, band, bypass, slice_causal)
    decoded = decode_block(result.passes, band, bypass, slice_causal, result.zero_planes)
    assert decoded == normalized(coefs)
    return result


# ============================================================================
# MQ coder
# ============================================================================

def test_mq_empty_pass():
    assert mq_encode([]) == []


def test_mq_single_decision():
    # Context 0 starts in state 4 (Qe 0x0521): one MPS leaves C 0x0A42 with CT 11,
    # and FLUSH then emits 0xFF 0x7F.
    assert mq_encode([(0, 0)]) == [0xFF, 0x7F]


@pytest.mark.parametrize("seed", range(6))
def test_mq_round_trip(seed):
    rng = random.Random(seed)
    for _ in range(150):
        decisions = random_decisions(rng, rng.choice([1, 2, 7, 40, 300, 2000]),
                                     rng.choice([1, 2, 19]), rng.random())
        segment = mq_encode(decisions)
        decoder = MQDecoder(segment)
        assert [decoder.decode(ctx) for ctx, _ in decisions] == [bit for _, bit in decisions]
        assert segment and segment[-1] != 0xFF
        for index in range(len(segment) - 1):
            if segment[index] == 0xFF:
                assert segment[index + 1] <= 0x8F


@pytest.mark.parametrize("seed", range(4))
def test_mq_bytes_carry_the_exact_interval(seed):
    rng = random.Random(100 + seed)
    for _ in range(100):
        decisions = random_decisions(rng, rng.choice([1, 5, 60, 800]), 3, rng.random())
        encoder = MQEncoder()
        for ctx, bit in decisions:
            encoder.encode(ctx, bit)
        encoder.flush()
        low, shifts = exact_code_value(decisions)
        value, last = stream_value(encoder.out, shifts)
        assert encoder.out[0] == 0
        assert value == ((low << 32) >> last) << last


def find_sequence(predicate, seed, tries=4000):
    """Search fixed-seed decision lists for one whose byte-outs meet predicate."""
    rng = random.Random(seed)
    for _ in range(tries):
        decisions = random_decisions(rng, rng.randrange(20, 400), rng.choice([1, 2, 4]),
                                     rng.choice([0.02, 0.1, 0.5, 0.9, 0.98]))
        encoder = EventEncoder()
        encoder.trace = []
        for ctx, bit in decisions:
            encoder.encode(ctx, bit)
        encoder.flush()
        if predicate(encoder):
            return decisions, encoder
    pytest.fail("no decision list met the condition")


def check_decodes(decisions, segment):
    decoder = MQDecoder(segment)
    assert [decoder.decode(ctx) for ctx, _ in decisions] == [bit for _, bit in decisions]
    assert segment == mq_encode(decisions)


def test_mq_stuffing_after_ff():
    def stuffed(encoder):
        return any(previous == 0xFF for _, previous, _, _ in encoder.events[:-1])
    decisions, encoder = find_sequence(stuffed, 1)
    check_decodes(decisions, encoder.segment)


def test_mq_carry_into_stuffed_bit():
    def high_after_ff(encoder):
        return any(previous == 0xFF and byte >= 0x80 for _, previous, _, byte in encoder.events)
    decisions, encoder = find_sequence(high_after_ff, 2)
    check_decodes(decisions, encoder.segment)


def test_mq_carry_makes_ff_then_seven_bit_byte():
    # A carry turns 0xFE into 0xFF on the last shift of one decision, so the
    # counter reloads with 7. An LPS at small Qe right after it must then
    # emit the next byte within that decision.
    rng = random.Random(0)
    encoder = EventEncoder()
    encoder.trace = []
    decisions = [(1, 0)] * 600
    for ctx, bit in decisions:
        encoder.encode(ctx, bit)
    for _ in range(20000):
        logged = len(encoder.events)
        decisions.append((rng.randrange(2, 5), int(rng.random() < 0.3)))
        encoder.encode(*decisions[-1])
        if any(carry and previous == 0xFE for _, previous, carry, _ in encoder.events[logged:]):
            break
    else:
        pytest.fail("no carry into 0xFE")
    assert encoder.trace[-1][4] == 7

    logged = len(encoder.events)
    decisions.append((1, 1))
    encoder.encode(1, 1)
    assert len(encoder.events) > logged
    check_decodes(decisions, encoder.flush())


def test_mq_two_byte_outs_at_smallest_qe():
    # A long MPS run walks context 1 down to state 45 (Qe 0x0001). An LPS
    # there renormalizes by 15 bits, so from a small CT it emits two bytes.
    warm_up = MQEncoder()
    while warm_up.contexts[1][0] != 45:
        warm_up.encode(1, 0)
    for run in range(warm_up.decisions, warm_up.decisions + 200):
        decisions = [(1, 0)] * run + [(1, 1)]
        encoder = MQEncoder(trace=True)
        for ctx, bit in decisions:
            encoder.encode(ctx, bit)
        if encoder.trace[-1][5] == 2:
            check_decodes(decisions, encoder.flush())
            return
    pytest.fail("no run length gave two byte-outs")


def test_mq_trailing_ff_dropped():
    def trailing(encoder):
        return encoder.out[-1] == 0xFF
    decisions, encoder = find_sequence(trailing, 5)
    assert len(encoder.segment) == len(encoder.out) - 2
    check_decodes(decisions, encoder.segment)


# ============================================================================
# Raw coder
# ============================================================================

@pytest.mark.parametrize("bits, expected", [
    ([],                          []),
    ([1, 0, 1],                   [0xA0]),
    ([1] * 8,                     []),
    ([1] * 15,                    [0xFF, 0x7F]),
    ([1] * 16,                    [0xFF, 0x7F, 0x80]),
    ([1] * 8 + [0] * 7,           [0xFF, 0x00]),
    ([0] * 8 + [1] * 8,           [0x00]),
    ([1] * 8 + [1, 0],            [0xFF, 0x40]),
])
def test_raw_packing(bits, expected):
    assert raw_encode(bits) == expected


def test_raw_round_trip():
    rng = random.Random(7)
    for _ in range(400):
        probability = rng.choice([0.5, 0.9, 0.99, 1.0])
        bits = [int(rng.random() < probability) for _ in range(rng.randrange(1, 200))]
        decoder = RawDecoder(raw_encode(bits))
        assert [decoder.decode() for _ in bits] == bits


# ============================================================================
# Block coder
# ============================================================================

def test_pass_layout():
    layout = list(model.pass_layout(5, True))
    assert len(layout) == 16
    assert [kind for _, kind, _, _ in layout[:4]] == ["CUP", "SP", "MRP", "CUP"]
    assert [raw for index, _, plane, raw in layout if plane == 1] == [True, True, False]
    assert not any(raw for _, _, plane, raw in layout if plane >= 2)
    assert [index for index, *_ in layout] == list(range(16))


def test_all_zero_block():
    result = encode_block([0x8000] * model.NUM_COEFS, 3, 1, 0)
    assert result.pass_count == 0
    assert result.zero_planes == 15
    assert result.record == 15 | 3 << 10 | 1 << 12


def test_block_record():
    block = [0] * model.NUM_COEFS
    block[5] = 0x0020
    result = encode_block(block, 2, 0, 1)
    assert result.top_plane == 5
    assert result.pass_count == 16
    assert result.record == 9 | 16 << 4 | 2 << 10 | 1 << 13


@pytest.mark.parametrize("density", ["uniform", "exponential", "sparse", "small", "mixed"])
@pytest.mark.parametrize("band", range(4))
@pytest.mark.parametrize("bypass", [0, 1])
@pytest.mark.parametrize("slice_causal", [0, 1])
def test_block_round_trip(density, band, bypass, slice_causal):
    rng = random.Random(f"{density}-{band}-{bypass}-{slice_causal}")
    result = round_trip(random_block(rng, density), band, bypass, slice_causal)
    for coded in result.passes:
        assert coded.decisions or coded.length == 0
        assert coded.raw == (bypass == 1 and coded.kind != "CUP"
                             and coded.plane <= result.top_plane - 4)


@pytest.mark.parametrize("name", sorted(special_blocks()))
@pytest.mark.parametrize("bypass", [0, 1])
def test_special_round_trip(name, bypass):
    coefs = special_blocks()[name]
    band = sorted(special_blocks()).index(name) % 4
    round_trip(coefs, band, bypass, 0)
    round_trip(coefs, 3 - band, bypass, 1)


def test_truncated_decode_is_prefix_exact():
    rng = random.Random(11)
    coefs = random_block(rng, "exponential")
    result = encode_block(coefs, 0, 1, 0)
    kept = 1 + 3 * 4
    decoded = decode_block(result.passes[:kept], 0, 1, 0, result.zero_planes)
    cut = result.top_plane - 4
    for original, value in zip(normalized(coefs), decoded):
        assert value & 0x7FFF == (original & 0x7FFF) >> cut << cut


def test_distortion_terms():
    assert model.significance_term(0x7FFF, 14) == 192 * 0x7F - 9216
    assert model.significance_term(1, 0) == 192 * 64 - 9216
    assert model.refinement_term(0b1100000, 5) == 64 * 0b1000000 - 5120
    assert model.refinement_term(0b1011111, 5) == 3072 - 64 * 0b0111110
    assert model.to_field(-1, 26) == 0x3FFFFFF


def test_decisions_within_ceiling():
    rng = random.Random(12)
    for density in ("uniform", "exponential"):
        result = encode_block(random_block(rng, density), 0, 0, 0)
        assert result.decisions <= 16.5 * model.NUM_COEFS


# ============================================================================
# Flag-array view
# ============================================================================

class FlagEncoder:
    """Second encoder that codes slice by slice from a flag array.

    Each slice runs its SP, MRP and CUP in turn into three pass coders that
    stay open for the whole bit-plane. Other slices are seen only through the
    flags, decoded as the lane decodes them; the array starts with random
    contents to stand in for the previous block.
    """

    def __init__(self, coefs, band, bypass, slice_causal, seed):
        rng = random.Random(seed)
        words = model._to_scan(model._flatten(coefs))
        self.magnitude = [word & 0x7FFF for word in words]
        self.negative = [(word >> 15) & 1 if word & 0x7FFF else 0 for word in words]
        self.band = band
        self.bypass = bypass
        self.slice_causal = slice_causal
        self.flags = [[rng.getrandbits(1) for _ in range(4)] for _ in range(model.NUM_COEFS)]
        self.top = model.top_plane_of(self.magnitude)
        self.checked = 0

    def read(self, n, z, plane):
        """(S0, SPN, CUN, sign) of n, in a slice other than the current one."""
        sig, refined, visited, sign = self.flags[n]
        if plane == self.top and n // 256 >= z:
            return 0, 0, 0, 0
        if n // 256 < z:
            return (sig & refined, sig & visited & (1 - refined),
                    sig & (1 - visited) & (1 - refined), sign)
        return sig, 0, 0, sign

    def encode(self, reference):
        outputs = []
        layout = list(model.pass_layout(self.top, self.bypass))
        for plane in range(self.top, -1, -1) if self.top is not None else []:
            passes = [entry for entry in layout if entry[2] == plane]
            sides = {kind: model._EncodeSide(raw) for _, kind, _, raw in passes}
            distortion = {kind: 0 for _, kind, _, _ in passes}
            state = next(item for item in reference.planes if item.plane == plane)
            for z in range(model.SIZE_Z):
                self.code_slice(z, plane, sides, distortion, state)
            for index, kind, _, raw in passes:
                outputs.append((index, sides[kind].coder.decisions,
                                sides[kind].coder.flush(), distortion[kind]))
        return outputs

    def code_slice(self, z, plane, sides, distortion, state):
        top = plane == self.top
        rows = range(256 * z, 256 * z + 256)
        s0 = {q: 0 if top else self.flags[q][0] for q in rows}
        refined = {q: 0 if top else self.flags[q][1] for q in rows}
        sign = {q: self.flags[q][3] for q in rows}
        spn = dict.fromkeys(rows, 0)
        cun = dict.fromkeys(rows, 0)
        sp_coded = dict.fromkeys(rows, 0)
        mrp_coded = dict.fromkeys(rows, 0)

        # decoded flags against the model
        for q in rows:
            assert s0[q] == state.s0[q]
            near = model.NEIGHBORS[q]
            for n in near.previous:
                assert self.read(n, z, plane)[:3] == (state.s0[n], state.spn[n], state.cun[n])
            for n in near.next:
                assert self.read(n, z, plane)[0] == state.s0[n]
            self.checked += 1

        def seen(n, kind):
            if n // 256 == z:
                return s0[n] or spn[n] or (kind == "CUP" and cun[n])
            s0_n, spn_n, cun_n, _ = self.read(n, z, plane)
            if n // 256 > z:
                return 0 if self.slice_causal else s0_n
            return s0_n or spn_n or (kind == "CUP" and cun_n)

        def zero_context(q, kind):
            near = model.NEIGHBORS[q]
            h = sum(1 for n in near.horizontal if seen(n, kind))
            v = sum(1 for n in near.vertical if seen(n, kind))
            d = sum(1 for n in near.diagonal + near.previous + near.next if seen(n, kind))
            return model.ZERO_CONTEXT[self.band][h][v][min(d, 4)]

        def code_sign(side, raw, q, kind):
            negative = self.negative[q]
            if raw:
                side.decide(None, negative)
            else:
                near = model.NEIGHBORS[q]
                total = []
                for group in (near.horizontal, near.vertical):
                    value = sum(-1 if sign[n] else 1 for n in group if seen(n, kind))
                    total.append(max(-1, min(1, value)))
                ctx, flip = model.SIGN_CONTEXT[tuple(total)]
                side.decide(ctx, negative ^ flip)
            sign[q] = negative

        def bit(q):
            return (self.magnitude[q] >> plane) & 1

        if not top:
            side = sides["SP"]
            for q in rows:
                if s0[q]:
                    continue
                ctx = zero_context(q, "SP")
                if ctx:
                    sp_coded[q] = 1
                    side.decide(ctx, bit(q))
                    if bit(q):
                        spn[q] = 1
                        code_sign(side, side.raw, q, "SP")
                        distortion["SP"] += model.significance_term(self.magnitude[q], plane)

            side = sides["MRP"]
            for q in rows:
                if not s0[q]:
                    continue
                if refined[q]:
                    ctx = 16
                else:
                    near = model.NEIGHBORS[q]
                    busy = any(seen(n, "MRP") for n in near.in_slice + near.previous + near.next)
                    ctx = 15 if busy else 14
                side.decide(ctx, bit(q))
                mrp_coded[q] = 1
                distortion["MRP"] += model.refinement_term(self.magnitude[q], plane)

        side = sides["CUP"]
        for column in range(256 * z, 256 * z + 256, 4):
            members = [not s0[q] and not sp_coded[q] for q in range(column, column + 4)]
            start = column
            if all(members) and all(zero_context(q, "CUP") == 0
                                    for q in range(column, column + 4)):
                hits = [bit(q) for q in range(column, column + 4)]
                side.decide(17, int(any(hits)))
                if not any(hits):
                    continue
                first = hits.index(1)
                side.decide(18, first >> 1)
                side.decide(18, first & 1)
                cun[column + first] = 1
                code_sign(side, False, column + first, "CUP")
                distortion["CUP"] += model.significance_term(self.magnitude[column + first], plane)
                start = column + first + 1
            for q in range(start, column + 4):
                if not members[q - column]:
                    continue
                side.decide(zero_context(q, "CUP"), bit(q))
                if bit(q):
                    cun[q] = 1
                    code_sign(side, False, q, "CUP")
                    distortion["CUP"] += model.significance_term(self.magnitude[q], plane)

        for q in rows:
            assert (spn[q], cun[q], sp_coded[q]) == (state.spn[q], state.cun[q], state.sp_coded[q])
            significant = s0[q] | spn[q] | cun[q]
            self.flags[q] = [significant, refined[q] | mrp_coded[q], sp_coded[q],
                             sign[q] if significant else self.flags[q][3]]


@pytest.mark.parametrize("case", range(8))
def test_flag_array_view_matches_definition(case):
    rng = random.Random(200 + case)
    density = ["exponential", "sparse", "mixed", "uniform"][case % 4]
    band, bypass, slice_causal = case % 4, case & 1, (case >> 1) & 1
    coefs = random_block(rng, density)
    reference = encode_block(coefs, band, bypass, slice_causal)
    coder = FlagEncoder(coefs, band, bypass, slice_causal, seed=case)
    outputs = coder.encode(reference)
    assert coder.checked == model.NUM_COEFS * (reference.top_plane + 1)
    assert len(outputs) == reference.pass_count
    for (index, decisions, segment, distortion), coded in zip(outputs, reference.passes):
        assert index == coded.index
        assert decisions == coded.decisions
        assert segment == coded.segment
        assert distortion == coded.distortion


# ============================================================================
# Case files
# ============================================================================

import gen_cases

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def read_hex(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line.strip()]


def parse_expected(words):
    blocks = []
    position = 0
    while words[position] >> 56 == gen_cases.WORD_BLOCK:
        word = words[position]
        position += 1
        block = {"tag":        word & 0xFF,
                 "pass_count": (word >> 8) & 0xFF,
                 "record":     (word >> 16) & 0x3FFF,
                 "decisions":  (word >> 32) & 0xFFFFFF,
                 "segments":   []}
        assert (word >> 30) & 3 == 0
        for index in range(block["pass_count"]):
            word = words[position]
            position += 1
            assert word >> 56 == gen_cases.WORD_PASS
            assert word & 0x3F == index
            length = (word >> 8) & 0x7FFF
            count = (length + 7) // 8
            data = b"".join(item.to_bytes(8, "little")
                            for item in words[position:position + count])
            position += count
            assert not any(data[length:])
            block["segments"].append(list(data[:length]))
        blocks.append(block)
    assert words[position] == gen_cases.WORD_END << 56 | len(blocks)
    assert position == len(words) - 1
    return blocks


def read_inputs(path):
    lines = read_hex(path)
    beats = [(line >> 64, line & (1 << 64) - 1) for line in lines]
    blocks = []
    for start in range(0, len(beats), 513):
        blocks.append(model.beats_to_block(beats[start:start + 513]))
    return blocks


@pytest.mark.parametrize("name", ["short", "directed"])
def test_case_files_decode(tmp_path, name):
    gen_cases.write_case(name, str(tmp_path))
    inputs = read_inputs(tmp_path / f"{name}.in.hex")
    assert len({tag for _, tag, _ in inputs}) == len(inputs)
    for suffix, bypass, slice_causal in gen_cases.VARIANTS:
        expected = parse_expected(read_hex(tmp_path / f"{name}.{suffix}.hex"))
        assert len(expected) == len(inputs)
        for (coefs, tag, band), block in zip(inputs, expected):
            record = block["record"]
            assert block["tag"] == tag
            assert (record >> 4) & 0x3F == block["pass_count"]
            assert (record >> 10) & 3 == band
            assert (record >> 12) & 1 == bypass
            assert (record >> 13) & 1 == slice_causal
            decoded = decode_block(block["segments"], band, bypass, slice_causal, record & 0xF)
            assert decoded == normalized(coefs)


# Blocks 4 to 7 of the short case are coded in lanes 0 to 3 after a reset
def test_short_case_empty_refinement_passes():
    seed, maker = gen_cases.CASES["short"]
    blocks = maker(random.Random(seed))
    assert len(blocks) == 8
    for _, band, coefs in blocks[4:]:
        result = encode_block(coefs, band, 1, 0)
        empty = [coded for coded in result.passes
                 if coded.kind == model.PASS_MRP and coded.raw and coded.length == 0]
        assert empty and all(coded.distortion != 0 for coded in empty)


def test_committed_cases_are_current(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.write_case(name, str(tmp_path))
    for file_name in sorted(os.listdir(tmp_path)):
        with open(tmp_path / file_name) as fresh, open(os.path.join(CASES_DIR, file_name)) as kept:
            assert fresh.read() == kept.read(), file_name


# ============================================================================
# Slice-causal coding
# ============================================================================

def decode_slice_by_slice(result, band, bypass):
    """Decode each slice z from slices 0 to z alone, with slice z + 1 insignificant."""
    decoded = [0] * model.NUM_COEFS
    for z in range(model.SIZE_Z):
        partial = decode_block(result.passes, band, bypass, 1, result.zero_planes, slices=z + 1)
        assert not any(partial[256 * (z + 1):])
        decoded[256 * z:256 * (z + 1)] = partial[256 * z:256 * (z + 1)]
    return decoded


@pytest.mark.parametrize("density", ["exponential", "sparse", "small", "mixed"])
@pytest.mark.parametrize("bypass", [0, 1])
def test_slice_causal_decodes_slice_by_slice(density, bypass):
    rng = random.Random(f"slice-{density}-{bypass}")
    band = rng.randrange(4)
    coefs = random_block(rng, density)
    result = encode_block(coefs, band, bypass, 1)
    assert decode_slice_by_slice(result, band, bypass) == normalized(coefs)


@pytest.mark.parametrize("density", ["exponential", "sparse", "small", "mixed"])
def test_base_stream_needs_the_next_slice(density):
    rng = random.Random(f"slice-{density}-base")
    band = rng.randrange(4)
    coefs = random_block(rng, density)
    result = encode_block(coefs, band, 1, 0)
    assert decode_block(result.passes, band, 1, 0, result.zero_planes) == normalized(coefs)
    assert decode_slice_by_slice(result, band, 1) != normalized(coefs)


# A coder whose refinement contexts ignore the option still decodes in one
# piece, and only the slice-by-slice decoder finds that it used slice z + 1.
def test_slice_by_slice_finds_a_next_slice_leak(monkeypatch):
    def leaky_context(engine, q):
        if engine.refined[q]:
            return model.CTX_MRP_LATER
        near = model.NEIGHBORS[q]
        busy = any(engine.visible(n, q, model.PASS_MRP) for n in near.in_slice + near.previous)
        busy = busy or any(engine.s0[n] for n in near.next)
        return model.CTX_MRP_FIRST_BUSY if busy else model.CTX_MRP_FIRST_QUIET

    monkeypatch.setattr(model._PlaneCoder, "refinement_context", leaky_context)
    coefs = random_block(random.Random("slice-leak"), "exponential")
    result = encode_block(coefs, 0, 1, 1)
    assert decode_block(result.passes, 0, 1, 1, result.zero_planes) == normalized(coefs)
    assert decode_slice_by_slice(result, 0, 1) != normalized(coefs)


# The first four blocks of the case, one a band
def test_next_slice_case_decodes_slice_by_slice():
    seed, maker = gen_cases.CASES["next_slice"]
    for _, band, coefs in maker(random.Random(seed))[:4]:
        assert decode_slice_by_slice(encode_block(coefs, band, 1, 1), band, 1) == normalized(coefs)


def plane_views(coefs, band, slice_causal):
    """Engines that hold the encoder's view of each bit-plane, by plane."""
    result = encode_block(coefs, band, 1, slice_causal)
    views = {}
    refined = [0] * model.NUM_COEFS
    for state in result.planes:
        engine = model._PlaneCoder(band, slice_causal, None, None)
        engine.s0, engine.spn, engine.cun = state.s0, state.spn, state.cun
        engine.sp_coded = state.sp_coded
        engine.refined = list(refined)
        views[state.plane] = engine
        refined = [old | new for old, new in zip(refined, state.mrp_coded)]
    return result, views


def run_length_entry(view, column):
    rows = range(column, column + 4)
    return all(not view.s0[q] and not view.sp_coded[q] and view.zero_context(q, model.PASS_CUP) == 0
               for q in rows)


# SP context of the probe's coefficient in plane 10: band -> (base, masked)
PROBE_CONTEXTS = {
    "diagonal":   {0: (2, 1), 1: (2, 1), 2: (2, 1), 3: (6, 3)},
    "horizontal": {0: (6, 5), 1: (3, 3), 2: (6, 5), 3: (4, 1)},
    "vertical":   {0: (3, 3), 1: (6, 5), 2: (3, 3), 3: (4, 1)},
}


def probe_effect(kind, views, entries):
    x, y, z, _ = entries[0]
    q = model.scan_index(x, y, z)
    if kind in ("sp arithmetic", "previous slice"):
        return views[10].sp_coded[q]
    if kind == "sp raw":
        return views[7].sp_coded[q]
    if kind == "first refinement":
        return views[9].refinement_context(q)
    if kind == "run-length entry":
        return run_length_entry(views[9], q & ~3)
    return views[10].zero_context(q, model.PASS_SP)


# Every probe of every block of the case, at its own position
def test_next_slice_case_probes():
    expected = {"sp arithmetic": (1, 0), "sp raw": (1, 0), "first refinement": (15, 14),
                "run-length entry": (False, True), "previous slice": (1, 1)}
    seed, maker = gen_cases.CASES["next_slice"]
    rng = random.Random(seed)
    for index, (_, band, coefs) in enumerate(maker(random.Random(seed))):
        layout = gen_cases.next_slice_layout(rng, index)
        base, base_views = plane_views(coefs, band, 0)
        _, masked_views = plane_views(coefs, band, 1)
        assert base.top_plane == 11
        assert [coded.raw for coded in base.passes if coded.kind == model.PASS_SP and coded.plane in (8, 7)] \
            == [False, True]
        assert {entries[0][2] for kind, entries in layout.items() if kind != "previous slice"} == set(range(7))
        for kind, entries in layout.items():
            want = PROBE_CONTEXTS[kind][band] if kind in PROBE_CONTEXTS else expected[kind]
            got = (probe_effect(kind, base_views, entries), probe_effect(kind, masked_views, entries))
            assert got == want, (index, kind)


# ============================================================================
# Lane choice
# ============================================================================

def words_by_tag(blocks, order):
    """Expected words of each block, the blocks coded one after another."""
    words = {}
    for index in order:
        tag, band, coefs = blocks[index]
        words[tag] = gen_cases.expected_words([encode_block(coefs, band, 1, 0, tag)])
    return words


def lane_blocks():
    rng = random.Random("lanes")
    densities = ["exponential", "sparse", "small", "mixed"] * 2
    return [(tag, rng.randrange(4), random_block(rng, density)) for tag, density in enumerate(densities)]


# Round robin over four lanes, and over three with lane 1 fenced, each lane
# coding its own blocks in turn
LANE_ORDERS = {
    "four lanes": [index for lane in range(4) for index in range(lane, 8, 4)],
    "lane 1 fenced": [index for lane in range(3) for index in range(lane, 8, 3)][::-1],
}


@pytest.mark.parametrize("lanes", sorted(LANE_ORDERS))
def test_words_do_not_depend_on_lane_choice(lanes):
    blocks = lane_blocks()
    assert words_by_tag(blocks, LANE_ORDERS[lanes]) == words_by_tag(blocks, range(len(blocks)))


# Contexts carried from one block to the next, as a lane that kept its
# state would, change the words with the order
def test_lane_choice_check_sees_carried_state(monkeypatch):
    carried = model.initial_states()
    monkeypatch.setattr(model, "initial_states", lambda: carried)
    blocks = lane_blocks()
    assert words_by_tag(blocks, LANE_ORDERS["lane 1 fenced"]) != words_by_tag(blocks, range(len(blocks)))
