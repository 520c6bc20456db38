#!/usr/bin/env python3
import dataclasses
import random
import sys
from pathlib import Path

import numpy as np

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parent.parent / "model"))

import oti_model as model  # noqa: E402

COMMAND = "python3 tests/cases/lane_cases.py"
H_FRACTION_BITS = (28, 28, 20, 28, 28, 20, 38, 38, 30)


@dataclasses.dataclass
class LaneCase:
    name: str
    lane: int
    seed: int
    homography: tuple      # h00 h01 h02 h10 h11 h12 h20 h21 h22 in pixel units
    lane_base: tuple
    rows: int = 1024
    frames: int = 1
    pairs: int = 6         # row pairs with listed words, built over filled words in a partial layer
    whole_layer: bool = False
    mask_rows: int = 2
    ties: int = 0          # samples moved onto an exact rounding tie

    @property
    def anchor_rows(self):
        return 2 * self.pairs + 1


# The first two start deep in the frame, so that row numbers, footprints and limits use their upper bits.
# In lane_half_step u = x + 0.3125, a weight of 40 / 128 whose upper half in the lane's split multiply is
# odd. A tie with an odd p01 - p00 then carries through the lowest bit of that half product.
CASES = [
    LaneCase("lane_basic", 1, 5, (0.99, -0.0087, 3.2, 0.0087, 0.99, 142.3, 0, 0, 1), (0, 128, 384, 512)),
    LaneCase("lane_edge", 3, 9, (1.01, 0, 2.5, 0.03, 0.99, 270, 0, 0, 1), (0, 128, 384, 512)),
    LaneCase("lane_half_step", 0, 13, (1, 0, 0.3125, 0, 1, 0.5, 0, 0, 1), (0, 128, 384, 512), ties=8),
    LaneCase("lane_slow", 2, 19, (1, 0, 0.5, 0, 0.9, 10, 0, 0, 1), (0, 128, 384, 512), pairs=8),
    LaneCase("lane_layer", 2, 17, (1, 0, 0, 0, 1, 0, 0, 0, 1), (0, 128, 384, 512), rows=8, frames=2, pairs=4,
             whole_layer=True),
]


def homography_registers(homography):
    return tuple(round(value * (1 << bits)) for value, bits in zip(homography, H_FRACTION_BITS))


def layer_of(case):
    generator = random.Random(case.seed)
    offsets = tuple(generator.randint(-255, 255) for _ in range(model.COLUMNS))
    return model.Layer(rows=case.rows, mask_rows=case.mask_rows, frames=case.frames, acc_base=0,
                       lane_base=case.lane_base, h=homography_registers(case.homography), offsets=offsets,
                       seed=case.seed).check()


def preload_words(case, pair):
    """Accumulator words that the bench fills into a row pair before it is built, some close to saturation."""
    generator = random.Random(case.seed * 1000 + pair)
    words = []
    for _ in range(256):
        halves = []
        for _ in range(2):
            maximum = generator.randrange(4096)
            if generator.randrange(4) == 0:
                integral = model.MAX_INTEGRAL - generator.randrange(4096)
            else:
                integral = generator.randrange(1 << 20)
            halves.append((maximum << 20) | integral)
        words.append(halves[0] | (halves[1] << 32))
    return words


