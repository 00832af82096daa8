#!/usr/bin/env python3
# Slice test case generator

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ddc_model as model  # noqa: E402
from ddc_model import BEATS, CONFIG, FIRST_ROW, LANES, LAST_ROW, PIXEL, WIDTH, Vector  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CYCLE_BUDGET = 60000


def random_bits(rng, width):
    value = 0
    for position in range(0, width, 32):
        value |= int(rng.integers(0, 1 << 32)) << position
    return value & ((1 << width) - 1)


def log_uniform(rng, low, high):
    return float(np.exp(rng.uniform(np.log(low), np.log(high))))


def smooth_ramp(distance, width):
    u = np.clip(distance / width + 0.5, 0.0, 1.0)
    return u * u * (3.0 - 2.0 * u)


class Scene:
    """Reference and captured images of one swath."""

    def __init__(self, rng, rows, shift, defects=10, border_features=False):
        self.rows = rows
        self.shift = shift
        shapes = self._shapes(rng, rows, border_features)
        background = (rng.uniform(150, 320), rng.uniform(380, 620))

        # Render the reference on the pixel grid
        ref_y = np.arange(rows, dtype=float)[:, None]
        ref_x = np.arange(WIDTH, dtype=float)[None, :]
        ref_t, ref_r = self._render(shapes, background, ref_y, ref_x)

        # Render the captured images displaced by the residual shift
        x, y = shift
        capt_t, capt_r = self._render(shapes, background, ref_y + 2 - y / 16, ref_x - x / 16)

        # Plant defects in the captured images
        self.defects = []
        for _ in range(defects):
            row = rng.uniform(0, rows - 1)
            column = rng.uniform(0, WIDTH - 1)
            radius = rng.uniform(0.6, 1.4)
            weight = np.exp(-((ref_y - row) ** 2 + (ref_x - column) ** 2) / (2 * radius * radius))
            amplitude = rng.uniform(70, 260) * rng.choice([-1, 1])
            which = rng.integers(0, 3)
            if which != 1:
                capt_t = capt_t + amplitude * weight
            if which != 0:
                capt_r = capt_r + amplitude * rng.uniform(0.6, 1.2) * weight
            self.defects.append((row, column))

        # Add noise and quantize to 10 bits
        def quantize(image, spread):
            noise = rng.integers(-spread, spread + 1, image.shape)
            return np.clip(np.rint(image) + noise, 0, 1023).astype(np.int64)

        self.ref_t = quantize(ref_t, 1)
        self.ref_r = quantize(ref_r, 1)
        self.capt_t = quantize(capt_t, 2)
        self.capt_r = quantize(capt_r, 2)

    @staticmethod
    def _shapes(rng, rows, border_features):
        shapes = []
        rows = max(rows, 4)

        def add(x0, x1, y0, y1, soft=None):
            level = rng.uniform(150, 560) * rng.choice([-1, 1])
            reflect = -level * rng.uniform(0.3, 0.9) + rng.uniform(-60, 60)
            shapes.append((x0, x1, y0, y1, soft or rng.uniform(1.5, 3.0), level, reflect))

        # Place rectangles with corners inside the swath
        for _ in range(rng.integers(18, 28)):
            x0 = rng.uniform(-40, WIDTH)
            y0 = rng.uniform(-4, rows - 1)
            add(x0, x0 + rng.uniform(5, 140), y0, y0 + rng.uniform(1.5, rows + 4))

        # Place thin horizontal lines with ends inside the row
        for _ in range(rng.integers(10, 18)):
            x0 = rng.uniform(-40, WIDTH)
            y0 = rng.uniform(0.5, rows - 1.5)
            add(x0, x0 + rng.uniform(15, 380), y0, y0 + rng.uniform(0.8, 2.2), rng.uniform(1.0, 2.0))

        # Place thin vertical lines and dots
        for _ in range(rng.integers(14, 24)):
            x0 = rng.uniform(0, WIDTH)
            y0 = rng.uniform(-3, rows / 2)
            add(x0, x0 + rng.uniform(0.8, 2.2), y0, y0 + rng.uniform(2, rows + 4), rng.uniform(1.0, 2.0))
        for _ in range(rng.integers(8, 16)):
            x0 = rng.uniform(0, WIDTH)
            y0 = rng.uniform(0, rows - 1)
            size = rng.uniform(1.2, 3.0)
            add(x0, x0 + size, y0, y0 + size, rng.uniform(0.8, 1.4))

        # Put edges and line ends at both row ends
        if border_features:
            for x0, x1 in ((-5.0, 3.3), (5.6, 7.0), (2036.5, 2040.2), (2043.4, 2044.6), (2046.0, 2055.0)):
                y0 = rng.uniform(-2, rows / 2)
                add(x0, x1, y0, y0 + rng.uniform(2, rows + 2), rng.uniform(0.8, 1.6))
            for x0 in (-1.0, 2041.0):
                y0 = rng.uniform(1, rows - 2)
                add(x0, x0 + 5.5, y0, y0 + 1.2, 1.0)
        return shapes

    @staticmethod
    def _render(shapes, background, y, x):
        t_image = np.full(np.broadcast(y, x).shape, background[0])
        r_image = np.full(np.broadcast(y, x).shape, background[1])
        for x0, x1, y0, y1, soft, level, reflect in shapes:
            across = smooth_ramp(x - x0, soft) * smooth_ramp(x1 - x, soft)
            down = smooth_ramp(y - y0, soft) * smooth_ramp(y1 - y, soft)
            cover = down * across
            t_image = t_image + level * cover
            r_image = r_image + reflect * cover
        return t_image, r_image


