#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : coefficient and expected-stream case files
# ============================================================================
"""Write the testbench cases as $readmemh files.

Every file starts with one comment line that names this generator, the case,
its seed and the configuration. The input file NAME.in.hex holds one
coefficient-port beat a line, 17 hex digits: coef_sob, then the 64-bit
coef_data. Blocks follow back to back, each a header beat (tag in bits 7:0,
band in bits 9:8) and 512 coefficient beats.

The expected files hold one 64-bit word a line, block by block in input
order. Each block starts with a block word and continues with a pass word for
each pass, each followed by the pass's segment bytes, eight to a word with the
first byte in bits 7:0 and the last word padded with zeros. A final word
closes the file.

==========  =========  ====================================================
Word        Bits       Field
==========  =========  ====================================================
block       63:56      0xB1
            55:32      decisions of the block, arithmetic and raw
            29:16      block record bits 13:0
            15:8       pass count
            7:0        tag
pass        63:56      0xA5
            48:23      distortion estimate S, 26-bit two's complement
            22:8       segment length in bytes
            5:0        pass index
end         63:56      0xEE
            31:0       number of blocks
==========  =========  ====================================================

The expected files differ only in the configuration sampled for every block.

=================  ======  ============
File               BYPASS  SLICE_CAUSAL
=================  ======  ============
NAME.exp.hex       1       0
NAME.exp.b0.hex    0       0
NAME.exp.sc.hex    1       1
=================  ======  ============
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import slope_t1_model as model
from slope_t1_model import NUM_COEFS, encode_block, raster_index

GENERATOR = "model/gen_cases.py"
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

VARIANTS = (
    ("exp",    1, 0),
    ("exp.b0", 0, 0),
    ("exp.sc", 1, 1),
)

WORD_BLOCK = 0xB1
WORD_PASS  = 0xA5
WORD_END   = 0xEE


# ============================================================================
# Block makers
# ============================================================================

def signed(magnitude, negative):
    return (0x8000 if negative else 0) | (magnitude & 0x7FFF)


def block_of(function):
    """Build a block from function(x, y, z) -> sign-magnitude word."""
    block = [0] * NUM_COEFS
    for z in range(model.SIZE_Z):
        for y in range(model.SIZE_Y):
            for x in range(model.SIZE_X):
                block[raster_index(x, y, z)] = function(x, y, z)
    return block


def random_block(rng, magnitude):
    return block_of(lambda x, y, z: signed(magnitude(), rng.getrandbits(1)))


def exponential(rng, mean, limit=0x7FFF):
    return lambda: min(int(rng.expovariate(1 / mean)), limit)


def sparse(rng, fraction, bits):
    return lambda: rng.getrandbits(bits) if rng.random() < fraction else 0


def near_ceiling(rng, top):
    """Magnitudes whose top bit is mostly the block's top plane."""
    def draw():
        lead = top - rng.choice((0, 0, 0, 0, 0, 1, 1, 2))
        return 1 << lead | rng.getrandbits(lead)
    return draw


def points(entries):
    block = [0] * NUM_COEFS
    for (x, y, z), word in entries.items():
        block[raster_index(x, y, z)] = word
    return block


# ============================================================================
# Cases
# ============================================================================

def directed_blocks(rng):
    corners = {(x, y, z): signed(0x0100 + 0x35 * index, index & 1)
               for index, (x, y, z) in enumerate((x, y, z) for z in (0, 7)
                                                 for y in (0, 15) for x in (0, 15))}
    boundary = {(7, 3, 3): signed(0x0400, 0), (7, 4, 3): signed(0x0201, 1),
                (7, 3, 4): signed(0x0333, 1), (8, 4, 4): signed(0x0044, 0),
                (0, 12, 3): signed(0x0081, 0), (0, 12, 4): signed(0x0100, 1)}
    small = random_block(rng, exponential(rng, 3, limit=0x3F))

    blocks = [
        ("all zero",                 0, [signed(0, index & 1) for index in range(NUM_COEFS)]),
        ("full scale, mixed signs",  3, block_of(lambda x, y, z: signed(0x7FFF, (x ^ y ^ z) & 1))),
        ("eight corners",            1, points(corners)),
        ("slice and stripe edges",   2, points(boundary)),
        ("last position only",       0, points({(15, 15, 7): signed(0x0009, 1)})),
        ("equal magnitudes",         0, block_of(lambda x, y, z: signed(0x1000, 0))),
        ("alternating bits",         3, block_of(lambda x, y, z: signed(0x0AAA if (x + y) & 1
                                                                     else 0x0555, 0))),
        ("alternating signs",        1, block_of(lambda x, y, z: signed(0x0070, (x + y + z) & 1))),
        ("top plane 0",              2, block_of(lambda x, y, z: signed(int((x * 7 + y * 3 + z) % 5 == 0),
                                                                     y & 1))),
        ("raw pass of one 0xFF",     0, points({(2 * index, 5, index): signed(0x00FF, index & 1)
                                                for index in range(8)})),
    ]
    blocks += [(f"band {band}", band, small) for band in range(4)]
    return blocks


