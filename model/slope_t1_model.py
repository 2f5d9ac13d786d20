# ============================================================================
# slope_t1_model.py : SLOPE-T1 tier-1 reference encoder and decoder
# ============================================================================

# ============================================================================
# MQ probability table
# ============================================================================

# state: (Qe, NMPS, NLPS, SWITCH)
QE_TABLE = (
    (0x5601,  1,  1, 1), (0x3401,  2,  6, 0), (0x1801,  3,  9, 0),
    (0x0AC1,  4, 12, 0), (0x0521,  5, 29, 0), (0x0221, 38, 33, 0),
    (0x5601,  7,  6, 1), (0x5401,  8, 14, 0), (0x4801,  9, 14, 0),
    (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0), (0x5101, 17, 15, 0), (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0), (0x3401, 20, 18, 0), (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0), (0x1201, 29, 26, 0), (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0), (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0), (0x0049, 41, 38, 0), (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0), (0x0009, 44, 41, 0), (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

NUM_CONTEXTS = 19
CTX_RL       = 17
CTX_UNI      = 18


def initial_states():
    """Return the (state, mps) pair of every context at the start of a pass."""
    states = [[0, 0] for _ in range(NUM_CONTEXTS)]
    states[0][0]        = 4
    states[CTX_RL][0]   = 3
    states[CTX_UNI][0]  = 46
    return states


# ============================================================================
# MQ encoder
# ============================================================================

class MQEncoder:
    """MQ encoder of ITU-T T.800 Annex C with SLOPE-T1 termination.

    out holds the dummy byte and every byte emitted so far, and its last entry
    can still take a carry. With trace set, each decision appends
    (ctx, bit, A, C, CT, bytes emitted) to trace.
    """

    def __init__(self, trace=False):
        self.contexts  = initial_states()
        self.a         = 0x8000
        self.c         = 0
        self.ct        = 12
        self.out       = [0]
        self.decisions = 0
        self.flushed   = False
        self.segment   = []
        self.trace     = [] if trace else None

    def encode(self, ctx, bit):
        assert not self.flushed
        state = self.contexts[ctx]
        qe, nmps, nlps, switch = QE_TABLE[state[0]]
        issued = len(self.out)
        self.decisions += 1
        self.a -= qe

        if bit == state[1]:
            if self.a & 0x8000:
                self.c += qe
            else:
                if self.a < qe:
                    self.a = qe
                else:
                    self.c += qe
                state[0] = nmps
                self._renorm()
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                state[1] ^= 1
            state[0] = nlps
            self._renorm()

        if self.trace is not None:
            self.trace.append((ctx, bit, self.a, self.c, self.ct, len(self.out) - issued))

    def _renorm(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def _byte_out(self):
        if self.out[-1] == 0xFF:
            self._emit(20, 7)
        elif self.c < 0x8000000:
            self._emit(19, 8)
        else:
            self.out[-1] += 1
            if self.out[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                self._emit(20, 7)
            else:
                self._emit(19, 8)

    def _emit(self, shift, count):
        self.out.append((self.c >> shift) & 0xFF)
        self.c &= (1 << shift) - 1
        self.ct = count

    def flush(self):
        """Terminate the pass and return its segment bytes."""
        if self.flushed:
            return self.segment
        self.flushed = True
        if self.decisions == 0:
            self.segment = []
            return self.segment

        # SETBITS
        upper = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= upper:
            self.c -= 0x8000

        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()

        # The first entry is the dummy byte, never part of the segment.
        segment = self.out[1:]
        if segment and segment[-1] == 0xFF:
            segment.pop()
        self.segment = segment
        return self.segment

    def segment_bytes(self):
        return bytes(self.flush())


def mq_encode(decisions):
    """Encode a list of (ctx, bit) decisions as one pass; return its bytes."""
    encoder = MQEncoder()
    for ctx, bit in decisions:
        encoder.encode(ctx, bit)
    return encoder.flush()


# ============================================================================
# MQ decoder
# ============================================================================

class MQDecoder:
    """MQ decoder of ITU-T T.800 Annex C; bytes past the end read as 0xFF."""

    def __init__(self, segment):
        self.data     = list(segment)
        self.contexts = initial_states()
        self.position = 0
        self.c        = self._byte(0) << 16
        self._byte_in()
        self.c      <<= 7
        self.ct      -= 7
        self.a        = 0x8000

    def _byte(self, index):
        return self.data[index] if index < len(self.data) else 0xFF

    def _byte_in(self):
        current = self._byte(self.position)
        following = self._byte(self.position + 1)
        if current == 0xFF:
            if following > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += following << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += following << 8
            self.ct = 8
        self.c &= 0xFFFFFFFF

    def decode(self, ctx):
        state = self.contexts[ctx]
        qe, nmps, nlps, switch = QE_TABLE[state[0]]
        self.a -= qe

        if (self.c >> 16) < qe:
            # LPS sub-interval, with conditional exchange
            if self.a < qe:
                bit = state[1]
                state[0] = nmps
            else:
                bit = state[1] ^ 1
                if switch:
                    state[1] ^= 1
                state[0] = nlps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return state[1]
            if self.a < qe:
                bit = state[1] ^ 1
                if switch:
                    state[1] ^= 1
                state[0] = nlps
            else:
                bit = state[1]
                state[0] = nmps
        self._renorm()
        return bit

    def _renorm(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break


# ============================================================================
# Raw coder
# ============================================================================

class RawEncoder:
    """Raw bit packer with a seven-bit byte after every 0xFF."""

    def __init__(self):
        self.out       = []
        self.byte      = 0
        self.free      = 8
        self.decisions = 0
        self.flushed   = False
        self.segment   = []

    def encode(self, bit):
        assert not self.flushed
        self.decisions += 1
        self.free -= 1
        self.byte |= (bit & 1) << self.free
        if self.free == 0:
            self.out.append(self.byte)
            self.free = 7 if self.byte == 0xFF else 8
            self.byte = 0

    def flush(self):
        """Pad the partial byte with 0 bits and return the segment bytes."""
        if self.flushed:
            return self.segment
        self.flushed = True
        segment = list(self.out)
        capacity = 7 if segment and segment[-1] == 0xFF else 8
        if self.free != capacity:
            segment.append(self.byte)
        if segment and segment[-1] == 0xFF:
            segment.pop()
        self.segment = segment
        return self.segment

    def segment_bytes(self):
        return bytes(self.flush())


def raw_encode(bits):
    """Pack a list of raw bits as one pass; return its bytes."""
    encoder = RawEncoder()
    for bit in bits:
        encoder.encode(bit)
    return encoder.flush()


class RawDecoder:
    """Raw bit reader; bytes past the end read as 0xFF."""

    def __init__(self, segment):
        self.data     = list(segment)
        self.position = 0
        self.byte     = 0
        self.left     = 0
        self.previous = 0

    def decode(self):
        if self.left == 0:
            self.byte = self.data[self.position] if self.position < len(self.data) else 0xFF
            self.position += 1
            self.left = 7 if self.previous == 0xFF else 8
            self.previous = self.byte
        self.left -= 1
        return (self.byte >> self.left) & 1


# ============================================================================
# Block geometry
# ============================================================================

SIZE_X     = 16
SIZE_Y     = 16
SIZE_Z     = 8
NUM_COEFS  = SIZE_X * SIZE_Y * SIZE_Z

BAND_LL = 0
BAND_HL = 1
BAND_LH = 2
BAND_HH = 3

PASS_SP  = "SP"
PASS_MRP = "MRP"
PASS_CUP = "CUP"


def scan_index(x, y, z):
    """Position of (x, y, z) in the scan order, which is also the beat order."""
    return 256 * z + 64 * (y >> 2) + 4 * x + (y & 3)


def raster_index(x, y, z):
    return 256 * z + 16 * y + x


def scan_position(q):
    """Return (x, y, z) of scan position q."""
    z, rest = divmod(q, 256)
    stripe, rest = divmod(rest, 64)
    x, row = divmod(rest, 4)
    return x, 4 * stripe + row, z


class Neighbors:
    """In-block neighbors of one position, after the CAUSAL cut."""

    __slots__ = ("horizontal", "vertical", "diagonal", "previous", "next", "in_slice")

    def __init__(self, q):
        x, y, z = scan_position(q)
        stripe_end = 4 * (y >> 2) + 4

        def inside(nx, ny):
            return 0 <= nx < SIZE_X and 0 <= ny < SIZE_Y and ny < stripe_end

        self.horizontal = [scan_index(x + dx, y, z) for dx in (-1, 1) if inside(x + dx, y)]
        self.vertical   = [scan_index(x, y + dy, z) for dy in (-1, 1) if inside(x, y + dy)]
        self.diagonal   = [scan_index(x + dx, y + dy, z)
                           for dy in (-1, 1) for dx in (-1, 1) if inside(x + dx, y + dy)]
        self.previous   = [scan_index(x, y, z - 1)] if z > 0 else []
        self.next       = [scan_index(x, y, z + 1)] if z < SIZE_Z - 1 else []
        self.in_slice   = self.horizontal + self.vertical + self.diagonal


NEIGHBORS = [Neighbors(q) for q in range(NUM_COEFS)]


# ============================================================================
# Context tables
# ============================================================================

def _zero_context_ll(h, v, d):
    if h == 2:
        return 8
    if h == 1:
        if v >= 1:
            return 7
        return 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    if d >= 2:
        return 2
    return 1 if d == 1 else 0


def _zero_context_hh(h, v, d):
    hv = h + v
    if d >= 3:
        return 8
    if d == 2:
        return 7 if hv >= 1 else 6
    if d == 1:
        return 5 if hv >= 2 else (4 if hv == 1 else 3)
    return 2 if hv >= 2 else (1 if hv == 1 else 0)


def _zero_context(band, h, v, d):
    if band == BAND_HH:
        return _zero_context_hh(h, v, d)
    if band == BAND_HL:
        return _zero_context_ll(v, h, d)
    return _zero_context_ll(h, v, d)


# ZERO_CONTEXT[band][h][v][d], with d already capped at 4
ZERO_CONTEXT = [[[[_zero_context(band, h, v, d) for d in range(5)]
                  for v in range(3)] for h in range(3)] for band in range(4)]

# (hc, vc) -> (context, flip)
SIGN_CONTEXT = {
    ( 1,  1): (13, 0), ( 1,  0): (12, 0), ( 1, -1): (11, 0),
    ( 0,  1): (10, 0), ( 0,  0): ( 9, 0), ( 0, -1): (10, 1),
    (-1,  1): (11, 1), (-1,  0): (12, 1), (-1, -1): (13, 1),
}

CTX_MRP_FIRST_QUIET = 14
CTX_MRP_FIRST_BUSY  = 15
CTX_MRP_LATER       = 16


# ============================================================================
# Distortion estimate
# ============================================================================

DISTORTION_BITS = 26


def distortion_window(magnitude, plane):
    return ((magnitude << 6) >> plane) & 0x7F


def significance_term(magnitude, plane):
    return 192 * distortion_window(magnitude, plane) - 9216


def refinement_term(magnitude, plane):
    window = distortion_window(magnitude, plane)
    if (magnitude >> plane) & 1:
        return 64 * window - 5120
    return 3072 - 64 * window


def to_field(value, bits):
    return value & ((1 << bits) - 1)


# ============================================================================
# Pass and block results
# ============================================================================

class PassResult:
    """One coding pass: its place in the block, its segment and its record."""

    def __init__(self, index, kind, plane, raw):
        self.index      = index
        self.kind       = kind
        self.plane      = plane
        self.raw        = raw
        self.decisions  = 0
        self.segment    = []
        self.distortion = 0

    @property
    def length(self):
        return len(self.segment)

    @property
    def distortion_field(self):
        return to_field(self.distortion, DISTORTION_BITS)

    def __repr__(self):
        coding = "raw" if self.raw else "mq"
        return (f"PassResult(index={self.index}, {self.kind} p={self.plane} {coding}, "
                f"decisions={self.decisions}, length={self.length}, S={self.distortion})")


class PlaneState:
    """S0, SPN and CUN of every position for one bit-plane, in scan order."""

    def __init__(self, plane, s0, spn, cun, sp_coded, mrp_coded):
        self.plane     = plane
        self.s0        = s0
        self.spn       = spn
        self.cun       = cun
        self.sp_coded  = sp_coded
        self.mrp_coded = mrp_coded


class BlockResult:
    """Every pass of one code-block and its block record."""

    def __init__(self, band, bypass, slice_causal, top_plane, tag=0):
        self.tag          = tag
        self.band         = band
        self.bypass       = int(bool(bypass))
        self.slice_causal = int(bool(slice_causal))
        self.top_plane    = top_plane
        self.passes       = []
        self.planes       = []

    @property
    def zero_planes(self):
        return 15 if self.top_plane is None else 14 - self.top_plane

    @property
    def pass_count(self):
        return len(self.passes)

    @property
    def decisions(self):
        return sum(coded.decisions for coded in self.passes)

    @property
    def record(self):
        """Block record bits 13:0."""
        return (self.zero_planes
                | self.pass_count << 4
                | self.band << 10
                | self.bypass << 12
                | self.slice_causal << 13)

    def __repr__(self):
        return (f"BlockResult(tag={self.tag}, band={self.band}, top={self.top_plane}, "
                f"passes={self.pass_count}, decisions={self.decisions})")


def pass_layout(top_plane, bypass):
    """Yield (index, kind, plane, raw) for every pass of a block."""
    if top_plane is None:
        return
    yield 0, PASS_CUP, top_plane, False
    for step in range(1, top_plane + 1):
        plane = top_plane - step
        raw = bool(bypass) and plane <= top_plane - 4
        yield 3 * step - 2, PASS_SP,  plane, raw
        yield 3 * step - 1, PASS_MRP, plane, raw
        yield 3 * step,     PASS_CUP, plane, False


# ============================================================================
# Decision sinks and sources
# ============================================================================

class _EncodeSide:
    def __init__(self, raw):
        self.raw   = raw
        self.coder = RawEncoder() if raw else MQEncoder()

    def decide(self, ctx, bit):
        if self.raw:
            self.coder.encode(bit)
        else:
            self.coder.encode(ctx, bit)
        return bit


class _DecodeSide:
    def __init__(self, raw, segment):
        self.raw   = raw
        self.coder = RawDecoder(segment) if raw else MQDecoder(segment)

    def decide(self, ctx, bit):
        if self.raw:
            return self.coder.decode()
        return self.coder.decode(ctx)


# ============================================================================
# Bit-plane coder
# ============================================================================

class _PlaneCoder:
    """Pass engine shared by the encoder and the decoder.

    Magnitude bits reach the engine only through decide(), which returns the
    coded bit. The encoder passes the true bit and the decoder ignores it, so
    the encoder can use nothing that the decoder lacks.
    """

    def __init__(self, band, slice_causal, magnitude, negative, slices=SIZE_Z):
        self.band         = band
        self.slice_causal = slice_causal
        self.magnitude    = magnitude
        self.negative     = negative
        self.positions    = 256 * slices
        self.significant  = [0] * NUM_COEFS
        self.refined      = [0] * NUM_COEFS
        self.plane        = None

    # ------------------------------------------------------------------ views

    def begin_plane(self, plane):
        self.plane     = plane
        self.s0        = list(self.significant)
        self.spn       = [0] * NUM_COEFS
        self.cun       = [0] * NUM_COEFS
        self.sp_coded  = [0] * NUM_COEFS
        self.mrp_coded = [0] * NUM_COEFS

    def end_plane(self):
        for q in range(NUM_COEFS):
            self.significant[q] = self.s0[q] | self.spn[q] | self.cun[q]
        return PlaneState(self.plane, self.s0, self.spn, self.cun,
                          self.sp_coded, self.mrp_coded)

    def visible(self, n, q, kind):
        """In-slice or previous-slice neighbor n as seen by pass kind at q."""
        if self.s0[n]:
            return 1
        if kind == PASS_SP:
            return self.spn[n] and n < q
        if kind == PASS_MRP:
            return self.spn[n]
        return self.spn[n] or (self.cun[n] and n < q)

    def visible_next(self, n):
        """Next-slice neighbor: the state at the start of the bit-plane."""
        return 0 if self.slice_causal else self.s0[n]

    def zero_context(self, q, kind):
        near = NEIGHBORS[q]
        h = sum(1 for n in near.horizontal if self.visible(n, q, kind))
        v = sum(1 for n in near.vertical if self.visible(n, q, kind))
        d = sum(1 for n in near.diagonal + near.previous if self.visible(n, q, kind))
        d += sum(1 for n in near.next if self.visible_next(n))
        return ZERO_CONTEXT[self.band][h][v][min(d, 4)]

    def sign_context(self, q, kind):
        near = NEIGHBORS[q]
        contributions = []
        for group in (near.horizontal, near.vertical):
            total = 0
            for n in group:
                if self.visible(n, q, kind):
                    total += -1 if self.negative[n] else 1
            contributions.append(max(-1, min(1, total)))
        return SIGN_CONTEXT[tuple(contributions)]

    def refinement_context(self, q):
        if self.refined[q]:
            return CTX_MRP_LATER
        near = NEIGHBORS[q]
        busy = any(self.visible(n, q, PASS_MRP) for n in near.in_slice + near.previous)
        busy = busy or any(self.visible_next(n) for n in near.next)
        return CTX_MRP_FIRST_BUSY if busy else CTX_MRP_FIRST_QUIET

    # ------------------------------------------------------------------ coding steps

    def code_magnitude(self, side, ctx, q):
        plane = self.plane
        bit = side.decide(ctx, (self.magnitude[q] >> plane) & 1)
        self.magnitude[q] |= bit << plane
        return bit

    def code_sign(self, side, raw, q, kind):
        if raw:
            self.negative[q] = side.decide(None, self.negative[q])
            return
        ctx, flip = self.sign_context(q, kind)
        self.negative[q] = side.decide(ctx, self.negative[q] ^ flip) ^ flip

    # ------------------------------------------------------------------ passes

    def significance_pass(self, side, coded):
        distortion = 0
        for q in range(self.positions):
            if self.s0[q]:
                continue
            ctx = self.zero_context(q, PASS_SP)
            if ctx == 0:
                continue
            self.sp_coded[q] = 1
            coded.decisions += 1
            if self.code_magnitude(side, ctx, q):
                self.spn[q] = 1
                self.code_sign(side, coded.raw, q, PASS_SP)
                coded.decisions += 1
                distortion += significance_term(self.magnitude[q], self.plane)
        coded.distortion = distortion

    def refinement_pass(self, side, coded):
        distortion = 0
        for q in range(self.positions):
            if not self.s0[q]:
                continue
            ctx = self.refinement_context(q)
            self.mrp_coded[q] = 1
            coded.decisions += 1
            self.code_magnitude(side, ctx, q)
            self.refined[q] = 1
            distortion += refinement_term(self.magnitude[q], self.plane)
        coded.distortion = distortion

    def cleanup_pass(self, side, coded):
        plane = self.plane
        distortion = 0
        for column in range(0, self.positions, 4):
            rows = range(column, column + 4)
            members = [not self.s0[q] and not self.sp_coded[q] for q in rows]
            first = 0

            if all(members) and all(self.zero_context(q, PASS_CUP) == 0 for q in rows):
                hits = [(self.magnitude[q] >> plane) & 1 for q in rows]
                coded.decisions += 1
                if not side.decide(CTX_RL, int(any(hits))):
                    continue
                known = hits.index(1) if any(hits) else 0
                high = side.decide(CTX_UNI, known >> 1)
                low = side.decide(CTX_UNI, known & 1)
                coded.decisions += 2
                q = column + (high << 1 | low)
                self.magnitude[q] |= 1 << plane
                self.cun[q] = 1
                self.code_sign(side, False, q, PASS_CUP)
                coded.decisions += 1
                distortion += significance_term(self.magnitude[q], plane)
                first = (q - column) + 1

            for q in range(column + first, column + 4):
                if not members[q - column]:
                    continue
                ctx = self.zero_context(q, PASS_CUP)
                coded.decisions += 1
                if self.code_magnitude(side, ctx, q):
                    self.cun[q] = 1
                    self.code_sign(side, False, q, PASS_CUP)
                    coded.decisions += 1
                    distortion += significance_term(self.magnitude[q], plane)
        coded.distortion = distortion

    def run_pass(self, side, coded):
        if coded.kind == PASS_SP:
            self.significance_pass(side, coded)
        elif coded.kind == PASS_MRP:
            self.refinement_pass(side, coded)
        else:
            self.cleanup_pass(side, coded)


# ============================================================================
# Block encoder and decoder
# ============================================================================

# The model has no lanes. A block's words and record follow from its
# coefficients, band, tag and the configuration sampled at its header, and
# no state passes from one block to the next. The loader's lane choice, and
# LANE_FENCE with it, sets only strm_lane and the order in which blocks
# finish, which the testbenches check on their own.

def _flatten(coefs):
    """Accept a flat raster list (256z + 16y + x) or a nested [z][y][x] list."""
    if len(coefs) == SIZE_Z:
        flat = [int(value) for plane in coefs for row in plane for value in row]
    else:
        flat = [int(value) for value in coefs]
    if len(flat) != NUM_COEFS:
        raise ValueError(f"a code-block holds {NUM_COEFS} coefficients, got {len(flat)}")
    return flat


def _to_scan(raster):
    scan = [0] * NUM_COEFS
    for q in range(NUM_COEFS):
        scan[q] = raster[raster_index(*scan_position(q))]
    return scan


def _to_raster(scan):
    raster = [0] * NUM_COEFS
    for q in range(NUM_COEFS):
        raster[raster_index(*scan_position(q))] = scan[q]
    return raster


def top_plane_of(magnitudes):
    largest = max(magnitudes)
    return largest.bit_length() - 1 if largest else None


def encode_block(coefs, band, bypass, slice_causal, tag=0):
    """Code one block of 16-bit sign-magnitude coefficients into its passes.

    coefs is a flat list in raster order (index 256z + 16y + x) or a nested
    [z][y][x] list. band is 0 LL, 1 HL, 2 LH or 3 HH.
    """
    words = _to_scan(_flatten(coefs))
    magnitude = [word & 0x7FFF for word in words]
    negative = [(word >> 15) & 1 if word & 0x7FFF else 0 for word in words]
    top = top_plane_of(magnitude)
    result = BlockResult(band, bypass, slice_causal, top, tag)

    engine = _PlaneCoder(band, bool(slice_causal), magnitude, negative)
    for index, kind, plane, raw in pass_layout(top, bypass):
        if kind == PASS_SP or plane == top:
            engine.begin_plane(plane)
        coded = PassResult(index, kind, plane, raw)
        side = _EncodeSide(raw)
        engine.run_pass(side, coded)
        assert coded.decisions == side.coder.decisions
        coded.segment = side.coder.flush()
        result.passes.append(coded)
        if kind == PASS_CUP:
            result.planes.append(engine.end_plane())
    return result


def decode_block(passes, band, bypass, slice_causal, zero_planes, slices=SIZE_Z):
    """Rebuild the coefficients (flat raster order) from the pass segments.

    passes holds one segment (a byte sequence or a PassResult) for each pass
    from index 0. A shorter list decodes the leading passes only. With fewer
    slices, every pass stops after slice slices - 1, and the later slices are
    never decoded. The decoder then has no state of them, so they read as
    insignificant and come back as zero.
    """
    magnitude = [0] * NUM_COEFS
    negative = [0] * NUM_COEFS
    if zero_planes < 15:
        top = 14 - zero_planes
        engine = _PlaneCoder(band, bool(slice_causal), magnitude, negative, slices)
        for (index, kind, plane, raw), coded_in in zip(pass_layout(top, bypass), passes):
            segment = coded_in.segment if isinstance(coded_in, PassResult) else list(coded_in)
            if kind == PASS_SP or plane == top:
                engine.begin_plane(plane)
            engine.run_pass(_DecodeSide(raw, segment), PassResult(index, kind, plane, raw))
            if kind == PASS_CUP:
                engine.end_plane()
    words = [(negative[q] << 15 | magnitude[q]) if magnitude[q] else 0
             for q in range(NUM_COEFS)]
    return _to_raster(words)


# ============================================================================
# Stream helpers
# ============================================================================

def block_to_beats(coefs, tag, band):
    """Return the 513 (sob, data) beats of one block on the coefficient port."""
    scan = _to_scan(_flatten(coefs))
    beats = [(1, (band & 3) << 8 | (tag & 0xFF))]
    for beat in range(NUM_COEFS // 4):
        data = 0
        for row in range(4):
            data |= (scan[4 * beat + row] & 0xFFFF) << (16 * row)
        beats.append((0, data))
    return beats


def beats_to_block(beats):
    """Inverse of block_to_beats: return (coefs, tag, band)."""
    (sob, header), body = beats[0], beats[1:]
    assert sob == 1 and len(body) == NUM_COEFS // 4
    scan = [(data >> (16 * row)) & 0xFFFF for _, data in body for row in range(4)]
    return _to_raster(scan), header & 0xFF, (header >> 8) & 3
