"""Bit-exact reference model of Southport-SRE."""

from dataclasses import dataclass

LANES = 16
SEGMENTS = 128
WIDTH = LANES * SEGMENTS
KERNEL_SETS = 64
CLASSES = 8
INTENSITY_MAX = 4095

# unit step n(c) as (dx, dy)
STEPS = ((1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1))

# STATUS[11:8]
ERR_NO_TUSER = 1
ERR_EARLY_TUSER = 2
ERR_SHORT_ROW = 4
ERR_LONG_ROW = 8


@dataclass(frozen=True)
class SwathConfig:
    rows: int
    thresh: int
    blur: tuple

    @property
    def row_count(self):
        return self.rows if self.rows else 65536


def tap_range(taps):
    if taps not in (3, 4, 5):
        raise ValueError(f"PROFILE_TAPS must be 3, 4 or 5, not {taps}")
    return range(-((taps - 1) // 2), taps // 2 + 1)


# classification

def octant(gx, gy):
    a = abs(gx)
    b = abs(gy)
    if 128 * b <= 53 * a:
        return 0 if gx >= 0 else 4
    if 128 * a <= 53 * b:
        return 2 if gy > 0 else 6
    if gx > 0:
        return 1 if gy > 0 else 7
    return 3 if gy > 0 else 5


def classify(window):
    """window[dy + 1][dx + 1] is the coverage at (dx, dy); returns (class, strength)."""
    def c(dx, dy):
        return window[dy + 1][dx + 1]

    gx = c(1, -1) + 2 * c(1, 0) + c(1, 1) - c(-1, -1) - 2 * c(-1, 0) - c(-1, 1)
    gy = c(-1, 1) + 2 * c(0, 1) + c(1, 1) - c(-1, -1) - 2 * c(0, -1) - c(1, -1)
    strength = (abs(gx) + abs(gy)) >> 3
    return octant(gx, gy), strength


def coverage_at(coverage, x, y):
    if 0 <= y < len(coverage) and 0 <= x < WIDTH:
        return coverage[y][x]
    return 0


def classify_swath(coverage):
    classes = []
    strengths = []
    for y in range(len(coverage)):
        class_row = []
        strength_row = []
        for x in range(WIDTH):
            window = [[coverage_at(coverage, x + dx, y + dy) for dx in (-1, 0, 1)]
                      for dy in (-1, 0, 1)]
            octant_class, strength = classify(window)
            class_row.append(octant_class)
            strength_row.append(strength)
        classes.append(class_row)
        strengths.append(strength_row)
    return classes, strengths


# rendering

def intensity(total):
    return min(INTENSITY_MAX, max(0, (total + 8) >> 4))


def render_sums(coverage, classes, strengths, config, kernel, taps):
    """Exact sums S (8 fractional bits) of every pixel of a swath.

    kernel[k][c][t + 2] is tap t of class c in kernel set k. Pixels whose
    strength is below the threshold are not edges and scatter nothing.
    """
    height = len(coverage)
    tap_list = list(tap_range(taps))
    edge = [[strengths[y][x] if strengths[y][x] >= config.thresh else 0
             for x in range(WIDTH)] for y in range(height)]

    sums = []
    for y in range(height):
        row = []
        for x in range(WIDTH):
            total = 0

            # blur
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    total += coverage_at(coverage, x + dx, y + dy) * config.blur[3 * (dy + 1) + (dx + 1)]

            # scatter, q = p - t n(c)
            profiles = kernel[x >> 5]
            for t in tap_list:
                for c, (step_x, step_y) in enumerate(STEPS):
                    qx = x - t * step_x
                    qy = y - t * step_y
                    if 0 <= qy < height and 0 <= qx < WIDTH and edge[qy][qx] and classes[qy][qx] == c:
                        total += edge[qy][qx] * profiles[c][t + 2]

            row.append(total)
        sums.append(row)
    return sums


def render_swath(coverage, config, kernel, taps):
    classes, strengths = classify_swath(coverage)
    sums = render_sums(coverage, classes, strengths, config, kernel, taps)
    return [[intensity(total) for total in row] for row in sums]


# framing

@dataclass
class Swath:
    config: SwathConfig
    rows: list


def frame(beats, configs):
    """Turns input beats (tuser, tlast, lanes) into swaths of whole rows.

    configs[i] is the configuration of the i-th TUSER beat. Returns the
    swaths and the sticky error bits. Input that ends inside a swath is
    rejected because the engine would still wait for its rows.
    """
    swaths = []
    errors = 0
    swath = None
    row = []
    discarding = False

    def close_row():
        nonlocal row
        swath.rows.append(row + [[0] * LANES] * (SEGMENTS - len(row)))
        row = []

    for tuser, tlast, lanes in beats:
        if tuser:
            if swath is not None:
                errors |= ERR_EARLY_TUSER
                if row:
                    close_row()
                swath = None
            if len(swaths) >= len(configs):
                raise ValueError("more TUSER beats than swath configurations")
            discarding = False
            swath = Swath(configs[len(swaths)], [])
            swaths.append(swath)
        elif discarding:
            discarding = not tlast
            continue
        elif swath is None:
            errors |= ERR_NO_TUSER
            continue

        row.append(list(lanes))
        if not tlast and len(row) < SEGMENTS:
            continue
        if len(row) < SEGMENTS:
            errors |= ERR_SHORT_ROW
        elif not tlast:
            errors |= ERR_LONG_ROW
            discarding = True
        close_row()
        if len(swath.rows) == swath.config.row_count:
            swath = None

    if swath is not None:
        raise ValueError("input ends inside a swath")
    return swaths, errors


def swath_coverage(swath):
    return [[pixel for beat in row for pixel in beat] for row in swath.rows]


# engine

def engine(beats, configs, kernel, taps):
    """Input beats to output beats (tuser, tlast, lanes) and the sticky error bits."""
    swaths, errors = frame(beats, configs)
    if len(swaths) != len(configs):
        raise ValueError(f"{len(configs)} configurations for {len(swaths)} swaths")

    output = []
    for swath in swaths:
        image = render_swath(swath_coverage(swath), swath.config, kernel, taps)
        for y, row in enumerate(image):
            for segment in range(SEGMENTS):
                lanes = row[LANES * segment:LANES * (segment + 1)]
                output.append((int(y == 0 and segment == 0), int(segment == SEGMENTS - 1), lanes))
    return output, errors
