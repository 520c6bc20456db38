#!/usr/bin/env python3
import argparse
import dataclasses
import random
import sys
from pathlib import Path

import numpy as np

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parent.parent / "model"))

import oti_model as model  # noqa: E402

COMMAND = "python3 tests/cases/make_cases.py"


# CASE LIST
@dataclasses.dataclass
class Case:
    name: str
    seed: int
    rows: int
    mask_rows: int
    frames: int
    acc_base: int
    homography: tuple      # h00 h01 h02 h10 h11 h12 h20 h21 h22 in pixel units
    offset_limit: int      # largest offset magnitude, s11.4 LSBs
    wide_offsets: bool = False


CASES = [
    Case("workload", 11, 1024, 2, 2, 0x80000000, (0.995, 0.004, 3.2, -0.003, 0.997, 2.7, 0, 0, 1), 127),
    # Scaled by 0.8, so w stays below 1 and the reciprocal takes its second exponent.
    Case("edges", 23, 1024, 1, 1, 0xFFC00000, (0.8, 0, 0.32, 0, 0.8, 0.48, 0, 0, 0.8), 1023),
    Case("dvdy_slow", 37, 1024, 8, 1, 0x00000000, (1, 0, 0, 0, 0.98, 10, 0, 0, 1), 127),
    Case("half_step", 41, 1024, 4, 1, 0x10000000, (1, 0, 0.25, 0, 1, 0.5, 0, 0, 1), 127),
    Case("mask1", 53, 64, 1, 3, 0x20000000, (1, 0, 0, 0, 63 / 1023, 0, 0, 0, 1), 127, True),
    Case("short", 67, 16, 4, 3, 0x30000040, (1, 0, 0, 0, 15 / 1023, 0, 0, 0, 1), 127, True),
    Case("rows512", 79, 512, 2, 1, 0x40000000, (1, 0, 0, 0, 0.5, 0, 0, 0, 1), 1023),
    Case("tilt", 97, 1024, 2, 1, 0x50000000, (1, 0, 0, 0, 1.1, 0, 0, 0.1 / 1024, 1), 127),
    # Build rows 0 to 31 lie above the frame and source rows 993 to 1023 are never read, so DONE
    # sets before the frame has arrived. The identity follows at once with the same offsets and
    # only its first build rows are compared.
    Case("shifted", 109, 1024, 1, 1, 0x70000000, (1, 0, 0, 0, 1, -32, 0, 0, 1), 127),
    Case("restart", 109, 1024, 1, 1, 0x70000000, (1, 0, 0, 0, 1, 0, 0, 0, 1), 127),
    # Eight source rows per build row, so every row reads the line-buffer slots of the row before it
    # with new rows in them. Lane 0 enters the frame at its column 128 on every row, and lane 2 at its
    # column 253 on build row 0 only. All samples fall in build rows 0 to 8.
    Case("steep", 101, 64, 2, 1, 0x60000000, (0.05, 0, -6.375, 5 / 1024, 7.99999, -3.737793, 0, 0, 1), 127),
]

# LSB exponents of H00 .. H22
H_FRACTION_BITS = (28, 28, 20, 28, 28, 20, 38, 38, 30)


def homography_registers(homography):
    """Register values of a homography given in pixel units."""
    values = tuple(round(value * (1 << bits)) for value, bits in zip(homography, H_FRACTION_BITS))
    for value in values:
        if not -(1 << 31) <= value < 1 << 31:
            raise ValueError(f"homography term {value} does not fit 32 bits")
    return values


def case_offsets(case):
    """Column offsets of a case, with one column in eight at full range when wide offsets are asked for."""
    generator = random.Random(case.seed)
    offsets = []
    for _ in range(model.COLUMNS):
        if case.wide_offsets and generator.randrange(8) == 0:
            offsets.append(generator.randint(-32768, 32767))
        else:
            offsets.append(generator.randint(-case.offset_limit, case.offset_limit))
    return tuple(offsets)


