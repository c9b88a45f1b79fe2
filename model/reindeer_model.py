import math
from collections import Counter, deque
from dataclasses import dataclass

import numpy as np

WIDTH = 512
ZONE_WIDTH = 16
ZONE_COUNT = WIDTH // ZONE_WIDTH
MAX_TAPS = 10
TAP_OFFSETS = ((-1, 0), (0, -1), (-1, -1), (1, -1), (-2, 0),
               (0, -2), (-2, -1), (2, -1), (-1, -2), (1, -2))

PIXEL_MAX = (1 << 12) - 1
COEFFICIENT_MIN = -(1 << 17)
COEFFICIENT_MAX = (1 << 17) - 1
RESIDUAL_MIN = -512
RESIDUAL_MAX = 511
ADAPTATION_DISTANCE = 5

CLASSES = (0, 1, 2, 4, 5, 8)
WINDOW = tuple((i, j, CLASSES.index(i * i + j * j))
               for j in range(-2, 3) for i in range(-2, 3))
FIRST_CENTRE = 2
LAST_CENTRE = WIDTH - 3

SCORE_BITS = 22
COLUMN_SUM_BITS = 21
ENERGY_BITS = 23
ROOT_BITS = 12
QUEUE_DEPTH = 8

FAULTS = ("cs-mask", "root", "saturation", "clamp")


def clamp(value, low, high):
    return low if value < low else high if value > high else value


@dataclass(frozen=True)
class FrameConfig:
    detect_en: int = 0
    thresh: int = 0x40
    step: int = 8
    sig0: tuple = (0,) * 6
    sig1: tuple = (0,) * 6
    zone_init: tuple = (1 << 16,) + (0,) * (MAX_TAPS - 1)

    def __post_init__(self):
        if self.detect_en not in (0, 1):
            raise ValueError(f"detect_en {self.detect_en}")
        if not 0 <= self.thresh <= 255:
            raise ValueError(f"thresh {self.thresh}")
        if not 0 <= self.step <= 15:
            raise ValueError(f"step {self.step}")
        for signature in (self.sig0, self.sig1):
            if len(signature) != len(CLASSES) or not all(-128 <= w <= 127 for w in signature):
                raise ValueError(f"signature {signature}")
        if len(self.zone_init) != MAX_TAPS:
            raise ValueError("zone_init needs one value per ZONE_INIT register")
        if not all(COEFFICIENT_MIN <= c <= COEFFICIENT_MAX for c in self.zone_init):
            raise ValueError(f"zone_init {self.zone_init}")

    def signature(self, index):
        return self.sig1 if index else self.sig0


@dataclass
class Frame:
    pixels: list
    config: FrameConfig
    apply: bool = True
    zone_reset: bool = False

    def __post_init__(self):
        if not isinstance(self.zone_reset, bool):
            raise ValueError(f"zone reset {self.zone_reset!r}: "
                             f"a zone reset lands only at a frame start")

    @property
    def height(self):
        return len(self.pixels)

    @property
    def line_lengths(self):
        return [len(row) for row in self.pixels]

    @property
    def first_odd_line(self):
        return next((y for y, row in enumerate(self.pixels) if len(row) != WIDTH), None)


@dataclass(frozen=True)
class Event:
    line: int
    column: int
    signature: int
    score: int
    noise: int
    frame: int
    pixel: int

    @property
    def word(self):
        return ((self.line & 0xFFF) << 52
                | (self.column & 0x1FF) << 43
                | self.signature << 42
                | (self.score & ((1 << SCORE_BITS) - 1)) << 20
                | (self.noise & 0xFFF) << 8
                | (self.frame & 0xFF))


class CheckFailure(Exception):
    pass


class SelfChecks:
    def __init__(self):
        self.runs = Counter()
        self.failures = {}

    def ran(self, name, count=1):
        self.runs[name] += count

    def fail(self, name, message, count=1):
        total, first = self.failures.get(name, (0, message))
        self.failures[name] = (total + count, first)

    def raise_on_failure(self):
        if not self.failures:
            return
        lines = [f"{name}: {count} of {self.runs[name]} failed, first: {first}"
                 for name, (count, first) in sorted(self.failures.items())]
        raise CheckFailure("\n".join(lines))


