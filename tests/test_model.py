import filecmp
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import sre_model as model  # noqa: E402
from sre_model import LANES, SEGMENTS, STEPS, WIDTH, SwathConfig  # noqa: E402

NO_BLUR = (0,) * 9


def zero_kernel():
    return [[[0] * 5 for _ in range(8)] for _ in range(64)]


def flat(rows, level=0):
    return [[level] * WIDTH for _ in range(rows)]


def row_beats(length, tuser=0, tlast=True, level=1):
    beats = [(int(tuser and index == 0), 0, [level] * LANES) for index in range(length)]
    if tlast:
        beats[-1] = (beats[-1][0], 1, beats[-1][2])
    return beats


# classification

@pytest.mark.parametrize("gx, gy, expected", [
    (0, 0, 0), (10, 0, 0), (-10, 0, 4), (0, 10, 2), (0, -10, 6),
    (10, 10, 1), (-10, 10, 3), (-10, -10, 5), (10, -10, 7),
    # 128 b = 53 a stays horizontal or vertical
    (128, 53, 0), (128, -53, 0), (-128, 53, 4), (-128, -53, 4),
    (53, 128, 2), (-53, 128, 2), (53, -128, 6), (-53, -128, 6),
    # one past the boundary is diagonal
    (128, 54, 1), (-128, 54, 3), (-128, -54, 5), (128, -54, 7),
    (54, 128, 1), (-54, 128, 3), (-54, -128, 5), (54, -128, 7),
])
def test_octant_table(gx, gy, expected):
    assert model.octant(gx, gy) == expected


def window(**pixels):
    """Window from pixels named column_row, columns w, c, e for dx -1, 0, +1 and rows n, m, s for dy -1, 0, +1."""
    columns = {"w": -1, "c": 0, "e": 1}
    rows = {"n": -1, "m": 0, "s": 1}
    grid = [[0] * 3 for _ in range(3)]
    for name, value in pixels.items():
        column, row = name.split("_")
        grid[rows[row] + 1][columns[column] + 1] = value
    return grid


@pytest.mark.parametrize("pixels, expected", [
    ({}, (0, 0)),
    ({"e_m": 128, "c_s": 53}, (0, 45)),    # gx 256, gy 106: 128 b = 53 a
    ({"w_m": 128, "c_s": 53}, (4, 45)),
    ({"e_m": 128, "c_s": 54}, (1, 45)),    # gy 108 is past the boundary
    ({"e_m": 53, "c_s": 128}, (2, 45)),    # gx 106, gy 256: 128 a = 53 b
    ({"e_m": 53, "c_n": 128}, (6, 45)),
    ({"w_m": 54, "c_s": 128}, (3, 45)),
    ({"w_m": 100, "c_n": 100}, (5, 50)),
    ({"e_m": 100, "c_n": 100}, (7, 50)),
    ({"e_n": 255, "e_m": 255, "e_s": 255}, (0, 127)),
    ({"e_n": 10, "w_s": 10}, (0, 0)),      # opposite corners cancel
])
def test_classify_windows(pixels, expected):
    assert model.classify(window(**pixels)) == expected


# rounding and saturation

@pytest.mark.parametrize("total, expected", [
    (8, 1), (7, 0), (-8, 0), (-9, 0), (24, 2), (23, 1), (40, 3),
    (65511, 4094), (65512, 4095), (65527, 4095), (65528, 4095), (10 ** 6, 4095), (-(10 ** 6), 0),
])
def test_intensity(total, expected):
    assert model.intensity(total) == expected


@pytest.mark.parametrize("coverage, centre, expected", [
    (1, 8, 1),          # S = 8
    (1, -8, 0),         # S = -8
    (3, 8, 2),          # S = 24
    (255, 511, 4095),   # S = 130305
    (255, -512, 0),     # S = -130560
    (255, 256, 4080),
])
def test_render_rounds_and_saturates_once(coverage, centre, expected):
    image = flat(1)
    image[0][500] = coverage
    config = SwathConfig(1, 255, (0, 0, 0, 0, centre, 0, 0, 0, 0))
    assert model.render_swath(image, config, zero_kernel(), 5)[0][500] == expected


# row of full coverage with THRESH 16, BLUR4 64 and tap +1 at 128

