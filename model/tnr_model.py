#!/usr/bin/env python3
"""Hungerford-TNR reference model."""

import argparse
import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_reciprocal_rom import reciprocal  # noqa: E402

STRIPE_WIDTH = 512
QUAD_COLUMNS = 256
ROWS_PER_BLOCK_ROW = 16
QUAD_ROWS_PER_BLOCK_ROW = 8
VECTORS_PER_BLOCK_ROW = 32
PIXEL_MAX = 4095
GHOST_MAX = 65535
GHOST_LOOP = 13
GHOST_FREE_QUADS = 4

# Blend weight limit in Q0.6, and the released base's limit, which its bench cases keep
WEIGHT_LIMIT = 63
BASE_WEIGHT_LIMIT = 64

RECIPROCAL = [reciprocal(i) for i in range(64)]

# Register map
CONTROL = 0x000
FRAME_HEIGHT = 0x004
SHIFTS = 0x008
GHOST = 0x00C
COMMIT = 0x010
STATUS = 0x014
FRAME_COUNT = 0x018
W1_BASE = 0x100
W2_BASE = 0x140
B1_BASE = 0x180
B2_BASE = 0x1A0

W1_WORDS = 16
W2_WORDS = 10
B1_WORDS = 8
B2_WORDS = 5

# Shadow bank words in the order that bank files hold them
BANK_ADDRESSES = (
    [CONTROL, FRAME_HEIGHT, SHIFTS, GHOST]
    + [W1_BASE + 4 * i for i in range(W1_WORDS)]
    + [W2_BASE + 4 * i for i in range(W2_WORDS)]
    + [B1_BASE + 4 * i for i in range(B1_WORDS)]
    + [B2_BASE + 4 * i for i in range(B2_WORDS)]
)


