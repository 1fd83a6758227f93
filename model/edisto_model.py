"""Bit-exact reference model of the Edisto-SR engine and its pixel port."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

FEATURE_SHIFT = 7
SAMPLE_SHIFT = 4
DETAIL_SHIFT = 5

WIDTH_RANGE = (2, 320)
HEIGHT_RANGE = (2, 240)
LIMIT_RESET = 128
ANCHORS = 256
BANKS = 4

PROJECTION_BASE = 0x1000
DICTIONARY_BASE = 0x2000
BANK_BASE = 0x8000


# Arithmetic primitives

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat8(value):
    return max(-128, min(127, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def unpack_bytes(word, count=8):
    return [signed8((word >> (8 * k)) & 0xFF) for k in range(count)]


def pack_bytes(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


def pack_signed(values, bits):
    word = 0
    mask = (1 << bits) - 1
    for k, value in enumerate(values):
        word |= (value & mask) << (bits * k)
    return word


# Tables

class UnwrittenWord(Exception):
    pass


class Tables:
    """Projection, dictionary and bank contents, kept as 32-bit halves."""

    def __init__(self):
        self.projection = [[None, None] for _ in range(64)]
        self.dictionary = [[None, None] for _ in range(ANCHORS)]
        self.banks = [[[None, None] for _ in range(1024)] for _ in range(BANKS)]
        self._dictionary_matrix = None

    def copy(self):
        other = Tables()
        other.projection = [list(half) for half in self.projection]
        other.dictionary = [list(half) for half in self.dictionary]
        other.banks = [[list(half) for half in bank] for bank in self.banks]
        return other

    def locate(self, address):
        upper = (address >> 2) & 1
        if 0x1000 <= address <= 0x11FF:
            return self.projection, (address >> 3) & 0x3F, upper
        if 0x2000 <= address <= 0x27FF:
            return self.dictionary, (address >> 3) & 0xFF, upper
        if 0x8000 <= address <= 0xFFFF:
            return self.banks[(address >> 13) & 3], (address >> 3) & 0x3FF, upper
        raise ValueError(f"address {address:04x} is not a table")

    def write(self, address, data):
        if address & 3:
            raise ValueError(f"misaligned table address {address:04x}")
        table, word, upper = self.locate(address)
        table[word][upper] = data & 0xFFFFFFFF
        self._dictionary_matrix = None

    def apply(self, writes):
        for address, data in writes:
            self.write(address, data)
        return self

    @staticmethod
    def _word(table, index, name):
        low, high = table[index]
        if low is None or high is None:
            raise UnwrittenWord(f"{name} word {index} is read but was never written")
        return (high << 32) | low

    def projection_word(self, feature):
        return self._word(self.projection, feature, "projection")

    def dictionary_word(self, anchor):
        return self._word(self.dictionary, anchor, "dictionary")

    def bank_word(self, bank, word):
        return self._word(self.banks[bank], word, f"bank {bank}")

    def projection_matrix(self):
        return [unpack_bytes(self.projection_word(k)) for k in range(8)]

    def dictionary_matrix(self):
        if self._dictionary_matrix is None:
            rows = [unpack_bytes(self.dictionary_word(a)) for a in range(ANCHORS)]
            self._dictionary_matrix = np.array(rows, dtype=np.int64)
        return self._dictionary_matrix

    def regression(self, anchor):
        """R[r][c][k] of one anchor."""
        return [[unpack_bytes(self.bank_word(c, 4 * anchor + r)) for c in range(BANKS)]
                for r in range(4)]


def table_writes(projection=None, dictionary=None, regression=None, anchors=None):
    """AXI writes (address, data) that load the given matrices, lower half first.

    projection is 8x8 and dictionary 256x8. regression maps an anchor to R[r][c][k],
    and anchors limits the bank words to that set.
    """
    writes = []

    def word_writes(address, values):
        word = pack_bytes(values)
        writes.append((address, word & 0xFFFFFFFF))
        writes.append((address + 4, word >> 32))

    if projection is not None:
        for k, row in enumerate(projection):
            word_writes(PROJECTION_BASE + 8 * k, row)
    if dictionary is not None:
        for a, row in enumerate(dictionary):
            word_writes(DICTIONARY_BASE + 8 * a, row)
    if regression is not None:
        for a in sorted(anchors if anchors is not None else regression):
            for c in range(BANKS):
                for r in range(4):
                    word_writes(BANK_BASE | (c << 13) | ((4 * a + r) << 3), regression[a][r][c])
    return writes


# Window and gradients

def window(image, y, x):
    height = len(image)
    width = len(image[0])
    return [[image[clamp(y - 1 + i, 0, height - 1)][clamp(x - 1 + j, 0, width - 1)]
             for j in range(3)] for i in range(3)]


def window_word(q):
    return pack_signed([q[i][j] for i in range(3) for j in range(3)], 8)


def gradients(q):
    centre = 2 * q[1][1]
    return [
        q[1][2] - q[1][0],
        q[2][1] - q[0][1],
        q[2][2] - q[0][0],
        q[2][0] - q[0][2],
        q[1][0] - centre + q[1][2],
        q[0][1] - centre + q[2][1],
        q[0][0] - centre + q[2][2],
        q[0][2] - centre + q[2][0],
    ]


def activity(g):
    return abs(g[0]) + abs(g[1]) + abs(g[2]) + abs(g[3])


def is_flat(g, threshold):
    return activity(g) < threshold


# Projection

def feature_sums(projection, g):
    return [sum(projection[k][j] * g[j] for j in range(8)) for k in range(8)]


def features(projection, g):
    return [sat8(round_shift(total, FEATURE_SHIFT)) for total in feature_sums(projection, g)]


# Anchor search

def correlations(dictionary, f):
    return np.asarray(dictionary, dtype=np.int64) @ np.asarray(f, dtype=np.int64)


def search(dictionary, f):
    """Winner and its score. argmax keeps the first maximum, which is the tie rule."""
    scores = np.abs(correlations(dictionary, f))
    winner = int(np.argmax(scores))
    return winner, int(scores[winner])


# Regression

def regression_sums(coefficients, f):
    return [[sum(coefficients[r][c][k] * f[k] for k in range(8)) for c in range(4)]
            for r in range(4)]


def patch_samples(coefficients, f):
    return [[round_shift(total, SAMPLE_SHIFT) for total in row]
            for row in regression_sums(coefficients, f)]


def patch_word(samples):
    return pack_signed([samples[r][c] for r in range(4) for c in range(4)], 15)


# Overlap-add

def covering(size):
    """The two patch positions and their offsets (r or c) for each output row or column."""
    index = np.arange(2 * size)
    upper = (index + 1) // 2
    lower = upper - 1
    pairs = []
    for position in (lower, upper):
        inside = np.clip(position, 0, size - 1)
        pairs.append((inside, index - 2 * inside + 1))
    return pairs


def detail_sums(samples, width, height):
    """Exact sums of the four covering samples, from samples of shape (H, W, 4, 4)."""
    rows = covering(height)
    columns = covering(width)
    total = np.zeros((2 * height, 2 * width), dtype=np.int64)
    for y, r in rows:
        for x, c in columns:
            total += samples[y[:, None], x[None, :], r[:, None], c[None, :]]
    return total


def detail_from_sums(total):
    return np.clip((total + (1 << (DETAIL_SHIFT - 1))) >> DETAIL_SHIFT, -128, 127)


def limit_detail(detail, limit):
    """Detail samples clamped to -L..+L. At L = 128 every sample passes."""
    return np.clip(detail, -limit, limit)


def finishing_pass(row, height):
    """Pass of the overlap-add that finishes an output row: pass 0 makes row 0, pass y
    rows 2y - 1 and 2y, and the last pass H - 1 also makes row 2H - 1."""
    if row == 0:
        return 0
    if row == 2 * height - 1:
        return height - 1
    return (row + 1) // 2


def clamp_events(clamped):
    """Count of the clamped samples of a frame, the first of them that the engine
    finishes, by pass and then by column, and the first in raster order. Each is
    (row, column), or None when no sample is clamped."""
    rows, columns = np.nonzero(clamped)
    if rows.size == 0:
        return 0, None, None
    height = clamped.shape[0] // 2
    finished = min(zip(rows.tolist(), columns.tolist()),
                   key=lambda sample: (finishing_pass(sample[0], height), sample[1], sample[0]))
    return int(rows.size), finished, (int(rows[0]), int(columns[0]))


def detail_beats(detail):
    """Beats (data, tuser, tlast) of one frame, raster order, two pixels a beat."""
    beats = []
    rows, columns = detail.shape
    for y in range(rows):
        for m in range(columns // 2):
            data = (int(detail[y, 2 * m]) & 0xFF) | ((int(detail[y, 2 * m + 1]) & 0xFF) << 8)
            beats.append((data, int(y == 0 and m == 0), int(m == columns // 2 - 1)))
    return beats


def beat_value(beat):
    data, tuser, tlast = beat
    return (tlast << 17) | (tuser << 16) | data


# Frame

@dataclass
class Patch:
    y: int
    x: int
    window: list
    gradients: list
    activity: int
    textured: bool
    feature_sums: list = None
    features: list = None
    winner: int = None
    score: int = None
    tied: list = None
    regression_sums: list = None
    samples: list = None


@dataclass
class Frame:
    width: int
    height: int
    threshold: int
    image: list
    patches: list
    detail_sums: np.ndarray
    detail: np.ndarray
    beats: list
    limit: int = LIMIT_RESET
    clamped: np.ndarray = None

    @property
    def limited(self):
        """STATUS.LIMITED is set by the frame: a sample lies beyond -L..+L."""
        return bool(self.clamped.any())


def process_frame(tables, image, threshold, limit=LIMIT_RESET):
    """Every stage of one frame, from an image of H rows of W pixels."""
    height = len(image)
    width = len(image[0])
    projection = None
    dictionary = None
    samples = np.zeros((height, width, 4, 4), dtype=np.int64)
    patches = []

    for y in range(height):
        for x in range(width):
            q = window(image, y, x)
            g = gradients(q)
            level = activity(g)
            patch = Patch(y, x, q, g, level, level >= threshold)
            patches.append(patch)
            if not patch.textured:
                continue

            if projection is None:
                projection = tables.projection_matrix()
                dictionary = tables.dictionary_matrix()
            patch.feature_sums = feature_sums(projection, g)
            patch.features = [sat8(round_shift(total, FEATURE_SHIFT))
                              for total in patch.feature_sums]

            scores = np.abs(dictionary @ np.asarray(patch.features, dtype=np.int64))
            patch.winner = int(np.argmax(scores))
            patch.score = int(scores[patch.winner])
            patch.tied = [int(a) for a in np.flatnonzero(scores == patch.score)]

            coefficients = tables.regression(patch.winner)
            patch.regression_sums = regression_sums(coefficients, patch.features)
            patch.samples = [[round_shift(total, SAMPLE_SHIFT) for total in row]
                             for row in patch.regression_sums]
            samples[y, x] = patch.samples

    total = detail_sums(samples, width, height)
    unlimited = detail_from_sums(total)
    detail = limit_detail(unlimited, limit)
    return Frame(width, height, threshold, image, patches, total, detail, detail_beats(detail),
                 limit, detail != unlimited)


# Pixel port framing

@dataclass
class FrameRecord:
    start: int
    geometry: tuple
    frame: Frame
    errors: list = field(default_factory=list)
    dropped_before: int = 0
    limit: int = LIMIT_RESET


@dataclass
class StreamResult:
    frames: list
    errors: list
    dropped: list
    aborted: list
    trailing_dropped: int = 0


def decode_geometry(value):
    width = clamp(value & 0x1FF, *WIDTH_RANGE)
    height = clamp((value >> 9) & 0xFF, *HEIGHT_RANGE)
    threshold = (value >> 17) & 0x7FF
    return width, height, threshold


def encode_geometry(width, height, threshold):
    return (width & 0x1FF) | ((height & 0xFF) << 9) | ((threshold & 0x7FF) << 17)


def decode_limit(value):
    """DETAIL_LIMIT as stored from a write: bits 7..0, and any byte above 128 as 128."""
    return min(value & 0xFF, LIMIT_RESET)


def run_stream(tables, beats, geometry, disables=(), rewrites=(), limits=None):
    """Frames that complete from a pixel stream.

    beats are (pixel, tuser, tlast), and geometry holds one register word per tuser
    beat. limits, if given, holds the DETAIL_LIMIT value written with each geometry
    word, and without it every frame runs at 128. disables lists beat counts after
    which ENABLE is cleared and set again before the next beat. rewrites are table
    writes made at the first of them.
    """
    if limits and len(limits) != len(geometry):
        raise ValueError(f"{len(limits)} limit lines for {len(geometry)} geometry lines")
    tables = tables.copy()
    disables = sorted(disables)
    frames = []
    errors = []
    dropped = []
    aborted = []
    dropped_since = 0
    tuser_count = 0
    running = None

    for index, (pixel, tuser, tlast) in enumerate(beats):
        if index in disables:
            if running is not None:
                aborted.append(running["start"])
                running = None
            if index == disables[0]:
                tables.apply(rewrites)
            dropped_since = 0

        if tuser:
            if tuser_count >= len(geometry):
                raise ValueError(f"beat {index}: tuser without a geometry line")
            registers = decode_geometry(geometry[tuser_count])
            limit = decode_limit(limits[tuser_count]) if limits else LIMIT_RESET
            tuser_count += 1

        # Waiting for a start of frame
        if running is None:
            if not tuser:
                dropped.append(index)
                dropped_since += 1
                continue
            running = {"start": index, "geometry": registers, "limit": limit, "pixels": [],
                       "errors": [], "dropped": dropped_since}
            dropped_since = 0
            tuser = 0

        # Running frame, by count
        width, height, threshold = running["geometry"]
        count = len(running["pixels"])
        last_in_row = count % width == width - 1
        causes = []
        if tuser:
            causes.append("tuser")
        if last_in_row and not tlast:
            causes.append("missing tlast")
        if tlast and not last_in_row:
            causes.append("tlast")
        if causes:
            running["errors"].append((index, causes))
            errors.append((index, causes))
        running["pixels"].append(pixel)

        if count + 1 == width * height:
            image = [running["pixels"][row * width:(row + 1) * width] for row in range(height)]
            frame = process_frame(tables, image, threshold, running["limit"])
            frames.append(FrameRecord(running["start"], running["geometry"], frame,
                                      running["errors"], running["dropped"], running["limit"]))
            running = None

    if tuser_count != len(geometry):
        raise ValueError(f"{len(geometry)} geometry lines for {tuser_count} tuser beats")
    return StreamResult(frames, errors, dropped, aborted, dropped_since)


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append([int(token, 16) for token in line.split()])
    return values


def read_words(path):
    return [row[0] for row in read_hex(path)]


def decode_table_line(value):
    return (value >> 32) & 0xFFFF, value & 0xFFFFFFFF


def decode_beat(value):
    return value & 0xFF, (value >> 8) & 1, (value >> 9) & 1


@dataclass
class Case:
    writes: list
    beats: list
    geometry: list
    expect: list
    counts: list
    rewrites: list
    disables: list
    frames: list
    limits: list


def read_case(directory):
    directory = Path(directory)

    def optional(name):
        path = directory / name
        return read_hex(path) if path.exists() else []

    return Case(
        writes=[decode_table_line(v) for v in read_words(directory / "tables.hex")],
        beats=[decode_beat(v) for v in read_words(directory / "stream.hex")],
        geometry=read_words(directory / "geometry.hex"),
        expect=read_words(directory / "expect.hex"),
        counts=read_words(directory / "counts.hex"),
        rewrites=[decode_table_line(row[0]) for row in optional("tables2.hex")],
        disables=[row[0] for row in optional("disable.hex")],
        frames=optional("frames.hex"),
        limits=[row[0] for row in optional("limits.hex")],
    )


def frame_lines(result):
    """One row per completed frame: start beat, beats, first expect line, lines,
    frame_error pulses in the frame, pixel_dropped pulses before its tuser."""
    rows = []
    line = 0
    for record in result.frames:
        frame = record.frame
        beats = frame.width * frame.height
        lines = len(frame.beats)
        rows.append([record.start, beats, line, lines, len(record.errors), record.dropped_before])
        line += lines
    return rows


NO_SAMPLE = 0xFFFFFFFF


def limited_lines(result):
    """One row per completed frame for STATUS.LIMITED: clamped samples, row and column of
    the first clamped sample that the engine finishes, and row and column of the first
    in raster order, whose beat leaves first. NO_SAMPLE fills a frame without one."""
    rows = []
    for record in result.frames:
        count, finished, first = clamp_events(record.frame.clamped)
        row = [count]
        for sample in (finished, first):
            row.extend(sample if sample is not None else (NO_SAMPLE, NO_SAMPLE))
        rows.append(row)
    return rows


def expected_values(result):
    return [beat_value(beat) for record in result.frames for beat in record.frame.beats]


def run_case(case):
    tables = Tables().apply(case.writes)
    return run_stream(tables, case.beats, case.geometry, case.disables, case.rewrites,
                      case.limits or None)


def check_case(directory):
    """List of mismatches between a case folder and the model (empty when it agrees)."""
    case = read_case(directory)
    result = run_case(case)
    problems = []

    counts = [len(case.writes), len(case.beats), len(case.geometry), len(case.expect)]
    if case.counts != counts:
        problems.append(f"counts.hex holds {case.counts}, files hold {counts}")

    expected = expected_values(result)
    if len(expected) != len(case.expect):
        problems.append(f"expect.hex has {len(case.expect)} beats, model gives {len(expected)}")
    for line, (model_value, file_value) in enumerate(zip(expected, case.expect)):
        if model_value != file_value:
            problems.append(f"expect.hex line {line + 1}: {file_value:05x}, model {model_value:05x}")
            if len(problems) > 10:
                break

    if case.frames and case.frames != frame_lines(result):
        problems.append("frames.hex differs from the model")

    flags = directory.parent / "limited" / f"{directory.name}.hex"
    if flags.exists() and read_hex(flags) != limited_lines(result):
        problems.append(f"{flags} differs from the model")
    return problems


# Stage values for unit benches

def write_stages(result, directory):
    """Per-patch values of every completed frame, one line a patch in raster order.

    window.hex holds the 72-bit window bus, gradient.hex the activity and g[j] at
    bits [10j+9:10j], feature.hex the textured bit and the feature bus. winner.hex
    (winner, score) and patch.hex (S[r][c] at bits [15(4r+c)+14:15(4r+c)]) have a line
    for textured patches only.
    """
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    files = {name: [] for name in ("window", "gradient", "feature", "winner", "patch")}
    for record in result.frames:
        for patch in record.frame.patches:
            files["window"].append(f"{window_word(patch.window):018x}")
            files["gradient"].append(f"{patch.activity:03x} {pack_signed(patch.gradients, 10):020x}")
            if patch.textured:
                files["feature"].append(f"1 {pack_bytes(patch.features):016x}")
                files["winner"].append(f"{patch.winner:02x} {patch.score:05x}")
                files["patch"].append(f"{patch_word(patch.samples):060x}")
            else:
                files["feature"].append(f"0 {0:016x}")
    for name, lines in files.items():
        (directory / f"{name}.hex").write_text("".join(line + "\n" for line in lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a test case folder against the model.")
    parser.add_argument("cases", nargs="+", type=Path, help="case folders")
    parser.add_argument("--stages", type=Path,
                        help="also write per-patch stage values of each case below this folder")
    arguments = parser.parse_args(argv)

    failed = 0
    for directory in arguments.cases:
        problems = check_case(directory)
        if arguments.stages:
            write_stages(run_case(read_case(directory)), arguments.stages / directory.name)
        if problems:
            failed += 1
            print(f"{directory}: FAIL")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"{directory}: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
