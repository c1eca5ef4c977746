#!/usr/bin/env python3
"""Writes the test cases of tests/cases from the reference model."""

import argparse
import random
import re
import sys
from math import isqrt
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sre_model as model  # noqa: E402
from sre_model import LANES, SEGMENTS, WIDTH, SwathConfig  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SEED = 5077

IDENTITY_BLUR = (0, 0, 0, 0, 256, 0, 0, 0, 0)


def read_profile_taps(package):
    text = Path(package).read_text()
    found = re.findall(r"^\s*localparam\s+int\s+PROFILE_TAPS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise SystemExit(f"{package}: expected one 'localparam int PROFILE_TAPS = N;' line, found {len(found)}")
    taps = int(found[0])
    model.tap_range(taps)
    return taps


# drawing, integer arithmetic only so that every platform draws the same

def blank(rows, level=0):
    return [[level] * WIDTH for _ in range(rows)]


def ramp_coverage(distance16, half_width, level):
    return max(0, min(level, (half_width * 16 + 8 - distance16) * level // 16))


def draw_disc(image, cx, cy, radius, level):
    for y in range(len(image)):
        for x in range(max(0, cx - radius - 1), min(WIDTH, cx + radius + 2)):
            distance16 = isqrt(256 * ((x - cx) ** 2 + (y - cy) ** 2))
            image[y][x] = max(image[y][x], ramp_coverage(distance16, radius, level))


def draw_line(image, x0, y0, direction, half_length, half_width, level):
    ux, uy = direction
    norm2 = ux * ux + uy * uy
    reach = half_length + half_width + 1
    for y in range(len(image)):
        for x in range(max(0, x0 - reach), min(WIDTH, x0 + reach + 1)):
            along = (x - x0) * ux + (y - y0) * uy
            across = (x - x0) * uy - (y - y0) * ux
            if isqrt(256 * along * along // norm2) > 16 * half_length:
                continue
            distance16 = isqrt(256 * across * across // norm2)
            image[y][x] = max(image[y][x], ramp_coverage(distance16, half_width, level))


DIRECTIONS = ((1, 0), (0, 1), (1, 1), (1, -1), (2, 1), (1, 2), (2, -1), (1, -2), (3, 1), (1, 3), (5, 2))


def random_scene(rng, rows, blobs=150, lines=40):
    image = blank(rows)
    for _ in range(12):
        start = rng.randrange(WIDTH)
        end = min(WIDTH, start + rng.randrange(40, 160))
        level = rng.randrange(1, 256)
        for y in range(len(image)):
            for x in range(start, end):
                image[y][x] = level
    for _ in range(blobs):
        level = rng.choice((255, 255, 200, 128, rng.randrange(1, 256)))
        draw_disc(image, rng.randrange(WIDTH), rng.randrange(-4, rows + 4), rng.randrange(1, 12), level)
    for _ in range(lines):
        draw_line(image, rng.randrange(WIDTH), rng.randrange(rows), rng.choice(DIRECTIONS),
                  rng.randrange(4, 40), rng.randrange(0, 3), rng.choice((255, 160, rng.randrange(1, 256))))
    for _ in range(30):
        image[rng.randrange(rows)][rng.randrange(WIDTH)] = rng.randrange(256)

    # row ends
    for x in (0, WIDTH - 1):
        draw_disc(image, x, rng.randrange(rows), rng.randrange(2, 6), 255)
    return image


# configurations and kernels

def random_config(rng, rows):
    blur = [rng.randrange(-48, 64) for _ in range(9)]
    blur[4] = rng.randrange(96, 256)
    return SwathConfig(rows, rng.randrange(8, 48), tuple(blur))


def random_kernel(rng, spread=96, extremes=40):
    kernel = [[[rng.randrange(-spread, spread + 1) for _ in range(5)] for _ in range(8)] for _ in range(64)]
    for _ in range(extremes):
        kernel[rng.randrange(64)][rng.randrange(8)][rng.randrange(5)] = rng.choice((-512, 511))
    return kernel


# streams

def image_beats(image):
    beats = []
    for y, row in enumerate(image):
        for segment in range(SEGMENTS):
            lanes = row[LANES * segment:LANES * (segment + 1)]
            beats.append((int(y == 0 and segment == 0), int(segment == SEGMENTS - 1), lanes))
    return beats


def random_beat(rng, tuser=0, tlast=0):
    return (tuser, tlast, [rng.randrange(256) for _ in range(LANES)])


# case checks

def analyse(beats, configs, kernel, taps):
    swaths, _ = model.frame(beats, configs)
    results = []
    for swath in swaths:
        coverage = model.swath_coverage(swath)
        classes, strengths = model.classify_swath(coverage)
        sums = model.render_sums(coverage, classes, strengths, swath.config, kernel, taps)
        edges = [[(x, y, classes[y][x], strengths[y][x]) for x in range(WIDTH)
                  if strengths[y][x] >= swath.config.thresh] for y in range(len(coverage))]
        results.append({"coverage": coverage, "classes": classes, "strengths": strengths,
                        "edges": edges, "sums": sums})
    return results


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


def check_scene(name, result):
    edges = [edge for row in result["edges"] for edge in row]
    require({edge[2] for edge in edges} == set(range(8)), f"{name}: not every class has an edge")
    require(any(edge[0] <= 1 for edge in edges) and any(edge[0] >= WIDTH - 2 for edge in edges),
            f"{name}: no edge at both row ends")
    require(result["edges"][0] and result["edges"][-1], f"{name}: no edge on the first or last row")


# cases

def case_workload(rng, taps):
    kernel = random_kernel(rng)
    require(len({str(profiles) for profiles in kernel}) == 64, "workload: kernel sets not distinct")
    configs = [random_config(rng, 8) for _ in range(4)]
    configs[3] = SwathConfig(8, configs[3].thresh, (-512,) + configs[3].blur[1:8] + (511,))
    beats = []
    for _ in configs:
        beats += image_beats(random_scene(rng, 8))

    for index, result in enumerate(analyse(beats, configs, kernel, taps)):
        check_scene(f"workload swath {index}", result)
    return beats, configs, kernel


def case_short_swaths(rng, taps):
    kernel = random_kernel(rng)
    configs = [random_config(rng, rows) for rows in (1, 2, 3, 4, 1, 1, 1, 2, 3)]
    beats = []
    for config in configs:
        image = random_scene(rng, config.rows, blobs=100, lines=30)
        for y in (0, config.rows - 1):
            start = rng.randrange(16, WIDTH - 48)
            length = rng.randrange(4, 24)
            image[y][start:start + length] = [255] * length
        beats += image_beats(image)

    for index, result in enumerate(analyse(beats, configs, kernel, taps)):
        coverage = result["coverage"]
        require(result["edges"][0] and result["edges"][-1], f"short_swaths swath {index}: first or last row has no edge")
        require(255 in coverage[0] and 255 in coverage[-1], f"short_swaths swath {index}: no full coverage on an end row")
    return beats, configs, kernel


def case_single_swath(rng, taps):
    kernel = random_kernel(rng)
    configs = [random_config(rng, 3)]
    beats = image_beats(random_scene(rng, 3))
    check_scene("single_swath", analyse(beats, configs, kernel, taps)[0])
    return beats, configs, kernel


def case_edge_example(rng, taps):
    kernel = [[[0, 0, 0, 128, 0] for _ in range(8)] for _ in range(64)]
    configs = [SwathConfig(1, 16, (0, 0, 0, 0, 64, 0, 0, 0, 0))]
    beats = image_beats(blank(1, 255))

    row = [model.intensity(total) for total in analyse(beats, configs, kernel, taps)[0]["sums"][0]]
    expected = [1020] * WIDTH
    expected[1] = expected[WIDTH - 2] = 1524
    require(row == expected, "edge_example: row differs from 1020 with 1524 next to the row ends")
    return beats, configs, kernel


def case_framing(rng, taps):
    kernel = random_kernel(rng)
    # swath C's ROWS - 1 has bit 14 set, so the whole row countdown takes part
    configs = [random_config(rng, rows) for rows in (4, 4, 16385, 2, 1, 2)]

    def row(tuser=0, length=SEGMENTS, tlast=True):
        beats = [random_beat(rng, tuser if index == 0 else 0) for index in range(length)]
        if tlast:
            beats[-1] = (beats[-1][0], 1, beats[-1][2])
        return beats

    beats = [random_beat(rng) for _ in range(5)]

    # swath A: long row, then a short row with TLAST on beat 40 (counting from 0)
    beats += row(tuser=1) + row(length=140) + row(length=41) + row()
    beats += [random_beat(rng) for _ in range(3)]

    # swath B ends at an early TUSER on beat 60 of its second row
    beats += row(tuser=1) + row(length=60, tlast=False)

    # swath C ends at an early TUSER on a row boundary
    beats += row(tuser=1) + row()

    # swath D starts with TUSER and TLAST on one beat
    beats += row(tuser=1, length=1) + row()

    # swath E ends in a long row, and F starts while its tail is discarded
    beats += row(tuser=1, length=SEGMENTS + 2, tlast=False)
    beats += row(tuser=1) + row()
    beats += [random_beat(rng, tlast=rng.randrange(2)) for _ in range(4)]

    results = analyse(beats, configs, kernel, taps)
    require([len(result["coverage"]) for result in results] == [4, 2, 2, 2, 1, 2], "framing: unexpected swath lengths")
    return beats, configs, kernel


def ramp_slopes(octant_class, strength):
    """Integer slopes (mx, my) of a ramp whose interior windows have the given class and strength."""
    candidates = []
    for mx in range(-strength, strength + 1):
        for my in {strength - abs(mx), abs(mx) - strength}:
            if model.octant(mx, my) == octant_class:
                candidates.append((mx, my))
    return candidates


def case_classes(rng, taps):
    thresh = 20
    configs = [SwathConfig(4, thresh, (8, 24, 8, 24, 136, 24, 8, 24, 8))]
    kernel = random_kernel(rng, spread=128, extremes=0)
    image = blank(4)

    # ramps with strength THRESH - 1, THRESH and THRESH + 1 in every class, 32 pixels a block
    block = 0
    for octant_class in range(8):
        for strength in (thresh - 1, thresh, thresh + 1):
            candidates = ramp_slopes(octant_class, strength)
            for mx, my in (candidates[0], candidates[len(candidates) // 2]):
                centre = 32 * block + 16
                for y in range(4):
                    for x in range(32 * block, 32 * block + 32):
                        image[y][x] = max(0, min(255, 128 + mx * (x - centre) + my * (2 * y - 3) // 2))
                block += 1

    # steep steps, a bright pixel and a thin line, under kernels of extreme taps
    for direction in DIRECTIONS[:4]:
        ux, uy = direction
        x0 = 32 * block + 16
        for y in range(4):
            for x in range(32 * block, 32 * block + 32):
                image[y][x] = 255 if (x - x0) * ux + (2 * y - 3) * uy > 0 else 0
        kernel[block] = [[511] * 5 for _ in range(8)] if block % 2 else [[-512] * 5 for _ in range(8)]
        block += 1
    image[1][32 * block + 10] = 255
    image[2][32 * block + 20] = 255
    kernel[block] = [[511, -512, 511, -512, 511] for _ in range(8)]
    block += 1
    draw_line(image, 32 * block + 16, 1, (1, 1), 12, 0, 255)
    kernel[block] = [[-512, 511, 511, 511, -512] for _ in range(8)]
    block += 1

    # odd coverage in steps of 4 pixels, where the blur sum of 264 leaves exact halves, between blocks of full coverage
    while block < 63:
        for y in range(4):
            for x in range(32 * block, 32 * block + 32):
                image[y][x] = 2 * ((x // 4 + y) % 128) + 1 if block % 2 else 255
        block += 1
    draw_disc(image, WIDTH - 4, 2, 5, 255)

    beats = image_beats(image)
    result = analyse(beats, configs, kernel, taps)[0]
    for octant_class in range(8):
        for strength in (thresh - 1, thresh, thresh + 1):
            count = sum(1 for y in range(4) for x in range(WIDTH)
                        if result["classes"][y][x] == octant_class and result["strengths"][y][x] == strength)
            require(count >= 4, f"classes: class {octant_class} has {count} pixels of strength {strength}")
    sums = [total for row in result["sums"] for total in row]
    require(sum(1 for total in sums if total + 8 >= 16 * 4096) >= 16, "classes: too little saturation at 4095")
    require(sum(1 for total in sums if total + 8 < 0) >= 16, "classes: too little saturation at 0")
    require(sum(1 for total in sums if total % 16 == 8 and 0 < total < 16 * 4095) >= 64, "classes: too few exact halves")
    return beats, configs, kernel


CASES = (
    ("workload", case_workload, 0, "back-to-back swaths of random blobs and lines, a configuration each, extreme blur"),
    ("short_swaths", case_short_swaths, 0, "back-to-back swaths of 1 to 4 rows, edges and full coverage on the end rows"),
    ("single_swath", case_single_swath, 0, "one swath that ends in a flush"),
    ("edge_example", case_edge_example, 0, "row of full coverage, scatter of the two row-end edges only"),
    ("framing", case_framing, 0xF, "every framing error, TUSER with TLAST, TUSER in a long-row tail, ROWS of 16,385"),
    ("classes", case_classes, 0, "every class at the threshold, steep steps, saturation, exact halves"),
)


# files

def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def config_word(config):
    return (config.rows & 0xFFFF) << 98 | config.thresh << 90 | pack(config.blur, 10)


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, beats, configs, kernel, taps):
    output, errors = model.engine(beats, configs, kernel, taps)
    folder.mkdir(parents=True, exist_ok=True)
    counts = (len(beats), len(output), len(configs), errors, taps)
    write_lines(folder / "counts.hex", [f"{value:08x}" for value in counts])
    write_lines(folder / "input.hex", [f"{tuser << 1 | tlast:x}{pack(lanes, 8):032x}" for tuser, tlast, lanes in beats])
    write_lines(folder / "config.hex", [f"{config_word(config):029x}" for config in configs])
    write_lines(folder / "kernel.hex", [f"{pack(profile, 10):013x}" for profiles in kernel for profile in profiles])
    write_lines(folder / "output.hex", [f"{tuser << 1 | tlast:x}{pack(lanes, 12):048x}" for tuser, tlast, lanes in output])
    return counts


def write_readme(folder, taps, summary):
    lines = [
        "Test cases",
        "==========",
        "",
        "The case folders in the table below and this file are generated by",
        "``model/gen_cases.py`` from the reference model with a fixed seed and",
        f"``PROFILE_TAPS`` = {taps}, which the generator reads from ``rtl/sre_pkg.sv``.",
        "Do not edit them by hand. After a change of the model, the generator or",
        "``PROFILE_TAPS``, regenerate them from the repository root with::",
        "",
        "   python3 model/gen_cases.py",
        "",
        "and commit them with the change. ``tests/test_model.py`` fails while the",
        "committed files differ from what the generator writes.",
        "",
        "Each case folder holds ``counts.hex`` (input beats, output beats, swaths,",
        "expected ``STATUS[11:8]``, ``PROFILE_TAPS``), ``input.hex``, ``config.hex``",
        "(one line a swath), ``kernel.hex`` (line 8 set + class) and ``output.hex``,",
        "all plain ``$readmemh`` data.",
        "",
    ]
    rows = [("Case", "Rows", "Input beats", "Output beats", "Errors", "Contents")]
    for name, counts, swath_rows, contents in summary:
        rows.append((name, swath_rows, str(counts[0]), str(counts[1]), f"0x{counts[3]:x}", contents))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    write_lines(folder / "README.rst", lines)


def generate(out_dir, taps):
    summary = []
    for index, (name, build, errors, contents) in enumerate(CASES):
        rng = random.Random(SEED + index)
        beats, configs, kernel = build(rng, taps)
        counts = write_case(out_dir / name, beats, configs, kernel, taps)
        require(counts[3] == errors, f"{name}: error bits 0x{counts[3]:x}, expected 0x{errors:x}")
        swaths, _ = model.frame(beats, configs)
        swath_rows = " ".join(str(len(swath.rows)) for swath in swaths)
        summary.append((name, counts, swath_rows, contents))
    write_readme(out_dir, taps, summary)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "sre_pkg.sv")
    args = parser.parse_args()

    taps = read_profile_taps(args.package)
    for name, counts, swath_rows, _ in generate(args.out, taps):
        print(f"{name}: {counts[0]} input beats, {counts[1]} output beats, rows {swath_rows}, errors 0x{counts[3]:x}")


if __name__ == "__main__":
    main()
