"""Seeded generator of the tables and test cases in tests/cases.

Run ``python3 model/gen_cases.py --out tests/cases``. The output is the same byte for
byte on every run. Tables and images are made here from fixed seeds, with no outside data.

Every case folder holds tables.hex, stream.hex, geometry.hex, expect.hex, counts.hex and
frames.hex (see tests/cases/README.rst). The bench loads tables.hex while the engine is
disabled, enables it, sends the whole stream and compares every line of expect.hex,
except in the runs below.

The folders named limit_* also hold limits.hex, one DETAIL_LIMIT value a line in two
hexadecimal digits. Its lines go with those of geometry.hex, and the bench writes each
value with the geometry before the tuser beat. A folder without limits.hex runs at 128
throughout. These folders are not runs of their own. The run named below sends one
after its own case, with the engine idle while the folder's tables are loaded.

reset_core
    Frames 0 to 3 are traffic, and any of them may be cut by a core reset. After the
    last reset the bench programs the registers again, enables the engine and goes on
    from the next frame start (word 1 of frames.hex). Each frame sent whole after that
    must match its lines of expect.hex. Frame 4 is never cut. The tables are kept over a
    reset, so no reset may assert while a table write is in progress.

tables
    disable.hex holds one beat count A. The bench sends beats 0 to A-1 at the pixel
    rate (one every 69 cycles) and, once the last detail beat of frame 0 has left,
    clears ENABLE. Row 2 of frame 1 then has three patches collecting in a partial
    group. When STATUS.BUSY reads 0 the bench writes tables2.hex (OKAY), reads those
    words back, enables the engine and sends beats A onwards. expect.hex holds frame 0
    with the first tables and frames 2 and 3 with the rewritten ones. Frame 1 is cut and
    its detail beats are not checked. The same writes made while frame 0 runs must end
    with SLVERR. Each of them alone changes the detail of frame 0, so a refused write
    that still reached a table fails the frame.

framing
    The whole stream is checked, malformed frames included, because the model follows
    the frame count rules. Words 5 and 6 of frames.hex count the frame_error pulses inside
    the frame and the pixel_dropped pulses between the end of the previous frame and
    its tuser. If the bench clears STATUS after the last beat of frame k-1, then after
    the last beat of frame k (and a few cycles of settling) FRAME_ERROR reads 1 exactly
    when word 5 is nonzero and PIXEL_DROPPED exactly when word 6 is nonzero.

idle
    The stream is empty. Only the tables are loaded.

limit_values
    Sent by arith. One 12x8 image at the limits 0, 1, 64, 127 and 128, back to back.
    Before the clamp its detail reaches +127 and -128 and sits at least once on
    +L, +L+1, -L and -L-1 for each of the lower limits.

limit_frames
    Sent by frames. Frames 0 to 3 are two pairs of a 32x16 frame and an 8x6 one, at
    limits 12 and 100 and then 100 and 12. The large frame is textured at its last
    patch, and its last output pixel lies beyond 12. The bench holds det_tready low
    across the boundary inside each pair. The frames from 4 on share one 6x4 image and
    alternate between limits 5 and 50. The bench places the limit write of each around
    its tuser beat, and a frame whose tuser beat is taken after the write was issued but
    before its response may match the lines of the frame before it instead of its own.

limit_reset
    Sent by reset_core and by reset_axi, with frames at limits 6, 128, 6 and 6.
    reset_core cuts frame 0 with a core reset and then sends frame 1 without writing
    the limit. reset_axi raises an AXI reset inside frame 2, and frame 3 runs on the
    limit kept through it.

limited
    One file for each case folder with frames, NAME.hex, with a line for each frame of
    frames.hex: the clamped samples, then output row and column of the first clamped
    sample that the engine finishes and of the first in raster order (all ones where
    the frame clamps none). STATUS.LIMITED is set by a frame exactly when it has a
    clamped sample, and the bench reads its expectation of the bit from here.

limited_one
    Sent by the LIMITED runs. One 12x8 textured image at a limit one below its largest
    unlimited sample, which it reaches once, so exactly one sample is clamped, away
    from the first and last output rows. Then the same image at that largest value,
    which clamps none.

limited_off
    A textured 12x12 image at 128, at half its largest sample, and at 128 again.

limited_zero
    At L = 0 a flat image, whose detail is all zero, then a textured one.

limited_within
    Tables whose regression rows 0 to 2 are small and row 3 large, and 12x6 images
    whose last row alone is textured. Row 3 of the bottom patch row reaches no output
    row, and its sums alone would give a pixel far beyond the limit, which must never
    set LIMITED. Two images at L = 20 with every sample within it, and one at one
    below its largest sample.

limited_rows
    8x6 images textured in their first or last patch row or both, at limits that
    leave the first and last output rows within the limit and the others beyond it,
    then the first and last rows beyond and the others within, the last row alone
    beyond, a frame with none beyond, and the first row alone beyond.

Three sets that are not committed go to a folder of their own with --set, for the
Makefile's runs beside the held bench's cases. The bench reads a case from the folder
that +eco_cases names before tests/cases, so each set holds limited/NAME.hex too.

rate
    pixelrate: three back-to-back frames of 320x3, 320x4 and 320x3 pixels, every patch
    textured, for the paced runs of the rate top.

sustained
    workload: a 320x240 frame and a 320x160 one, every patch textured. Two 320x240
    frames are more than the bench's stream and expect arrays hold.

sample
    sample/ for the bench edisto_sr_tb_sample, with tables.hex and expect.hex as above.
    script.hex holds one action a line in 13 digits: bits 49:48 are 0 for a pixel beat
    (bits 9:0 as in stream.hex), 1 for a register write (bits 47:32 the address, 31:0
    the data) and 2 for the end of a part. The bench makes them in order and offers a
    beat only once the write before it is answered. frames.hex has a line for each
    expected frame: part, first expect line, beats and beats a row. parts.txt has a line
    for each part: name, first frame, frames and the sticky bits of STATUS at its end.

The generator prints, for each case, the textured fraction (about one in four for
quarter, one in 16 or fewer for sparse), a cycle estimate and how often each rounding, tie and saturation boundary is
hit. For arith it tries seeds in order until every boundary is hit at least three times.
"""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import edisto_model as model