def square_root(radicands, fault=None):
    radicand = np.asarray(radicands, dtype=np.int64)
    remainder = np.zeros_like(radicand)
    root = np.zeros_like(radicand)
    for bit in reversed(range(ROOT_BITS)):
        pair = (radicand >> (2 * bit)) & 3
        shifted = remainder * 4 + pair
        subtract = remainder > 0 if fault == "root" else remainder >= 0
        remainder = np.where(subtract, shifted - (root * 4 + 1), shifted + (root * 4 + 3))
        root = root * 2 + (remainder >= 0)
    return root


def check_square_root_sweep(checks, fault=None, chunk=1 << 20):
    for first in range(0, 1 << ENERGY_BITS, chunk):
        radicands = np.arange(first, first + chunk, dtype=np.int64)
        expected = np.fromiter(map(math.isqrt, range(first, first + chunk)), dtype=np.int64,
                               count=chunk)
        wrong = np.flatnonzero(square_root(radicands, fault) != expected)
        checks.ran("root sweep", chunk)
        if wrong.size:
            radicand = first + int(wrong[0])
            checks.fail("root sweep", f"{radicand} -> {int(square_root([radicand], fault)[0])}, "
                        f"isqrt {math.isqrt(radicand)}", count=int(wrong.size))


def drop_count_step(count, step):
    """The live drop count after a cycle that drops step events.

    A step is not added while bit 31 is set, so the count stops at 0x8000_0000
    or 0x8000_0001 and never wraps.
    """
    if count & 0x8000_0000:
        return count
    return count + step


def queue_occupancy(event_pixels, cycles_per_pixel=1, depth=QUEUE_DEPTH):
    """Peak occupancy and drop count with evt_ready held high.

    Pixel n arrives in cycle n * cycles_per_pixel and pushes its events in that
    cycle. The head is popped at the end of every cycle that starts with a
    non-empty queue, so a slot freed by a transfer is usable one cycle later.
    """
    pushes = Counter(event_pixels)
    occupancy = 0
    previous = None
    peak = 0
    drops = 0
    for pixel in sorted(pushes):
        cycle = pixel * cycles_per_pixel
        if previous is not None:
            occupancy = max(0, occupancy - (cycle - previous - 1))
        popped = 1 if occupancy else 0
        accepted = 0
        step = 0
        for _ in range(pushes[pixel]):
            if occupancy + accepted < depth:
                accepted += 1
            else:
                step += 1
        drops = drop_count_step(drops, step)
        peak = max(peak, occupancy + accepted)
        occupancy += accepted - popped
        previous = cycle
    return peak, drops


