import random
import shutil
import sys
import tempfile
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

MODEL_DIR = Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL_DIR))
sys.path.insert(0, str(CASES_DIR))

import make_cases  # noqa: E402
import oti_model as model  # noqa: E402

RECIPROCAL_BOUND = 2   # u1.23 LSBs


def worst_reciprocal_error(table=None):
    """Largest distance in LSBs between R and 2^46 / M over every mantissa, both exponents."""
    mantissa = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    worst = 0.0
    for shift in (15, 14):
        estimate, _ = model.reciprocal_array(mantissa << shift, table)
        assert int(estimate.max()) < 1 << 23
        worst = max(worst, float(np.abs(estimate - 2.0 ** 46 / mantissa).max()))
    return worst


def random_layer(generator, **changes):
    """A layer with a mild random homography, offsets and seed."""
    h = make_cases.homography_registers((
        generator.uniform(0.9, 1.1), generator.uniform(-0.02, 0.02), generator.uniform(-4, 4),
        generator.uniform(-0.02, 0.02), generator.uniform(0.9, 1.1), generator.uniform(-4, 4),
        generator.uniform(-4e-5, 4e-5), generator.uniform(-4e-5, 4e-5), generator.uniform(0.9, 1.1)))
    offsets = tuple(generator.randint(-300, 300) for _ in range(model.COLUMNS))
    layer = model.Layer(h=h, offsets=offsets, seed=generator.randrange(1000))
    for key, value in changes.items():
        setattr(layer, key, value)
    return layer.check()


# RECIPROCAL
def test_seed_table():
    for index, entry in enumerate(model.SEED_TABLE):
        exact = Fraction(1 << 17, 129 + 2 * index)
        assert entry == int(exact + Fraction(1, 2)), index
        assert 512 < entry <= 1024, index


def test_reciprocal_accuracy():
    assert worst_reciprocal_error() <= RECIPROCAL_BOUND
    assert model.reciprocal(1 << 38) == (model.reciprocal((1 << 38) + 5)[0], 0)
    assert model.reciprocal(0) == model.reciprocal(model.W_LOW)
    assert model.reciprocal(1 << 45) == model.reciprocal(model.W_HIGH)
    for w in (model.W_LOW, (1 << 38) - 1, 1 << 38, model.W_HIGH, 3 << 37):
        assert model.reciprocal(w) == tuple(int(value[0]) for value in model.reciprocal_array(np.array([w])))


def test_wrong_seed_entry_is_caught():
    table = list(model.SEED_TABLE)
    table[20] -= 64
    assert worst_reciprocal_error(table) > RECIPROCAL_BOUND


# HOMOGRAPHY AND ANCHORS
def test_stepping_matches_formula():
    generator = random.Random(5)
    for _ in range(4):
        layer = random_layer(generator)
        for y in (0, 1, 511, 1023):
            stepped = model.stepped_numerators(layer.h, y, set(range(model.ANCHORS)))
            for j, values in stepped.items():
                assert values == model.homography_numerators(layer.h, 16 * j, y)


def anchor_bound(exact):
    """Distance allowed between an anchor and the exact coordinate, in LSBs of 2^-S."""
    bound = Fraction(52, 100)
    if abs(exact) > 1024 << model.SUBPIXEL_BITS:
        # Beyond the frame the reciprocal's relative error (RECIPROCAL_BOUND LSBs of at least
        # 2^22) grows with the coordinate. Such samples are dropped, but the case steep reaches
        # six frame heights below the frame.
        bound += abs(exact) * Fraction(RECIPROCAL_BOUND, 1 << 22)
    return bound


def anchor_misses(layer, anchors, points):
    u, v, w = anchors
    scale = 1 << model.SUBPIXEL_BITS
    misses = []
    for y, j in points:
        nu, nv, _ = model.homography_numerators(layer.h, 16 * j, y)
        for value, numerator in ((u, nu), (v, nv)):
            exact = Fraction(numerator * 1024 * scale, int(w[y, j]))
            if abs(int(value[y, j]) - exact) > anchor_bound(exact):
                misses.append((y, j))
    return misses


def test_anchor_accuracy():
    generator = random.Random(7)
    layers = [make_cases.build_layer(case) for case in make_cases.CASES]
    layers += [random_layer(generator) for _ in range(4)]
    for layer in layers:
        points = [(0, 0), (1023, 64), (511, 32)] + [(generator.randrange(1024), generator.randrange(65))
                                                    for _ in range(40)]
        assert anchor_misses(layer, model.anchors(layer), points) == []


