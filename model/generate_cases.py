#!/usr/bin/env python3
import argparse
import bisect
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from nlc_model import (  # noqa: E402
    ADDR_ADAPT_CTRL, ADDR_ADAPT_STATUS, ADDR_CLIP_COUNT, ADDR_COEF, ADDR_COEF_HIGH,
    ADDR_DESKEW, ADDR_DISCARD_COUNT, ADDR_DROP_COUNT, ADDR_ENABLE, ADDR_ID, ADDR_MU_SHIFT,
    ADDR_RANGE, ADDR_RESID_DELAY, ADDR_UPDATE_COUNT, BANDS, BANK_WORDS, BUSY,
    CONTINUOUS, COEF_MASK, Cycle, Engine, OK, OP_READ, OP_WRITE, READ_ONLY, ROUND_SHIFT,
    SET_WORDS, START, STOP, TAPS, Timing, UNKNOWN_ADDRESS, clamp, join_pair, packet, sat16,
    terms, word_index,
)

MAGIC = 0x4E4C4331
REPEAT = 0x52455054
MAX_LINES = 8192
SCRIPT = "model/generate_cases.py"

# First packet cycles, counted from the cycle in which rst_n rises, whose
# coefficient access and whose START the adaptation accepts after
# initialization. START waits for the initial commit's settle.
READY = (Timing.RESET_DELAY + Timing.FIRST_ZERO_WRITE + Timing.ZERO_WRITES + SET_WORDS - 1
         + Timing.COMMIT - Timing.ADAPT_PORT_REGISTER)
START_READY = READY + Timing.SETTLE


class Scenario:
    def __init__(self, name, seed, length):
        self.name = name
        self.rng = random.Random(seed)
        self.cycles = [Cycle() for _ in range(length)]
        self.feedback = None
        self.engine = None
        self.outputs = None
        self.repeats = []

    def __len__(self):
        return len(self.cycles)

    def grow(self, length):
        self.cycles += [Cycle() for _ in range(length - len(self))]

    def repeat(self, start, stop):
        """Cycles start..stop-1 are written as one line that repeats cycle start-1."""
        assert start >= 1 and stop > start and (not self.repeats or self.repeats[-1][1] <= start)
        self.repeats.append((start, stop))

    # RESET
    def reset(self, start, length):
        for cycle in range(start, start + length):
            self.cycles[cycle].rst_n = 0
        return start + length

    # BANDS
    def band(self, band, start, stop, samples=None, valid=None):
        """Band pairs in start..stop-1; samples(cycle) gives a pair of samples."""
        for cycle in range(start, min(stop, len(self))):
            entry = self.cycles[cycle]
            if valid is not None and not valid(cycle):
                entry.band_valid &= ~(1 << band)
                entry.band_data[band] = self.rng.getrandbits(32)
                continue
            early, late = samples(cycle) if samples else self.noise()
            entry.band_valid |= 1 << band
            entry.band_data[band] = join_pair(early, late)

    def noise(self, scale=32767):
        return (self.rng.randint(-scale - 1, scale), self.rng.randint(-scale - 1, scale))

    def tone(self, band, amplitude=20000, square=0.08):
        """A two-tone signal with a second-order product of its own."""
        frequency = (0.031 + 0.017 * band, 0.113 - 0.011 * band)

        def samples(cycle):
            pair = []
            for n in (2 * cycle, 2 * cycle + 1):
                x = amplitude * (0.6 * math.sin(2 * math.pi * frequency[0] * n)
                                 + 0.4 * math.sin(2 * math.pi * frequency[1] * n + band))
                x += square * x * x / 32768 + self.rng.gauss(0, 300)
                pair.append(int(max(-32768, min(32767, round(x)))))
            return tuple(pair)
        return samples

    def gaps(self, probability, burst=4):
        """Valid pattern with single-cycle and short gaps."""
        pattern = {}

        def valid(cycle):
            if cycle not in pattern:
                if self.rng.random() < probability:
                    length = 1 if self.rng.random() < 0.6 else self.rng.randint(2, burst)
                    for offset in range(length):
                        pattern[cycle + offset] = False
                pattern.setdefault(cycle, True)
            return pattern[cycle]
        return valid

    # RESIDUAL LINK
    def resid(self, start, stop, scale=12000, valid=None):
        for cycle in range(start, min(stop, len(self))):
            entry = self.cycles[cycle]
            if entry.resid_config:
                continue
            if valid is not None and not valid(cycle):
                entry.resid_valid = 0
                entry.resid_data = [self.rng.getrandbits(32) for _ in range(BANDS)]
                continue
            entry.resid_valid = 1
            entry.resid_data = [join_pair(*self.noise(scale)) for _ in range(BANDS)]

    def recombiner(self, delay):
        """Residual = the corrected pair that left corr_out delay cycles earlier."""
        self.feedback = delay

    # PACKETS
    def packet(self, cycle, word):
        entry = self.cycles[cycle]
        assert not entry.resid_config, (self.name, cycle)
        entry.resid_config = 1
        entry.resid_valid = self.rng.getrandbits(1)
        entry.resid_data = [word] + [self.rng.getrandbits(32) for _ in range(BANDS - 1)]
        return cycle + 1

    def write(self, cycle, address, data):
        return self.packet(cycle, packet(OP_WRITE, address, data))

    def read(self, cycle, address):
        return self.packet(cycle, packet(OP_READ, address, self.rng.getrandbits(16)))

    def coef(self, cycle, band, word, value):
        """COEF_HIGH then the word; returns the next free cycle."""
        value &= COEF_MASK
        cycle = self.write(cycle, ADDR_COEF_HIGH, value >> 16)
        return self.write(cycle, ADDR_COEF + 64 * band + word, value & 0xFFFF)

    def coef_set(self, cycle, coefficients, active_range=0):
        """Writes a set for every band into one range, the active one last."""
        for band in range(BANDS):
            for word in range(SET_WORDS):
                cycle = self.coef(cycle, band, SET_WORDS * active_range + word,
                                  coefficients[band][word])
        return cycle

    def random_set(self, scale):
        limit = int(scale * (1 << 26))
        return [[self.rng.randint(-limit, limit) for _ in range(SET_WORDS)]
                for _ in range(BANDS)]

    # BENCH MARKERS
    def mark(self, cycle):
        self.cycles[cycle].mark = 1

    def measure(self, start, stop):
        for cycle in range(start, min(stop, len(self))):
            self.cycles[cycle].measure = 1

    # RUN
    def run(self):
        engine = Engine()
        outputs = []
        for cycle, stimulus in enumerate(self.cycles):
            if self.feedback is not None and not stimulus.resid_config:
                source = cycle - self.feedback
                if source >= 0 and outputs[source].corr_valid == (1 << BANDS) - 1:
                    stimulus.resid_valid = 1
                    stimulus.resid_data = list(outputs[source].corr_data)
                else:
                    stimulus.resid_valid = 0
                    stimulus.resid_data = [0] * BANDS
            outputs.append(engine.step(cycle, stimulus))
        self.engine = engine
        self.outputs = outputs
        return outputs

    def events(self, kind):
        return [e for e in self.engine.adaptation.trace if e[0] == kind]

    def statuses(self):
        return [(c, o.status_data) for c, o in enumerate(self.outputs) if o.status_valid]

    # FILE
    def line(self, cycle):
        stimulus = self.cycles[cycle]
        output = self.outputs[cycle]
        control_in = (stimulus.mark << 7 | stimulus.rst_n << 6 | stimulus.resid_config << 5
                      | stimulus.resid_valid << 4 | stimulus.band_valid)
        control_out = (output.check << 7 | output.measure << 6 | 1 << 5
                       | output.status_valid << 4 | output.corr_valid)
        band = sum((stimulus.band_data[b] & 0xFFFFFFFF) << (32 * b) for b in range(BANDS))
        resid = sum((stimulus.resid_data[b] & 0xFFFFFFFF) << (32 * b) for b in range(BANDS))
        corr = sum((output.corr_data[b] & 0xFFFFFFFF) << (32 * b) for b in range(BANDS))
        return (f"{control_in:02x}_{band:032x}_{resid:032x}_"
                f"{control_out:02x}_{corr:032x}_{output.status_data:08x}")

    def write_file(self, folder):
        body = []
        cycle = 0
        for start, stop in self.repeats + [(len(self), len(self))]:
            body += [self.line(c) for c in range(cycle, start)]
            if stop > start:
                # Every repeated cycle must drive and expect exactly what the
                # cycle before the span did.
                previous = self.line(start - 1)
                differ = [c for c in range(start, stop) if self.line(c) != previous]
                expect(not differ, f"{self.name}: cycle {differ[:1]} differs from cycle {start - 1} "
                       f"in a repeated span")
                body.append(f"{REPEAT:08x}_{stop - start:08x}")
            cycle = stop
        expect(len(body) <= MAX_LINES, f"{self.name}: {len(body)} lines, the bench holds {MAX_LINES}")
        title = f"// Run {self.name}: {len(self)} cycles."
        if self.repeats:
            title = f"// Run {self.name}: {len(self)} cycles in {len(body)} lines."
        lines = [f"// Generated by {SCRIPT} from the reference model; do not edit.", title,
                 f"{MAGIC:08x}_{len(body):08x}"] + body
        path = folder / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        return path


def start_of(scenario, packet_cycle, resid_delay):
    """Adaptation cycles A and E of a START packet's first attempt."""
    first = packet_cycle + Timing.ADAPT_PORT_REGISTER + Timing.REGISTER_CYCLE
    return first, first + resid_delay + Timing.CAPTURE_ROWS - 1


def restarted_commit(register_cycle):
    """Commit of a load restarted in a register cycle, with no host cycle after it."""
    return register_cycle + Timing.RESTART_FIRST_READ + SET_WORDS - 1 + Timing.COMMIT


def next_attempt(commit):
    """A of the continuous attempt that follows a commit's settle."""
    return commit + Timing.SETTLE + Timing.NEXT_ATTEMPT


def row_out(first):
    """Cycle r in which row 0 of an attempt begun in A leaves corr_out."""
    return first + Timing.ROW_TO_CORR_OUT


