#!/usr/bin/env python3
import dataclasses
import random
import sys
from pathlib import Path

import numpy as np

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parent.parent / "model"))

import oti_model as model  # noqa: E402

COMMAND = "python3 tests/cases/frontend_cases.py"
H_FRACTION_BITS = (28, 28, 20, 28, 28, 20, 38, 38, 30)


@dataclasses.dataclass
class FrontEndCase:
    name: str
    seed: int
    rows: int
    mask_rows: int
    frames: int
    homography: tuple      # h00 h01 h02 h10 h11 h12 h20 h21 h22 in pixel units
    anchor_rows: int
    missing: tuple = None  # (frame, row counted from the first masked row, beat)
    extra: tuple = ()      # positions sent twice, in stream order


CASES = [
    FrontEndCase("frontend_pixels", 31, 16, 2, 2, (0.97, 0.02, 1.5, -0.01, 1.1, 3.25, 0.00004, 0.00009, 1.02), 12),
    # w starts above 2 from row 5 on and falls below 0.5 along every row, where u saturates
    FrontEndCase("frontend_clamp", 43, 8, 8, 1, (7.9, 0, 3.0, 0, 1, 0.5, -0.0018, 0.002, 1.99), 10),
    # Frame 0 loses a beat, so the sof of frame 1 comes early. Three repeated beats in frame 1 leave
    # three stray beats ahead of the sof of frame 2, which count as one error. A repeat of the last
    # beat of frames 2 and 3 keeps their pixels intact and leaves one stray beat, which is an error
    # ahead of frame 3 and none after the layer's last frame.
    FrontEndCase("frontend_framing", 59, 8, 1, 4, (1, 0, 0, 0, 1, 0, 0, 0, 1), 4,
                 missing=(0, 3, 40), extra=((1, 4, 100), (1, 6, 17), (1, 7, 200), (2, 8, 255), (3, 8, 255))),
]


def homography_registers(homography):
    values = tuple(round(value * (1 << bits)) for value, bits in zip(homography, H_FRACTION_BITS))
    if any(not -(1 << 31) <= value < 1 << 31 for value in values):
        raise ValueError(f"homography {homography} does not fit the registers")
    return values


def layer_of(case):
    generator = random.Random(case.seed)
    offsets = []
    for _ in range(model.COLUMNS):
        # one offset in eight at full range, so that both clamps of the correction are reached
        if generator.randrange(8) == 0:
            offsets.append(generator.randint(-32768, 32767))
        else:
            offsets.append(generator.randint(-400, 400))
    return model.Layer(rows=case.rows, mask_rows=case.mask_rows, frames=case.frames, acc_base=0,
                       lane_base=(0, 128, 384, 512), h=homography_registers(case.homography),
                       offsets=tuple(offsets), seed=case.seed).check()


def masked_rows(layer, frame):
    """Masked rows of the pattern with the bench's sparse bumps, which move the black level off its constant value."""
    row = np.arange(layer.mask_rows, dtype=np.int64)[:, None]
    column = np.arange(model.COLUMNS, dtype=np.int64)[None, :]
    bump = np.where((column * 13 + row * 7 + frame * 5 + layer.seed) % 61 == 0, 100 + 37 * frame, 0)
    return model.raw_masked(layer.seed, frame, layer.mask_rows) + bump


def stream(case, layer):
    """Ingress beats as the bench's driver sends them, one frame more than the layer takes."""
    for frame in range(case.frames + 1):
        pixels = np.vstack([masked_rows(layer, frame), model.raw_active(layer.seed, frame, layer.rows)])
        words = model.pack_beats(pixels).reshape(-1).tolist()
        beats = [(index == 0, index % model.BEATS == model.BEATS - 1, word) for index, word in enumerate(words)]
        for index, (sof, eol, data) in enumerate(beats):
            position = (frame, index // model.BEATS, index % model.BEATS)
            if position == case.missing:
                continue
            if position in case.extra:
                yield sof, False, data
            yield sof, eol, data


def check_extra(case):
    # The bench arms the next repeat only after the driver has passed the previous one, so a repeat
    # on the very next beat would go out once with its ing_eol.
    indices = [(frame * (case.mask_rows + case.rows) + row) * model.BEATS + beat for frame, row, beat in case.extra]
    if any(later - earlier < 2 for earlier, later in zip(indices, indices[1:])):
        raise ValueError(f"{case.name}: repeated beats must be in stream order and two beats apart")


def error_beats(layer, beats, errors):
    """Stream index of the beat that raises each framing error, found by counting the errors of prefixes."""
    def count(length):
        return model.ingress_frames(layer, beats[:length])[1]

    indices = []
    for error in range(1, errors + 1):
        low = indices[-1] if indices else 0
        high = len(beats)
        while low < high:
            middle = (low + high) // 2
            if count(middle + 1) >= error:
                high = middle
            else:
                low = middle + 1
        indices.append(low)
    return indices


def write_case(case):
    check_extra(case)
    layer = layer_of(case)
    beats = list(stream(case, layer))
    frames, errors = model.ingress_frames(layer, beats)
    if len(frames) != case.frames:
        raise RuntimeError(f"{case.name}: the stream completes {len(frames)} frames")
    u, v, _ = model.anchors(layer)
    low, high = model.footprints(layer, v)

    lines = [f"# generated by {COMMAND}", f"subpixel {model.SUBPIXEL_BITS}",
             f"config {case.seed} {layer.rows} {layer.mask_rows} {layer.frames} {case.anchor_rows} {errors}"]
    for address, data in model.layer_writes(layer):
        if address != model.ADDR_ACC_BASE:
            lines.append(f"cfg {address >> 2:02x} {data & 0xFFFFFFFF:08x}")
    if case.missing is not None:
        lines.append("missing {} {} {}".format(*case.missing))
    for position in case.extra:
        lines.append("extra {} {} {}".format(*position))
    for index in error_beats(layer, beats, errors):
        lines.append(f"error {index}")
    for frame, (masked, active) in enumerate(frames):
        clean = int((active == model.raw_active(layer.seed, frame, layer.rows)).all())
        lines.append(f"black {frame} {model.black_level(masked)} {clean}")
    for y in range(case.anchor_rows):
        for j in range(model.ANCHORS):
            lines.append(f"anchor {y} {j} {int(u[y, j])} {int(v[y, j])}")
        bounds = " ".join(f"{int(low[y, lane])} {int(high[y, lane])}" for lane in range(model.LANES))
        lines.append(f"footprint {y} {bounds}")
    lines.append("end")
    (CASES_DIR / f"{case.name}.vec").write_text("\n".join(lines) + "\n")
    print(f"{case.name}: {case.frames} frames of {case.rows} rows, {errors} framing errors")


def main():
    for case in CASES:
        write_case(case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