def test_altered_anchor_is_caught():
    layer = make_cases.build_layer(make_cases.CASES[0])
    u, v, w = (array.copy() for array in model.anchors(layer))
    v[511, 32] += 1
    assert anchor_misses(layer, (u, v, w), [(0, 0), (511, 32)]) == [(511, 32)]


# SCALAR AND VECTOR PATHS
def test_scalar_matches_vector():
    generator = random.Random(9)
    layers = [make_cases.build_layer(case) for case in make_cases.CASES]
    layers.append(random_layer(generator, lane_base=(0, 200, 384, 512), frames=2))
    layers.append(make_cases.build_layer(make_cases.CASES[0]))
    layers[-1].lane_base = (0, 296, 384, 512)
    fixed = [(0, 0), (1023, 1023), (0, 1023), (1023, 0), (255, 512), (256, 512), (767, 3), (768, 1022)]
    for layer in layers:
        result = model.run_layer(layer)
        pixels = fixed + [(generator.randrange(1024), generator.randrange(1024)) for _ in range(24)]
        for x, y in pixels:
            trace = model.pixel_trace(layer, x, y)
            lane = x // model.LANE_COLUMNS
            assert trace["footprint"] == (result.geometry.low[y, lane], result.geometry.high[y, lane]), (x, y)
            assert (trace["kind"] == "window error") == bool(result.geometry.window_error[y, x]), (x, y)
            for record, image in zip(trace["frames"], result.images):
                assert record["word"] == int(image[y, x]), (layer.seed, x, y, record["frame"])


def test_other_subpixel_widths():
    generator = random.Random(13)
    layer = make_cases.build_layer(make_cases.CASES[-1])
    for bits in (5, 8):
        result = model.run_layer(layer, subpixel_bits=bits)
        for x, y in [(1023, 1022)] + [(generator.randrange(1024), generator.randrange(1024)) for _ in range(12)]:
            assert model.pixel_trace(layer, x, y, subpixel_bits=bits)["word"] == int(result.image[y, x]), (bits, x, y)


def test_window_error_sets_status():
    layer = make_cases.build_layer(make_cases.CASES[0])
    layer.lane_base = (0, 296, 384, 512)
    result = model.run_layer(layer)
    assert result.footprint_errors[1] > 0 and not any(result.footprint_errors[index] for index in (0, 2, 3))
    assert result.status == model.STATUS_FOOTPRINT_ERR
    x, y = np.argwhere(result.geometry.window_error.T)[0]
    assert model.pixel_trace(layer, int(x), int(y))["kind"] == "window error"
    assert int(result.image[y, x]) == 0


# INGRESS AND CORRECTION
def test_ingress_well_formed():
    layer = model.Layer(rows=16, mask_rows=4, frames=2, seed=3)
    beats = [(False, False, 1)] * 5 + list(model.pattern_beats(layer, 0)) + list(model.pattern_beats(layer, 1))
    frames, errors = model.ingress_frames(layer, beats + [(False, True, 2)] * 5)
    assert errors == 0 and len(frames) == 2
    for frame, (masked, active) in enumerate(frames):
        assert np.array_equal(masked, model.raw_masked(3, frame, 4))
        assert np.array_equal(active, model.raw_active(3, frame, 16))
    assert model.run_stream(layer, beats).status == 0


def test_ingress_framing_errors():
    layer = model.Layer(rows=8, mask_rows=1, frames=2, seed=4)
    first = list(model.pattern_beats(layer, 0))
    second = list(model.pattern_beats(layer, 1))

    # Early sof in active row 2: the rest of frame 0 is zero and frame 1 is intact.
    frames, errors = model.ingress_frames(layer, first[:3 * 256 + 10] + second)
    assert errors == 1
    expected = model.raw_active(4, 0, 8)
    assert np.array_equal(frames[0][1][:2], expected[:2]) and np.array_equal(frames[0][1][2, :40], expected[2, :40])
    assert frames[0][1][2, 40:].sum() == 0 and frames[0][1][3:].sum() == 0
    assert np.array_equal(frames[1][1], model.raw_active(4, 1, 8))

    # missing and misplaced eol
    broken = list(first)
    broken[255] = (False, False, broken[255][2])
    broken[300] = (False, True, broken[300][2])
    frames, errors = model.ingress_frames(layer, broken + second)
    assert errors == 2 and np.array_equal(frames[0][1], model.raw_active(4, 0, 8))

    # Beats between frames count once, beats before the first sof not at all.
    frames, errors = model.ingress_frames(layer, [(False, False, 0)] * 3 + first + [(False, False, 0)] * 3 + second)
    assert errors == 1
    assert model.run_stream(layer, first + [(False, False, 0)] + second).status == model.STATUS_FRAMING_ERR