def last_row_in(end):
    """resid_in cycle e of an attempt's last residual row."""
    return end - Timing.RESID_PORT


def expect(condition, message):
    if not condition:
        raise SystemExit(f"generate_cases: {message}")


def check_captures(s):
    """Every accepted capture was made with one set, the latched range's, and one enable
    setting.

    Row i of an attempt holds the terms of the pair that entered the
    coefficient multiply in cycle A+i-2, and its residual is that pair's
    corrected output. At the sequence's first row the set in use must equal
    the latched range's words, and from there to the accepted attempt's last
    row no commit may take effect. Retries count from the sequence's first
    attempt, since host writes held during a sequence change the bank but not
    the slices. The enables of all bands must be the same at every row of the
    accepted attempt.
    """
    engine = s.engine
    lag = Timing.BASIS_IN - Timing.MULTIPLY
    attempts = s.events("attempt")
    accepted = 0
    misses = []

    def expect(condition, message):
        if not condition:
            misses.append(message)

    for _, verdict, bad in s.events("verdict"):
        if bad:
            continue
        _, start, latched, _, sequence_start = [a for a in attempts if a[1] < verdict][-1]
        _, _, _, words, _ = [a for a in attempts if a[1] == sequence_start][-1]
        first = sequence_start - lag
        last = start + Timing.CAPTURE_ROWS - 1 - lag
        for band in range(BANDS):
            in_use = engine.in_use[band]
            expect(in_use.at(first) == words[band],
                   f"{s.name}: capture from cycle {sequence_start} used another set than range "
                   f"{latched}'s in band {band}")
            changes = [c for c, value in in_use.changes[1:] if first < c <= last]
            expect(not changes, f"{s.name}: a commit took effect in cycle {changes[:1]} inside "
                   f"the capture from cycle {sequence_start}")
        settings = [tuple(engine.enables[band].at(start - lag + row) for band in range(BANDS))
                    for row in range(Timing.CAPTURE_ROWS)]
        mixed = [row for row, setting in enumerate(settings) if setting != settings[0]]
        if mixed:
            row = mixed[0]
            misses.append(f"{s.name}: the capture from cycle {start} multiplied row {row} in "
                          f"cycle {start - lag + row} with enables {settings[row]}, row 0 with "
                          f"{settings[0]}")
        accepted += 1
    if misses:
        raise SystemExit("generate_cases: " + "\n  ".join(misses))
    return accepted


def check_half_shift(s):
    """Every band's output valid, and its samples under a zero estimate, from its input.

    The pair that entered band_in in cycle c leaves corr_out in c+14+D. With
    DESKEW_HALF it is valid only when cycles c-1 and c were, and holds the
    later sample of c-1 low and the earlier sample of c high. Only input
    cycles whose DESKEW setting held, without a reset, from a margin before
    c to a margin after the output are compared.
    """
    margin = 8
    length = len(s)
    in_reset = [c < Timing.RESET_DELAY or s.cycles[c - Timing.RESET_DELAY].rst_n == 0
                for c in range(length)]
    lag = Timing.CORR_OUT - Timing.MULTIPLY
    pairs = 0
    values = 0
    misses = []
    for band in range(BANDS):
        # Setting in force per input cycle
        setting = []
        changed = []
        pending = {}
        current = (1, 0)
        for cycle, entry in enumerate(s.cycles):
            if in_reset[cycle]:
                current = (1, 0)
                pending = {}
                changed.append(cycle)
            elif cycle in pending:
                current = pending.pop(cycle)
                changed.append(cycle)
            if not in_reset[cycle] and entry.resid_config:
                word = entry.resid_data[0]
                if (word >> 28 == OP_WRITE and (word >> 16) & 0xFFF == ADDR_DESKEW + band
                        and word & 0x1F):
                    pending[cycle + Timing.DESKEW_CLEAR] = (word & 0x1F, (word >> 5) & 1)
            setting.append(current)

        # Expected outputs
        valid = [(entry.band_valid >> band) & 1 for entry in s.cycles]
        data = [entry.band_data[band] & 0xFFFFFFFF for entry in s.cycles]
        for cycle in range(1, length):
            cycles, half = setting[cycle]
            out = cycle + Timing.CORR_OUT + cycles
            if out >= length:
                continue
            near = bisect.bisect_left(changed, cycle - margin)
            if near < len(changed) and changed[near] <= out + margin:
                continue
            if half:
                expected = valid[cycle - 1] & valid[cycle]
                word = (data[cycle - 1] >> 16) | ((data[cycle] & 0xFFFF) << 16)
            else:
                expected = valid[cycle]
                word = data[cycle]
            output = s.outputs[out]
            got = (output.corr_valid >> band) & 1
            value = output.corr_data[band] & 0xFFFFFFFF
            pairs += 1
            if got != expected:
                misses.append(f"{s.name}: band {band} input cycle {cycle} (DESKEW {cycles}, "
                              f"HALF {half}): corr_out valid {got} in cycle {out}, "
                              f"expected {expected}")
                continue
            if not expected:
                if value:
                    misses.append(f"{s.name}: band {band} corr_out {value:08x} while invalid "
                                  f"in cycle {out}")
                continue
            multiply = out - lag
            own = s.engine.in_use[band].at(multiply)[:2 * TAPS]
            silent = not any(own) or not s.engine.enables[band].at(multiply)[0]
            if band > 0:
                fold = s.engine.in_use[band - 1].at(multiply)[2 * TAPS:]
                silent &= not any(fold) or not s.engine.enables[band - 1].at(multiply)[1]
            if not silent:
                continue
            values += 1
            if value != word:
                misses.append(f"{s.name}: band {band} corr_out {value:08x} in cycle {out}, "
                              f"expected {word:08x} from input cycle {cycle} (HALF {half})")
    if misses:
        raise SystemExit("generate_cases: " + "\n  ".join(misses[:20]))
    return pairs, values


# SCENARIOS
def workload():
    """All bands at full rate with continuous adaptation on a recombiner loop."""
    s = Scenario("workload", 1, 1790)
    released = s.reset(0, 8)
    deskew = [1, 12, 20, 31]
    cycle = released + 4
    for band in range(BANDS):
        cycle = s.write(cycle, ADDR_DESKEW + band, deskew[band])
    loop = 4
    cycle = s.write(cycle, ADDR_MU_SHIFT, 12)
    cycle = s.write(cycle, ADDR_RESID_DELAY, loop + 6)

    first = 40
    for band in range(BANDS):
        s.band(band, first, len(s), s.tone(band))
    s.mark(first)
    s.measure(first + Timing.CORR_OUT + max(deskew), len(s))
    s.recombiner(loop)

    start = released + START_READY + 2
    s.write(start, ADDR_ADAPT_CTRL, START | CONTINUOUS)
    s.run()
    expect(len(s.events("update")) == 2, "workload: two updates expected")
    expect(not [e for e in s.events("verdict") if e[2]], "workload: a capture was discarded")
    return s


def band_gaps():
    """Valid gaps on every band, coefficient loads and enable changes."""
    s = Scenario("band_gaps", 2, 1300)
    released = s.reset(0, 6)
    cycle = s.write(released + 4, ADDR_DESKEW + 2, 5)
    cycle = s.write(cycle, ADDR_DESKEW + 3, 2)

    rails = (-32768, -32767, 32766, 32767)

    def samples(cycle):
        return tuple(s.rng.choice(rails) if s.rng.random() < 0.1 else s.rng.randint(-32768, 32767)
                     for _ in range(2))

    for band, probability in enumerate((0.05, 0.15, 0.3, 0.02)):
        s.band(band, 20, len(s) - 30, samples, valid=s.gaps(probability, burst=3 + band))
    # Single-cycle gaps on every band at the same time.
    for cycle in range(700, 760, 7):
        s.cycles[cycle].band_valid = 0

    # Coefficient set in range 0 by host writes; each write restarts the load.
    cycle = released + READY + 1
    cycle = s.coef_set(cycle, s.random_set(0.08))
    # Words of range 1 are not active and start no load.
    for word in (0, 5, 7):
        cycle = s.coef(cycle, 1, SET_WORDS + word, s.rng.randint(-(1 << 27), (1 << 27) - 1))
    for band in range(BANDS):
        for word in (0, 3, SET_WORDS + 5, 63):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)

    # Enable changes in mid-stream, band 3's fold enable is refused.
    cycle += 40
    for band, value in enumerate((0x1, 0x2, 0x0, 0x3)):
        cycle = s.write(cycle, ADDR_ENABLE + band, value)
    for band in range(BANDS):
        cycle = s.read(cycle, ADDR_ENABLE + band)
    cycle += 60
    for band, value in enumerate((0x2, 0x1, 0x3, 0x0)):
        cycle = s.write(cycle, ADDR_ENABLE + band, value)
    cycle += 60
    for band, value in enumerate((0x0, 0x3, 0x1, 0x1)):
        cycle = s.write(cycle, ADDR_ENABLE + band, value)
    # Band 0's filters enabled for exactly one pair.
    cycle += 20
    for value in (0x3, 0x0, 0x0, 0x3, 0x0):
        cycle = s.write(cycle, ADDR_ENABLE, value)
    cycle += 60
    for band in range(BANDS):
        cycle = s.write(cycle, ADDR_ENABLE + band, 0x3)
        cycle += 3

    # A single host write into the active range while traffic runs.
    cycle += 50
    cycle = s.coef(cycle, 1, 2, 0x0BADC0D)
    cycle = s.read(cycle, ADDR_COEF + 64 + 2)
    cycle += 200
    cycle = s.coef(cycle, 2, 6, -(1 << 26))

    # Fold estimates at a rounding step
    # Band 0's fold set and pairs 1 to 3 below put the exact sum of each earlier
    # sample less than 64 above a step, with bit 6 set in all four lower partial
    # products (coefficient bits 13:0 times the term), so losing that bit in any
    # one of them lowers the estimate by one. Band 1 carries zeros meanwhile, so
    # its corr_out is the negated fold estimate.
    fold = (-3114452, 4180947, -4309953, -1089361)
    pairs = [(0, -19784), (-32743, -14632), (-32477, -11670), (-32243, 0)]
    cycle += 100
    for word, value in enumerate(fold):
        cycle = s.coef(cycle, 0, 2 * TAPS + word, value)
    directed = cycle + 50
    s.band(0, directed, directed + len(pairs), lambda c: pairs[c - directed])
    s.band(1, directed - 1, directed + len(pairs), lambda c: (0, 0))
    s.run()
    expect(len(s.events("restart")) >= 30, "band_gaps: host writes restarted too few loads")

    multiply = directed + Timing.MULTIPLY + 1  # DESKEW 1 on band 0
    in_use = s.engine.in_use[0]
    expect(in_use.at(multiply) == in_use.at(multiply + len(pairs)) and
           in_use.at(multiply)[2 * TAPS:] == tuple(v & COEF_MASK for v in fold),
           "band_gaps: the directed fold set is not in use for the directed pairs")
    for before, pair in zip(pairs, pairs[1:]):
        total = 1 << (ROUND_SHIFT - 1)
        bits = 0
        for term, (now, back) in enumerate(zip(terms(pair[0]), terms(before[1]))):
            for tap, value in enumerate((now, back)):
                coefficient = fold[TAPS * term + tap]
                total += coefficient * value
                bits += ((coefficient & 0x3FFF) * value) >> 6 & 1
        expect(total % (1 << ROUND_SHIFT) < 64 and bits == 4,
               f"band_gaps: the fold estimate of {pair} is off a rounding step")
    return s