def test_full_row_example():
    kernel = [[[0, 0, 0, 128, 0] for _ in range(8)] for _ in range(64)]
    config = SwathConfig(1, 16, (0, 0, 0, 0, 64, 0, 0, 0, 0))
    image = flat(1, 255)
    classes, strengths = model.classify_swath(image)
    assert (classes[0][0], strengths[0][0]) == (0, 63)
    assert (classes[0][WIDTH - 1], strengths[0][WIDTH - 1]) == (4, 63)
    assert set(strengths[0][1:WIDTH - 1]) == {0}

    for taps in (3, 4, 5):
        row = model.render_swath(image, config, kernel, taps)[0]
        assert row[1] == row[WIDTH - 2] == 1524
        assert row[:1] + row[2:WIDTH - 2] + row[WIDTH - 1:] == [1020] * (WIDTH - 2)

    # no edge once THRESH is above the row-end strength
    config = SwathConfig(1, 64, config.blur)
    assert model.render_swath(image, config, kernel, 5)[0] == [1020] * WIDTH


# scatter

def single_edge(rows, x, y, octant_class, strength):
    classes = flat(rows)
    strengths = flat(rows)
    classes[y][x] = octant_class
    strengths[y][x] = strength
    return classes, strengths


def tap_kernel():
    """Tap t of class c in set k is 1000 k + 100 c + 10 (t + 2) + 1, so a sum names its tap."""
    return [[[1000 * k + 100 * c + 10 * (t + 2) + 1 for t in range(-2, 3)] for c in range(8)] for k in range(64)]


def test_scatter_example():
    kernel = tap_kernel()
    classes, strengths = single_edge(10, 100, 7, 1, 40)
    config = SwathConfig(10, 40, NO_BLUR)
    sums = model.render_sums(flat(10), classes, strengths, config, kernel, 3)
    assert sums[7][100] == 40 * kernel[3][1][0 + 2]
    assert sums[8][101] == 40 * kernel[3][1][1 + 2]
    assert sums[6][99] == 40 * kernel[3][1][-1 + 2]
    assert sum(map(sum, sums)) == 40 * (kernel[3][1][1] + kernel[3][1][2] + kernel[3][1][3])


def test_strength_below_thresh_scatters_nothing():
    classes, strengths = single_edge(10, 100, 7, 1, 39)
    sums = model.render_sums(flat(10), classes, strengths, SwathConfig(10, 40, NO_BLUR), tap_kernel(), 5)
    assert sum(map(sum, sums)) == 0


def test_kernel_set_of_output_pixel():
    kernel = tap_kernel()
    classes, strengths = single_edge(3, 31, 1, 0, 10)
    sums = model.render_sums(flat(3), classes, strengths, SwathConfig(3, 1, NO_BLUR), kernel, 3)
    assert sums[1][30] == 10 * kernel[0][0][1]
    assert sums[1][31] == 10 * kernel[0][0][2]
    assert sums[1][32] == 10 * kernel[1][0][3]


@pytest.mark.parametrize("taps, expected_taps", [(3, [-1, 0, 1]), (4, [-1, 0, 1, 2]), (5, [-2, -1, 0, 1, 2])])
def test_tap_selection(taps, expected_taps):
    assert list(model.tap_range(taps)) == expected_taps
    kernel = tap_kernel()
    x, y = 500, 2
    for octant_class, (step_x, step_y) in enumerate(STEPS):
        classes, strengths = single_edge(5, x, y, octant_class, 1)
        sums = model.render_sums(flat(5), classes, strengths, SwathConfig(5, 1, NO_BLUR), kernel, taps)
        reached = {(px - x, py - y): sums[py][px] for py in range(5) for px in range(WIDTH) if sums[py][px]}
        assert reached == {(t * step_x, t * step_y): kernel[x >> 5][octant_class][t + 2] for t in expected_taps}