def workload_blocks(rng):
    tops = (14, 14, 14, 14, 14, 14, 13, 13, 13, 13, 13, 12, 12, 12, 12, 14)
    return [(f"near ceiling, top {top}", index % 4, random_block(rng, near_ceiling(rng, top)))
            for index, top in enumerate(tops)]


def random_blocks(rng):
    blocks = []
    for index in range(16):
        style = index % 4
        if style == 0:
            draw = exponential(rng, rng.choice((4, 32, 256, 2048)))
        elif style == 1:
            draw = sparse(rng, rng.choice((0.01, 0.05, 0.2)), rng.randrange(1, 16))
        elif style == 2:
            draw = lambda: rng.getrandbits(15) >> rng.randrange(15)
        else:
            draw = exponential(rng, 1)
        blocks.append((f"random style {style}", rng.randrange(4), random_block(rng, draw)))
    return blocks


def eight_refined(positions, magnitude, negative):
    """Eight coefficients, the members of every raw refinement pass."""
    return points({position: signed(magnitude(index), negative(index))
                   for index, position in enumerate(positions)})


def short_blocks(rng):
    blocks = [
        ("short sparse",      0, random_block(rng, sparse(rng, 0.05, 4))),
        ("short small",       1, random_block(rng, exponential(rng, 3, limit=0x3F))),
        ("short single",      3, points({(3, 9, 2): signed(0x0005, 1)})),
        ("short dense",       2, random_block(rng, lambda: rng.getrandbits(3))),
    ]

    # Empty refinement passes, one block a lane. With four lanes the loader
    # gives the first eight blocks after a reset to lanes 0 to 3 in turn,
    # since no lane holds two blocks before then, so block 4 + i is coded in
    # lane i.
    corners = [(x, y, z) for z in (0, 7) for y in (0, 15) for x in (0, 15)]
    blocks += [
        ("refined 0xFF, one slice",  0, eight_refined([(2 * index + 1, 3 * index % 16, 5) for index in range(8)],
                                                      lambda index: 0x03F8 | index, lambda index: index >> 2)),
        ("refined 0xFF, one row",    1, eight_refined([(index + 4, 14, 2) for index in range(8)],
                                                      lambda index: 0x0FF0 | 3 * index, lambda index: 0)),
        ("refined 0xFF, corners",    3, eight_refined(corners, lambda index: 0x7FFF, lambda index: index & 1)),
        ("refined 0xFF, one column", 2, eight_refined([(9, 4 + index, 6) for index in range(8)],
                                                      lambda index: 0x001F, lambda index: index % 3 == 0)),
    ]
    return blocks


# A probe is a list of (x, y, z, word) entries, the coded coefficient first.
# Zero words are positions that the other probes must keep clear of. The
# largest magnitude is 0x0800, so every block has top plane 11, and with
# BYPASS set its SPs and MRPs are raw from plane 7 down.
def next_slice_probe(kind, rng, x, y, z):
    up = y - 1 if y > 0 else y + 1
    side = x - 1 if x > 0 else x + 1
    word = lambda magnitude: signed(magnitude, rng.getrandbits(1))

    # Significant only in slice z + 1
    if kind == "sp arithmetic":
        return [(x, y, z, word(0x0200)), (x, y, z + 1, word(0x0800))]
    if kind == "sp raw":
        return [(x, y, z, word(0x0024)), (x, y, z + 1, word(0x0100))]
    if kind == "first refinement":
        return [(x, y, z, word(0x0600)), (x, y, z + 1, word(0x0600))]
    if kind == "run-length entry":
        stripe = 4 * (y >> 2)
        return [(x, y, z, 0)] + [(x, row, z, 0) for row in range(stripe, stripe + 4) if row != y] \
            + [(x, y, z + 1, word(0x0400))]

    # Slice z + 1 and one neighbour in slice z
    if kind == "diagonal":
        return [(x, y, z, word(0x0100)), (side, up, z, word(0x0800)), (x, y, z + 1, word(0x0800))]
    if kind == "horizontal":
        return [(x, y, z, word(0x0100)), (side, y, z, word(0x0800)), (x, y, z + 1, word(0x0800))]
    if kind == "vertical":
        return [(x, y, z, word(0x0100)), (x, up, z, word(0x0800)), (x, y, z + 1, word(0x0800))]

    # Significant only in slice z - 1
    assert kind == "previous slice"
    return [(x, y, z, word(0x0100)), (x, y, z - 1, word(0x0800))]