def random_shift(rng):
    return int(rng.integers(-64, 64)), int(rng.integers(0, 48))


def with_addresses(rng, addresses):
    """Contexts of one row that visit the given addresses often."""
    repeats = np.tile(addresses, 64 // len(addresses) + 1)[:64]
    return np.concatenate([repeats, rng.permutation(np.tile(np.arange(64), 3))])


def make_table(rng, quiet=False):
    """64 class table entries as (lower half, upper half) pairs."""
    entries = []
    for address in range(64):
        edge = int(log_uniform(rng, 40, 4e6))
        corner = int(log_uniform(rng, 2e3, 4e6))
        line_end = int(log_uniform(rng, 2e3, 4e6))
        low_limit = 14 if quiet else 6
        limits = [(int(log_uniform(rng, low_limit, 160)), int(log_uniform(rng, low_limit, 160)))]
        limits += [(int(log_uniform(rng, 60, 2500)), int(log_uniform(rng, 60, 2500))) for _ in range(3)]

        # Give a few addresses extreme values to check unsigned compares
        special = address % 16
        if special == 3:
            edge = 0xFFFFFFFF
        elif special == 5:
            edge = 0
            corner = 0x80000000 | int(rng.integers(0, 1 << 30))
        elif special == 7:
            line_end = 0
        elif special == 9:
            corner = 0
        elif special == 11:
            line_end = 0xC0000000
        if not quiet and address == 13:
            limits[0] = (0, 4095)
        if not quiet and address == 29:
            limits = [(4095, 0)] * 4

        low = edge | (corner << 32) | (line_end << 64) | (random_bits(rng, 32) << 96)
        high = 0
        for klass, (transmitted, reflected) in enumerate(limits):
            word = transmitted | (int(rng.integers(0, 16)) << 12)
            word |= (reflected << 16) | (int(rng.integers(0, 16)) << 28)
            high |= word << (32 * klass)
        entries.append((low, high))
    return entries


class Stimulus:
    """Input vectors of one case, one per cycle."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.intended = []

    def now(self):
        return len(self.lines)

    def _idle_vector(self, **fields):
        rng = self.rng
        bits = [int(b) for b in rng.integers(0, 2, 5)]
        vector = Vector(
            ref_last=bits[0], ref_user=int(rng.integers(0, 256)), ref_data=random_bits(rng, 160),
            capt_last=bits[1], capt_user=bits[2], capt_data=random_bits(rng, 80),
            capr_last=bits[3], capr_user=bits[4], capr_data=random_bits(rng, 80))
        return vector._replace(**fields)

    def idle(self, count, **fields):
        for _ in range(count):
            self.lines.append(self._idle_vector(**fields))

    def junk(self, count):
        rng = self.rng
        for _ in range(count):
            bits = [int(b) for b in rng.integers(0, 2, 10)]
            self.lines.append(Vector(
                scan_en=bits[0], rst_n=1,
                ref_valid=bits[1], ref_last=bits[2], ref_user=int(rng.integers(0, 256)),
                ref_data=random_bits(rng, 160),
                capt_valid=bits[3], capt_last=bits[4], capt_user=bits[5], capt_data=random_bits(rng, 80),
                capr_valid=bits[6], capr_last=bits[7], capr_user=bits[8], capr_data=random_bits(rng, 80)))

    def reset(self, count):
        self.idle(count, rst_n=0)

    def command(self, code, payload=0, last=1, scan_en=0, capture_valid=0, named=4):
        junk = random_bits(self.rng, 160) & ~((1 << named) - 1)
        data = (junk | payload | code) & ((1 << 160) - 1)
        user = (CONFIG << 6) | int(self.rng.integers(0, 64))
        self.lines.append(self._idle_vector(
            ref_valid=1, ref_last=last, ref_user=user, ref_data=data, scan_en=scan_en,
            capt_valid=capture_valid, capr_valid=capture_valid))

    def shift(self, x, y, **options):
        self.command(model.SHIFT, ((x & 0x7F) << 4) | (y << 11), named=17, **options)

    def stage(self, low, **options):
        self.command(model.STAGE, low << 4, named=132, **options)

    def write(self, address, high, **options):
        self.command(model.WRITE, (address << 4) | (high << 10), named=138, **options)

    def swap(self, **options):
        self.command(model.SWAP, **options)

    def clear(self, **options):
        self.command(model.CLEAR, **options)

    def load_table(self, entries):
        for address, (low, high) in enumerate(entries):
            self.stage(low)
            self.write(address, high)

    def contexts(self, covering=False):
        if covering:
            return np.concatenate([self.rng.permutation(64) for _ in range(BEATS // 64)])
        return self.rng.integers(0, 64, BEATS)

    def early_row(self, scene, index, row_type, length):
        """A row ended by TLAST on its beat length - 1."""
        beats = self.row_beats(scene, index, row_type)[:length]
        beats[-1] = beats[-1]._replace(ref_last=1, capt_last=1, capr_last=1)
        return beats

    def row_beats(self, scene, index, row_type, contexts=None):
        if contexts is None:
            contexts = self.contexts()
        beats = []
        for k in range(BEATS):
            columns = slice(LANES * k, LANES * k + LANES)
            ref = capt = capr = 0
            for lane, (rt, rr, ct, cr) in enumerate(zip(
                    scene.ref_t[index, columns], scene.ref_r[index, columns],
                    scene.capt_t[index, columns], scene.capt_r[index, columns])):
                ref |= (int(rt) | (int(rr) << 10)) << (20 * lane)
                capt |= int(ct) << (10 * lane)
                capr |= int(cr) << (10 * lane)
            last = int(k == BEATS - 1)
            first = int(row_type == FIRST_ROW and k == 0)
            beats.append(Vector(
                ref_valid=1, ref_last=last, ref_user=(row_type << 6) | int(contexts[k]), ref_data=ref,
                capt_valid=1, capt_last=last, capt_user=first, capt_data=capt,
                capr_valid=1, capr_last=last, capr_user=first, capr_data=capr))
        return beats

    def emit(self, beats, gaps=None, inserts=None):
        gaps = gaps or {}
        inserts = inserts or {}
        for k, beat in enumerate(beats):
            if k in gaps:
                self.idle(gaps[k])
            if k in inserts:
                inserts[k]()
            self.lines.append(beat)

    def quiet_end(self):
        """Let the last internal row leave, then reset once inside the quiet window."""
        busy = max(t for t, vector in enumerate(self.lines) if vector.ref_valid or vector.scan_en)
        self.idle(max(0, busy + BEATS + 32 - self.now()))
        self.reset(1)
        self.idle(40)

    def swath(self, scene, gaps=None, packets=None, covering=False):
        """Send every row of a scene as one swath."""
        gaps = gaps or {}
        packets = packets or {}
        for index in range(scene.rows):
            if index == 0:
                row_type = FIRST_ROW
            elif index == scene.rows - 1:
                row_type = LAST_ROW
            else:
                row_type = PIXEL
            if index in packets:
                packets[index]()
            self.idle(gaps.get(index, 0))
            self.emit(self.row_beats(scene, index, row_type, self.contexts(covering)))


def case_workload():
    s = Stimulus("workload", 101)
    rng = s.rng
    s.junk(40)
    s.reset(4)
    s.idle(3)
    s.load_table(make_table(rng))
    s.shift(-23, 21)
    s.swap()
    s.idle(2)
    s.swath(Scene(rng, 6, (-23, 21)))
    s.swath(Scene(rng, 6, (-23, 21)))
    s.idle(2)
    s.shift(37, 40)
    s.idle(2)
    s.swath(Scene(rng, 6, (37, 40)))
    s.quiet_end()
    return s


def case_row_edges():
    s = Stimulus("row_edges", 102)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    s.load_table(make_table(rng))
    s.shift(-64, 40)
    s.swap()
    s.idle(1)
    s.swath(Scene(rng, 4, (-64, 40), border_features=True))
    s.idle(3)
    s.shift(0, 8)
    s.idle(1)
    s.swath(Scene(rng, 3, (0, 8), border_features=True))
    s.quiet_end()
    return s


def case_settings():
    s = Stimulus("settings", 103)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    s.load_table(make_table(rng, quiet=True))
    s.swap()
    s.idle(2)

    # Send aligned images with the shift left at its reset value
    s.swath(Scene(rng, 2, (0, 32)))
    s.idle(20)
    s.load_table(make_table(rng))
    s.shift(15, 32)
    s.idle(4)

    # Change the shift once per row
    packets = {
        2: lambda: (s.shift(16, 32), s.swap()),
        3: lambda: s.shift(16, 0),
        4: lambda: s.shift(16, 15),
        5: lambda: s.shift(16, 16),
        6: lambda: s.shift(16, 47),
        7: lambda: s.shift(-1, 47),
    }
    s.swath(Scene(rng, 8, (16, 32)), packets=packets)
    s.quiet_end()
    return s


def case_gaps():
    s = Stimulus("gaps", 104)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    s.load_table(make_table(rng))
    s.shift(5, 30)
    s.swap()
    s.idle(1)
    s.swath(Scene(rng, 6, (5, 30)), gaps={1: 0, 2: 1, 3: 7, 4: 0, 5: 1})
    s.idle(300)
    s.shift(63, 47)
    s.idle(1)
    s.swath(Scene(rng, 2, (63, 47), border_features=True), gaps={1: 7})
    s.quiet_end()
    return s


def case_swath_end():
    s = Stimulus("swath_end", 105)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    s.load_table(make_table(rng))
    s.shift(-34, 36)
    s.swap()
    s.idle(1)
    s.swath(Scene(rng, 2, (-34, 36)))

    # Reset once in the long idle after the swath end
    s.idle(290)
    s.reset(1)
    s.idle(9)
    s.shift(-34, 36)
    s.swap()
    s.swath(Scene(rng, 2, (-34, 36)))
    s.swath(Scene(rng, 3, (-34, 36)))

    # Start a swath 100 cycles into the internal row
    # It is the sixth row after the reset, so it goes to the captured row buffer of the second row.
    s.idle(40)
    s.shift(20, 44)
    s.idle(59)
    s.swath(Scene(rng, 2, (20, 44)))
    s.quiet_end()
    return s


def case_early_first():
    s = Stimulus("early_first", 111)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    s.load_table(make_table(rng))
    s.shift(-13, 29)
    s.swap()
    s.idle(1)

    # Close a first row early inside the internal row of a two-row swath
    # A first row inside an internal row must not write a row buffer that the internal row reads.
    s.swath(Scene(rng, 2, (-13, 29)))
    last_tlast = s.now() - 1
    s.idle(last_tlast + 97 - s.now())
    s.emit(s.early_row(Scene(rng, 1, (-13, 29)), 0, FIRST_ROW, 10))

    # Start a swath right after it, still inside the internal row
    s.idle(1)
    s.swath(Scene(rng, 3, (-13, 29)))

    # Close two first rows early inside the internal row of that three-row swath
    last_tlast = s.now() - 1
    s.idle(10)
    s.clear()
    s.shift(41, 6)
    s.idle(last_tlast + 40 - s.now())
    s.emit(s.early_row(Scene(rng, 1, (41, 6)), 0, FIRST_ROW, 37))
    s.idle(last_tlast + 97 - s.now())
    s.emit(s.early_row(Scene(rng, 1, (41, 6)), 0, FIRST_ROW, 10))

    # Start the last swath right after the second one
    s.idle(1)
    s.swath(Scene(rng, 2, (41, 6)))
    s.quiet_end()
    return s


def case_config():
    s = Stimulus("config", 106)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    first = make_table(rng)
    second = make_table(rng)
    s.load_table(first)

    # Refuse a WRITE and a second SWAP while a swap is pending
    s.swap()
    s.stage(random_bits(rng, 128))
    s.write(5, random_bits(rng, 128))
    s.swap()
    s.idle(10)

    # Refuse a SHIFT with y = 48, a SHIFT with TLAST low and every unused code
    s.shift(-20, 24)
    s.shift(50, 48)
    s.shift(30, 10, last=0)
    s.command(0, random_bits(rng, 156) << 4)
    for code in range(6, 16):
        s.command(code, random_bits(rng, 156) << 4)
    s.idle(10)
    s.swath(Scene(rng, 2, (-20, 24)), covering=True)

    # Load the released table during the internal row
    s.idle(5)
    s.load_table(second)
    s.idle(10)
    s.clear()
    s.idle(10)

    # Refuse a SWAP and a CLEAR sent with TLAST low
    s.swap(last=0)
    s.clear(last=0)
    s.idle(10)

    # Keep an error found in the cycle of a CLEAR
    s.clear(capture_valid=1)
    s.idle(10)
    s.clear()
    s.idle(10)

    # Refuse a WRITE 7 cycles after the swap row and accept one at 8
    s.swap()
    s.idle(3)
    scene = Scene(rng, 2, (-20, 24))
    s.emit(s.row_beats(scene, 0, FIRST_ROW, s.contexts(True)))
    s.idle(1)
    s.stage(random_bits(rng, 128))
    s.idle(4)
    s.write(17, random_bits(rng, 128))
    s.write(42, random_bits(rng, 128))
    s.idle(3)
    s.emit(s.row_beats(scene, 1, LAST_ROW, s.contexts(True)))
    s.idle(300)

    # Hold scan_en high over a WRITE in an idle period
    s.stage(random_bits(rng, 128))
    s.idle(6)
    s.write(33, random_bits(rng, 128), scan_en=1)
    s.idle(3, scan_en=1)
    s.idle(4)
    s.reset(4)
    s.idle(4)

    # Read the kept table back after the reset
    s.swap()
    s.shift(13, 21)
    s.idle(2)
    contexts = [np.concatenate([[5, 17, 33, 42] * 16, s.contexts(True)[:192]]) for _ in range(2)]
    scene = Scene(rng, 2, (13, 21))
    s.emit(s.row_beats(scene, 0, FIRST_ROW, contexts[0]))
    s.emit(s.row_beats(scene, 1, LAST_ROW, contexts[1]))
    s.idle(270)

    # Reset inside the release interval of a swap and WRITE at the first accepted edge
    s.stage(random_bits(rng, 128))
    s.swap()
    s.emit(s.row_beats(Scene(rng, 1, (13, 21)), 0, FIRST_ROW))
    s.reset(1)
    s.idle(2)
    s.write(51, random_bits(rng, 128))
    s.idle(12)

    # Take a swap by a first row inside an internal row and end that row early
    # The internal row still reads the old table, so WRITEs stay refused until 264 edges after the last row's TLAST.
    s.shift(-7, 33)
    s.swap()
    scene = Scene(rng, 2, (-7, 33))
    s.emit(s.row_beats(scene, 0, FIRST_ROW, s.contexts(True)))
    s.emit(s.row_beats(scene, 1, LAST_ROW, s.contexts(True)))
    last_tlast = s.now() - 1
    s.swap()
    s.emit(s.early_row(Scene(rng, 1, (-7, 33)), 0, FIRST_ROW, 16))
    s.stage(random_bits(rng, 128))
    s.idle(6)
    s.write(24, random_bits(rng, 128))
    s.idle(last_tlast + 263 - s.now())
    s.write(46, random_bits(rng, 128))
    s.write(60, random_bits(rng, 128))
    s.idle(10)
    s.clear()

    # Read the four addresses back
    s.swap()
    s.idle(1)
    scene = Scene(rng, 2, (-7, 33))
    s.emit(s.row_beats(scene, 0, FIRST_ROW, with_addresses(rng, [51, 24, 46, 60])))
    s.emit(s.row_beats(scene, 1, LAST_ROW, with_addresses(rng, [51, 24, 46, 60])))
    s.quiet_end()
    return s


def case_protocol():
    s = Stimulus("protocol", 107)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    s.load_table(make_table(rng))
    s.shift(-6, 27)
    s.swap()
    s.idle(1)
    scene = Scene(rng, 6, (-6, 27))

    # Drop captured TVALID on one pixel beat
    s.emit(s.row_beats(scene, 0, FIRST_ROW))
    beats = s.row_beats(scene, 1, PIXEL)
    beats[77] = beats[77]._replace(capt_valid=0)
    s.emit(beats)
    s.clear()

    # Raise captured TLAST early on the reflected stream
    beats = s.row_beats(scene, 2, PIXEL)
    beats[100] = beats[100]._replace(capr_last=1)
    s.emit(beats)
    s.clear()

    # Raise captured TUSER inside a row
    beats = s.row_beats(scene, 3, PIXEL)
    beats[50] = beats[50]._replace(capt_user=1)
    s.emit(beats)

    # Raise captured TVALID in an idle cycle
    s.idle(1, capt_valid=1)
    s.idle(8)
    s.clear()

    # Leave a gap of three cycles inside a row
    s.emit(s.row_beats(scene, 4, PIXEL), gaps={120: 3})
    s.clear()

    # End a row early with TLAST on beat 200
    beats = s.row_beats(scene, 5, LAST_ROW)[:201]
    beats[200] = beats[200]._replace(ref_last=1, capt_last=1, capr_last=1)
    s.emit(beats)
    s.idle(10)
    s.clear()

    # Send a row of type 0 with no open swath
    dropped = Scene(rng, 2, (-6, 27))
    s.emit(s.row_beats(dropped, 0, PIXEL))
    s.idle(8)
    s.clear()

    # Leave TLAST off the 256th beat and change the type inside a row
    scene = Scene(rng, 3, (-6, 27))
    s.emit(s.row_beats(scene, 0, FIRST_ROW))
    beats = s.row_beats(scene, 1, PIXEL)
    beats[255] = beats[255]._replace(ref_last=0, capt_last=0, capr_last=0)
    s.emit(beats)
    beats = s.row_beats(scene, 2, PIXEL)
    for k in range(1, BEATS):
        beats[k] = beats[k]._replace(ref_user=(int(rng.integers(0, 3)) << 6) | (beats[k].ref_user & 0x3F))
    s.emit(beats)
    s.idle(8)
    s.clear()

    # Start a first row while the swath is open
    s.swath(Scene(rng, 2, (-6, 27)))

    # Load the released table while the internal row runs
    s.idle(5)
    s.load_table(make_table(rng))
    s.idle(10)
    s.clear()
    s.idle(10)

    # Carry out configuration beats inside the rows of a swath
    # The SHIFT right after beat 0 of row 1 also delays the first flag beat of the swath.
    scene = Scene(rng, 4, (-6, 27))
    s.emit(s.row_beats(scene, 0, FIRST_ROW))
    s.emit(s.row_beats(scene, 1, PIXEL), inserts={
        1: lambda: s.shift(-5, 28),
        99: lambda: s.stage(random_bits(rng, 128)),
        101: lambda: s.write(37, random_bits(rng, 128))})
    s.emit(s.row_beats(scene, 2, PIXEL, with_addresses(rng, [37])), inserts={
        50: s.swap,
        180: lambda: s.command(9, random_bits(rng, 156) << 4)})
    s.emit(s.row_beats(scene, 3, LAST_ROW, with_addresses(rng, [37])), inserts={200: s.clear})
    s.quiet_end()
    return s


def case_reset_mid():
    s = Stimulus("reset_mid", 108)
    rng = s.rng
    s.reset(3)
    s.idle(3)
    s.load_table(make_table(rng))
    s.shift(11, 35)
    s.swap()
    s.idle(1)

    # Reset for one cycle at beat 100 and start a row at the first accepted edge
    scene = Scene(rng, 4, (11, 35))
    s.emit(s.row_beats(scene, 0, FIRST_ROW))
    s.emit(s.row_beats(scene, 1, PIXEL))
    beats = s.row_beats(scene, 2, PIXEL)[:101]
    beats[100] = beats[100]._replace(rst_n=0)
    s.emit(beats)
    s.idle(2)
    scene = Scene(rng, 3, (-29, 30))
    s.emit(s.row_beats(scene, 0, FIRST_ROW))
    s.swap()
    s.shift(-29, 30)
    s.emit(s.row_beats(scene, 1, PIXEL))
    s.emit(s.row_beats(scene, 2, LAST_ROW))

    # Reset for one cycle 100 cycles into the internal row
    s.idle(100)
    s.reset(1)
    s.idle(2)
    s.swap()
    s.shift(-45, 3)
    scene = Scene(rng, 3, (-45, 3))
    s.emit(s.row_beats(scene, 0, FIRST_ROW))

    # Hold reset for 20 cycles while the next rows keep arriving
    beats = s.row_beats(scene, 1, PIXEL)
    for k in range(60, 80):
        beats[k] = beats[k]._replace(rst_n=0)
    s.emit(beats)
    s.emit(s.row_beats(scene, 2, LAST_ROW))
    s.idle(8)
    s.shift(52, 18)
    scene = Scene(rng, 2, (52, 18))
    s.emit(s.row_beats(scene, 0, FIRST_ROW))
    s.swap()
    s.emit(s.row_beats(scene, 1, LAST_ROW))
    s.idle(270)

    # Cut a first row by a reset, leave TLAST off its 256th beat and send a row of type 0 at once
    # The cut row ends only at a TLAST or an idle cycle, so the row of type 0 is part of it and raises no error.
    scene = Scene(rng, 2, (0, 32))
    beats = s.row_beats(scene, 0, FIRST_ROW)
    beats[90] = beats[90]._replace(rst_n=0)
    beats[255] = beats[255]._replace(ref_last=0, capt_last=0, capr_last=0)
    s.emit(beats)
    s.emit(s.row_beats(scene, 1, PIXEL))
    s.swap()
    s.shift(-17, 45)
    s.swath(Scene(rng, 2, (-17, 45)))

    # Cut a first row the same way and send a first row at once
    # That first row is part of the cut row too, so its captured TUSER is a stream mismatch.
    scene = Scene(rng, 2, (0, 32))
    beats = s.row_beats(scene, 0, FIRST_ROW)
    beats[250] = beats[250]._replace(rst_n=0)
    beats[255] = beats[255]._replace(ref_last=0, capt_last=0, capr_last=0)
    s.emit(beats)
    s.emit(s.row_beats(scene, 0, FIRST_ROW))
    s.swap()
    s.shift(40, 2)
    s.swath(Scene(rng, 2, (40, 2)))
    s.quiet_end()
    return s


def case_reset_sweep():
    s = Stimulus("reset_sweep", 109)
    rng = s.rng
    s.junk(40)
    s.reset(1)
    s.idle(2)
    s.load_table(make_table(rng))
    shift = random_shift(rng)
    s.shift(*shift)
    s.swap()
    s.idle(1)
    in_flight = [0, 1] + list(range(8, 128, 8))
    first_rows = list(range(128, 256, 16))
    row_ends = [BEATS - 2, BEATS - 1, BEATS]
    last_tlast = None
    for number, position in enumerate(in_flight + first_rows + row_ends):
        label = position if position < BEATS else "after TLAST"
        print(f"  reset at beat {label}    ", end="\r", flush=True)

        # Interrupt a first row once the last internal row has left
        # The reset must fall after the last flag beat of that internal row, TLAST + 268.
        if position in first_rows:
            s.idle(max(0, last_tlast + 266 - position - s.now()))
            beats = s.row_beats(Scene(rng, 1, shift), 0, FIRST_ROW)

        # Interrupt row 1 of a swath with flag beats in flight
        # Early resets wait a few idle cycles so the previous internal row can leave.
        else:
            scene = Scene(rng, 2, shift)
            s.emit(s.row_beats(scene, 0, FIRST_ROW))
            s.idle(max(0, 9 - position))
            beats = s.row_beats(scene, 1, PIXEL)

        # Check a two-row swath after a reset at a row end, which starts at the first accepted edge
        if position in row_ends:
            if position < BEATS:
                beats[position] = beats[position]._replace(rst_n=0)
            s.emit(beats)
            if position == BEATS:
                s.reset(1)
            s.idle({BEATS - 2: 1, BEATS - 1: 2, BEATS: 2}[position])
            shift = random_shift(rng)
            scene = Scene(rng, 2, shift)
            s.emit(s.row_beats(scene, 0, FIRST_ROW))
            s.swap()
            s.shift(*shift)
            s.emit(s.row_beats(scene, 1, LAST_ROW))
            last_tlast = s.now() - 1
            continue

        # Let the cut row run to its TLAST, or stop it a few beats after the reset
        # A stopped row ends at an idle cycle, or at once at the next configuration beat.
        beats[position] = beats[position]._replace(rst_n=0)
        if number % 4 == 3:
            s.emit(beats)
        else:
            s.emit(beats[:position + 6])
            if number % 4 != 1:
                s.idle(1)

        # Check a two-row swath after the reset
        shift = random_shift(rng)
        s.shift(*shift)
        s.swap()
        scene = Scene(rng, 2, shift)
        s.emit(s.row_beats(scene, 0, FIRST_ROW))
        s.emit(s.row_beats(scene, 1, LAST_ROW))
        last_tlast = s.now() - 1
    print()
    s.quiet_end()
    return s


# Flags of flat, edge, corner and line-end, so each class shows as its own pair
CLASS_FLAGS = ((0, 0), (1, 0), (1, 1), (0, 1))
FLAT, EDGE, CORNER, LINE_END = range(4)
ALL_ONES = 0xFFFFFFFF

# Windows at the rule boundaries, with E, C and T set from each window's det and mag2
DIRECTED = (
    ("det = C + 1, mag2 = E", "peak", 30, (5, -3), CORNER, lambda det, mag2: (mag2, det - 1, 0)),
    ("det = C + 1, mag2 = E = 0", "peak", 12, (0, 0), CORNER, lambda det, mag2: (0, det - 1, ALL_ONES)),
    ("det = C + 1, E all ones", "peak", -25, (-7, 2), CORNER, lambda det, mag2: (ALL_ONES, det - 1, 0)),
    ("det = C, mag2 = E", "peak", 21, (4, 6), FLAT, lambda det, mag2: (mag2, det, 0)),
    ("det = C + 1, mag2 = E + 1", "peak", -17, (3, 8), CORNER, lambda det, mag2: (mag2 - 1, det - 1, 0)),
    ("det = C, mag2 = E + 1", "peak", 26, (-6, -5), EDGE, lambda det, mag2: (mag2 - 1, det, 0)),
    ("-det = T + 1, mag2 = E", "saddle", 20, (6, 1), FLAT, lambda det, mag2: (mag2, 0, -det - 1)),
    ("-det = T + 1, mag2 = E + 1", "saddle", -23, (-2, 7), LINE_END, lambda det, mag2: (mag2 - 1, 0, -det - 1)),
    ("-det = T, mag2 = E + 1", "saddle", 18, (5, 5), EDGE, lambda det, mag2: (mag2 - 1, 0, -det)),
    ("-det = T, mag2 = E", "saddle", -28, (-4, -3), FLAT, lambda det, mag2: (mag2, 0, -det)),
    ("-det = T + 1, mag2 = E + 1, C = -det", "saddle", 15, (1, -9), LINE_END,
     lambda det, mag2: (mag2 - 1, -det, -det - 1)),
)


def draw_window(image, row, column, kind, strength, slope):
    """A 3x3 window on a ramp, with a peak (det > 0) or a saddle (det < 0) at its centre."""
    for r in (-1, 0, 1):
        for q in (-1, 0, 1):
            value = 400 + slope[0] * q + slope[1] * r
            if kind == "peak" and r == 0 and q == 0:
                value += strength
            if kind == "saddle":
                value += strength * r * q
            image[row + r, column + q] = value


def model_rows(scene, shift, contexts, entries, valid):
    rows = []
    for index in range(scene.rows):
        row = model.Row("swath", PIXEL, 0, index=index, shift=shift, valid=valid, entries=entries)
        row.allocate()
        row.ref_t[:] = scene.ref_t[index]
        row.ref_r[:] = scene.ref_r[index]
        row.capt_t[:] = scene.capt_t[index]
        row.capt_r[:] = scene.capt_r[index]
        row.context[:] = contexts[index]
        rows.append(row)
    return rows


def case_class_order():
    s = Stimulus("class_order", 110)
    rng = s.rng
    shift = (0, 32)
    scene = Scene(rng, 3, shift, defects=0)
    first_address = model.TABLE_DEPTH - len(DIRECTED)
    contexts = [rng.integers(0, first_address, BEATS) for _ in range(scene.rows)]

    # Draw the windows into the middle row, 16 beats apart, and offset the captured pixel at each centre
    # The shift (0, 32) resamples output row 1 from captured row 1 alone, so each magnitude is four times the offset.
    places = []
    for i, (_, kind, strength, slope, _, _) in enumerate(DIRECTED):
        beat = 8 + 16 * i
        column = LANES * beat + i % LANES
        draw_window(scene.ref_t, 1, column, kind, strength, slope)
        scene.capt_t[1, column] = scene.ref_t[1, column] + 9
        scene.capt_r[1, column] = scene.ref_r[1, column] + 13
        contexts[1][beat] = first_address + i
        places.append(column)

    # Compute det, mag2 and the magnitudes with the model's filter
    result = model.compute_row(model_rows(scene, shift, contexts, (None,) * model.TABLE_DEPTH, False), 1, False)

    # Set the thresholds of each window's own table entry
    table = make_table(rng)
    for i, (label, kind, _, _, klass, rule) in enumerate(DIRECTED):
        column = places[i]
        det = int(result["det"][column])
        mag2 = int(result["mag2"][column])
        t_mag = int(result["t_mag"][column])
        r_mag = int(result["r_mag"][column])
        assert (det > 0) == (kind == "peak") and t_mag > 0 and r_mag > 0, label
        edge, corner, line_end = rule(det, mag2)
        assert min(edge, corner, line_end) >= 0, label
        low = edge | (corner << 32) | (line_end << 64) | (random_bits(rng, 32) << 96)
        high = 0
        for code, (t_flag, r_flag) in enumerate(CLASS_FLAGS):
            word = (t_mag - t_flag) | (int(rng.integers(0, 16)) << 12)
            word |= ((r_mag - r_flag) << 16) | (int(rng.integers(0, 16)) << 28)
            high |= word << (32 * code)
        table[first_address + i] = (low, high)
        s.intended.append((1, column, klass, CLASS_FLAGS[klass]))
        print(f"  column {column:4d}: {label:38s} det {det:9d} mag2 {mag2:6d} C {corner:10d} E {edge:10d} "
              f"T {line_end:10d} {model.CLASS_NAMES[klass]}, flags {CLASS_FLAGS[klass]}")

    # Send one swath with the table active
    s.reset(3)
    s.idle(3)
    s.load_table(table)
    s.shift(*shift)
    s.swap()
    s.idle(2)
    for index, row_type in enumerate((FIRST_ROW, PIXEL, LAST_ROW)):
        s.emit(s.row_beats(scene, index, row_type, contexts[index]))
    s.quiet_end()
    return s


CASE_BUILDERS = [
    case_workload, case_row_edges, case_settings, case_gaps, case_swath_end,
    case_early_first, case_config, case_protocol, case_reset_mid, case_reset_sweep, case_class_order,
]


def statistics(beats):
    pixels = len(beats) * LANES
    if not pixels:
        return {"t_rate": 0.0, "r_rate": 0.0, "classes": [0, 0, 0, 0]}
    t_set = sum(sum(b.flags[:LANES]) for b in beats)
    r_set = sum(sum(b.flags[LANES:]) for b in beats)
    classes = [0, 0, 0, 0]
    for b in beats:
        for c in b.classes:
            classes[c] += 1
    return {"t_rate": t_set / pixels, "r_rate": r_set / pixels,
            "classes": [c / pixels for c in classes]}


def check_intended(stimulus, beats):
    """Assert that each directed pixel of a case has its intended class and flags."""
    by_place = {(beat.row, beat.index): beat for beat in beats}
    for row, column, klass, (t_flag, r_flag) in stimulus.intended:
        beat = by_place[(row, column // LANES)]
        lane = column % LANES
        got = (beat.classes[lane], beat.flags[lane], beat.flags[LANES + lane])
        if got != (klass, t_flag, r_flag):
            raise AssertionError(f"{stimulus.name}: pixel ({row}, {column}) has class {got[0]} and flags "
                                 f"{got[1:]}, not class {klass} and flags {(t_flag, r_flag)}")


def write_case(stimulus, beats, points, windows):
    stem = str(CASES / stimulus.name)
    with open(stem + ".in.hex", "w") as handle:
        handle.write(model.HEADER + "\n")
        for vector in stimulus.lines:
            handle.write(model.hex_line(model.pack_input(vector), model.INPUT_BITS) + "\n")
    model.write_results(stem, beats, points, windows)


def main():
    parser = argparse.ArgumentParser(description="Generate the slice test cases.")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    options = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    total = 0
    for builder in CASE_BUILDERS:
        name = builder.__name__[len("case_"):]
        if options.names and name not in options.names:
            continue
        started = time.time()
        print(f"{name}: building stimulus", flush=True)
        stimulus = builder()
        print(f"{name}: running the model on {len(stimulus.lines)} cycles", flush=True)
        slice_model, beats, points, windows = model.run(stimulus.lines)
        check_intended(stimulus, beats)
        if stimulus.intended:
            print(f"{name}: {len(stimulus.intended)} directed pixels have their intended class and flags", flush=True)
        write_case(stimulus, beats, points, windows)
        stats = statistics(beats)
        total += len(stimulus.lines)
        classes = " ".join(f"{n} {100 * f:.1f}%" for n, f in zip(model.CLASS_NAMES, stats["classes"]))
        print(f"{name}: {len(stimulus.lines)} cycles, {len(beats)} flag beats, {len(points)} checkpoints, "
              f"flags set {100 * stats['t_rate']:.1f}% transmitted {100 * stats['r_rate']:.1f}% reflected, "
              f"{classes}, {time.time() - started:.1f} s", flush=True)
    print(f"total: {total} cycles")
    if total > CYCLE_BUDGET and not options.names:
        print(f"total exceeds the budget of {CYCLE_BUDGET} cycles")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