def position_sums(coverage, classes, strengths, config, kernel, taps):
    """S from the position table: offset m n(u) takes class u at tap -m and class u + 4 at tap +m."""
    height = len(coverage)
    tap_list = list(model.tap_range(taps))
    reach = max(-tap_list[0], tap_list[-1])
    positions = [((0, 0), None)] + [((m * STEPS[u][0], m * STEPS[u][1]), (m, u))
                                    for m in range(1, reach + 1) for u in range(8)]
    sums = []
    for y in range(height):
        row = []
        for x in range(WIDTH):
            total = sum(model.coverage_at(coverage, x + dx, y + dy) * config.blur[3 * (dy + 1) + dx + 1]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1))
            for (dx, dy), step in positions:
                qx, qy = x + dx, y + dy
                if not (0 <= qy < height and 0 <= qx < WIDTH) or strengths[qy][qx] < config.thresh:
                    continue
                octant_class = classes[qy][qx]
                if step is None:
                    tap = 0
                elif octant_class == step[1]:
                    tap = -step[0]
                elif octant_class == (step[1] + 4) % 8:
                    tap = step[0]
                else:
                    continue
                if tap in tap_list:
                    total += strengths[qy][qx] * kernel[x >> 5][octant_class][tap + 2]
            row.append(total)
        sums.append(row)
    return sums


@pytest.mark.parametrize("taps", [3, 4, 5])
def test_sum_matches_position_table(taps):
    rng = random.Random(taps)
    coverage = gen_cases.random_scene(rng, 5)
    config = gen_cases.random_config(rng, 5)
    kernel = gen_cases.random_kernel(rng)
    classes, strengths = model.classify_swath(coverage)
    assert model.render_sums(coverage, classes, strengths, config, kernel, taps) == \
        position_sums(coverage, classes, strengths, config, kernel, taps)


def test_rows_outside_swath_are_zero():
    image = flat(2, 255)
    classes, strengths = model.classify_swath(image)
    assert classes[0][100] == 2 and strengths[0][100] == (4 * 255) >> 3
    assert classes[1][100] == 6 and strengths[1][100] == (4 * 255) >> 3


# framing

def frame_rows(beats, rows):
    configs = [SwathConfig(count, 255, NO_BLUR) for count in rows]
    swaths, errors = model.frame(beats, configs)
    return [swath.rows for swath in swaths], errors


def test_frame_clean():
    swaths, errors = frame_rows(row_beats(128, tuser=1) + row_beats(128) + row_beats(128, tuser=1), [2, 1])
    assert errors == 0
    assert [len(rows) for rows in swaths] == [2, 1]


def test_no_tuser():
    beats = row_beats(5, level=9) + row_beats(128, tuser=1) + row_beats(3, level=9)
    swaths, errors = frame_rows(beats, [1])
    assert errors == model.ERR_NO_TUSER
    assert swaths == [[[[1] * LANES] * 128]]


def test_short_row_is_padded():
    swaths, errors = frame_rows(row_beats(40, tuser=1) + row_beats(128), [2])
    assert errors == model.ERR_SHORT_ROW
    assert swaths[0][0] == [[1] * LANES] * 40 + [[0] * LANES] * 88
    assert swaths[0][1] == [[1] * LANES] * 128


def test_long_row_tail_is_discarded():
    beats = row_beats(128, tuser=1, tlast=False) + row_beats(12, level=7) + row_beats(128, level=2)
    swaths, errors = frame_rows(beats, [2])
    assert errors == model.ERR_LONG_ROW
    assert swaths[0] == [[[1] * LANES] * 128, [[2] * LANES] * 128]


def test_early_tuser_example():
    beats = []
    for y in range(10):
        beats += row_beats(128, tuser=(y == 0))
    beats += row_beats(3, tlast=False)
    beats += row_beats(128, tuser=1, level=5)
    swaths, errors = frame_rows(beats, [100, 1])
    assert errors == model.ERR_EARLY_TUSER
    assert len(swaths[0]) == 11
    assert swaths[0][10] == [[1] * LANES] * 3 + [[0] * LANES] * 125
    assert swaths[1] == [[[5] * LANES] * 128]

    # row 10 is rendered with zero coverage beyond beat 3 and nothing of the next swath
    output, _ = model.engine(beats, [SwathConfig(100, 1, (16,) * 9), SwathConfig(1, 1, NO_BLUR)], zero_kernel(), 5)
    assert len(output) == 12 * 128
    assert output[10 * 128 + 2][2][LANES - 1] == 5
    assert output[10 * 128 + 3][2] == [4] + [3] * (LANES - 1)
    assert output[10 * 128 + 4][2] == [3] * LANES