def test_black_level_rounding():
    masked = np.full((1, 1024), 271, dtype=np.int64)
    masked[0, :32] += 1
    assert model.black_level(masked) == 4336 + 1
    masked[0, 0] -= 1
    assert model.black_level(masked) == 4336
    assert model.black_level(model.raw_masked(0, 0, 8)) == 4344


def test_correction_and_sample_limits():
    assert model.correct_pixel(0, 4344, 0) == 0
    assert model.correct_pixel(4095, 0, -32768) == 65535
    assert model.correct_pixel(300, 4344, -200) == 4800 - 4344 + 200
    raw = np.array([[0, 4095, 300] + [0] * 1021])
    offsets = [0, -32768, -200] + [0] * 1021
    assert model.correct(raw, 4344, offsets)[0, :3].tolist() == [0, 65535, 656]
    assert model.bilinear_pixel(8, 8, 8, 8, 0, 0) == 1
    assert model.bilinear_pixel(7, 7, 7, 7, 0, 0) == 0
    assert model.bilinear_pixel(65535, 65535, 65535, 65535, 17, 41) == 4095
    assert model.bilinear_pixel(0, 1600, 0, 1600, 1 << (model.SUBPIXEL_BITS - 1), 5) == 50


def test_integral_saturates():
    maximum = np.zeros(2, dtype=np.int64)
    integral = np.zeros(2, dtype=np.int64)
    for _ in range(300):
        maximum, integral = model.accumulate(maximum, integral, np.array([4095, 7]))
    assert maximum.tolist() == [4095, 7] and integral.tolist() == [model.MAX_INTEGRAL, 2100]


# REGISTERS AND FILES
def test_register_round_trip():
    layer = random_layer(random.Random(11), rows=64, mask_rows=8, frames=5, acc_base=0x12345640)
    registers = model.RegisterFile()
    for address, data in model.layer_writes(layer):
        registers.write(address, data)
    assert registers.layer(layer.seed) == layer
    assert registers.offset_index == 0

    registers = model.RegisterFile()
    registers.write(model.ADDR_OFFSET_INDEX, 255)
    registers.write(model.ADDR_OFFSET_LO, 0xFFFF0001)
    registers.write(model.ADDR_OFFSET_HI, 0x80007FFF)
    assert registers.offset_index == 0 and registers.offset_words[255] == 0x80007FFFFFFF0001
    try:
        registers.layer()
    except ValueError:
        pass
    else:
        raise AssertionError("an offset table with unwritten words was taken")


def test_frame_memory_layout():
    image = np.arange(1024 * 1024, dtype=np.uint32).reshape(1024, 1024)
    words = model.lane_pair_words(image, 2, 3)
    assert words[0] == int(image[6, 512]) | int(image[6, 513]) << 32
    assert words[128 + 5] == int(image[7, 522]) | int(image[7, 523]) << 32
    data = model.memory_bytes(image)
    address = 4 * (1024 * 9 + 17)
    assert int.from_bytes(data[address:address + 4], "little") == int(image[9, 17])
    assert model.row_checksums(np.ones((1024, 1024), dtype=np.uint32))[0] == 1024 * 1024


def test_cases_up_to_date():
    assert make_cases.compare(CASES_DIR) == []
    for case in make_cases.CASES:
        layer = model.read_case(CASES_DIR / f"{case.name}.cfg")
        assert layer == make_cases.build_layer(case), case.name


def test_altered_case_is_caught():
    with tempfile.TemporaryDirectory() as directory:
        for suffix in ("cfg", "rows", "status"):
            shutil.copy(CASES_DIR / f"short.{suffix}", directory)
        rows = Path(directory) / "short.rows"
        lines = rows.read_text().splitlines(keepends=True)
        lines[100] = f"{int(lines[100], 16) ^ 1:08x}\n"
        rows.write_text("".join(lines))
        assert make_cases.compare(directory, ["short"]) == ["short.rows"]


def main():
    tests = [value for name, value in list(globals().items()) if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