def preload_integral(preloads, pair, row, column):
    """Integral that the bench fills into one build pixel before its pair is built."""
    if pair not in preloads:
        return 0
    word = preloads[pair][(row & 1) * 128 + column // 2]
    return (word >> (32 * (column & 1))) & model.MAX_INTEGRAL


def plant_ties(case, layout, pixels, preloads):
    """Moves pixel p11 of spaced build pixels so that each exact sample lies halfway between two results.

    Only windows with an odd p01 - p00 are taken, and only where the integral cannot saturate, so that each
    tie decides its drained word. The windows share no pixel, so a moved pixel leaves the other ties alone.
    """
    one = 1 << model.SUBPIXEL_BITS
    half = 1 << (2 * model.SUBPIXEL_BITS + 3)   # half a result step in the exact sum
    used = set()
    planted = 0
    for y in range(0, 2 * case.pairs, 3):
        for column in range(5, model.LANE_COLUMNS, 37):
            x = model.LANE_COLUMNS * case.lane + column
            if planted == case.ties or not layout.accumulated[y, x]:
                continue
            ui = int(layout.ui[y, x])
            vi = int(layout.vi[y, x])
            fu = int(layout.fu[y, x])
            fv = int(layout.fv[y, x])
            window = {(vi, ui), (vi, ui + 1), (vi + 1, ui), (vi + 1, ui + 1)}
            p00 = int(pixels[vi, ui])
            p01 = int(pixels[vi, ui + 1])
            p10 = int(pixels[vi + 1, ui])
            p11 = int(pixels[vi + 1, ui + 1])
            weight = fu * fv
            if weight == 0 or (p01 - p00) % 2 == 0 or window & used:
                continue
            if preload_integral(preloads, y // 2, y, column) > model.MAX_INTEGRAL - 2 * model.MAX_SAMPLE:
                continue

            # Solve weight * p11 = rest modulo a result step, as near the old p11 as possible
            rest = half - ((p00 * (one - fu) + p01 * fu) * (one - fv) + p10 * (one - fu) * fv)
            shift = (weight & -weight).bit_length() - 1
            if rest % (1 << shift) != 0:
                continue
            modulus = (2 * half) >> shift
            target = (rest >> shift) * pow(weight >> shift, -1, modulus) % modulus
            change = (target - p11) % modulus
            if change >= modulus // 2:
                change -= modulus
            moved = p11 + change
            if moved < 0:
                moved += modulus
            if moved > model.MAX_PIXEL:
                moved -= modulus

            pixels[vi + 1, ui + 1] = moved
            total = (p00 * (one - fu) + p01 * fu) * (one - fv) + (p10 * (one - fu) + moved * fu) * fv
            assert total % (2 * half) == half
            used |= window
            planted += 1
    assert planted == case.ties, f"{case.name}: {planted} of {case.ties} rounding ties placed"


def expected_pairs(case, layout, pixels, preloads):
    """Drained words of the first row pairs, built over zeros or over the preloaded words."""
    columns = slice(model.LANE_COLUMNS * case.lane, model.LANE_COLUMNS * (case.lane + 1))
    drained = {}
    for pair in range(case.pairs):
        start = np.zeros((2, model.LANE_COLUMNS), dtype=np.int64)
        if pair in preloads:
            halves = np.array([[word & 0xFFFFFFFF, word >> 32] for word in preloads[pair]], dtype=np.int64)
            start = halves.reshape(2, model.LANE_COLUMNS)
        maximum = start >> 20
        integral = start & model.MAX_INTEGRAL
        rows = slice(2 * pair, 2 * pair + 2)
        taken = layout.accumulated[rows, columns]
        ui = layout.ui[rows, columns][taken]
        vi = layout.vi[rows, columns][taken]
        sample = model.bilinear(pixels[vi, ui], pixels[vi, ui + 1], pixels[vi + 1, ui], pixels[vi + 1, ui + 1],
                                layout.fu[rows, columns][taken], layout.fv[rows, columns][taken])
        maximum[taken], integral[taken] = model.accumulate(maximum[taken], integral[taken], sample)
        image = (maximum << 20) | integral
        drained[pair] = [int(image[row, 2 * k]) | (int(image[row, 2 * k + 1]) << 32)
                         for row in range(2) for k in range(128)]
    rows = model.BUILD_ROWS if case.whole_layer else 2 * case.pairs
    errors = int(layout.window_error[:rows, columns].sum())
    return drained, errors


def whole_layer_pairs(case, layer):
    """Drained words of the listed pairs of every frame of a whole layer, keyed by frame * 512 + pair."""
    result = model.run_layer(layer)
    return {frame * 512 + pair: model.lane_pair_words(image, case.lane, pair)
            for frame, image in enumerate(result.images) for pair in range(case.pairs)}


def source_rows(layout, case):
    """Source rows that the bench sends, enough for every build row that it runs."""
    if case.whole_layer:
        return case.rows * case.frames
    highest = int(layout.high[:case.anchor_rows + 1, case.lane].max())
    return min(highest + 2, case.rows)


def write_case(case):
    layer = layer_of(case)
    layout = model.geometry(layer)
    pixels = np.vstack([model.corrected_frame(layer, frame)[1] for frame in range(layer.frames)])
    # Every tile SRAM starts from full-range words, so that each bit of a read word reaches a sum.
    preloads = {} if case.whole_layer else {pair: preload_words(case, pair) for pair in range(case.pairs)}
    if case.ties:
        assert not case.whole_layer
        plant_ties(case, layout, pixels, preloads)
    drained, errors = expected_pairs(case, layout, pixels, preloads)
    if case.whole_layer:
        drained = whole_layer_pairs(case, layer)
        errors *= case.frames
    rows = source_rows(layout, case)
    first_beat = layer.lane_base[case.lane] // 4

    lines = [f"# generated by {COMMAND}", f"subpixel {model.SUBPIXEL_BITS}",
             f"config {case.lane} {layer.rows} {layer.frames} {rows} {case.pairs} {errors} {int(case.whole_layer)}"]
    for address, data in model.layer_writes(layer)[:17]:
        if address != model.ADDR_ACC_BASE:
            lines.append(f"cfg {address >> 2:02x} {data & 0xFFFFFFFF:08x}")
    if case.whole_layer:
        # The bench computes the identity anchors of the later rows itself.
        assert case.homography == (1, 0, 0, 0, 1, 0, 0, 0, 1)
        identity = np.arange(model.ANCHORS) * 16 << model.SUBPIXEL_BITS
        assert all((layout.u[y] == identity).all() and (layout.v[y] == y << model.SUBPIXEL_BITS).all()
                   for y in range(model.BUILD_ROWS))
    for y in range(case.anchor_rows):
        for j in range(model.ANCHORS):
            lines.append(f"anchor {y} {j} {int(layout.u[y, j])} {int(layout.v[y, j])}")
        lines.append(f"footprint {y} {int(layout.low[y, case.lane])} {int(layout.high[y, case.lane])}")
    # Rows below every footprint are never read, so the bench sends noise for them.
    first_row = max(int(layout.low[:case.anchor_rows, case.lane].min()) - 1, 0) if not case.whole_layer else 0
    for row in range(first_row, rows):
        for beat in range(first_beat, first_beat + 128):
            quad = [int(value) for value in pixels[row, 4 * beat:4 * beat + 4]]
            word = quad[0] | quad[1] << 16 | quad[2] << 32 | quad[3] << 48
            lines.append(f"pixel {row} {beat} {word:016x}")
    for pair, words in preloads.items():
        lines.extend(f"fill {pair} {index} {word:016x}" for index, word in enumerate(words))
    for pair, words in drained.items():
        lines.extend(f"drain {pair} {index} {word:016x}" for index, word in enumerate(words))
    lines.append("end")
    (CASES_DIR / f"{case.name}.vec").write_text("\n".join(lines) + "\n")
    print(f"{case.name}: lane {case.lane}, {rows} source rows, {errors} footprint errors")


def main():
    for case in CASES:
        write_case(case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