def test_early_tuser_at_row_boundary():
    beats = row_beats(128, tuser=1) + row_beats(128) + row_beats(128, tuser=1)
    swaths, errors = frame_rows(beats, [5, 1])
    assert errors == model.ERR_EARLY_TUSER
    assert [len(rows) for rows in swaths] == [2, 1]


def test_tuser_and_tlast_on_one_beat():
    beats = [(1, 1, [3] * LANES)] + row_beats(128)
    swaths, errors = frame_rows(beats, [2])
    assert errors == model.ERR_SHORT_ROW
    assert swaths[0][0] == [[3] * LANES] + [[0] * LANES] * 127
    assert len(swaths[0]) == 2


def test_tuser_in_long_row_tail():
    # swath complete: a new swath and no early TUSER
    beats = row_beats(128, tuser=1, tlast=False) + row_beats(2, tlast=False) + row_beats(128, tuser=1, level=4)
    swaths, errors = frame_rows(beats, [1, 1])
    assert errors == model.ERR_LONG_ROW
    assert swaths[1] == [[[4] * LANES] * 128]

    # swath still open: it ends there
    swaths, errors = frame_rows(beats, [3, 1])
    assert errors == model.ERR_LONG_ROW | model.ERR_EARLY_TUSER
    assert [len(rows) for rows in swaths] == [1, 1]


def test_rows_zero_means_65536():
    assert SwathConfig(0, 1, NO_BLUR).row_count == 65536
    with pytest.raises(ValueError):
        frame_rows(row_beats(128, tuser=1) + row_beats(128), [0])


def test_incomplete_input_is_rejected():
    with pytest.raises(ValueError):
        frame_rows(row_beats(128, tuser=1), [2])
    with pytest.raises(ValueError):
        frame_rows(row_beats(128, tuser=1) + row_beats(128, tuser=1), [1])


def test_output_framing():
    beats = row_beats(128, tuser=1) + row_beats(128) + row_beats(1, tuser=1)
    output, errors = model.engine(beats, [SwathConfig(2, 255, NO_BLUR), SwathConfig(1, 255, NO_BLUR)], zero_kernel(), 5)
    assert errors == model.ERR_SHORT_ROW
    assert len(output) == 3 * SEGMENTS
    assert [index for index, beat in enumerate(output) if beat[0]] == [0, 256]
    assert [index for index, beat in enumerate(output) if beat[1]] == [127, 255, 383]


# case files

def test_edge_example_file_layout():
    lines = (ROOT / "tests/cases/edge_example/output.hex").read_text().split()
    assert lines[0] == "2" + "3fc" * 14 + "5f43fc"
    assert lines[127] == "1" + "3fc5f4" + "3fc" * 14
    assert (ROOT / "tests/cases/edge_example/config.hex").read_text() == f"{(1 << 98) | (16 << 90) | (64 << 40):029x}\n"


def test_cases_are_reproduced(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model/gen_cases.py"), "--out", str(tmp_path)], check=True,
                   stdout=subprocess.DEVNULL)
    committed = ROOT / "tests/cases"
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    owned = [Path("README.rst")] + sorted(path.relative_to(committed) for name, *_ in gen_cases.CASES
                                          for path in (committed / name).rglob("*") if path.is_file())
    assert sorted(owned) == generated
    for name in generated:
        assert filecmp.cmp(committed / name, tmp_path / name, shallow=False), f"{name} differs"


def test_case_counts_match_files():
    taps = gen_cases.read_profile_taps(ROOT / "rtl/sre_pkg.sv")
    for name, _, errors, _ in gen_cases.CASES:
        folder = ROOT / "tests/cases" / name
        counts = [int(line, 16) for line in (folder / "counts.hex").read_text().split()]
        inputs = (folder / "input.hex").read_text().split()
        outputs = (folder / "output.hex").read_text().split()
        configs = (folder / "config.hex").read_text().split()
        kernel = (folder / "kernel.hex").read_text().split()
        assert counts == [len(inputs), len(outputs), len(configs), errors, taps]
        assert {len(line) for line in inputs} == {33} and {len(line) for line in outputs} == {49}
        assert {len(line) for line in configs} == {29} and {len(line) for line in kernel} == {13}
        assert len(kernel) == 512
        assert sum(int(line[0], 16) >> 1 for line in inputs) == len(configs)
        assert sum(int(line[0], 16) >> 1 for line in outputs) == len(configs)