def rshr(value, shift):
    """Arithmetic right shift with round half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclasses.dataclass
class Bank:
    hist_enable: int = 0
    frame_height: int = 1
    hidden_shift: int = 0
    coef_shift: int = 0
    blend_shift: int = 0
    ghost_shift: int = 0
    ghost_gain: int = 0
    ghost_leak: int = 0
    w1: list = dataclasses.field(default_factory=lambda: [0] * 64)
    w2: list = dataclasses.field(default_factory=lambda: [0] * 40)
    b1: list = dataclasses.field(default_factory=lambda: [0] * 8)
    b2: list = dataclasses.field(default_factory=lambda: [0] * 5)

    def validate(self):
        assert self.hist_enable in (0, 1)
        assert 1 <= self.frame_height <= 255
        for shift in (self.hidden_shift, self.coef_shift, self.blend_shift, self.ghost_shift):
            assert 0 <= shift <= 15
        assert 0 <= self.ghost_gain <= 255
        assert 0 <= self.ghost_leak <= 65535
        assert len(self.w1) == 64 and len(self.w2) == 40
        assert len(self.b1) == 8 and len(self.b2) == 5
        assert all(-128 <= v <= 127 for v in self.w1 + self.w2)
        assert all(-32768 <= v <= 32767 for v in self.b1 + self.b2)

    def words(self):
        """Register values in the order of BANK_ADDRESSES."""
        self.validate()

        def pack(weights):
            return [sum((weights[4 * i + b] & 0xFF) << (8 * b) for b in range(4))
                    for i in range(len(weights) // 4)]

        shifts = (self.hidden_shift | self.coef_shift << 4
                  | self.blend_shift << 8 | self.ghost_shift << 12)
        ghost = self.ghost_gain | self.ghost_leak << 16
        return ([self.hist_enable, self.frame_height, shifts, ghost]
                + pack(self.w1) + pack(self.w2)
                + [v & 0xFFFF for v in self.b1] + [v & 0xFFFF for v in self.b2])

    @classmethod
    def from_words(cls, words):
        assert len(words) == len(BANK_ADDRESSES)
        bank = cls()
        bank.hist_enable = words[0] & 1
        bank.frame_height = words[1] & 0xFF
        bank.hidden_shift = words[2] & 0xF
        bank.coef_shift = words[2] >> 4 & 0xF
        bank.blend_shift = words[2] >> 8 & 0xF
        bank.ghost_shift = words[2] >> 12 & 0xF
        bank.ghost_gain = words[3] & 0xFF
        bank.ghost_leak = words[3] >> 16 & 0xFFFF

        def unpack(packed):
            return [to_signed(word >> (8 * b), 8) for word in packed for b in range(4)]

        bank.w1 = unpack(words[4:20])
        bank.w2 = unpack(words[20:30])
        bank.b1 = [to_signed(v, 16) for v in words[30:38]]
        bank.b2 = [to_signed(v, 16) for v in words[38:43]]
        return bank


# Frame layout helpers

def quads_from_raster(image):
    """Raster image (rows, 512) to quads (K, 256, 4) in positions 0 to 3."""
    rows, columns = image.shape
    assert columns == STRIPE_WIDTH and rows % 2 == 0
    quads = image.reshape(rows // 2, 2, QUAD_COLUMNS, 2)
    return quads.transpose(0, 2, 1, 3).reshape(rows // 2, QUAD_COLUMNS, 4)


def raster_from_quads(quads):
    quad_rows = quads.shape[0]
    image = quads.reshape(quad_rows, QUAD_COLUMNS, 2, 2).transpose(0, 2, 1, 3)
    return image.reshape(2 * quad_rows, STRIPE_WIDTH)


def encode_vector(dx, dy):
    assert -8 <= dx <= 7 and -8 <= dy <= 7
    return (dx & 0xF) | (dy & 0xF) << 4


def decode_vectors(vectors):
    """Saturated (dx, dy) per vector of a (block rows, 32) byte array."""
    vectors = np.asarray(vectors, dtype=np.int64)
    dx = vectors & 0xF
    dy = vectors >> 4 & 0xF
    dx = np.where(dx >= 8, dx - 16, dx)
    dy = np.where(dy >= 8, dy - 16, dy)
    return np.clip(dx, -1, 1), np.clip(dy, -1, 1)


def leading_one(values):
    """Position of the leading one of each positive value below 2^12."""
    position = np.zeros_like(values)
    for bit in range(1, 12):
        position += values >= (1 << bit)
    return position


def warp_history(history, vectors, quad_rows):
    dx, dy = decode_vectors(vectors)
    block_row = np.arange(quad_rows) // QUAD_ROWS_PER_BLOCK_ROW
    block_column = np.arange(QUAD_COLUMNS) // 8
    dx_quad = dx[block_row][:, block_column]
    dy_quad = dy[block_row][:, block_column]
    rows = np.clip(np.arange(quad_rows)[:, None] + dy_quad, 0, quad_rows - 1)
    columns = np.clip(np.arange(QUAD_COLUMNS)[None, :] + dx_quad, 0, QUAD_COLUMNS - 1)
    return history[rows, columns]


def filter_frame(raw, vectors, history, bank, loop=GHOST_LOOP, weight_limit=WEIGHT_LIMIT):
    """Fused quads (K, 256, 4) of one frame and a dict of internal values.

    raw is the raster frame, vectors the (block rows, 32) bytes and history the
    history frame as quads. loop changes the ghost feedback length for checks of
    the test cases only. A weight_limit of BASE_WEIGHT_LIMIT gives the released
    base's clamp, for writing its bench cases.
    """
    bank.validate()
    quad_rows = QUAD_ROWS_PER_BLOCK_ROW * bank.frame_height
    raw = np.asarray(raw, dtype=np.int64)
    history = np.asarray(history, dtype=np.int64)
    vectors = np.asarray(vectors, dtype=np.int64)
    assert raw.shape == (ROWS_PER_BLOCK_ROW * bank.frame_height, STRIPE_WIDTH)
    assert history.shape == (quad_rows, QUAD_COLUMNS, 4)
    assert vectors.shape == (bank.frame_height, VECTORS_PER_BLOCK_ROW)
    assert raw.min() >= 0 and raw.max() <= PIXEL_MAX
    assert history.min() >= 0 and history.max() <= PIXEL_MAX

    # Current and warped history quads
    current = quads_from_raster(raw)
    if bank.hist_enable:
        warped = warp_history(history, vectors, quad_rows)
    else:
        warped = current

    # Network
    inputs = np.concatenate([(current >> 4) - 128, (warped >> 4) - 128], axis=2)
    w1 = np.array(bank.w1, dtype=np.int64).reshape(8, 8)
    w2 = np.array(bank.w2, dtype=np.int64).reshape(5, 8)
    acc1 = np.array(bank.b1, dtype=np.int64) + inputs @ w1.T
    hidden = np.maximum(0, np.clip(rshr(acc1, bank.hidden_shift), -128, 127))
    acc2 = np.array(bank.b2, dtype=np.int64) + hidden @ w2.T
    coef = np.clip(rshr(acc2[..., :4], bank.coef_shift), 0, 255)
    assert np.abs(acc1).max() < 1 << 23 and np.abs(acc2).max() < 1 << 23

    # Kernel apply
    padded = np.pad(current, ((1, 1), (1, 1), (0, 0)), mode="edge")
    centre = padded[1:-1, 1:-1]
    horizontal = padded[1:-1, :-2] + padded[1:-1, 2:]
    vertical = padded[:-2, 1:-1] + padded[2:, 1:-1]
    corners = padded[:-2, :-2] + padded[:-2, 2:] + padded[2:, :-2] + padded[2:, 2:]
    c0, ch, cv, cc = (coef[..., m:m + 1] for m in range(4))
    numerator = c0 * centre + ch * horizontal + cv * vertical + cc * corners
    total = (c0 + 2 * ch + 2 * cv + 4 * cc)[..., 0]
    exponent = leading_one(total)
    index = np.where(total > 0, ((total << 6) >> exponent) - 64, 0)
    assert index.min() >= 0 and index.max() < 64
    reciprocal = np.array(RECIPROCAL, dtype=np.int64)[index]
    shift = (12 + exponent)[..., None]
    scaled = (numerator * reciprocal[..., None] + (np.int64(1) << (shift - 1))) >> shift
    filtered = np.where(total[..., None] > 0, np.minimum(PIXEL_MAX, scaled), centre)

    # Blend and ghost state in output order
    blend_acc = acc2[..., 4].reshape(-1).tolist()
    filtered_list = filtered.reshape(-1, 4).tolist()
    warped_list = warped.reshape(-1, 4).tolist()
    quad_count = len(blend_acc)
    fused = [0] * (4 * quad_count)
    ghost = [0] * (4 * quad_count + 1)
    ghost_sums = [0] * (4 * quad_count)
    weights = [0] * quad_count
    ghost_terms = [0] * quad_count
    state = 0
    for q in range(quad_count):
        pixel = 4 * q
        if q < GHOST_FREE_QUADS:
            term = 0
        else:
            term = ghost[pixel - loop] >> bank.ghost_shift
        weight = min(weight_limit, max(0, rshr(blend_acc[q] - term, bank.blend_shift)))
        weights[q] = weight
        ghost_terms[q] = term
        for n in range(4):
            f = filtered_list[q][n]
            h = warped_list[q][n]
            value = min(PIXEL_MAX, max(0, f + rshr(weight * (h - f), 6)))
            fused[pixel + n] = value
            step = (abs(value - h) * bank.ghost_gain) >> 4
            ghost_sums[pixel + n] = state + step - bank.ghost_leak
            state = min(GHOST_MAX, max(0, ghost_sums[pixel + n]))
            ghost[pixel + n + 1] = state

    fused = np.array(fused, dtype=np.int64).reshape(quad_rows, QUAD_COLUMNS, 4)
    internals = {
        "coef": coef,
        "total": total,
        "filtered": filtered,
        "warped": warped,
        "weight": np.array(weights).reshape(quad_rows, QUAD_COLUMNS),
        "ghost_term": np.array(ghost_terms).reshape(quad_rows, QUAD_COLUMNS),
        "ghost": np.array(ghost),
        "ghost_sum": np.array(ghost_sums),
        "top_clamp": first_top_clamp(ghost_sums),
    }
    return fused, internals


def first_top_clamp(ghost_sums):
    """Pixel of the first update above GHOST_MAX before the clamp, or None.

    ghost_sums holds G[p] + s[p] - GHOST_LEAK for each pixel p. A sum of exactly
    GHOST_MAX, or one clamped at 0, is no top clamp.
    """
    above = np.flatnonzero(np.asarray(ghost_sums) > GHOST_MAX)
    return int(above[0]) if above.size else None


def frame_sequence(frames, loop=GHOST_LOOP):
    """Fused quads and internals of each (raw, vectors, history, bank) in turn.

    A history of None takes the previous frame's fused output, which is what
    the stripe DMA returns.
    """
    results = []
    previous = None
    for raw, vectors, history, bank in frames:
        if history is None:
            history = previous
        previous, internals = filter_frame(raw, vectors, history, bank, loop)
        results.append((previous, internals))
    return results


def run_frames(frames, loop=GHOST_LOOP):
    """Fused quads of each frame, as frame_sequence takes them."""
    return [fused for fused, _ in frame_sequence(frames, loop)]


def saturation_status(first_clamps, saturated=False):
    """GHOST_SATURATED after each frame, from each frame's first top clamp.

    The bit is sticky, so it starts from saturated (False after a core reset)
    and is set by the first frame with a top clamp.
    """
    bits = []
    for clamp in first_clamps:
        saturated = saturated or clamp is not None
        bits.append(saturated)
    return bits


def run_status(frames, loop=GHOST_LOOP):
    """(first top clamp, GHOST_SATURATED) after each frame, from a core reset."""
    clamps = [internals["top_clamp"] for _, internals in frame_sequence(frames, loop)]
    return list(zip(clamps, saturation_status(clamps)))


# Self-test

def selftest():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"  {'ok  ' if condition else 'FAIL'} {name}")
        if not condition:
            failures += 1

    print("reciprocal ROM")
    check("RECIPROCAL[0] is 4096", RECIPROCAL[0] == 4096)
    check("RECIPROCAL[1] is 4033", RECIPROCAL[1] == 4033)
    check("RECIPROCAL[63] is 2064", RECIPROCAL[63] == 2064)

    print("rounding")
    check("rshr(5, 1) is 3", rshr(5, 1) == 3)
    check("rshr(-5, 1) is -2", rshr(-5, 1) == -2)
    check("rshr(-6, 2) is -1", rshr(-6, 2) == -1)
    check("rshr(-7, 2) is -2", rshr(-7, 2) == -2)
    check("rshr(9, 0) is 9", rshr(9, 0) == 9)

    rng = np.random.default_rng(7)
    raw = rng.integers(0, 4096, size=(32, STRIPE_WIDTH))
    history = rng.integers(0, 4096, size=(16, QUAD_COLUMNS, 4))
    vectors = rng.integers(0, 256, size=(2, VECTORS_PER_BLOCK_ROW))

    print("pass-through")
    bank = Bank(frame_height=2)
    fused, _ = filter_frame(raw, vectors, history, bank)
    check("default bank returns the raw frame", np.array_equal(raster_from_quads(fused), raw))
    bank.hist_enable = 1
    fused, _ = filter_frame(raw, vectors, history, bank)
    check("zero blend weight ignores history", np.array_equal(raster_from_quads(fused), raw))

    print("constant frame")
    flat = np.full((16, STRIPE_WIDTH), 2345)
    flat_history = np.full((8, QUAD_COLUMNS, 4), 2345)
    flat_vectors = np.zeros((1, VECTORS_PER_BLOCK_ROW), dtype=np.int64)
    for c0, ch, cv, cc in ((128, 16, 16, 16), (1, 0, 0, 0), (0, 0, 0, 64)):
        bank = Bank(b2=[c0, ch, cv, cc, 0])
        fused, _ = filter_frame(flat, flat_vectors, flat_history, bank)
        check(f"kernel {c0} {ch} {cv} {cc} keeps 2345", np.all(fused == 2345))

    # Sum 228 has t = 114 and R = 2300, so F = (v * 228 * 2300 + 2^18) >> 19
    bank = Bank(b2=[100, 20, 30, 7, 0])
    fused, internals = filter_frame(np.full((16, STRIPE_WIDTH), 4000), flat_vectors,
                                    flat_history, bank)
    check("sum 228 has reciprocal 2300", RECIPROCAL[114 - 64] == 2300)
    check("sum 228 on 4000 gives 4001", np.all(fused == 4001))

    print("kernel edges")
    ramp = np.tile(np.arange(STRIPE_WIDTH) * 8, (16, 1))
    bank = Bank(b2=[0, 1, 0, 0, 0])
    fused, _ = filter_frame(ramp, flat_vectors, flat_history, bank)
    image = raster_from_quads(fused)
    check("left edge replicates column 0", image[0, 0] == (0 + 16 + 1) // 2 == 8)
    check("inner pixel averages its neighbours", image[0, 100] == 800)
    check("right edge replicates column 255", image[0, 511] == (4072 + 4088 + 1) // 2)

    print("blend and ghost")
    current = np.full((16, STRIPE_WIDTH), 1000)
    past = np.full((8, QUAD_COLUMNS, 4), 2000)
    bank = Bank(hist_enable=1, b2=[0, 0, 0, 0, 32], ghost_gain=16, ghost_shift=4)
    fused, internals = filter_frame(current, flat_vectors, past, bank)
    flat_fused = fused.reshape(-1)
    check("quads 0 to 3 blend to 1500", np.all(flat_fused[:16] == 1500))
    # Quad 4 takes G[3] = 1500, so g = 93 and w = 0
    check("quad 4 takes G[3] = 1500", internals["ghost_term"].reshape(-1)[4] == 93)
    check("quad 4 falls back to 1000", np.all(flat_fused[16:20] == 1000))
    check("state saturates at 65535", internals["ghost"].max() == GHOST_MAX)

    # G[p] = 31p over the first quads, so quad 4 takes 93 with loop 13, 124 with loop 12
    bank = Bank(hist_enable=1, b2=[0, 0, 0, 0, 128], blend_shift=2, ghost_gain=1)
    fused, internals = filter_frame(current, flat_vectors, past, bank)
    shorter, _ = filter_frame(current, flat_vectors, past, bank, loop=12)
    check("quad 4 has w = 9", internals["weight"].reshape(-1)[4] == 9)
    check("loop length changes the stream", not np.array_equal(shorter, fused))

    print("weight limit")
    # Zero coefficients give F = X = 1000, and rshr(4096, 6) = 64 is clamped to 63
    bank = Bank(hist_enable=1, blend_shift=6, b2=[0, 0, 0, 0, 4096])
    fused, internals = filter_frame(current, flat_vectors, past, bank)
    check("SHIFTS packs 0x0600", bank.words()[2] == 0x0600)
    check("weight clamps at 63", np.all(internals["weight"] == 63))
    check("fused pixels are 1984", np.all(fused == 1984))
    fused, internals = filter_frame(current, flat_vectors, past, bank,
                                    weight_limit=BASE_WEIGHT_LIMIT)
    check("base limit gives w = 64 and 2000", np.all(internals["weight"] == 64)
          and np.all(fused == 2000))

    print("ghost saturation")
    # s[p] = 1000, so with leak 745 the state climbs by 255 and lands on 65535 at p = 256
    bank = Bank(hist_enable=1, ghost_gain=16, ghost_leak=745)
    fused, internals = filter_frame(current, flat_vectors, past, bank)
    sums = internals["ghost_sum"]
    check("zero network passes the frame through", np.all(fused == 1000))
    check("update 256 lands on 65535", sums[256] == GHOST_MAX and internals["ghost"][257] == GHOST_MAX)
    check("update 257 is the first top clamp", internals["top_clamp"] == 257 and sums[257] == 65790)
    bank.ghost_leak = 1255
    _, internals = filter_frame(current, flat_vectors, past, bank)
    check("clamps at 0 are no top clamp", internals["ghost"].max() == 0
          and internals["top_clamp"] is None)
    check("65535 alone is no top clamp", first_top_clamp([0, GHOST_MAX, -7, GHOST_MAX]) is None)
    check("65536 is a top clamp", first_top_clamp([GHOST_MAX, 65536, 70000]) == 1)
    check("bit is sticky over frames", saturation_status([None, 4, None]) == [False, True, True])
    check("bit set before stays set", saturation_status([None], saturated=True) == [True])
    frames = [(current, flat_vectors, past, Bank(hist_enable=1, ghost_gain=16, ghost_leak=1255)),
              (current, flat_vectors, past, Bank(hist_enable=1, ghost_gain=16, ghost_leak=745))]
    check("sequence gives clamp and bit per frame", run_status(frames) == [(None, False), (257, True)])

    print("saturated vectors")
    dx, dy = decode_vectors([[encode_vector(7, -8), encode_vector(-1, 1), 0]])
    check("vector (7, -8) saturates to (1, -1)", dx[0, 0] == 1 and dy[0, 0] == -1)
    check("vector (-1, 1) stays", dx[0, 1] == -1 and dy[0, 1] == 1)

    print("register image")
    bank = Bank(hist_enable=1, frame_height=3, hidden_shift=5, coef_shift=2,
                blend_shift=7, ghost_shift=9, ghost_gain=200, ghost_leak=300,
                w1=list(range(-32, 32)), w2=list(range(-20, 20)),
                b1=[-30000, 1, 2, 3, 4, 5, 6, 32767], b2=[-1, 2, -3, 4, -5])
    words = bank.words()
    check("SHIFTS packs 0x9725", words[2] == 0x9725)
    check("GHOST packs 0x012C00C8", words[3] == 0x012C00C8)
    check("W1 word 0 packs 0xE3E2E1E0", words[4] == 0xE3E2E1E0)
    check("bank words round trip", Bank.from_words(words) == bank)

    print(f"selftest {'passed' if failures == 0 else f'failed {failures} checks'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-checked cases")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