def deskew():
    """DESKEW from 1 to 31 and back in mid-stream, with HALF."""
    s = Scenario("deskew", 3, 1100)
    released = s.reset(0, 6)
    cycle = released + 4
    for band, (cycles, half) in enumerate(((1, 0), (31, 1), (7, 0), (31, 0))):
        cycle = s.write(cycle, ADDR_DESKEW + band, cycles | half << 5)

    for band in range(BANDS):
        s.band(band, 30, len(s) - 20)
    s.band(2, 500, 520, valid=s.gaps(0.3))

    cycle = released + READY + 1
    cycle = s.coef_set(cycle, s.random_set(0.1))

    # Changes in both directions while data flows.
    plan = [
        (300, 0, 31, 0), (300 + 2, 3, 1, 0), (300 + 4, 2, 19, 1),
        (420, 0, 1, 1), (424, 1, 31, 0), (428, 3, 30, 1),
        (560, 2, 31, 0), (561, 1, 1, 0), (640, 0, 31, 1),
        (700, 1, 31, 1), (703, 3, 0, 0), (660, 2, 3, 0), (760, 2, 19, 0),
        (761, 2, 19, 0), (840, 0, 1, 0), (900, 3, 31, 0),
    ]
    for cycle, band, cycles, half in plan:
        s.write(cycle, ADDR_DESKEW + band, cycles | half << 5)
    cycle = 960
    for band in range(BANDS):
        cycle = s.read(cycle, ADDR_DESKEW + band)
    s.run()
    return s