class ReindeerModel:
    def __init__(self, taps, fault=None, distance=ADAPTATION_DISTANCE):
        if not 6 <= taps <= MAX_TAPS:
            raise ValueError(f"TAPS {taps} outside 6..{MAX_TAPS}")
        if fault not in (None,) + FAULTS:
            raise ValueError(f"unknown fault {fault}")
        if distance < 1:
            raise ValueError(f"adaptation distance {distance}")
        self.taps = taps
        self.offsets = TAP_OFFSETS[:taps]
        self.fault = fault
        self.distance = distance
        self.checks = SelfChecks()

        # state after a pixel reset
        self.coefficients = [[0] * taps for _ in range(ZONE_COUNT)]
        self.fresh = [True] * ZONE_COUNT
        self.store = [None] * ZONE_COUNT
        self.pending = deque()
        self.active_zone = None
        self.column_sums = [0] * WIDTH
        self.pixel_count = 0
        self.frame_count = 0
        self.events = []
        self.clamps = Counter()
        self.windows = []
        self.residual_planes = []

        # a line that is not 512 pixels long leaves the results undefined until a recovery
        self.defined = True
        self.last_line_full = True
        self.recoveries = 0
        self.written_since_recovery = set()

    def zone_reset(self):
        self.fresh = [True] * ZONE_COUNT

    def run(self, frames):
        for frame in frames:
            self.run_frame(frame)
        return self.events

    def recover(self):
        # Every zone is fresh and the last line was full, so the updates still in flight only reach
        # sets that the swap-ins replace. They are dropped here.
        self.pending.clear()
        self.active_zone = None
        self.defined = True
        self.recoveries += 1
        self.written_since_recovery = set()

    def run_frame(self, frame):
        for y, row in enumerate(frame.pixels):
            if not row or len(row) > 4 * WIDTH or not all(0 <= value <= PIXEL_MAX for value in row):
                raise ValueError(f"frame {self.frame_count} line {y}: bad pixel row")
        if not self.defined:
            if frame.zone_reset and self.last_line_full:
                self.recover()
            else:
                self.skip_frame(frame)
                return

        # a zone reset written during the previous frame lands at this frame's first pixel
        if frame.zone_reset:
            self.zone_reset()
        config = frame.config
        zone_init = list(config.zone_init[:self.taps])
        padded = [[0, 0] + list(row) + [0, 0] for row in frame.pixels]
        blank = [0] * (WIDTH + 4)
        residuals = []
        for y, row in enumerate(frame.pixels):
            # only the windows completed before the first pixel of an odd line are defined
            if len(row) != WIDTH:
                self.defined = False
                break
            lines = [padded[y + dy] if y + dy >= 0 else blank for _, dy in self.offsets]
            columns = [dx + 2 for dx, _ in self.offsets]
            line = []
            for x, pixel in enumerate(row):
                taps = [source[x + column] for source, column in zip(lines, columns)]
                line.append(self.predict(pixel, x, taps, config.step, zone_init))
            residuals.append(line)
            self.update_column_sums(residuals, y)
            if y >= 4:
                self.score_line(residuals, y - 2, config)
        self.residual_planes.append(residuals)
        self.end_frame(frame)

    def skip_frame(self, frame):
        self.residual_planes.append([])
        self.end_frame(frame)

    def end_frame(self, frame):
        self.pixel_count += sum(frame.line_lengths)
        self.frame_count += 1
        self.last_line_full = frame.line_lengths[-1] == WIDTH

    def predict(self, pixel, column, taps, step, zone_init):
        if len(self.pending) == self.distance:
            self.retire(self.pending.popleft())

        # swap-in, and the end of the previous zone's visit
        zone = column // ZONE_WIDTH
        if zone != self.active_zone:
            if self.pending:
                self.pending[-1][2] = True
            if self.fresh[zone]:
                self.coefficients[zone] = list(zone_init)
                self.fresh[zone] = False
            self.active_zone = zone

        coefficients = self.coefficients[zone]
        accumulator = sum(c * value for c, value in zip(coefficients, taps))
        prediction = (accumulator + (1 << 15)) >> 16
        residual = pixel - prediction
        if self.fault != "saturation":
            residual = clamp(residual, RESIDUAL_MIN, RESIDUAL_MAX)

        # sign-error update, applied five pixels later
        sign = (residual > 0) - (residual < 0)
        delta = [sign * (value >> step) for value in taps] if sign else None
        self.pending.append([zone, delta, False])
        return residual

    def retire(self, entry):
        zone, delta, write_back = entry
        coefficients = self.coefficients[zone]
        if delta:
            for i, change in enumerate(delta):
                coefficients[i] = self.saturate(coefficients[i] + change)
        if write_back:
            self.store[zone] = list(coefficients)
            self.written_since_recovery.add(zone)

    def saturate(self, value):
        # the clamp fault keeps the low 18 bits, as a coefficient bank without saturation would
        if self.fault == "clamp":
            return (value - COEFFICIENT_MIN) % (1 << 18) + COEFFICIENT_MIN
        if value > COEFFICIENT_MAX:
            self.clamps["upper"] += 1
        elif value < COEFFICIENT_MIN:
            self.clamps["lower"] += 1
        return clamp(value, COEFFICIENT_MIN, COEFFICIENT_MAX)

    def update_column_sums(self, residuals, y):
        line = residuals[y]
        old = residuals[y - 5] if y >= 5 else None
        mask_stored = y <= 4 if self.fault == "cs-mask" else y == 0
        limit = 1 << COLUMN_SUM_BITS
        sums = self.column_sums
        for x in range(WIDTH):
            stored = 0 if mask_stored else sums[x]
            subtracted = old[x] * old[x] if old else 0
            sums[x] = stored + line[x] * line[x] - subtracted
            if not 0 <= sums[x] < limit:
                self.checks.fail("column sum width",
                                 f"frame {self.frame_count} line {y} column {x}: {sums[x]}")
        self.checks.ran("column sum width", WIDTH)

    def score_line(self, residuals, centre_line, config):
        checks = self.checks
        window_lines = residuals[centre_line - 2:centre_line + 3]
        sums = self.column_sums
        score_limit = 1 << (SCORE_BITS - 1)
        centres = range(FIRST_CENTRE, LAST_CENTRE + 1)

        # class sums, direct energy and score widths
        energies = []
        class_sums_list = []
        for cx in centres:
            class_sums = [0] * len(CLASSES)
            direct = 0
            for i, j, k in WINDOW:
                e = window_lines[j + 2][cx + i]
                class_sums[k] += e
                direct += e * e
            energy = sums[cx - 2] + sums[cx - 1] + sums[cx] + sums[cx + 1] + sums[cx + 2]
            if energy != direct:
                checks.fail("window energy",
                            f"frame {self.frame_count} centre ({cx}, {centre_line}): "
                            f"column sums {energy}, direct {direct}")
            for s in (0, 1):
                score = sum(w * total for w, total in zip(config.signature(s), class_sums))
                if not -score_limit <= score < score_limit:
                    checks.fail("score width",
                                f"frame {self.frame_count} centre ({cx}, {centre_line}) "
                                f"signature {s}: {score}")
            energies.append(energy)
            class_sums_list.append(class_sums)
        checks.ran("window energy", len(centres))
        checks.ran("score width", 2 * len(centres))

        # noise
        radicands = [min(max(energy, 0), (1 << ENERGY_BITS) - 1) for energy in energies]
        noise = square_root(radicands, self.fault).tolist()
        for cx, energy, root in zip(centres, energies, noise):
            if not 0 <= energy < 1 << ENERGY_BITS:
                checks.fail("root", f"frame {self.frame_count} centre ({cx}, {centre_line}): "
                            f"energy {energy} outside {ENERGY_BITS} bits")
            elif root != math.isqrt(energy):
                checks.fail("root", f"frame {self.frame_count} centre ({cx}, {centre_line}): "
                            f"{energy} -> {root}, isqrt {math.isqrt(energy)}")
        checks.ran("root", len(centres))

        # events, pushed by the pixel at the window's lower right corner
        base = self.pixel_count + (centre_line + 2) * WIDTH + 2
        for cx, class_sums, root in zip(centres, class_sums_list, noise):
            self.windows.append((self.frame_count, centre_line, cx, class_sums, root))
            for s, score in self.decide(config, class_sums, root):
                self.events.append(Event(centre_line, cx, s, score, root,
                                         self.frame_count & 0xFF, base + cx))

    @staticmethod
    def decide(config, class_sums, noise):
        fired = []
        for s in (0, 1):
            score = sum(w * total for w, total in zip(config.signature(s), class_sums))
            if config.detect_en and 16 * abs(score) >= config.thresh * noise:
                fired.append((s, score))
        return fired

    def finish(self):
        """Coefficient store (CF) as the zone read-back sees it at the end of the run.

        Each zone holds the set written back at the end of its last completed
        visit, which includes the updates of every pixel of that visit. The
        zone still active when the pixels stop has not been written back, so it
        reads the set of its previous visit. A fresh flag does not change the
        store, so a zone that was reset and not visited since reads its last
        write-back. A zone never written since the pixel reset reads zero here,
        although the SRAM really holds whatever was in it before. Note that the
        write-back of the zone visited before the last one is taken to have
        landed, because the final line is complete. After a recovery from
        lines of other lengths only the zones written back since then are
        known, and the store is given only when that is all of them.
        """
        if not self.defined:
            raise CheckFailure("the coefficient store is undefined after lines of other lengths")
        while self.pending:
            self.retire(self.pending.popleft())
        if self.recoveries and len(self.written_since_recovery) != ZONE_COUNT:
            missing = sorted(set(range(ZONE_COUNT)) - self.written_since_recovery)
            raise CheckFailure(f"zones {missing} were not written back after the recovery")
        return [list(s) if s is not None else [0] * self.taps for s in self.store]