def lane_bases(layout):
    """LANE_BASE of each lane, the multiple of 8 that centres the window on the lane's in-frame columns."""
    bases = []
    for lane in range(model.LANES):
        columns = slice(model.LANE_COLUMNS * lane, model.LANE_COLUMNS * (lane + 1))
        used = layout.ui[:, columns][layout.in_frame[:, columns]]
        if used.size == 0:
            bases.append(min(max(model.LANE_COLUMNS * lane - 128, 0), 512))
            continue
        lowest = int(used.min())
        highest = int(used.max()) + 1
        centred = (lowest + highest + 1 - model.WINDOW_COLUMNS) // 2
        feasible_low = -(-(highest - model.WINDOW_COLUMNS + 1) // 8) * 8
        feasible_high = (lowest // 8) * 8
        base = min(max(8 * round(centred / 8), feasible_low), feasible_high)
        bases.append(min(max(base, 0), 512))
    return tuple(bases)


def build_layer(case):
    """The layer of a case, with lane bases fitted to its homography."""
    layer = model.Layer(case.rows, case.mask_rows, case.frames, case.acc_base, (0, 128, 384, 512),
                        homography_registers(case.homography), case_offsets(case), case.seed)
    layer.lane_base = lane_bases(model.geometry(layer))
    return layer.check()


# CONDITIONS AND FIGURES
def flow_estimate(layer, layout):
    """Cycles from the first to the last accumulator write of the last frame, by a row-level flow model."""
    frames = layer.frames
    low = np.concatenate([layout.low + frame * layer.rows for frame in range(frames)])
    high = np.concatenate([layout.high + frame * layer.rows for frame in range(frames)])
    build_total = frames * model.BUILD_ROWS
    last = build_total - 1

    # cycles from the write front of the highest row to the gather
    local = np.arange(model.COLUMNS) % model.LANE_COLUMNS
    delay = np.where(layout.in_frame, (layout.ui + 1) // 4 + 1 - local[None, :], -1 << 30)
    delay = delay.reshape(model.BUILD_ROWS, model.LANES, model.LANE_COLUMNS).max(axis=2)
    delay = np.tile(delay, (frames, 1))
    waits = delay > -1 << 20

    start = np.zeros((build_total, model.LANES), dtype=np.int64)
    end = np.zeros_like(start)
    row_begin = np.zeros(frames * layer.rows, dtype=np.int64)
    computed = 0

    def compute_build(limit, written):
        nonlocal computed
        for row in range(computed, limit):
            for lane in range(model.LANES):
                begin = end[row - 1, lane] if row else 0
                if waits[row, lane]:
                    if high[row, lane] >= written:
                        raise ValueError("build row waits for a row that its own footprint holds back")
                    begin = max(begin, row_begin[high[row, lane]] + delay[row, lane])
                start[row, lane] = begin
                end[row, lane] = begin + model.LANE_COLUMNS
        computed = max(computed, limit)

    # Row r replaces row r - 8 once the next build row no longer reads it.
    current = [0] * model.LANES
    free = 0
    try:
        for source in range(frames * layer.rows):
            if source % layer.rows == 0:
                free += model.BEATS * layer.mask_rows
            release = 0
            for lane in range(model.LANES):
                while current[lane] < last and low[current[lane] + 1, lane] <= source - 8:
                    current[lane] += 1
                if source < 8:
                    continue
                row = current[lane]
                if low[row, lane] > source - 8:
                    compute_build(row, source)
                    release = max(release, end[row - 1, lane] if row else 0)
                elif low[min(row + 1, last), lane] > source - 8:
                    compute_build(row + 1, source)
                    release = max(release, start[row, lane])
                else:
                    compute_build(build_total, source)
                    release = max(release, end[last, lane])
            row_begin[source] = max(free, release)
            free = row_begin[source] + model.BEATS
        compute_build(build_total, frames * layer.rows)
    except ValueError:
        return None

    first = (frames - 1) * model.BUILD_ROWS
    return int(end[last].max() - start[first].min())


def case_figures(layer, layout):
    """Figures of a case's homography, and the list of the plan's conditions that it misses."""
    h = [value / (1 << bits) for value, bits in zip(layer.h, H_FRACTION_BITS)]
    y = np.arange(model.BUILD_ROWS, dtype=np.int64)[:, None]
    x = 16 * np.arange(model.ANCHORS, dtype=np.int64)[None, :]
    nu, nv, w_fixed = model.homography_numerators(layer.h, x, y)
    w = w_fixed / float(1 << 38)
    du_dx = (h[0] * w - nu / float(1 << 28) * h[6]) / w ** 2
    dv_dy = (h[4] * w - nv / float(1 << 28) * h[7]) / w ** 2

    height = layout.high - layout.low + 1
    margins = []
    for lane, base in enumerate(layer.lane_base):
        columns = slice(model.LANE_COLUMNS * lane, model.LANE_COLUMNS * (lane + 1))
        used = layout.ui[:, columns][layout.in_frame[:, columns]]
        # Only window edges inside the frame count, since the frame edge already stops a sample.
        if used.size and base > 0:
            margins.append(int(used.min()) - base)
        if used.size and base + model.WINDOW_COLUMNS < model.COLUMNS:
            margins.append(base + model.WINDOW_COLUMNS - 2 - int(used.max()))

    figures = {
        "du/dx": (float(du_dx.min()), float(du_dx.max())),
        "dv/dy": (float(dv_dy.min()), float(dv_dy.max())),
        "w": (float(w.min()), float(w.max())),
        "footprint rows": int(height.max()),
        "window margin": min(margins) if margins else None,
        "out of frame": int((~layout.in_frame).sum()),
        "window errors": int(layout.window_error.sum()),
        "frame cycles": flow_estimate(layer, layout),
    }

    misses = []
    if figures["du/dx"][0] <= 0:
        misses.append("du/dx not above 0")
    if figures["dv/dy"][0] <= 0:
        misses.append("dv/dy not above 0")
    if figures["footprint rows"] > model.FOOTPRINT_ROWS:
        misses.append("footprint over eight rows")
    if figures["window errors"] or (figures["window margin"] is not None and figures["window margin"] < 0):
        misses.append("samples outside the lane windows")
    if int(w_fixed.min()) < model.W_LOW or int(w_fixed.max()) > model.W_HIGH:
        misses.append("w outside [0.5, 2)")
    return figures, misses


# FILES
def case_texts(case):
    """Contents of NAME.cfg, NAME.rows and NAME.status of a case, with its layer and model result."""
    layer = build_layer(case)
    result = model.run_layer(layer)
    writes = "".join(f"{address:03x} {data:08x}\n" for address, data in model.layer_writes(layer))
    texts = {
        f"{case.name}.cfg": f"# seed {case.seed} frames {case.frames} (generated by {COMMAND})\n" + writes,
        f"{case.name}.rows": f"# generated by {COMMAND}\n"
                             + "".join(f"{value:08x}\n" for value in model.row_checksums(result.image).tolist()),
        f"{case.name}.status": f"{result.status:08x}\n# generated by {COMMAND}\n",
    }
    return texts, layer, result


def compare(directory, names=None):
    """Names of the case files in a directory that differ from what the generator writes."""
    differing = []
    for case in CASES:
        if names and case.name not in names:
            continue
        texts, _, _ = case_texts(case)
        for file_name, text in texts.items():
            path = Path(directory) / file_name
            if not path.is_file() or path.read_text() != text:
                differing.append(file_name)
    return differing


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top-level test cases from the model.")
    parser.add_argument("--check", action="store_true", help="compare the files in place, write nothing")
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    parser.add_argument("--out", default=str(CASES_DIR), help="output folder")
    arguments = parser.parse_args(argv)

    failed = []
    print(f"{'case':10} {'du/dx':>15} {'dv/dy':>15} {'w':>15} {'rows':>4} {'margin':>6} "
          f"{'outside':>7} {'errors':>6} {'cycles':>8}  lane bases")
    for case in CASES:
        if arguments.case and case.name not in arguments.case:
            continue
        texts, layer, result = case_texts(case)
        figures, misses = case_figures(layer, result.geometry)
        print(f"{case.name:10} {figures['du/dx'][0]:7.4f}-{figures['du/dx'][1]:7.4f} "
              f"{figures['dv/dy'][0]:7.4f}-{figures['dv/dy'][1]:7.4f} {figures['w'][0]:7.4f}-{figures['w'][1]:7.4f} "
              f"{figures['footprint rows']:4} {str(figures['window margin']):>6} {figures['out of frame']:7} "
              f"{figures['window errors']:6} {str(figures['frame cycles']):>8}  {layer.lane_base}")
        if misses:
            print(f"{case.name}: misses the plan's conditions: {', '.join(misses)}")
            failed.append(case.name)

        for file_name, text in texts.items():
            path = Path(arguments.out) / file_name
            if arguments.check:
                if not path.is_file() or path.read_text() != text:
                    print(f"{path}: differs from the model")
                    failed.append(file_name)
            else:
                path.write_text(text)

    if failed:
        print(f"FAILED: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