def rails():
    """Clipped inputs at both rails, saturating estimates and a full-scale residual block,
    then the clip counters."""
    s = Scenario("rails", 4, 2240)
    released = s.reset(0, 6)
    cycle = s.write(released + 4, ADDR_MU_SHIFT, 0)
    cycle = s.write(cycle, ADDR_RESID_DELAY, 0)

    low, high = -32768, 32767

    def rail_pattern(cycle):
        phase = (cycle // 9) % 4
        if phase == 0:
            return low, low
        if phase == 1:
            return high, high
        if phase == 2:
            return low, high
        return s.rng.choice((low, high, -32767, 0)), s.rng.choice((low, high, 32766))

    for band in range(BANDS):
        s.band(band, 20, 150, rail_pattern)

    # Coefficients at both ends of the range make every estimate saturate.
    top, bottom = (1 << 27) - 1, -(1 << 27)
    coefficients = [[top if (band + word) % 2 else bottom for word in range(SET_WORDS)]
                    for band in range(BANDS)]
    coefficients[0][word_index(0, 0, 0)] = 0
    cycle = released + READY + 1
    cycle = s.coef_set(cycle, coefficients)
    for band in range(BANDS):
        s.band(band, cycle + 20, cycle + 200, rail_pattern)

    # Full-scale block: every input and residual at the positive rail, then a
    # block at the negative rail, each updated with MU_SHIFT 0.
    start = cycle + 40
    first, end = start_of(s, start, 0)
    s.write(start, ADDR_ADAPT_CTRL, START)
    for band in range(BANDS):
        s.band(band, cycle + 200, first + 300, lambda c: (high, high))
    s.resid(first - 10, end + 10, valid=None)
    for entry in s.cycles[first - 10:end + 10]:
        if not entry.resid_config:
            entry.resid_data = [join_pair(high, high)] * BANDS
    commit = end + 545
    start = commit + 10
    first, end = start_of(s, start, 0)
    s.write(start, ADDR_ADAPT_CTRL, START)
    for band in range(BANDS):
        s.band(band, first - 40, first + 300, lambda c: (low, low))
    s.resid(first - 10, end + 10)
    for entry in s.cycles[first - 10:end + 10]:
        if not entry.resid_config:
            entry.resid_data = [join_pair(low, low)] * BANDS
    commit = end + 545
    cycle = commit + 4
    for band in range(BANDS):
        for word in range(SET_WORDS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
    for band in range(BANDS):
        s.band(band, first + 300, len(s) - 10, rail_pattern)
    clip = clip_counters(s, len(s) + 10)
    s.run()
    expect(len(s.events("update")) == 2, "rails: two updates expected")
    clip.check()
    return s


# CLIP COUNTERS
# The in-band set holds one cube coefficient, small enough that the corrected
# value of a sample near a rail steps by one, so each sample clamps on its own
# and both edges of the saturation are reachable. The fold coefficient makes
# the fold estimate saturate.
CLIP_OWN = -(1 << 22)
CLIP_FOLD = -(1 << 27)
CLIP_OUT = Timing.CORR_OUT + 1          # band_in to corr_out at DESKEW 1


def clip_samples(coefficient):
    """Samples whose corrected values are 32767, 32768, -32768 and -32769 under CLIP_OWN."""
    found = {}
    for sample in range(-32768, 32768):
        _, cube = terms(sample)
        estimate = sat16((coefficient * cube + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT)
        found.setdefault(sample - estimate, sample)
    targets = (32767, 32768, -32768, -32769)
    expect(all(t in found for t in targets), f"clip counters: no sample gives each of {targets}")
    return [found[t] for t in targets]


class ClipPlan:
    """The clamped valid pairs that a run puts on each band, and the count that every
    CLIP_COUNT read must return from them, worked out apart from the model."""

    def __init__(self, s):
        self.s = s
        self.counted = [0] * BANDS
        self.after_reset = False
        self.reads = []
        self.writes = []
        self.unknown = []
        self.sets = []

    def read(self, cycle, band, count=None):
        self.s.read(cycle, ADDR_CLIP_COUNT + band)
        count = self.counted[band] if count is None else count
        self.reads.append((cycle, band, count, self.after_reset))
        return cycle + 1

    def write(self, cycle, band, data):
        self.s.write(cycle, ADDR_CLIP_COUNT + band, data)
        self.writes.append(cycle)
        return cycle + 1

    def reset(self):
        self.counted = [0] * BANDS
        self.after_reset = True

    def check(self):
        s = self.s
        answers = dict(s.statuses())
        # Counts before the reset are taken from the first read of each band.
        base = {}
        for cycle, band, count, after_reset in self.reads:
            answer = answers.get(cycle + Timing.RESPONSE)
            expect(answer is not None and answer >> 28 == OK,
                   f"{s.name}: CLIP_COUNT[{band}] read in cycle {cycle} answered {answer}")
            value = answer & 0xFFFF
            if not after_reset:
                base.setdefault(band, value - count)
                count += base[band]
            expect(value == count & 0xFFFF,
                   f"{s.name}: CLIP_COUNT[{band}] read in cycle {cycle} gave {value}, "
                   f"planned {count & 0xFFFF}")
        for cycle in self.writes:
            answer = answers.get(cycle + Timing.RESPONSE)
            expect(answer == READ_ONLY << 28, f"{s.name}: CLIP_COUNT write in cycle {cycle} "
                   f"answered {answer}")
        for cycle in self.unknown:
            answer = answers.get(cycle + Timing.RESPONSE)
            expect(answer == UNKNOWN_ADDRESS << 28, f"{s.name}: unknown address in cycle {cycle} "
                   f"answered {answer}")
        for first, coefficients in self.sets:
            for band in range(BANDS):
                expected = tuple(value & COEF_MASK for value in coefficients[band])
                expect(s.engine.in_use[band].at(first + Timing.MULTIPLY + 1) == expected,
                       f"{s.name}: the clip set is not in use for the pair in cycle {first}")

        # Every band must see each edge of the saturation on valid pairs, and
        # invalid pairs that would clamp at either rail.
        seen = s.engine.saturations
        valid_kinds = [("high", "inside"), ("inside", "low"), ("low", "inside"),
                       ("inside", "high"), ("high", "high"), ("low", "low"), ("high", "low"),
                       ("low", "high"), ("top", "bottom"), ("bottom", "top")]
        for band in range(BANDS):
            for kinds in valid_kinds:
                expect((band, 1, kinds) in seen, f"{s.name}: band {band} had no valid pair {kinds}")
            for rail in ("high", "low"):
                expect(any(key[0] == band and key[1] == 0 and rail in key[2] for key in seen),
                       f"{s.name}: band {band} had no invalid pair that would clamp {rail}")


def clip_counters(s, cycle):
    """Directed clamps on every band, the read cycle rule, CLIP_COUNT writes, invalid pairs
    that would clamp, a reset in a stream of clamps and a wrap of every count."""
    low, high = -32768, 32767
    top, over, bottom, under = clip_samples(CLIP_OWN)
    plan = ClipPlan(s)
    s.grow(cycle + 1000)

    def put(band, cycle, pair):
        s.band(band, cycle, cycle + 1, lambda _: pair)

    def idle(band, cycle):
        """An invalid cycle whose data sit at the rails and must be ignored."""
        s.cycles[cycle].band_valid &= ~(1 << band)
        s.cycles[cycle].band_data[band] = join_pair(high, low)

    def zeros(start, stop):
        for band in range(BANDS):
            s.band(band, start, stop, lambda _: (0, 0))

    # Counts left by the rails traffic, writes of any data, and the addresses
    # that a slip of one bit in the decode would reach
    for band in range(BANDS):
        cycle = plan.read(cycle, band)
    for band, data in enumerate((0x0000, 0xFFFF, 0x0001, s.rng.getrandbits(16))):
        cycle = plan.write(cycle, band, data)
        cycle = plan.read(cycle, band)
    for address in (0x034, 0x038, 0x070, 0x0B0, 0x230, 0x830):
        plan.unknown.append(cycle)
        cycle = s.read(cycle, address)

    # Directed set, fold filters off
    coefficients = [[0] * SET_WORDS for _ in range(BANDS)]
    for band in range(BANDS):
        coefficients[band][word_index(0, 1, 0)] = CLIP_OWN
        if band < BANDS - 1:
            coefficients[band][word_index(1, 1, 0)] = CLIP_FOLD
    cycle = s.coef_set(cycle + 4, coefficients)
    for band in range(BANDS - 1):
        cycle = s.write(cycle, ADDR_ENABLE + band, 0x1)
    first = cycle + 30
    plan.sets.append((first, coefficients))

    # One pair every eight cycles on every band, each band at another point of
    # the list, and each band read after every pair.
    kinds = [((high, 0), 1), ((0, low), 1), ((low, 0), 1), ((0, high), 1), ((high, high), 1),
             ((low, low), 1), ((high, low), 1), ((low, high), 1), ((top, bottom), 0),
             ((bottom, top), 0), ((over, 0), 1), ((0, under), 1), ((over, under), 1),
             ((0, 0), 0)]
    zeros(first - 10, first + 8 * len(kinds))
    for slot in range(len(kinds)):
        pair_cycle = first + 8 * slot
        for band in range(BANDS):
            pair, clamped = kinds[(slot + band) % len(kinds)]
            put(band, pair_cycle, pair)
            plan.counted[band] += clamped
        for band in range(BANDS):
            plan.read(pair_cycle + CLIP_OUT + 2 + band, band)
    cycle = first + 8 * len(kinds) + CLIP_OUT

    # With both filters off the corrected pair is the aligned pair, so a sample
    # at -32768 reaches corr_out unclamped and is not counted.
    for band in range(BANDS):
        cycle = s.write(cycle, ADDR_ENABLE + band, 0x0)
    pair_cycle = cycle + 10
    zeros(cycle, pair_cycle + 40)
    for offset, pair in enumerate(((low, low), (low, high), (high, low))):
        for band in range(BANDS):
            put(band, pair_cycle + offset, pair)
    for band in range(BANDS):
        plan.read(pair_cycle + 2 + CLIP_OUT + 2 + band, band)
    cycle = pair_cycle + 2 + CLIP_OUT + 2 + BANDS
    for band in range(BANDS):
        cycle = s.write(cycle, ADDR_ENABLE + band, 0x1)

    # Cycle rule: reads in p = c-2 .. c+1 around a clamped pair in corr_out in
    # cycle c, then around two in c and c+1.
    pair_cycle = cycle + 20
    zeros(cycle, pair_cycle + 8 * 12 + 40)
    for pairs in ([(high, high)], [(high, high), (low, low)]):
        for band in range(BANDS):
            before = plan.counted[band]
            for offset, pair in enumerate(pairs):
                put(band, pair_cycle + offset, pair)
            out = pair_cycle + CLIP_OUT
            counts = [before, before + 1, before + len(pairs), before + len(pairs)]
            for offset, count in zip((-2, -1, 0, 1), counts):
                plan.read(out + offset, band, count)
            plan.counted[band] += len(pairs)
            pair_cycle += 12
    cycle = pair_cycle + CLIP_OUT

    # Invalid pairs that would clamp through the fold estimate: odd bands idle
    # while even bands clamp, then the other way round, then bands 1 and 3
    # valid at zero, clamped by the fold estimate alone.
    for band in range(BANDS - 1):
        cycle = s.write(cycle, ADDR_ENABLE + band, 0x3)
    pair_cycle = cycle + 10
    zeros(cycle, pair_cycle + 40)
    for step in range(6):
        for band in range(BANDS):
            if band % 2 == step % 2:
                put(band, pair_cycle + step, (high, high))
                plan.counted[band] += 1
            else:
                idle(band, pair_cycle + step)
    for band in range(BANDS):
        put(band, pair_cycle + 7, (high, high) if band % 2 == 0 else (0, 0))
        plan.counted[band] += 1
    for band in range(BANDS):
        plan.read(pair_cycle + 7 + CLIP_OUT + 2 + band, band)
    cycle = pair_cycle + 7 + CLIP_OUT + 6
    for band in range(BANDS - 1):
        cycle = s.write(cycle, ADDR_ENABLE + band, 0x1)

    # Invalid pairs that would clamp with DESKEW_HALF: a lone valid cycle
    # leaves its samples in two invalid pairs. Two valid cycles in a row give
    # one valid pair, clamped at both rails.
    for band in range(BANDS):
        cycle = s.write(cycle, ADDR_DESKEW + band, 1 | 1 << 5)
    pair_cycle = cycle + 10
    for offset in range(-10, 30):
        for band in range(BANDS):
            idle(band, pair_cycle + offset)
    for band in range(BANDS):
        put(band, pair_cycle, (high, low))
        put(band, pair_cycle + 4, (0, high))
        put(band, pair_cycle + 5, (low, 0))
        put(band, pair_cycle + 9, (low, high))
        plan.counted[band] += 1
    for band in range(BANDS):
        plan.read(pair_cycle + 9 + CLIP_OUT + 4 + band, band)
    cycle = pair_cycle + 9 + CLIP_OUT + 4 + BANDS
    for band in range(BANDS):
        cycle = s.write(cycle, ADDR_DESKEW + band, 1)

    # A reset in a stream of clamps on every band, read just before it, in its
    # last cycle (lost) and in the first cycle after it
    stream = cycle + 10
    for band in range(BANDS):
        s.band(band, stream, stream + 120, lambda _: (high, low))
    first_out = stream + CLIP_OUT
    for offset in range(8):
        band = offset % BANDS
        read_cycle = first_out + 3 + offset
        plan.read(read_cycle, band, plan.counted[band] + read_cycle + 2 - first_out)
    released = s.reset(first_out + 20, 3)
    plan.reset()
    s.read(released + Timing.RESET_DELAY - 1, ADDR_CLIP_COUNT)
    for band in range(BANDS):
        plan.read(released + Timing.RESET_DELAY + band, band)
    for band in range(BANDS):
        plan.read(released + 60 + band, band)

    # The set again after the initialization. Band b clamps in every cycle
    # from S + 8b, with reads as its count passes 0x7FFF. At 0xFFFF the band
    # pauses for a few pairs, so the count is read while it holds all ones,
    # and then wraps.
    cycle = released + READY + 1
    for band in range(BANDS):
        cycle = s.coef(cycle, band, word_index(0, 1, 0), CLIP_OWN)
    wrapped = [[0] * SET_WORDS for _ in range(BANDS)]
    for band in range(BANDS):
        wrapped[band][word_index(0, 1, 0)] = CLIP_OWN
    start = cycle + 30
    plan.sets.append((start, wrapped))
    pause = 4
    first_in = [start + 8 * band for band in range(BANDS)]
    first_out = [first + CLIP_OUT for first in first_in]
    full = [first + 0xFFFE for first in first_out]
    stop = full[-1] + pause + 20

    def count(band, read_cycle):
        """Clamped pairs of the band in corr_out up to cycle p+1 for a read in p."""
        last = min(read_cycle + 1, stop - 1 + CLIP_OUT)
        paused = clamp(last - full[band], 0, pause)
        return max(0, last - first_out[band] + 1) - paused

    groups = [[first_out[0] + 20 + band for band in range(BANDS)],
              [first_out[band] + 0x7FFD + step for band in range(BANDS) for step in (0, 1)],
              [full[band] + step for band in range(BANDS) for step in (-1, pause - 1, pause, pause + 1)]]
    ends = [None, groups[1][0], full[0] + 1 - CLIP_OUT]
    s.grow(stop + 200)
    zeros(released + 10, start)
    for band in range(BANDS):
        s.band(band, start, first_in[band], lambda _: (0, 0))
        s.band(band, first_in[band], stop, lambda _: (high, low))
        s.band(band, full[band] + 1 - CLIP_OUT, full[band] + pause + 1 - CLIP_OUT, lambda _: (0, 0))
    previous = None
    for group, span_end in zip(groups, ends):
        if previous is not None:
            s.repeat(previous + Timing.RESPONSE + 2, span_end)
        for index, read_cycle in enumerate(group):
            band = index * BANDS // len(group)
            plan.read(read_cycle, band, count(band, read_cycle))
        previous = group[-1]

    # After the stream the counts hold, reads leave them and writes change nothing.
    cycle = stop + CLIP_OUT + 4
    final = [count(band, cycle) for band in range(BANDS)]
    for band in range(BANDS):
        cycle = plan.read(cycle, band, final[band])
    for band, data in enumerate((0xFFFF, 0x0000, 0x8000, 0x0001)):
        cycle = plan.write(cycle, band, data)
        cycle = plan.read(cycle, band, final[band])
    for band in range(BANDS):
        cycle = plan.read(cycle, band, final[band])
    del s.cycles[cycle + 20:]
    return plan


def capture_discard():
    """A packet, a residual gap and a band gap in the capture windows, then two captures
    whose loads restart in their settle."""
    s = Scenario("capture_discard", 5, 2950)
    released = s.reset(0, 6)
    delay = 40
    cycle = s.write(released + 4, ADDR_RESID_DELAY, delay)
    cycle = s.write(cycle, ADDR_MU_SHIFT, 10)
    for band in range(BANDS):
        s.band(band, 20, len(s))
    s.resid(20, len(s))

    cycle = released + READY + 1
    cycle = s.coef_set(cycle, s.random_set(0.05))
    start = cycle + 30
    s.write(start, ADDR_ADAPT_CTRL, START | CONTINUOUS)
    first, end = start_of(s, start, delay)
    s.read(first - 2, ADDR_ADAPT_STATUS)

    # Attempt 1: a packet in the residual window.
    s.read(first + delay + 100 - Timing.RESID_PORT, ADDR_ADAPT_STATUS)
    s.read(end - 1, ADDR_DISCARD_COUNT)
    s.read(end + 1, ADDR_DISCARD_COUNT)
    # Attempt 2: a gap in the residual stream; RESID_DELAY changes for attempt 3.
    first, end = end + 1, end + 1 + delay + 255
    s.write(first + 2, ADDR_RESID_DELAY, delay - 8)
    gap = first + delay + 77 - Timing.RESID_PORT
    s.cycles[gap].resid_valid = 0
    # Attempt 3: a gap in band 2 that reaches the basis window.
    first, end = end + 1, end + 1 + delay - 8 + 255
    s.read(first + 3, ADDR_DISCARD_COUNT)
    s.write(first + 5, ADDR_RESID_DELAY, delay)
    band_cycle = first + 5 + 130 - Timing.CORR_OUT - 1
    s.band(2, band_cycle, band_cycle + 1, valid=lambda c: False)
    # Attempt 4 is kept, and the continuous repeat captures again.
    first, end = end + 1, end + 1 + delay + 255
    s.read(first + 1, ADDR_DISCARD_COUNT)
    s.read(first + 2, ADDR_ADAPT_STATUS)
    s.read(end + 10, ADDR_ADAPT_STATUS)
    s.read(end + 520, ADDR_ADAPT_STATUS)
    s.read(end + 527, ADDR_ADAPT_STATUS)
    s.read(end + 535, ADDR_ADAPT_STATUS)
    s.read(end + 539, ADDR_UPDATE_COUNT)
    commit = end + 544
    # RANGE 1 in the commit cycle restarts the load, and the continuous
    # capture follows the restarted load's settle.
    s.write(commit - 4, ADDR_RANGE, 1)
    timeline = [("commit", commit), ("restart", commit)]
    commit = restarted_commit(commit)
    first = next_attempt(commit)
    end = first + delay + 255
    timeline += [("commit", commit), ("attempt", first)]
    s.read(first - 1, ADDR_ADAPT_STATUS)
    s.read(end + 20, ADDR_ADAPT_STATUS)
    # MU_SHIFT 0 and a residual of a few LSB keep every bit of the gradient.
    s.write(end + 21, ADDR_MU_SHIFT, 0)
    s.resid(first + delay - Timing.RESID_PORT - 2, end + 2, scale=3)
    commit = end + 544
    # A host write to the active range in the first settle cycle, and RANGE 0
    # in the last settle cycle of the load that it restarts, each restart the
    # load again. The third continuous capture follows the second restart.
    restart = commit + 1
    s.write(restart - 5, ADDR_COEF_HIGH, 0x012)
    s.write(restart - 4, ADDR_COEF + 64 * 1 + SET_WORDS + 1, 0x3456)
    timeline += [("commit", commit), ("restart", restart)]
    commit = restarted_commit(restart)
    restart = commit + Timing.SETTLE
    s.read(restart - 5, ADDR_ADAPT_STATUS)
    s.write(restart - 4, ADDR_RANGE, 0)
    s.read(restart - 3, ADDR_ADAPT_STATUS)
    timeline += [("commit", commit), ("restart", restart)]
    commit = restarted_commit(restart)
    first = next_attempt(commit)
    timeline += [("commit", commit), ("attempt", first)]
    s.read(first - 5, ADDR_ADAPT_STATUS)
    s.read(first - 4, ADDR_ADAPT_STATUS)
    # The third continuous capture is stopped in its basis-only part, with a
    # host write to the active range held since the capture began.
    s.read(first + 2, ADDR_ADAPT_STATUS)
    stop = first + 9
    s.write(stop - 5, ADDR_COEF_HIGH, 0x0AB)
    s.write(stop - 4, ADDR_COEF + 64 * 2 + 6, 0xCDEF)
    s.write(stop, ADDR_ADAPT_CTRL, STOP)
    s.read(stop + 1, ADDR_ADAPT_STATUS)
    s.read(stop + 2, ADDR_UPDATE_COUNT)
    s.read(stop + 3, ADDR_DISCARD_COUNT)
    s.read(stop + 11, ADDR_ADAPT_STATUS)
    s.read(stop + 12, ADDR_ADAPT_STATUS)
    for band in range(BANDS):
        s.read(stop + 20 + band, ADDR_COEF + 64 * band + SET_WORDS + 1)
    s.run()
    commits = [e[2] for e in s.events("commit")]
    expect(commits[-6:] == ["sequence"] * 5 + ["host"], f"capture_discard: commits {commits}")
    seen = [e[:2] for e in s.engine.adaptation.trace
            if e[0] in ("commit", "restart", "attempt") and e[1] >= timeline[0][1]]
    expect(seen[:len(timeline)] == timeline, f"capture_discard: commits and restarts {seen}")
    verdicts = [e[2] for e in s.events("verdict")]
    expect(verdicts == [True, True, True, False, False], f"capture_discard: verdicts {verdicts}")
    return s


def capture_stop():
    """STOP inside the residual window, an immediate new capture, and STOP as a continuous capture begins."""
    s = Scenario("capture_stop", 10, 1500)
    released = s.reset(0, 4)
    delay = 40
    cycle = s.write(released + 4, ADDR_RESID_DELAY, delay)
    cycle = s.write(cycle, ADDR_MU_SHIFT, 0)
    for band in range(BANDS):
        s.band(band, 10, len(s))
    s.resid(10, len(s), scale=4)

    cycle = released + READY + 1
    cycle = s.coef_set(cycle, s.random_set(0.03)) + 20
    s.write(cycle, ADDR_ADAPT_CTRL, START)
    first, end = start_of(s, cycle, delay)

    # STOP at residual row 100; the next START finds the partition idle.
    stop = first + delay + 100 - Timing.ADAPT_PORT_REGISTER - Timing.REGISTER_CYCLE
    s.write(stop, ADDR_ADAPT_CTRL, STOP)
    s.read(stop + 1, ADDR_ADAPT_STATUS)
    start = stop + 2
    s.write(start, ADDR_ADAPT_CTRL, START | CONTINUOUS)
    s.read(start + 1, ADDR_ADAPT_STATUS)
    first, end = start_of(s, start, delay)
    # A packet and a residual gap before the new residual window discard
    # nothing, whatever the stopped window would have done with them.
    s.read(first + 10 - Timing.RESID_PORT, ADDR_ADAPT_STATUS)
    s.cycles[first + 20 - Timing.RESID_PORT].resid_valid = 0
    s.read(end + 10, ADDR_DISCARD_COUNT)
    repeat = next_attempt(end + 544)

    # STOP in the first cycle of the continuous attempt ends it at once.
    s.write(repeat - Timing.ADAPT_PORT_REGISTER - Timing.REGISTER_CYCLE, ADDR_ADAPT_CTRL, STOP)
    s.read(repeat - 5, ADDR_ADAPT_STATUS)
    s.read(repeat - 3, ADDR_ADAPT_STATUS)
    s.read(repeat, ADDR_ADAPT_STATUS)
    cycle = repeat + 9
    for band in range(BANDS):
        for word in range(SET_WORDS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
    cycle = s.read(cycle, ADDR_UPDATE_COUNT)
    s.read(cycle + 300, ADDR_ADAPT_STATUS)
    s.run()
    verdicts = [e[2] for e in s.events("verdict")]
    expect(verdicts == [False], f"capture_stop: verdicts {verdicts}")
    expect(len(s.events("update")) == 1, "capture_stop: one update expected")
    attempts = [e[1] for e in s.events("attempt")]
    expect(attempts[-1] == repeat, f"capture_stop: attempts {attempts}")
    return s


def range_update():
    """Range changes during updates and loads, dropped updates, host writes meeting an update
    and STOP in a settle."""
    s = Scenario("range_update", 6, 3100)
    released = s.reset(0, 6)
    cycle = s.write(released + 4, ADDR_MU_SHIFT, 9)
    cycle = s.write(cycle, ADDR_RESID_DELAY, 0)
    # The first range past the last, and one whose low bits name a range.
    cycle = s.write(cycle, ADDR_RANGE, 8)
    cycle = s.read(cycle, ADDR_RANGE)
    cycle = s.write(cycle, ADDR_RANGE, 15)
    cycle = s.read(cycle, ADDR_RANGE)
    cycle = s.write(cycle, ADDR_RANGE, 0)
    for band in range(BANDS):
        s.band(band, 20, len(s), valid=None)
    s.resid(20, len(s), scale=20000)

    cycle = released + READY + 1
    for active in (2, 1, 0):
        cycle = s.coef_set(cycle, s.random_set(0.05), active_range=active)

    # Sequence 1: RANGE 2 during the correlate pass drops the update.
    start = cycle + 20
    s.write(start, ADDR_ADAPT_CTRL, START)
    first, end = start_of(s, start, 0)
    s.write(end + 100, ADDR_RANGE, 2)
    s.read(end + 520 - 4, ADDR_ADAPT_STATUS)
    s.read(end + 526 - 4, ADDR_DROP_COUNT)
    s.read(end + 527 - 4, ADDR_DROP_COUNT)
    s.read(end + 527 - 4 + 1, ADDR_ADAPT_STATUS)

    # Sequence 2 on range 2: host writes meet the update on single words, and
    # a RANGE write after the drop decision lets the update complete.
    start = end + 560
    s.write(start, ADDR_ADAPT_CTRL, START)
    first, end = start_of(s, start, 0)
    base = 2 * SET_WORDS
    s.write(end + 100, ADDR_COEF_HIGH, 0x012)
    # A packet in cycle p has bank cycle p+4. The update reads word j in
    # E+518+j and writes it in E+526+j, each step pushed one cycle by every
    # host cycle before it. Four writes land before the reads, sixteen between
    # the last read and the first write, one after the write of its word.
    before = [(0, 7), (1, 5), (2, 2), (3, 0)]
    between = [(0, 0), (0, 2), (0, 4), (0, 6), (1, 1), (1, 3), (1, 5), (1, 7),
               (2, 0), (2, 3), (2, 5), (2, 6), (3, 1), (3, 2), (3, 4), (3, 7)]
    cycle = end + 517 - 4
    for band, word in before:
        cycle = s.write(cycle, ADDR_COEF + 64 * band + base + word, 0x1000 + 16 * band + word)
    inside = [(0, 3), (3, 6)]
    s.read(end + 517 + len(before) + 2 - 4, ADDR_COEF + 64 * 0 + base + 3)
    s.read(end + 517 + len(before) + 5 - 4, ADDR_COEF + 64 * 3 + base + 6)
    cycle = end + 517 + len(before) + len(inside) + SET_WORDS - 4
    for band, word in between:
        cycle = s.write(cycle, ADDR_COEF + 64 * band + base + word, 0x2000 + 16 * band + word)
    first_write = end + 526 + len(before) + len(inside) + len(between)
    s.write(first_write - 4, ADDR_RANGE, 1)
    s.read(first_write + 1 - 4, ADDR_COEF + 64 * 1 + base + 0)
    s.write(first_write + 3 - 4, ADDR_COEF + 64 * 0 + base + 1, 0x1111)
    s.read(first_write + 12 - 4, ADDR_ADAPT_STATUS)
    s.read(first_write + 13 - 4, ADDR_UPDATE_COUNT)
    cycle = first_write + 40
    for band in range(BANDS):
        for word in range(SET_WORDS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + base + word)

    # Sequence 3 on range 1, continuous: RANGE 0 during the update, before
    # the drop decision. STOP in the settle cycle of the load that follows the
    # drop ends the repeat, while CONTINUOUS stays set.
    start = cycle + 10
    s.write(start, ADDR_ADAPT_CTRL, START | CONTINUOUS)
    first, end = start_of(s, start, 0)
    s.write(end + 522 - 4, ADDR_RANGE, 0)
    s.read(end + 524 - 4, ADDR_ADAPT_STATUS)
    s.read(end + 527 - 4, ADDR_DROP_COUNT)
    s.read(end + 528 - 4, ADDR_ADAPT_STATUS)
    commit = end + 537
    settled = commit + Timing.SETTLE
    s.read(settled - 5, ADDR_ADAPT_STATUS)
    s.write(settled - 4, ADDR_ADAPT_CTRL, STOP | CONTINUOUS)
    s.read(settled - 3, ADDR_ADAPT_STATUS)
    s.read(settled - 2, ADDR_ADAPT_CTRL)

    # Loads restarted by RANGE writes and by a host write in the active range.
    cycle = end + 560
    cycle = s.write(cycle, ADDR_RANGE, 2)
    cycle = s.read(cycle + 3, ADDR_ADAPT_STATUS)
    cycle = s.write(cycle + 2, ADDR_RANGE, 1)
    cycle = s.write(cycle + 4, ADDR_COEF + 64 * 3 + SET_WORDS + 2, 0x7777)
    cycle = s.read(cycle + 12, ADDR_ADAPT_STATUS)
    cycle = s.read(cycle + 1, ADDR_ADAPT_STATUS)
    cycle = s.write(cycle + 20, ADDR_RANGE, 3)
    cycle = s.write(cycle + 11, ADDR_RANGE, 1)
    cycle = s.read(cycle + 30, ADDR_DROP_COUNT)
    cycle = s.read(cycle, ADDR_UPDATE_COUNT)
    s.run()
    expect(len(s.events("drop")) == 2, f"range_update: drops {s.events('drop')}")
    kept = {(e[2], e[3] % SET_WORDS) for e in s.events("kept")}
    expect(kept == set(between) - {(3, 4), (3, 7)}, f"range_update: kept {sorted(kept)}")
    expect(len(s.events("update")) == 1, "range_update: one update expected")
    expect(("commit", commit, "sequence") in s.events("commit"),
           f"range_update: no commit of sequence 3 in cycle {commit}")
    attempts = [e[1] for e in s.events("attempt")]
    expect(attempts[-1] == first, f"range_update: attempts {attempts} after STOP in the settle")
    return s


def registers():
    """Every register, refused requests and back-to-back packets to both responders."""
    s = Scenario("registers", 7, 760)
    released = s.reset(0, 5)
    for band in range(BANDS):
        s.band(band, 10, len(s), valid=s.gaps(0.1))

    cycle = released + 4
    # Coefficient accesses and START before the initial commit are BUSY.
    cycle = s.read(cycle, ADDR_ADAPT_STATUS)
    cycle = s.read(cycle, ADDR_COEF + 5)
    cycle = s.write(cycle, ADDR_ADAPT_CTRL, START)
    cycle = s.write(cycle, ADDR_COEF + 64 * 2 + 7, 0x1234)
    cycle = s.write(cycle, ADDR_ADAPT_CTRL, CONTINUOUS)
    cycle = s.read(cycle, ADDR_ADAPT_CTRL)
    cycle = s.write(cycle, ADDR_ADAPT_CTRL, 0)
    cycle = s.read(cycle, ADDR_ID)
    cycle = s.write(cycle, ADDR_ID, 0xFFFF)
    for address in (ADDR_ADAPT_STATUS, ADDR_DISCARD_COUNT, ADDR_DROP_COUNT, ADDR_UPDATE_COUNT):
        cycle = s.write(cycle, address, 0x5)
    cycle = s.write(cycle, ADDR_DESKEW + 1, 0)
    cycle = s.write(cycle, ADDR_DESKEW + 1, 0xFFE0)
    cycle = s.read(cycle, ADDR_DESKEW + 1)
    cycle = s.write(cycle, ADDR_DESKEW + 1, 0xFFFF)
    cycle = s.read(cycle, ADDR_DESKEW + 1)
    for value in (39, 40, 63, 0xFFC0 | 17):
        cycle = s.write(cycle, ADDR_MU_SHIFT, value)
        cycle = s.read(cycle, ADDR_MU_SHIFT)
    cycle = s.write(cycle, ADDR_RESID_DELAY, 0xAB55)
    cycle = s.read(cycle, ADDR_RESID_DELAY)
    cycle = s.write(cycle, ADDR_COEF_HIGH, 0xFABC)
    cycle = s.read(cycle, ADDR_COEF_HIGH)
    cycle = s.write(cycle, ADDR_ENABLE + 3, 0xFFFF)
    cycle = s.read(cycle, ADDR_ENABLE + 3)

    # Unknown addresses, read and written, and unknown opcodes.
    unknown = [0x001, 0x00F, 0x014, 0x01F, 0x024, 0x0FF, 0x109, 0x10F, 0x1FF,
               0x200, 0x3FF, 0x500, 0x7FF, 0xFFF]
    for address in unknown:
        cycle = s.read(cycle, address)
        cycle = s.write(cycle, address, 0x1)
    for opcode in (0, 3, 4, 7, 8, 15):
        cycle = s.packet(cycle, packet(opcode, ADDR_DESKEW, 0x3))
        cycle = s.packet(cycle, packet(opcode, ADDR_COEF + 3, 0x3))
        cycle = s.packet(cycle, packet(opcode, ADDR_RANGE, 0x3))
    cycle = s.read(cycle, ADDR_DESKEW)
    cycle = s.read(cycle, ADDR_RANGE)

    # Back-to-back packets alternating between the top, the adaptation's
    # registers and its banks, writes followed at once by reads.
    cycle = max(cycle, released + READY + 1)
    for band in range(BANDS):
        for word in range(0, BANK_WORDS, 9):
            value = s.rng.getrandbits(28)
            cycle = s.write(cycle, ADDR_COEF_HIGH, value >> 16)
            cycle = s.write(cycle, ADDR_COEF + 64 * band + word, value & 0xFFFF)
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
            cycle = s.read(cycle, ADDR_DESKEW + band)
            cycle = s.write(cycle, ADDR_DESKEW + band, 1 + (word % 31))
            cycle = s.read(cycle, ADDR_DESKEW + band)
            cycle = s.read(cycle, ADDR_COEF_HIGH)
    for band in range(BANDS):
        for word in range(BANK_WORDS - 3, BANK_WORDS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
    for address in (ADDR_ADAPT_CTRL, ADDR_RANGE, ADDR_MU_SHIFT, ADDR_RESID_DELAY,
                    ADDR_ADAPT_STATUS, ADDR_DISCARD_COUNT, ADDR_DROP_COUNT,
                    ADDR_UPDATE_COUNT, ADDR_COEF_HIGH):
        cycle = s.read(cycle, address)
        cycle = s.read(cycle, ADDR_ID)

    # START during a load begun from idle is BUSY, in its settle cycle too.
    loaded = cycle + 20
    cycle = s.write(loaded, ADDR_RANGE, 4)
    cycle = s.write(cycle, ADDR_ADAPT_CTRL, START)
    cycle = s.read(cycle, ADDR_ADAPT_STATUS)
    cycle = s.write(cycle + 8, ADDR_ADAPT_CTRL, START)
    cycle = s.read(cycle, ADDR_ADAPT_STATUS)
    in_settle = restarted_commit(loaded + 4) + Timing.SETTLE - 4
    cycle = s.write(in_settle, ADDR_ADAPT_CTRL, START)
    cycle = s.read(cycle, ADDR_ADAPT_STATUS)
    cycle = s.write(cycle + 20, ADDR_RANGE, 0) + 20

    # START while a capture runs is BUSY and leaves CONTINUOUS alone.
    cycle = s.write(cycle + 5, ADDR_ADAPT_CTRL, START)
    cycle = s.write(cycle + 3, ADDR_ADAPT_CTRL, START | CONTINUOUS)
    cycle = s.read(cycle, ADDR_ADAPT_CTRL)
    cycle = s.read(cycle, ADDR_ADAPT_STATUS)
    cycle = s.write(cycle, ADDR_ADAPT_CTRL, STOP)
    cycle = s.read(cycle, ADDR_ADAPT_STATUS)
    cycle = s.write(cycle, ADDR_ADAPT_CTRL, STOP)
    cycle = s.read(cycle + 2, ADDR_ADAPT_STATUS)

    # STOP in the verdict cycle of an attempt that would be discarded (the
    # residual link is idle) ends the capture without a count.
    cycle = s.write(cycle + 5, ADDR_RESID_DELAY, 0)
    start = cycle + 2
    s.write(start, ADDR_ADAPT_CTRL, START)
    first, end = start_of(s, start, 0)
    s.read(end - 30, ADDR_DISCARD_COUNT)
    s.write(end + 1 - 4, ADDR_ADAPT_CTRL, STOP)
    s.read(end + 1 - 4 + 1, ADDR_ADAPT_STATUS)
    s.read(end + 1 - 4 + 2, ADDR_DISCARD_COUNT)
    s.read(end + 1 - 4 + 3, ADDR_ADAPT_STATUS)
    s.run()
    expect(not s.events("verdict"), "registers: the stopped attempt reached a verdict")
    answer = dict(s.statuses()).get(in_settle + Timing.RESPONSE, 0) >> 28
    expect(answer == BUSY, f"registers: START in the settle cycle answered {answer}")
    answered = len(s.statuses())
    sent = sum(c.resid_config for c in s.cycles)
    expect(answered == sent, f"registers: {sent} packets, {answered} answers")
    return s


def reset_traffic():
    """Resets in mid-traffic at DESKEW 31, accesses in the first cycle after each, and a
    burst with HALF after the last."""
    s = Scenario("reset_traffic", 8, 2550)
    released = s.reset(0, 6)
    cycle = released + 4
    for band in range(BANDS):
        cycle = s.write(cycle, ADDR_DESKEW + band, 31 if band != 2 else 31 | 1 << 5)
    for band in range(BANDS):
        s.band(band, 15, len(s) - 20, valid=s.gaps(0.03))
    s.resid(15, len(s))
    cycle = released + READY + 1
    cycle = s.coef_set(cycle, s.random_set(0.1))
    cycle = s.write(cycle, ADDR_RESID_DELAY, 0)

    def after_reset(released):
        """Packets in the first accepted cycle after a reset and just after it."""
        first = released + Timing.RESET_DELAY
        cycle = s.read(first, ADDR_DESKEW + 0)
        cycle = s.write(cycle, ADDR_DESKEW + 0, 31)
        cycle = s.read(cycle, ADDR_ADAPT_STATUS)
        cycle = s.read(cycle, ADDR_COEF + 1)
        cycle = s.write(cycle, ADDR_ADAPT_CTRL, START)
        cycle = s.read(cycle, ADDR_UPDATE_COUNT)
        cycle = s.write(cycle, ADDR_DESKEW + 1, 31)
        cycle = s.write(cycle, ADDR_DESKEW + 2, 31 | 1 << 5)
        cycle = s.write(cycle, ADDR_DESKEW + 3, 31)
        return cycle

    def restart_initial_load(released, before_commit, probes):
        """RANGE 0 in register cycle C0 - before_commit restarts the first load."""
        first_commit = released + READY + Timing.ADAPT_PORT_REGISTER
        s.write(first_commit - before_commit - Timing.ADAPT_PORT_REGISTER - Timing.REGISTER_CYCLE,
                ADDR_RANGE, 0)
        for offset in probes:
            s.read(released + READY + offset, ADDR_COEF + 64 * 2 + 9)

    # Reset of minimum length with packets in flight and pairs in every line.
    cycle += 60
    for offset in range(8):
        s.read(cycle + offset, ADDR_ID if offset % 2 else ADDR_DESKEW + 1)
    released = s.reset(cycle + 5, 3)
    # A packet in the last cycle before the logic leaves reset is dropped.
    s.read(released + Timing.RESET_DELAY - 1, ADDR_ID)
    cycle = after_reset(released)
    restart_initial_load(released, 1, (-1, 0, 10, 11))

    # Reset during a capture, then during the correlate pass.
    cycle = released + READY + 20
    cycle = s.coef_set(cycle, s.random_set(0.1)) + 20
    s.write(cycle, ADDR_ADAPT_CTRL, START)
    first, end = start_of(s, cycle, 6)
    released = s.reset(first + 100, 3)
    cycle = after_reset(released)
    restart_initial_load(released, 2, (0, 9, 10))
    cycle = released + READY + 20
    s.write(cycle, ADDR_ADAPT_CTRL, START)
    first, end = start_of(s, cycle, 6)
    released = s.reset(end + 300, 4)
    cycle = after_reset(released)
    # RANGE during the zero writes, then twice during the initial load: in its
    # fourth read and in the last read of the restarted load.
    s.write(released + 30, ADDR_RANGE, 3)
    restart = released + Timing.RESET_DELAY + Timing.ZERO_WRITES + 4 - 4
    s.write(restart, ADDR_RANGE, 5)
    s.read(restart + 1, ADDR_ADAPT_STATUS)
    s.write(restart + 9, ADDR_RANGE, 5)
    for offset in (3, 4, 5, 13, 14):
        s.read(released + READY + offset, ADDR_COEF + 64 + 5 * SET_WORDS)
    s.write(released + READY + 24, ADDR_RANGE, 0)
    cycle = released + READY + 40
    cycle = s.coef_set(cycle, s.random_set(0.1))
    for band in range(BANDS):
        cycle = s.read(cycle, ADDR_COEF + 64 * band + 3)

    # Resets that cut the initial load's commit. The first begins in the issue
    # cycle of the load's last read (C0-4), when that read is still entering
    # the commit pipeline, and the second in C0-2, while the commit is inside
    # it. Neither commit may appear after its reset.
    cuts = []
    for before_commit in (4, 2):
        released = s.reset(cycle + 40, 3)
        cut_commit = released + READY + Timing.ADAPT_PORT_REGISTER
        released = s.reset(cut_commit - before_commit - Timing.RESET_DELAY, 3)
        busy_probe = released + Timing.RESET_DELAY + 20
        s.read(busy_probe, ADDR_COEF + 64 * 3 + 2)
        cycle = s.read(released + READY, ADDR_COEF + 64 * 3 + 2) + 40
        cuts.append((cut_commit, busy_probe))

    # Band 1 at DESKEW 3 with HALF from the first packet after a last reset,
    # under the zero set: runs of 6, 3, 1 and 8 valid cycles, then a long gap.
    released = s.reset(cycle + 40, 3)
    s.write(released + Timing.RESET_DELAY, ADDR_DESKEW + 1, 3 | 1 << 5)
    burst = released + 40
    pattern = [1] * 6 + [0] + [1] * 3 + [0, 0] + [1] + [0] + [1] * 8
    s.band(1, released, burst + len(pattern) + 60,
           valid=lambda c: burst <= c < burst + len(pattern) and pattern[c - burst])
    s.band(1, burst + len(pattern) + 60, len(s) - 20, valid=s.gaps(0.03))
    s.run()
    restarts = [e for e in s.events("restart") if e[2] == "init"]
    expect(len(restarts) == 4, f"reset_traffic: restarts of the initial load {restarts}")
    expect(len(s.events("reset")) >= 5, "reset_traffic: resets missing")
    commits = [e[1] for e in s.events("commit")]
    answers = dict(s.statuses())
    for cut_commit, busy_probe in cuts:
        expect(cut_commit not in commits, "reset_traffic: the cut initial load committed")
        expect(answers.get(busy_probe + Timing.RESPONSE, 0) >> 28 == BUSY,
               "reset_traffic: access during the initialization after the cut load not BUSY")
    out = burst + Timing.CORR_OUT + 3
    pairs = sum((o.corr_valid >> 1) & 1 for o in s.outputs[out - 5:out + len(pattern) + 5])
    expect(pairs == 5 + 2 + 0 + 7, f"reset_traffic: {pairs} valid pairs from the burst on band 1")
    return s


def reset_random():
    """Random traffic with resets of minimum length at seeded random cycles."""
    s = Scenario("reset_random", 9, 2600)
    rng = s.rng
    released = s.reset(0, 3)
    resets = sorted(rng.sample(range(150, len(s) - 100), 6))
    resets.append(resets[2] + 7)      # a second reset just after the first ends
    resets = sorted(resets)
    for band in range(BANDS):
        s.band(band, 5, len(s), valid=s.gaps(0.08))
    s.resid(5, len(s), valid=s.gaps(0.02))
    for start in resets:
        s.reset(start, 3)

    choices = [
        lambda: packet(OP_READ, rng.choice((ADDR_ID, ADDR_DESKEW + rng.randrange(4),
                                            ADDR_ENABLE + rng.randrange(4),
                                            ADDR_ADAPT_CTRL + rng.randrange(9)))),
        lambda: packet(OP_WRITE, ADDR_DESKEW + rng.randrange(4), rng.randrange(64)),
        lambda: packet(OP_WRITE, ADDR_ENABLE + rng.randrange(4), rng.randrange(4)),
        lambda: packet(OP_WRITE, ADDR_RANGE, rng.randrange(16)),
        lambda: packet(OP_WRITE, ADDR_MU_SHIFT, rng.randrange(8, 48)),
        lambda: packet(OP_WRITE, ADDR_RESID_DELAY, rng.randrange(16)),
        lambda: packet(OP_WRITE, ADDR_COEF_HIGH, rng.getrandbits(12)),
        lambda: packet(OP_WRITE, ADDR_COEF + rng.randrange(256), rng.getrandbits(16)),
        lambda: packet(OP_READ, ADDR_COEF + rng.randrange(256)),
        lambda: packet(OP_WRITE, ADDR_ADAPT_CTRL, rng.choice((START, START | CONTINUOUS,
                                                             STOP, CONTINUOUS, 0))),
        lambda: packet(rng.choice((0, 3, 9)), rng.getrandbits(12), rng.getrandbits(16)),
    ]
    weights = [4, 2, 1, 2, 1, 1, 2, 3, 3, 1, 1]
    cycle = 10
    while cycle < len(s) - 20:
        s.packet(cycle, rng.choices(choices, weights)[0]())
        cycle += 1 if rng.random() < 0.3 else rng.randint(2, 25)
    s.run()
    return s


def capture_enable():
    """BAND_ENABLE writes at the edges of the capture span, on STARTs, continuous repeats and
    retries."""
    s = Scenario("capture_enable", 11, 4250)
    released = s.reset(0, 6)
    delay = 24
    cycle = s.write(released + 4, ADDR_RESID_DELAY, delay)
    cycle = s.write(cycle, ADDR_MU_SHIFT, 14)
    for band in range(BANDS):
        s.band(band, 20, len(s))
    s.resid(20, len(s))
    cycle = released + READY + 1
    cycle = s.coef_set(cycle, s.random_set(0.1))
    discards = []

    def retry(end, resid_delay):
        return end + 1, end + 1 + resid_delay + 255

    # Sequence 1, attempt 1: a write in r-10, the packet before the START.
    start = cycle + 20
    first, end = start_of(s, start, delay)
    s.write(row_out(first) - 10, ADDR_ENABLE + 0, 0x1)
    s.write(start, ADDR_ADAPT_CTRL, START | CONTINUOUS)
    s.read(last_row_in(end) + 1, ADDR_DISCARD_COUNT)
    discards.append(first)
    # Attempt 2: a write of the value in force, inside the basis window and
    # before the residual window. RESID_DELAY 255 is taken by attempt 3.
    first, end = retry(end, delay)
    s.write(row_out(first) + 5, ADDR_ENABLE + 1, 0x3)
    s.write(row_out(first) + 8, ADDR_RESID_DELAY, 255)
    s.read(last_row_in(end) + 1, ADDR_DISCARD_COUNT)
    discards.append(first)
    # Attempt 3: a write after the multiply of the last row and before the
    # first residual row, which changes no row but still discards.
    first, end = retry(end, 255)
    between = row_out(first) + 245
    expect(between < last_row_in(end) - 255, "capture_enable: no cycle between the windows")
    s.write(row_out(first) + 10, ADDR_RESID_DELAY, delay)
    s.write(between, ADDR_ENABLE + 3, 0x2)
    discards.append(first)
    # Attempt 4: a write in the last residual cycle, which also lies in the
    # span of attempt 5.
    first, end = retry(end, delay)
    s.write(last_row_in(end), ADDR_ENABLE + 2, 0x1)
    discards.append(first)
    first, end = retry(end, delay)
    s.read(last_row_in(end) + 1, ADDR_DISCARD_COUNT)
    discards.append(first)
    # Attempt 6 is kept: a read, an unknown opcode and an unknown address next
    # to the enables inside its span, and a write one cycle after it.
    first, end = retry(end, delay)
    s.read(row_out(first) + 3, ADDR_ENABLE + 2)
    s.packet(row_out(first) + 4, packet(3, ADDR_ENABLE + 1, 0x0))
    s.write(row_out(first) + 5, ADDR_ENABLE + BANDS, 0x0)
    s.write(last_row_in(end) + 1, ADDR_ENABLE + 3, 0x1)
    s.read(last_row_in(end) + 2, ADDR_DISCARD_COUNT)

    # Sequence 2, the continuous repeat: a write in r-11, in the settle of
    # the previous load, changes every row, so the attempt is kept.
    first = next_attempt(end + 544)
    end = first + delay + 255
    s.write(row_out(first) - 11, ADDR_ENABLE + 0, 0x3)

    # Sequence 3, the next repeat: a write in r-10 discards it, and STOP ends
    # the retry before its residual window.
    first = next_attempt(end + 544)
    end = first + delay + 255
    s.write(row_out(first) - 10, ADDR_ENABLE + 1, 0x2)
    discards.append(first)
    first, end = retry(end, delay)
    s.write(row_out(first) + 2, ADDR_ADAPT_CTRL, STOP)
    cycle = row_out(first) + 10
    for band in range(BANDS):
        for word in range(SET_WORDS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
    cycle = s.read(cycle, ADDR_UPDATE_COUNT)
    cycle = s.read(cycle, ADDR_DISCARD_COUNT)

    # Sequence 4: a write in r-11, two packets before the START, leaves the
    # attempt kept. The run ends in its correlate pass.
    start = cycle + 10
    first, end = start_of(s, start, delay)
    s.write(row_out(first) - 11, ADDR_ENABLE + 2, 0x3)
    s.write(start, ADDR_ADAPT_CTRL, START)
    kept = first
    cycle = s.read(last_row_in(end) + 1, ADDR_ADAPT_STATUS)
    cycle = s.read(cycle, ADDR_DISCARD_COUNT)
    expect(cycle + 20 <= len(s), "capture_enable: the run ends too early")
    s.run()

    verdicts = [e[2] for e in s.events("verdict")]
    expect(verdicts == [True] * 5 + [False, False, True, False],
           f"capture_enable: verdicts {verdicts}")
    mixed = [e[1] for e in s.events("enable")]
    expect(len(mixed) == 6, f"capture_enable: enable discards in {mixed}")
    attempts = [e[1] for e in s.events("attempt")]
    expect(set(discards) <= set(attempts) and attempts[-1] == kept,
           f"capture_enable: attempts {attempts}")
    expect(len(s.events("update")) == 2, "capture_enable: two updates expected")
    return s


def capture_config():
    """DESKEW, RESID_DELAY, host coefficient, MU_SHIFT and RANGE writes inside captures."""
    s = Scenario("capture_config", 12, 2500)
    released = s.reset(0, 6)
    cycle = s.write(released + 4, ADDR_MU_SHIFT, 14)
    for band in range(BANDS):
        s.band(band, 20, len(s))
    s.resid(20, len(s))
    cycle = released + READY + 1
    cycle = s.coef_set(cycle, s.random_set(0.1), active_range=1)
    cycle = s.coef_set(cycle, s.random_set(0.1))

    # Sequence 1. A DESKEW write whose gap ends in r-1 leaves the attempt
    # kept. RESID_DELAY written in r-10 is taken, the one in r-8 is not, and a
    # residual gap lies in the window that the second value would give.
    delay = 8
    start = cycle + 30
    first, end = start_of(s, start, delay)
    r = row_out(first)
    gap_end = r - 1
    deskew_write = gap_end - 17 - 5
    s.write(deskew_write, ADDR_DESKEW + 1, 5)
    s.write(r - 10, ADDR_RESID_DELAY, delay)
    s.write(start, ADDR_ADAPT_CTRL, START)
    s.write(r - 8, ADDR_RESID_DELAY, 30)
    s.cycles[last_row_in(end) + 4].resid_valid = 0
    # Host writes to the active range before the residual window and during
    # the correlate pass are added to by the update, and the slices keep
    # their set. MU_SHIFT is taken from packets up to e+512.
    s.coef(r - 7, 0, word_index(0, 1, 1), 0x0123456)
    s.coef(r - 2, 3, word_index(1, 0, 0), 0x0654321)
    s.write(r + 1, ADDR_MU_SHIFT, 16)
    e = last_row_in(end)
    s.coef(e + 100, 2, word_index(1, 1, 0), -0x0345678)
    s.write(e + 512, ADDR_MU_SHIFT, 11)
    s.write(e + 513, ADDR_MU_SHIFT, 25)
    commit = end + 544
    cycle = commit + 10
    for band in range(BANDS):
        for word in range(SET_WORDS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
    cycle = s.read(cycle, ADDR_UPDATE_COUNT)
    cycle = s.read(cycle, ADDR_DISCARD_COUNT)
    cycle = s.read(cycle, ADDR_MU_SHIFT)

    # Sequence 2. Attempt 1 meets a DESKEW gap whose last pair is row 0, and
    # RANGE written after the START drops the update. RESID_DELAY written in
    # the attempt is taken by the retry.
    delay = 30
    start = cycle + 20
    first, end = start_of(s, start, delay)
    r = row_out(first)
    s.write(r - 17 - 7, ADDR_DESKEW + 2, 7)
    s.write(start, ADDR_ADAPT_CTRL, START)
    s.write(r - 8, ADDR_RANGE, 1)
    s.write(r - 7, ADDR_RESID_DELAY, 255)
    s.read(last_row_in(end) + 1, ADDR_DISCARD_COUNT)
    # Attempt 2: a DESKEW write whose gap begins after the basis window and
    # before the residual window.
    first, end = end + 1, end + 1 + 255 + 255
    r = row_out(first)
    s.write(r + 239, ADDR_DESKEW + 3, 4)
    drop = end + 525
    s.read(drop - 4, ADDR_DROP_COUNT)
    s.read(drop - 3, ADDR_DROP_COUNT)
    cycle = drop + 20
    for band in range(BANDS):
        for word in range(2 * TAPS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
    cycle = s.read(cycle, ADDR_UPDATE_COUNT)
    cycle = s.read(cycle, ADDR_DISCARD_COUNT)
    s.run()

    verdicts = [e[2] for e in s.events("verdict")]
    expect(verdicts == [False, True, False], f"capture_config: verdicts {verdicts}")
    expect([e[1] for e in s.events("drop")] == [drop], f"capture_config: drops {s.events('drop')}")
    expect(len(s.events("update")) == 1, "capture_config: one update expected")
    kept = [e for e in s.events("kept")]
    expect(not kept, f"capture_config: host values kept {kept}")
    return s


SCENARIOS = [workload, band_gaps, deskew, rails, capture_discard, capture_stop, range_update,
             registers, reset_traffic, reset_random, capture_enable, capture_config]


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench's cases from the reference model.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    chosen = [f for f in SCENARIOS if not arguments.names or f.__name__ in arguments.names]
    if arguments.names and len(chosen) != len(arguments.names):
        raise SystemExit(f"generate_cases: unknown run in {arguments.names}")
    for make in chosen:
        scenario = make()
        captures = check_captures(scenario)
        pairs, values = check_half_shift(scenario)
        path = scenario.write_file(folder)
        statuses = len(scenario.statuses())
        print(f"{path}: {len(scenario)} cycles, {statuses} answers, {captures} captures, "
              f"{pairs} pairs of which {values} with their samples checked")


if __name__ == "__main__":
    main()