NEXT_SLICE_KINDS = ("sp arithmetic", "sp raw", "first refinement", "run-length entry",
                    "diagonal", "horizontal", "vertical")


def apart(probe, placed):
    """True if no entry of probe is next to an entry of a placed probe, in its slice or a slice beside it."""
    return all(abs(z - other_z) > 1 or max(abs(x - other_x), abs(y - other_y)) > 1
               for x, y, z, _ in probe for other in placed for other_x, other_y, other_z, _ in other)


def next_slice_layout(rng, index):
    """Probes of block index, each kind at slice (kind + index) mod 7, and one in slice 7."""
    layout = {}
    for number, kind in enumerate(NEXT_SLICE_KINDS + ("previous slice",)):
        z = 7 if number == len(NEXT_SLICE_KINDS) else (number + index) % 7
        while True:
            probe = next_slice_probe(kind, rng, rng.randrange(16), rng.randrange(16), z)
            if apart(probe, layout.values()):
                break
        layout[kind] = probe
    return layout


def next_slice_blocks(rng):
    # Lane i codes blocks i and 4 + i after a reset, so bands i and 3 - i
    blocks = []
    for index, band in enumerate((0, 1, 2, 3, 3, 2, 1, 0)):
        layout = next_slice_layout(rng, index)
        coefs = points({(x, y, z): word for probe in layout.values() for x, y, z, word in probe})
        blocks.append((f"next slice only, band {band}", band, coefs))
    return blocks


CASES = {
    "directed":   (101, directed_blocks),
    "workload":   (202, workload_blocks),
    "random":     (303, random_blocks),
    "short":      (404, short_blocks),
    "next_slice": (505, next_slice_blocks),
}


# ============================================================================
# Writers
# ============================================================================

def header_line(name, seed, detail):
    return f"// generated by {GENERATOR}, case {name}, seed {seed}, {detail}\n"


def tags_for(count, seed):
    first = seed & 0xFF
    return [(first + 37 * index) & 0xFF for index in range(count)]


def expected_words(results):
    words = []
    for result in results:
        words.append(WORD_BLOCK << 56
                     | result.decisions << 32
                     | result.record << 16
                     | result.pass_count << 8
                     | result.tag)
        for coded in result.passes:
            words.append(WORD_PASS << 56
                         | coded.distortion_field << 23
                         | coded.length << 8
                         | coded.index)
            segment = coded.segment
            for start in range(0, len(segment), 8):
                words.append(int.from_bytes(bytes(segment[start:start + 8]), "little"))
    words.append(WORD_END << 56 | len(results))
    return words


def write_case(name, directory):
    seed, maker = CASES[name]
    rng = random.Random(seed)
    blocks = maker(rng)
    tags = tags_for(len(blocks), seed)
    assert len(set(tags)) == len(tags)

    with open(os.path.join(directory, f"{name}.in.hex"), "w") as stream:
        stream.write(header_line(name, seed, f"{len(blocks)} blocks"))
        for tag, (_, band, coefs) in zip(tags, blocks):
            for sob, data in model.block_to_beats(coefs, tag, band):
                stream.write(f"{sob:01x}{data:016x}\n")

    summary = []
    for suffix, bypass, slice_causal in VARIANTS:
        results = [encode_block(coefs, band, bypass, slice_causal, tag)
                   for tag, (_, band, coefs) in zip(tags, blocks)]
        detail = f"BYPASS={bypass} SLICE_CAUSAL={slice_causal}"
        with open(os.path.join(directory, f"{name}.{suffix}.hex"), "w") as stream:
            stream.write(header_line(name, seed, detail))
            for word in expected_words(results):
                stream.write(f"{word:016x}\n")
        summary.append((suffix, results))
    return blocks, summary


def print_summary(name, blocks, summary):
    seed = CASES[name][0]
    print(f"case {name} (seed {seed}): {len(blocks)} blocks, {len(blocks) * 513} beats")
    for suffix, results in summary:
        passes = sum(result.pass_count for result in results)
        decisions = sum(result.decisions for result in results)
        length = sum(coded.length for result in results for coded in result.passes)
        per_sample = decisions / (NUM_COEFS * len(results))
        print(f"  {name}.{suffix}.hex  passes {passes:5d}  decisions {decisions:7d}"
              f"  bytes {length:6d}  decisions/sample {per_sample:6.3f}")
    if name in ("workload", "directed"):
        for (label, band, _), result in zip(blocks, summary[0][1]):
            print(f"    tag {result.tag:3d}  band {band}  top {str(result.top_plane):>4}"
                  f"  decisions/sample {result.decisions / NUM_COEFS:6.3f}  {label}")


def main():
    parser = argparse.ArgumentParser(description="Write SLOPE-T1 case files.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        blocks, summary = write_case(name, arguments.out)
        print_summary(name, blocks, summary)


if __name__ == "__main__":
    main()