LANES = 4
TABLE_WRITE_CYCLES = 12
TEXTURED_GROUP_CYCLES = 256
FLAT_PIXEL_CYCLES = 2
PIXEL_INTERVAL = 69
CYCLE_BUDGET = 50000


# Images

def limit(value):
    return max(0, min(255, value))


def noise(rng, width, height, mean=128, spread=60):
    return [[limit(mean + rng.randint(-spread, spread)) for _ in range(width)]
            for _ in range(height)]


def ramp(width, height, start=60, step_x=0.5, step_y=0.25):
    return [[limit(int(start + step_x * x + step_y * y)) for x in range(width)]
            for y in range(height)]


def checkerboard(width, height, cell=1, low=0, high=255):
    return [[high if (x // cell + y // cell) % 2 else low for x in range(width)]
            for y in range(height)]


def edges(width, height, low=30, high=220):
    """Vertical, horizontal and diagonal steps in the three thirds of the image."""
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            if x < width // 3:
                value = high if 2 * y >= height else low
            elif x < 2 * width // 3:
                value = high if 2 * x >= width else low
            else:
                value = high if x - y > width // 2 else low
            row.append(value)
        image.append(row)
    return image


def add_noise(rng, image, spread):
    return [[limit(value + rng.randint(-spread, spread)) for value in row] for row in image]


def spot(rng, image, y, x, size, spread):
    for i in range(size):
        for j in range(size):
            if y + i < len(image) and x + j < len(image[0]):
                image[y + i][x + j] = limit(image[y + i][x + j] + rng.randint(-spread, spread))


def activities(image):
    return [model.activity(model.gradients(model.window(image, y, x)))
            for y in range(len(image)) for x in range(len(image[0]))]


def median_activity(image, fraction=0.5):
    """Activity of the window at this rank, so that some windows sit on the threshold."""
    values = sorted(activities(image))
    return values[int(len(values) * fraction)]


def textured_fraction(image, threshold):
    values = activities(image)
    return sum(value >= threshold for value in values) / len(values)


# Tables

@dataclass
class TableSet:
    projection: list
    dictionary: list
    regression: dict
    anchors: list

    def writes(self):
        return model.table_writes(self.projection, self.dictionary, self.regression,
                                  self.anchors)

    def tables(self):
        return model.Tables().apply(self.writes())


def random_row(rng, spread, count=8):
    return [rng.randint(-spread, spread) for _ in range(count)]


def random_matrix(rng, spread):
    return [[random_row(rng, spread) for _ in range(4)] for _ in range(4)]


def sparse_tables(rng, anchor_count=12, projection_spread=40, anchor_spread=100,
                  regression_spread=64):
    """Anchor 0, anchor 255 and a few others carry values, the rest of the dictionary is
    zero. A zero anchor scores 0 and never wins over anchor 0, so its bank words are
    left unwritten."""
    anchors = [0, 255] + rng.sample(range(1, 255), anchor_count - 2)
    anchors.sort()
    projection = [random_row(rng, projection_spread) for _ in range(8)]
    dictionary = [[0] * 8 for _ in range(model.ANCHORS)]
    regression = {}
    for anchor in anchors:
        dictionary[anchor] = random_row(rng, anchor_spread)
        regression[anchor] = random_matrix(rng, regression_spread)
    return TableSet(projection, dictionary, regression, anchors)


# Streams

def frame_beats(image):
    width = len(image[0])
    return [(pixel, int(y == 0 and x == 0), int(x == width - 1))
            for y, row in enumerate(image) for x, pixel in enumerate(row)]


@dataclass
class Case:
    name: str
    table_set: TableSet
    paced: bool = False
    beats: list = field(default_factory=list)
    geometry: list = field(default_factory=list)
    rewrites: list = field(default_factory=list)
    disables: list = field(default_factory=list)
    limits: list = field(default_factory=list)
    limited: bool = False
    note: str = ""

    def frame(self, image, threshold, beats=None, limit=None):
        self.geometry.append(model.encode_geometry(len(image[0]), len(image), threshold))
        self.beats.extend(beats if beats is not None else frame_beats(image))
        self.limits.append(model.LIMIT_RESET if limit is None else limit)
        self.limited = self.limited or limit is not None

    def run(self):
        return model.run_stream(self.table_set.tables(), self.beats, self.geometry,
                                self.disables, self.rewrites,
                                self.limits if self.limited else None)


# Boundary counts

def boundary_counts(result, table_set):
    counts = dict.fromkeys([
        "patches", "textured", "activity = threshold", "activity = threshold - 1",
        "feature tie +", "feature tie -", "feature sat +", "feature sat -",
        "corr tie negation", "corr tie equal", "corr tie zero score",
        "sample tie +", "sample tie -",
        "detail tie +", "detail tie -", "detail sat +", "detail sat -", "detail zero",
        "details"], 0)
    winners = set()
    dictionary = np.array(table_set.dictionary, dtype=np.int64)

    for record in result.frames:
        frame = record.frame
        for patch in frame.patches:
            counts["patches"] += 1
            if patch.activity == frame.threshold:
                counts["activity = threshold"] += 1
            if patch.activity == frame.threshold - 1:
                counts["activity = threshold - 1"] += 1
            if not patch.textured:
                continue
            counts["textured"] += 1
            winners.add(patch.winner)

            for total in patch.feature_sums:
                if total % 128 == 64:
                    counts["feature tie +" if total > 0 else "feature tie -"] += 1
                rounded = model.round_shift(total, model.FEATURE_SHIFT)
                if rounded > 127:
                    counts["feature sat +"] += 1
                if rounded < -128:
                    counts["feature sat -"] += 1

            if len(patch.tied) > 1:
                if patch.score == 0:
                    counts["corr tie zero score"] += 1
                elif any((dictionary[anchor] == -dictionary[patch.winner]).all()
                         for anchor in patch.tied):
                    counts["corr tie negation"] += 1
                else:
                    counts["corr tie equal"] += 1

            for row in patch.regression_sums:
                for total in row:
                    if total % 16 == 8:
                        counts["sample tie +" if total > 0 else "sample tie -"] += 1

        sums = frame.detail_sums
        rounded = (sums + 16) >> 5
        counts["details"] += sums.size
        counts["detail tie +"] += int(np.sum((sums % 32 == 16) & (sums > 0)))
        counts["detail tie -"] += int(np.sum((sums % 32 == 16) & (sums < 0)))
        counts["detail sat +"] += int(np.sum(rounded > 127))
        counts["detail sat -"] += int(np.sum(rounded < -128))
        counts["detail zero"] += int(np.sum(frame.detail == 0))

    counts["winners"] = len(winners)
    return counts


# Cycle estimate

def frame_cycles(frame, paced):
    """Groups close at every row end, a group costs 256 cycles, a flat pixel about 2."""
    cycles = 0
    for y in range(frame.height):
        row = frame.patches[y * frame.width:(y + 1) * frame.width]
        textured = sum(patch.textured for patch in row)
        work = TEXTURED_GROUP_CYCLES * -(-textured // LANES) + FLAT_PIXEL_CYCLES * (len(row) - textured)
        cycles += max(work, PIXEL_INTERVAL * len(row)) if paced else work
    return cycles


def estimate_cycles(case, result):
    writes = len(case.table_set.writes()) + len(case.rewrites)
    return TABLE_WRITE_CYCLES * writes + sum(frame_cycles(record.frame, case.paced)
                                             for record in result.frames)


# Cases

def standard_frames(rng, width, height):
    return [
        noise(rng, width, height),
        add_noise(rng, checkerboard(width, height, cell=2, low=60, high=190), 25),
        add_noise(rng, edges(width, height), 20),
    ]


def mixed_image(rng, width, height):
    image = ramp(width, height, start=rng.randint(40, 120))
    for _ in range(max(1, width * height // 24)):
        spot(rng, image, rng.randrange(height), rng.randrange(width), rng.randint(1, 3), 60)
    return image


def case_workload(tables):
    rng = random.Random("edisto workload")
    case = Case("workload", tables)
    for image in standard_frames(rng, 12, 12):
        case.frame(image, 0)
    return case


def case_idle(tables):
    return Case("idle", tables, paced=True)


def case_quarter(tables):
    rng = random.Random("edisto quarter")
    case = Case("quarter", tables, paced=True)
    threshold = 40
    for _ in range(3):
        image = ramp(12, 12, start=rng.randint(60, 140), step_x=0.4, step_y=0.3)
        while textured_fraction(image, threshold) < 0.24:
            spot(rng, image, rng.randrange(12), rng.randrange(12), 1, 70)
        case.frame(image, threshold)
    return case


def case_sparse(tables):
    """One patch in 32 to one in 16 textured, in clusters around single spots."""
    rng = random.Random("edisto sparse")
    case = Case("sparse", tables, paced=True)
    threshold = 40
    while len(case.geometry) < 3:
        image = ramp(16, 8, start=rng.randint(60, 140), step_x=0.4, step_y=0.3)
        while textured_fraction(image, threshold) < 1 / 32:
            spot(rng, image, rng.randrange(8), rng.randrange(16), 1, 70)
        if textured_fraction(image, threshold) <= 1 / 16:
            case.frame(image, threshold)
    return case


def case_pixelrate(tables):
    rng = random.Random("edisto pixelrate")
    case = Case("pixelrate", tables, paced=True)
    for image in standard_frames(rng, 12, 12):
        case.frame(image, 0)
    return case


def case_frames():
    rng = random.Random("edisto frames")
    tables = sparse_tables(rng, anchor_count=48)
    case = Case("frames", tables)

    case.frame(noise(rng, 2, 2), 0)
    odd = add_noise(rng, edges(7, 5), 30)
    case.frame(odd, median_activity(odd))

    large = ramp(320, 240, start=40, step_x=0.5, step_y=0.4)
    for _ in range(24):
        spot(rng, large, rng.randrange(240), rng.randrange(320), 3, 60)
    case.frame(large, 40)

    # size and threshold change right behind the large frame
    case.frame(noise(rng, 9, 4), 0)
    case.frame(noise(rng, 5, 3), 2047)

    wide = mixed_image(rng, 320, 2)
    case.frame(wide, median_activity(wide))
    tall = mixed_image(rng, 2, 240)
    case.frame(tall, median_activity(tall, 0.9))
    return case


def case_backpressure(tables):
    rng = random.Random("edisto backpressure")
    case = Case("backpressure", tables)
    for width, height in ((16, 8), (11, 5)):
        image = add_noise(rng, mixed_image(rng, width, height), 10)
        case.frame(image, median_activity(image))
    case.frame(noise(rng, 2, 2), 0)
    return case


def case_reset(name, tables, frames):
    rng = random.Random(f"edisto {name}")
    case = Case(name, tables)
    for _ in range(frames):
        image = add_noise(rng, mixed_image(rng, 10, 6), 12)
        case.frame(image, median_activity(image))
    return case


def case_tables():
    rng = random.Random("edisto tables")
    tables = sparse_tables(rng)
    case = Case("tables", tables, paced=True)

    images = [noise(rng, 10, 6), noise(rng, 10, 6),
              add_noise(rng, edges(10, 6), 25), noise(rng, 8, 5)]
    for image in images:
        case.frame(image, 0)
    # frame 1 is cut after pixel (7, 3), when seven windows of row 2 are out
    cut = 60 + 3 * 10 + 8
    del case.beats[cut:120]
    case.disables = [cut]

    # words whose rewrite alone changes frame 0
    before = model.process_frame(tables.tables(), images[0], 0)
    winners = [patch.winner for patch in before.patches]
    common = sorted(set(winners), key=lambda anchor: (-winners.count(anchor), anchor))
    candidates = [model.PROJECTION_BASE + 8 * 2, model.PROJECTION_BASE + 8 * 5 + 4]
    for anchor in common[:2]:
        candidates.append(model.DICTIONARY_BASE + 8 * anchor + 4 * rng.randint(0, 1))
        bank = rng.randrange(4)
        candidates.append(model.BANK_BASE | (bank << 13) | ((4 * anchor + rng.randrange(4)) << 3))

    for address in candidates:
        for _ in range(20):
            write = (address, rng.getrandbits(32))
            changed = tables.tables().apply([write])
            after = model.process_frame(changed, images[0], 0)
            if not np.array_equal(after.detail, before.detail):
                case.rewrites.append(write)
                break
        else:
            raise RuntimeError(f"no rewrite of {address:04x} changes frame 0")
    return case


def case_framing(tables):
    rng = random.Random("edisto framing")
    case = Case("framing", tables)
    images = [add_noise(rng, mixed_image(rng, 8, 6), 15) for _ in range(6)]
    threshold = 20

    # pixels before any start of frame
    for pixel in range(5):
        case.beats.append((rng.randrange(256), 0, int(pixel == 3)))

    case.frame(images[0], threshold)

    # missing tlast at the end of row 2
    beats = frame_beats(images[1])
    beats[2 * 8 + 7] = beats[2 * 8 + 7][:2] + (0,)
    case.frame(images[1], threshold, beats)

    # tlast in mid-row at (3, 1)
    beats = frame_beats(images[2])
    beats[8 + 3] = beats[8 + 3][:2] + (1,)
    case.frame(images[2], threshold, beats)

    # frame cut after 20 pixels by an early tuser of a 6x8 frame
    case.frame(images[3], threshold, frame_beats(images[3])[:20])
    early = add_noise(rng, mixed_image(rng, 6, 8), 15)
    case.frame(early, 5)

    case.frame(images[4], threshold)
    case.frame([row[:6] for row in images[5][:4]], 0)
    return case


def arith_tables(rng):
    """Anchors in negated pairs and in pairs that differ only in byte 7, whose feature
    is always 0 because projection row 7 is zero. Both kinds tie on every patch."""
    projection = [random_row(rng, 127) if k % 2 else random_row(rng, 40) for k in range(7)]
    projection.append([0] * 8)

    dictionary = [[0] * 8 for _ in range(model.ANCHORS)]
    regression = {}
    negated = [(3, 77), (150, 20), (201, 202)]
    byte7 = [(40, 41), (230, 99)]
    single = [0, 12, 64, 128, 180, 255]
    for first, second in negated:
        dictionary[first] = random_row(rng, 127)
        dictionary[second] = [-value for value in dictionary[first]]
    for first, second in byte7:
        dictionary[first] = random_row(rng, 127)
        dictionary[second] = dictionary[first][:7] + [rng.randint(-128, 127)]
    for anchor in single:
        dictionary[anchor] = random_row(rng, 60)

    anchors = sorted({a for pair in negated + byte7 for a in pair} | set(single))
    for index, anchor in enumerate(anchors):
        regression[anchor] = random_matrix(rng, 127 if index % 3 == 0 else 48)
    return TableSet(projection, dictionary, regression, anchors)


ARITH_TARGETS = [
    "activity = threshold", "activity = threshold - 1",
    "feature tie +", "feature tie -", "feature sat +", "feature sat -",
    "corr tie negation", "corr tie equal", "corr tie zero score",
    "sample tie +", "sample tie -",
    "detail tie +", "detail tie -", "detail sat +", "detail sat -",
]


def case_arith():
    for attempt in range(100):
        rng = random.Random(f"edisto arith {attempt}")
        tables = arith_tables(rng)
        case = Case("arith", tables)

        # tiles of 8x8: full contrast, edges, soft noise, and a plain area whose zero
        # features tie every anchor at score 0
        first = [[0] * 24 for _ in range(16)]
        contrast = checkerboard(24, 16, cell=rng.randint(1, 2))
        textured = add_noise(rng, edges(24, 16, low=0, high=255), 40)
        soft = noise(rng, 24, 16, spread=35)
        level = rng.randint(0, 255)
        plain = [[level] * 24 for _ in range(16)]
        tiles = [[contrast, textured, soft], [soft, plain, contrast]]
        for y in range(16):
            for x in range(24):
                first[y][x] = tiles[y // 8][x // 8][y][x]
        case.frame(first, 0)

        second = add_noise(rng, mixed_image(rng, 16, 12), 30)
        case.frame(second, median_activity(second))

        counts = boundary_counts(case.run(), tables)
        if all(counts[name] >= 3 for name in ARITH_TARGETS):
            case.note = f"seed attempt {attempt}"
            return case
    raise RuntimeError("no arith attempt hit every boundary")


# Detail limit cases

LIMIT_VALUES = [0, 1, 64, 127, 128]


def limit_boundaries(raw):
    """How often the unclamped detail sits on each clamp boundary of LIMIT_VALUES."""
    values = sorted({value for limit in LIMIT_VALUES[:-1]
                     for value in (limit, limit + 1, -limit, -limit - 1) if -128 <= value <= 127})
    return {value: int(np.sum(raw == value)) for value in values}


def differs(tables, image, threshold, first, second):
    one = model.process_frame(tables, image, threshold, first)
    other = model.process_frame(tables, image, threshold, second)
    return not np.array_equal(one.detail, other.detail)


def case_limit_values(tables):
    """One image at every limit of LIMIT_VALUES, with samples on each clamp boundary,
    +127 and -128 among them."""
    for attempt in range(100):
        rng = random.Random(f"edisto limit values {attempt}")
        image = add_noise(rng, edges(12, 8, low=0, high=255), 40)
        frame = model.process_frame(tables.tables(), image, 0)
        hits = limit_boundaries(model.detail_from_sums(frame.detail_sums))
        if all(count > 0 for count in hits.values()):
            case = Case("limit_values", tables)
            for limit in LIMIT_VALUES:
                case.frame(image, 0, limit=limit)
            case.note = f"seed attempt {attempt}, boundary hits " + " ".join(
                f"{value}:{count}" for value, count in hits.items())
            return case
    raise RuntimeError("no limit_values attempt hit every boundary")


def corner_image(rng, width, height, threshold):
    """Ramp with spots, textured at its last patch."""
    for _ in range(100):
        image = ramp(width, height, start=rng.randint(60, 140), step_x=0.4, step_y=0.3)
        for _ in range(width * height // 24):
            spot(rng, image, rng.randrange(height), rng.randrange(width), 2, 70)
        spot(rng, image, height - 2, width - 2, 2, 90)
        if activities(image)[-1] >= threshold:
            return image
    raise RuntimeError("no image textured at its last patch")


LIMIT_LOW = 12
LIMIT_HIGH = 100
LIMIT_TIGHT = 6
WINDOW_LOW = 5
WINDOW_HIGH = 50
WINDOW_SWEEP = 14


def case_limit_frames(tables):
    """Two pairs of a large frame and a small one with the limit changed between them,
    then small frames of one image for the writes around a start of frame."""
    rng = random.Random("edisto limit frames")
    case = Case("limit_frames", tables)
    threshold = 40
    for first, second in ((LIMIT_LOW, LIMIT_HIGH), (LIMIT_HIGH, LIMIT_LOW)):
        for _ in range(100):
            large = corner_image(rng, 32, 16, threshold)
            small = add_noise(rng, mixed_image(rng, 8, 6), 30)
            corner = model.process_frame(tables.tables(), large, threshold).detail[-1, -1]
            if abs(int(corner)) > LIMIT_LOW and differs(tables.tables(), small, 0, first, second):
                break
        else:
            raise RuntimeError("no pair of frames for the limit change")
        case.frame(large, threshold, limit=first)
        case.frame(small, 0, limit=second)

    for _ in range(100):
        image = noise(rng, 6, 4)
        if differs(tables.tables(), image, 0, WINDOW_LOW, WINDOW_HIGH):
            break
    else:
        raise RuntimeError("no window image that the two limits tell apart")
    for index in range(3 + WINDOW_SWEEP):
        case.frame(image, 0, limit=WINDOW_HIGH if index % 2 else WINDOW_LOW)
    return case


def case_limit_reset(tables):
    """Frames at a tight limit around one at 128, each changed by the limit."""
    rng = random.Random("edisto limit reset")
    case = Case("limit_reset", tables)
    for limit in (LIMIT_TIGHT, model.LIMIT_RESET, LIMIT_TIGHT, LIMIT_TIGHT):
        for _ in range(100):
            image = add_noise(rng, mixed_image(rng, 10, 6), 12)
            threshold = median_activity(image)
            if differs(tables.tables(), image, threshold, LIMIT_TIGHT, model.LIMIT_RESET):
                break
        else:
            raise RuntimeError("no reset frame that the limit changes")
        case.frame(image, threshold, limit=limit)
    return case


# STATUS.LIMITED cases

def unlimited_detail(tables, image, threshold):
    return model.detail_from_sums(model.process_frame(tables, image, threshold).detail_sums)


def case_limited_one(tables):
    """A limit one below the largest sample, which only one sample reaches."""
    rng = random.Random("edisto limited one")
    for _ in range(200):
        image = add_noise(rng, mixed_image(rng, 12, 8), 40)
        raw = np.abs(unlimited_detail(tables.tables(), image, 0))
        largest = int(raw.max())
        rows = np.nonzero(raw == largest)[0]
        if 2 <= largest <= 127 and rows.size == 1 and 2 <= rows[0] <= 13:
            case = Case("limited_one", tables)
            case.frame(image, 0, limit=largest - 1)
            case.frame(image, 0, limit=largest)
            case.note = f"largest sample {largest} in output row {rows[0]}"
            return case
    raise RuntimeError("no image with a single largest sample")


def case_limited_off(tables):
    rng = random.Random("edisto limited off")
    image = noise(rng, 12, 12)
    largest = int(np.abs(unlimited_detail(tables.tables(), image, 0)).max())
    case = Case("limited_off", tables)
    for limit in (model.LIMIT_RESET, largest // 2, model.LIMIT_RESET):
        case.frame(image, 0, limit=limit)
    return case


def case_limited_zero(tables):
    rng = random.Random("edisto limited zero")
    case = Case("limited_zero", tables)
    case.frame(noise(rng, 10, 6), 2047, limit=0)
    case.frame(noise(rng, 10, 6), 0, limit=0)
    return case


def edge_row_image(rng, width, height, rows, spread):
    """A level image whose listed rows carry noise, and the threshold that leaves every
    window flat but those centred on a noisy first or last row."""
    level = rng.randint(60, 190)
    image = [[level] * width for _ in range(height)]
    for y in rows:
        image[y] = [limit(level + rng.randint(-spread, spread)) for _ in range(width)]
    values = np.array(activities(image)).reshape(height, width)
    inner = values[1:height - 1]
    threshold = int(inner.max()) + 1
    return image, threshold


def stored_beyond(frame):
    """Largest pixel that row 3 of the bottom patch row would give alone. No output
    row uses it."""
    samples = np.zeros((frame.width, 4, 4), dtype=np.int64)
    for patch in frame.patches:
        if patch.y == frame.height - 1 and patch.textured:
            samples[patch.x] = patch.samples
    total = np.zeros(2 * frame.width, dtype=np.int64)
    for x, c in model.covering(frame.width):
        total += samples[x, 3, c]
    return int(np.abs(model.detail_from_sums(total)).max())


WITHIN_LIMIT = 20


def within_tables(rng):
    """Regression rows 0 to 2 small and row 3 large."""
    table_set = sparse_tables(rng)
    for anchor in table_set.anchors:
        matrix = table_set.regression[anchor]
        for r in range(4):
            spread = 127 if r == 3 else 10
            matrix[r] = [random_row(rng, spread) for _ in range(4)]
    return table_set


def case_limited_within():
    rng = random.Random("edisto limited within")
    tables = within_tables(rng)
    case = Case("limited_within", tables)
    found = []
    for _ in range(400):
        image, threshold = edge_row_image(rng, 12, 6, [5], 100)
        frame = model.process_frame(tables.tables(), image, threshold)
        largest = int(np.abs(model.detail_from_sums(frame.detail_sums)).max())
        beyond = stored_beyond(frame)
        if 8 <= largest <= WITHIN_LIMIT and beyond > 2 * WITHIN_LIMIT:
            found.append((image, threshold, largest, beyond))
            if len(found) == 2:
                break
    else:
        raise RuntimeError("no bottom-row image with stored sums beyond the limit")
    for image, threshold, _, _ in found:
        case.frame(image, threshold, limit=WITHIN_LIMIT)
    image, threshold, largest, _ = found[0]
    case.frame(image, threshold, limit=largest - 1)
    case.note = "largest samples " + " ".join(str(entry[2]) for entry in found) + \
        ", row 3 pixels " + " ".join(str(entry[3]) for entry in found)
    return case


def row_bands(raw):
    magnitude = np.abs(raw)
    return int(magnitude[0].max()), int(magnitude[1:-1].max()), int(magnitude[-1].max())


def case_limited_rows(tables):
    """Limits that put the first and last output rows and the others on either side.
    Each rule gives the limit from the largest samples of the first row, the inner rows
    and the last row, and whether the frame is wanted."""
    rng = random.Random("edisto limited rows")
    wanted = [
        ("inner", None, lambda top, inner, bottom: (max(top, bottom), inner > max(top, bottom))),
        ("outer", [0, 5], lambda top, inner, bottom: (inner, min(top, bottom) > inner)),
        ("last", [5], lambda top, inner, bottom: (max(top, inner), bottom > max(top, inner))),
        ("none", [0, 5], lambda top, inner, bottom: (max(top, inner, bottom), True)),
        ("first", [0], lambda top, inner, bottom: (max(inner, bottom), top > max(inner, bottom))),
    ]
    case = Case("limited_rows", tables)
    for name, rows, rule in wanted:
        for _ in range(2000):
            if rows is None:
                image, threshold = add_noise(rng, mixed_image(rng, 8, 6), 30), 0
            else:
                image, threshold = edge_row_image(rng, 8, 6, rows, rng.randint(20, 90))
            raw = unlimited_detail(tables.tables(), image, threshold)
            limit_value, good = rule(*row_bands(raw))
            if good and 1 <= limit_value <= 126:
                case.frame(image, threshold, limit=limit_value)
                break
        else:
            raise RuntimeError(f"no image for the limited_rows frame {name}")
    return case


# Output

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(case, result, directory):
    directory.mkdir(parents=True, exist_ok=True)
    writes = case.table_set.writes()
    expect = model.expected_values(result)

    (directory / "tables.hex").write_text(
        hex_lines([(address << 32) | data for address, data in writes], 12))
    (directory / "stream.hex").write_text(
        hex_lines([(tlast << 9) | (tuser << 8) | pixel for pixel, tuser, tlast in case.beats], 3))
    (directory / "geometry.hex").write_text(hex_lines(case.geometry, 8))
    (directory / "expect.hex").write_text(hex_lines(expect, 5))
    (directory / "counts.hex").write_text(
        hex_lines([len(writes), len(case.beats), len(case.geometry), len(expect)], 8))
    (directory / "frames.hex").write_text("".join(
        " ".join(f"{word:08x}" for word in row) + "\n" for row in model.frame_lines(result)))
    if case.rewrites:
        (directory / "tables2.hex").write_text(
            hex_lines([(address << 32) | data for address, data in case.rewrites], 12))
    if case.disables:
        (directory / "disable.hex").write_text(hex_lines(case.disables, 8))
    if case.limited:
        (directory / "limits.hex").write_text(hex_lines(case.limits, 2))


def write_limited(result, directory):
    if not result.frames:
        return
    (directory.parent / "limited" / f"{directory.name}.hex").write_text("".join(
        " ".join(f"{word:08x}" for word in row) + "\n" for row in model.limited_lines(result)))


README = """\
Test cases
==========

These folders are generated by ``python3 model/gen_cases.py --out tests/cases`` and
must not be edited by hand, except ``reset_check``. That one holds two small netlists
written by hand for ``checks/reset_check.tcl``: ``good.v`` must pass and ``bad.v``, whose
last flop takes the raw reset, must fail. The generator's docstring says how the bench runs the
special cases (reset_core, tables, framing, idle).

All files are plain hexadecimal, one value a line.

================  =============  ==================================================
File              Digits         Contents
================  =============  ==================================================
tables.hex        12             One AXI write a line, {address[15:0], data[31:0]}
stream.hex        3              One pixel beat a line, bit 9 tlast, bit 8 tuser,
                                 bits 7:0 the pixel
geometry.hex      8              Registers programmed before each tuser beat,
                                 WIDTH [8:0], HEIGHT [16:9], FLAT_THRESHOLD [27:17]
expect.hex        5              Every detail beat of every completed frame,
                                 bit 17 tlast, bit 16 tuser, bits 15:0 data
counts.hex        8              Table writes, stream beats, geometry lines and
                                 expected beats, one a line
frames.hex        6 x 8          One line per completed frame: tuser beat, beats,
                                 first expect line, expect lines, frame_error
                                 pulses, pixel_dropped pulses before the tuser
tables2.hex       12             Writes made while idle (tables only)
disable.hex       8              Beats sent before ENABLE is cleared (tables only)
limits.hex        2              DETAIL_LIMIT written with each geometry line
                                 (limit_* and limited_* only)
================  =============  ==================================================

``limited/NAME.hex`` holds, for folder NAME, one line of five 8-digit words per line of
frames.hex: the clamped samples, then row and column of the first clamped sample that
the engine finishes and of the first in raster order, all ones where there is none.

``python3 model/edisto_model.py tests/cases/*/`` checks each folder against the model.
"""


def build_cases():
    standard = sparse_tables(random.Random("edisto standard tables"))
    arith = case_arith()
    return [
        case_workload(standard),
        case_idle(standard),
        case_quarter(standard),
        case_pixelrate(standard),
        case_sparse(standard),
        case_frames(),
        case_backpressure(standard),
        case_reset("reset_core", standard, 5),
        case_reset("reset_axi", standard, 3),
        case_tables(),
        case_framing(standard),
        arith,
        case_limit_values(arith.table_set),
        case_limit_frames(standard),
        case_limit_reset(standard),
        case_limited_one(standard),
        case_limited_off(standard),
        case_limited_zero(standard),
        case_limited_within(),
        case_limited_rows(standard),
    ]


# Extra sets, generated into a build folder and never committed

WIDE = 320


def case_pixelrate_wide(tables):
    """Back-to-back frames of the full width, every patch textured, for the paced runs."""
    rng = random.Random("edisto pixelrate wide")
    case = Case("pixelrate", tables, paced=True)
    for height in (3, 4, 3):
        case.frame(noise(rng, WIDE, height), 0)
    return case


SUSTAINED_HEIGHTS = (240, 160)


def case_workload_sustained(tables):
    """A full frame and the frame behind it, as large as the bench's stream array allows.
    The figure is taken between the two frames' first beats, so only the first one counts."""
    rng = random.Random("edisto workload sustained")
    case = Case("workload", tables)
    for height in SUSTAINED_HEIGHTS:
        case.frame(noise(rng, WIDE, height), 0)
    return case


REGISTER_ADDRESS = {"width": 0x0008, "height": 0x000C, "threshold": 0x0010, "limit": 0x001C}
ACTION_BEAT = 0
ACTION_WRITE = 1
ACTION_END = 2
GUARD_LIMIT = 12
STATUS_FRAME_DONE = 0x02
STATUS_FRAME_ERROR = 0x04
STATUS_PIXEL_DROPPED = 0x08
STATUS_LIMITED = 0x10


@dataclass
class Part:
    """One run of the sample bench: register writes and pixel beats in the order the bench
    makes them, each write answered before the next beat is offered."""
    name: str
    actions: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    geometry: list = field(default_factory=list)
    limits: list = field(default_factory=list)
    registers: dict = field(default_factory=dict)

    def write(self, **values):
        for name, value in values.items():
            self.actions.append((ACTION_WRITE, REGISTER_ADDRESS[name], value))
            self.registers[name] = value

    def send(self, beats):
        for pixel, tuser, tlast in beats:
            if tuser:
                registers = self.registers
                self.geometry.append(model.encode_geometry(
                    registers["width"], registers["height"], registers["threshold"]))
                self.limits.append(registers["limit"])
            self.actions.append((ACTION_BEAT, (tlast << 9) | (tuser << 8) | pixel))
            self.beats.append((pixel, tuser, tlast))

    def run(self, tables):
        return model.run_stream(tables, self.beats, self.geometry, limits=self.limits)


def frame_values(width, height, threshold, limit):
    return {"width": width, "height": height, "threshold": threshold, "limit": limit}


def sample_parts(tables):
    """Register writes around a pix_tuser inside a frame.

    In the first four parts a 2x3 frame follows a 32x3 one with the pixels always valid,
    so its first pixel waits in the input queue while the bottom-row pass of the large
    frame runs. Its third pixel carries pix_tuser as well, and one register is written
    between its first pixel and that one. The 2x3 frame must keep the values of its first
    pixel, and two frames follow it. In the last part the large frame's last pixel
    carries pix_tuser, and the next frame's registers are written between that pixel and
    the next frame's first one, which must take them."""
    rng = random.Random("edisto sample")
    large = noise(rng, 32, 3)
    small = noise(rng, 2, 3)
    following = [add_noise(rng, mixed_image(rng, 8, 4), 30), add_noise(rng, mixed_image(rng, 6, 5), 30)]
    settings = [frame_values(8, 4, median_activity(following[0]), 128),
                frame_values(6, 5, 0, 20)]
    large_values = frame_values(32, 3, 0, 128)
    small_values = frame_values(2, 3, 0, 128)

    changes = [("width", 3), ("height", 4), ("threshold", 2047), ("limit", 0)]
    if not differs(tables, small, 0, 128, 0) or np.array_equal(
            model.process_frame(tables, small, 0).detail, model.process_frame(tables, small, 2047).detail):
        raise RuntimeError("the 2x3 frame does not tell the written values from its own")

    parts = []
    for name, value in changes:
        part = Part(name)
        part.write(**large_values)
        beats = frame_beats(large)
        part.send(beats[:1])
        part.write(**small_values)
        part.send(beats[1:])
        beats = frame_beats(small)
        beats[2] = (beats[2][0], 1, beats[2][2])
        part.send(beats[:2])
        part.write(**{name: value})
        part.send(beats[2:])
        for image, values in zip(following, settings):
            part.write(**values)
            part.send(frame_beats(image))
        parts.append(part)

    # The next frame's limit alone is written between the two transfers, so that the
    # pixel with pix_tuser is still queued when the next frame's first pixel is taken.
    part = Part("guard")
    part.write(**large_values)
    beats = frame_beats(large)
    beats[-1] = (beats[-1][0], 1, beats[-1][2])
    part.send(beats[:1])
    next_values = dict(settings[0], limit=GUARD_LIMIT)
    part.write(**{name: value for name, value in next_values.items() if name != "limit"})
    part.send(beats[1:])
    part.write(limit=GUARD_LIMIT)
    part.send(frame_beats(following[0]))
    part.write(**settings[1])
    part.send(frame_beats(following[1]))
    if not differs(tables, following[0], next_values["threshold"], GUARD_LIMIT, 128):
        raise RuntimeError("the limit of the frame after the guard changes nothing")
    parts.append(part)
    return parts


def write_sample(table_set, directory):
    tables = table_set.tables()
    parts = sample_parts(tables)
    directory.mkdir(parents=True, exist_ok=True)
    writes = table_set.writes()
    (directory / "tables.hex").write_text(
        hex_lines([(address << 32) | data for address, data in writes], 12))

    script = []
    expect = []
    frame_rows = []
    part_rows = []
    for index, part in enumerate(parts):
        result = part.run(tables)
        status = STATUS_FRAME_DONE if result.frames else 0
        status |= STATUS_FRAME_ERROR if result.errors else 0
        status |= STATUS_PIXEL_DROPPED if result.dropped else 0
        status |= STATUS_LIMITED if any(record.frame.limited for record in result.frames) else 0
        part_rows.append(f"{part.name} {len(frame_rows)} {len(result.frames)} {status:08x}\n")
        for record in result.frames:
            frame_rows.append((index, len(expect), len(record.frame.beats), record.frame.width))
            expect.extend(model.beat_value(beat) for beat in record.frame.beats)
        for action in part.actions:
            if action[0] == ACTION_BEAT:
                script.append((ACTION_BEAT << 48) | action[1])
            else:
                script.append((ACTION_WRITE << 48) | (action[1] << 32) | action[2])
        script.append((ACTION_END << 48) | index)

        sizes = " ".join(f"{r.frame.width}x{r.frame.height}" for r in result.frames)
        print(f"sample {part.name}: frames {sizes}, beats {len(part.beats)}, "
              f"frame errors {len(result.errors)}, dropped {len(result.dropped)}, STATUS {status:02x}")

    (directory / "script.hex").write_text(hex_lines(script, 13))
    (directory / "expect.hex").write_text(hex_lines(expect, 5))
    (directory / "frames.hex").write_text("".join(
        " ".join(f"{word:08x}" for word in row) + "\n" for row in frame_rows))
    (directory / "parts.txt").write_text("".join(part_rows))


def report(case, result):
    counts = boundary_counts(result, case.table_set)
    cycles = estimate_cycles(case, result)
    sizes = " ".join(f"{record.frame.width}x{record.frame.height}" for record in result.frames)
    fraction = counts["textured"] / counts["patches"] if counts["patches"] else 0.0
    budget = ""
    if case.name in ("workload", "idle", "quarter", "pixelrate", "sparse"):
        budget = f" (budget {CYCLE_BUDGET})"
    print(f"{case.name}: frames {sizes or 'none'}, table writes {len(case.table_set.writes())}, "
          f"beats {len(case.beats)}, expect {sum(len(r.frame.beats) for r in result.frames)}, "
          f"about {cycles} cycles{budget}")
    print(f"  textured {counts['textured']} of {counts['patches']} ({fraction:.3f}), "
          f"winners {counts['winners']}, frame errors {len(result.errors)}, "
          f"dropped {len(result.dropped)}, aborted {len(result.aborted)}"
          + (f", {case.note}" if case.note else ""))
    hits = [f"{name} {counts[name]}" for name in counts
            if name not in ("patches", "textured", "winners", "details", "detail zero")]
    for start in range(0, len(hits), 5):
        print("  " + ", ".join(hits[start:start + 5]))
    if counts["details"]:
        print(f"  detail zero {counts['detail zero'] / counts['details']:.3f}")


def write_cases(cases, out):
    failed = False
    (out / "limited").mkdir(parents=True, exist_ok=True)
    for case in cases:
        result = case.run()
        directory = out / case.name
        write_case(case, result, directory)
        write_limited(result, directory)
        report(case, result)
        problems = model.check_case(directory)
        if problems:
            failed = True
            print(f"  re-check FAILED: {problems[0]}")
    return failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("--set", choices=("standard", "rate", "sustained", "sample"),
                        default="standard",
                        help="rate, sustained and sample are written to a folder of their own")
    arguments = parser.parse_args(argv)

    if arguments.set != "standard" and \
            arguments.out.resolve() == (Path(__file__).resolve().parent.parent / "tests/cases"):
        parser.error(f"the {arguments.set} set must not go to tests/cases")
    arguments.out.mkdir(parents=True, exist_ok=True)
    standard = sparse_tables(random.Random("edisto standard tables"))

    if arguments.set == "rate":
        return 1 if write_cases([case_pixelrate_wide(standard)], arguments.out) else 0
    if arguments.set == "sustained":
        return 1 if write_cases([case_workload_sustained(standard)], arguments.out) else 0
    if arguments.set == "sample":
        write_sample(standard, arguments.out / "sample")
        return 0

    (arguments.out / "README.rst").write_text(README)
    return 1 if write_cases(build_cases(), arguments.out) else 0


if __name__ == "__main__":
    sys.exit(main())
