from dataclasses import dataclass, field

import numpy as np


# SIZES AND FORMATS
TAPS = 2
BANDS = 4
SET_WORDS = 4 * TAPS
NRANGES = 64 // SET_WORDS
BANK_WORDS = 64
SAMPLE_MAX = 32767
COEF_BITS = 28
COEF_MASK = (1 << COEF_BITS) - 1
TERM_SHIFT = 15
ROUND_SHIFT = 26
ID_VALUE = 0x4C4E00 + TAPS

# OPCODES, STATUS CODES AND STATES
OP_WRITE = 1
OP_READ = 2

OK = 0
UNKNOWN_ADDRESS = 1
UNKNOWN_OPCODE = 2
BAD_VALUE = 3
BUSY = 4
READ_ONLY = 5

IDLE = 0
INIT = 1
CAPTURE = 2
CORRELATE = 3
UPDATE = 4
LOAD = 5

# REGISTER ADDRESSES
ADDR_ID = 0x000
ADDR_DESKEW = 0x010
ADDR_ENABLE = 0x020
ADDR_CLIP_COUNT = 0x030
ADDR_ADAPT_CTRL = 0x100
ADDR_RANGE = 0x101
ADDR_MU_SHIFT = 0x102
ADDR_RESID_DELAY = 0x103
ADDR_ADAPT_STATUS = 0x104
ADDR_DISCARD_COUNT = 0x105
ADDR_DROP_COUNT = 0x106
ADDR_UPDATE_COUNT = 0x107
ADDR_COEF_HIGH = 0x108
ADDR_COEF = 0x400

START = 1
STOP = 2
CONTINUOUS = 4


class Timing:
    """Cycle offsets, counted as the interface counts them.

    Band offsets count from the pair in band_in (D is its DESKEW_CYCLES) and
    packet offsets from the packet in resid_in (p). The packet is on the
    adaptation's cfg_in in p+2, in its port register in p+3 and in its
    register cycle in Y = p+4.
    """

    # RESET
    RESET_DELAY = 4                # rst_n low in c: logic in reset from c+4
    FIRST_CHECKED = 5              # valid outputs low from c+5

    # BAND PATH
    READ_REGISTER = 2              # aligned pair in the read register in 2+D
    MULTIPLY = 7                   # coefficient multiply in 7+D
    BASIS_IN = 9                   # terms on the adaptation's basis_in in 9+D
    CORR_OUT = 14                  # corrected pair in corr_out in 14+D

    # TOP REGISTERS
    DESKEW_CLEAR = 4               # valid shift register cleared in p+4
    ENABLE_MULTIPLY = 4            # enables reach the multiply in p+4
    CLIP_SAMPLED = 1               # a read in p counts clamped pairs up to p+1

    # PACKETS
    ADAPT_PORT_REGISTER = 3        # adaptation's cfg_in port register in p+3
    REGISTER_CYCLE = 1             # Y, one cycle after the port register
    RESPONSE = 8                   # status_out in p+8

    # ADAPTATION
    RESID_PORT = 1                 # resid_in pin c reaches the partition in c+1
    FIRST_ZERO_WRITE = 1           # zero write of word w in bank cycle F+1+w
    ZERO_WRITES = BANK_WORDS
    BEAT = 2                       # load read in bank cycle X, beat in X+2
    COMMIT = 3                     # commit in X+3 after the last load read
    SETTLE = 4                     # state 5 through K = C+4 after every commit
    RESTART_FIRST_READ = 2         # restarted load reads from Y+2
    CAPTURE_ROWS = 256
    VERDICT = 1                    # verdict on an attempt in E+1
    ROW_TO_CORR_OUT = CORR_OUT - BASIS_IN   # row 0 on basis_in in A leaves corr_out in r = A+5
    ENABLE_SPAN = 10               # BAND_ENABLE writes from packet cycle r-10 discard
    NEXT_ATTEMPT = 1               # retry in E+1, continuous attempt in K+1
    CORRELATE_STATE = 2            # state 3 from E+2
    MU_LATCH = 516                 # MU_SHIFT taken as in E+516
    UPDATE_BEGIN = 517             # state 4 in E+517
    UPDATE_FIRST_READ = 518        # first update read in E+518 at the earliest

    # COEFFICIENT BUS
    # coef_out reaches the slices through one pipeline register in the top, and
    # a slice uses a committed set for pairs entering the multiply two cycles
    # after its coef_in_commit.
    COEF_BUS = 1
    COMMIT_TO_MULTIPLY = 2


# ARITHMETIC
def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return clamp(value, -32768, 32767)


def saturation(value):
    """Where a corrected sample lies against the saturation of corr_out."""
    if value > 32767:
        return "high"
    if value < -32768:
        return "low"
    if value == 32767:
        return "top"
    if value == -32768:
        return "bottom"
    return "inside"


def terms(sample):
    """Square and cube of one aligned sample."""
    x = clamp(sample, -SAMPLE_MAX, SAMPLE_MAX)
    square = clamp((x * x + (1 << 14)) >> TERM_SHIFT, -SAMPLE_MAX, SAMPLE_MAX)
    cube = clamp((square * x + (1 << 14)) >> TERM_SHIFT, -SAMPLE_MAX, SAMPLE_MAX)
    return square, cube


def word_index(f, t, k):
    return 2 * TAPS * f + TAPS * t + k


def split_pair(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_pair(early, late):
    return (early & 0xFFFF) | ((late & 0xFFFF) << 16)


def packet(opcode, address, data=0):
    return ((opcode & 0xF) << 28) | ((address & 0xFFF) << 16) | (data & 0xFFFF)


def is_enable_write(word):
    return word >> 28 == OP_WRITE and ADDR_ENABLE <= (word >> 16) & 0xFFF < ADDR_ENABLE + BANDS


# STIMULUS AND RESULTS
@dataclass
class ClipRead:
    """A CLIP_COUNT read, answered with the count after the given cycle."""
    band: int
    cycle: int


@dataclass
class Cycle:
    rst_n: int = 1
    band_valid: int = 0
    band_data: list = field(default_factory=lambda: [0] * BANDS)
    resid_valid: int = 0
    resid_config: int = 0
    resid_data: list = field(default_factory=lambda: [0] * BANDS)
    mark: int = 0
    measure: int = 0


@dataclass
class Output:
    check: int = 0
    measure: int = 0
    corr_valid: int = 0
    corr_data: list = field(default_factory=lambda: [0] * BANDS)
    status_valid: int = 0
    status_data: int = 0


class History:
    """A value that changes at given cycles, looked up by cycle."""

    def __init__(self, value):
        self.changes = [(-1 << 40, value)]

    def set_from(self, cycle, value):
        while self.changes and self.changes[-1][0] >= cycle:
            self.changes.pop()
        self.changes.append((cycle, value))

    def at(self, cycle):
        for start, value in reversed(self.changes):
            if start <= cycle:
                return value
        raise AssertionError(cycle)


# BAND SLICE
class Slice:
    def __init__(self):
        self.line_data = {}
        self.line_valid = {}
        self.input_register = (0, 0)
        self.previous_read = (0, 0)
        self.deskew = 1
        self.half = 0
        self.pending_deskew = []
        self.aligned = {}
        self.term_cache = {}

    def reset(self):
        self.line_valid = {}
        self.input_register = (0, 0)
        self.previous_read = (0, 0)
        self.deskew = 1
        self.half = 0
        self.pending_deskew = []

    def set_deskew(self, first_read, cycles, half):
        self.pending_deskew.append((first_read, cycles, half))

    def clear_valids(self, cycle):
        for write_cycle in self.line_valid:
            if write_cycle <= cycle:
                self.line_valid[write_cycle] = 0

    def read_register(self, cycle, in_reset):
        """Aligned pair loaded into the read register at the end of cycle."""
        read_cycle = cycle - 1
        while self.pending_deskew and self.pending_deskew[0][0] <= read_cycle:
            _, self.deskew, self.half = self.pending_deskew.pop(0)
        if in_reset:
            self.aligned[cycle] = (0, (0, 0))
            self.previous_read = (0, 0)
            return
        write_cycle = read_cycle - self.deskew
        valid = self.line_valid.get(write_cycle, 0)
        early, late = split_pair(self.line_data.get(write_cycle, 0)) if valid else (0, 0)
        if self.half:
            previous_late, previous_valid = self.previous_read
            samples = (previous_late, early)
            pair_valid = previous_valid and valid
        else:
            samples = (early, late)
            pair_valid = valid
        self.previous_read = (late, valid)
        self.aligned[cycle] = (int(bool(pair_valid)), samples)

    def write_line(self, cycle, in_reset, band_valid, band_pair):
        """Line write, valid shift register and input register at the end of cycle."""
        if in_reset:
            self.clear_valids(cycle)
            self.input_register = (0, 0)
            return
        valid, pair = self.input_register
        self.line_data[cycle] = pair
        self.line_valid[cycle] = valid
        self.input_register = (band_valid, band_pair)
        stale = cycle - 40
        self.line_data.pop(stale, None)
        self.line_valid.pop(stale, None)
        self.aligned.pop(stale, None)
        self.term_cache.pop(stale, None)

    def pair_terms(self, cycle):
        if cycle not in self.term_cache:
            _, samples = self.aligned.get(cycle, (0, (0, 0)))
            squares, cubes = zip(*(terms(s) for s in samples))
            self.term_cache[cycle] = (squares, cubes)
        return self.term_cache[cycle]

    def estimates(self, cycle, coefficients, enables):
        """Own and fold estimates of both samples of the pair of a read register cycle."""
        squares, cubes = [], []
        for back in range(cycle - (TAPS + 1) // 2, cycle + 1):
            pair_squares, pair_cubes = self.pair_terms(back)
            squares += pair_squares
            cubes += pair_cubes
        result = []
        for f in range(2):
            values = []
            for i in range(2):
                if not enables[f]:
                    values.append(0)
                    continue
                n = len(squares) - 2 + i
                total = 0
                for k in range(TAPS):
                    total += signed(coefficients[word_index(f, 0, k)], COEF_BITS) * squares[n - k]
                    total += signed(coefficients[word_index(f, 1, k)], COEF_BITS) * cubes[n - k]
                values.append(sat16((total + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT))
            result.append(values)
        return result


# ADAPTATION PARTITION
class Adaptation:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANDS)]
        self.trace = []
        self.reset()

    def reset(self):
        self.trace.append(("reset",))
        self.state = INIT
        self.state_next = {}
        self.continuous = 0
        self.range = 0
        self.mu_shift = 20
        self.resid_delay = 6
        self.coef_high = 0
        self.discard_count = 0
        self.drop_count = 0
        self.update_count = 0
        self.c0 = None
        self.out_of_reset = False
        self.steps = []
        self.step_floor = 0
        self.load_kind = None
        self.beats = {}
        self.commits = {}
        self.events = {}
        self.held = False
        self.sequence = None
        self.attempt = None
        self.settle = None
        self.enable_writes = []

    # BANK SCHEDULE
    def queue_load(self, kind, earliest):
        self.steps = [s for s in self.steps if s[0] != "load"]
        self.steps += [["load", j] for j in range(SET_WORDS)]
        self.step_floor = max(self.step_floor, earliest)
        self.load_kind = kind

    def restart_load(self, cycle, kind):
        self.trace.append(("restart", cycle, kind))
        self.steps = [s for s in self.steps if s[0] != "load"]
        for commit_cycle in [c for c in self.commits if c > cycle]:
            del self.commits[commit_cycle]
        self.queue_load(kind, cycle + Timing.RESTART_FIRST_READ)

    def bank_cycle(self, cycle, host):
        """One bank cycle: the host access if there is one, else the next step."""
        if host is not None:
            write, band, word, value = host
            if write:
                self.banks[band][word] = value
                if self.sequence is not None:
                    self.sequence["host_writes"].append((cycle, band, word))
                return None
            return self.banks[band][word]
        if not self.steps or self.step_floor > cycle:
            return None
        kind, index = self.steps[0]
        self.step_floor = cycle + 1

        if kind == "zero":
            self.steps.pop(0)
            for band in range(BANDS):
                self.banks[band][index] = 0
            if index == BANK_WORDS - 1:
                self.state = LOAD
                self.queue_load("init", cycle + 1)
            return None

        if kind == "read":
            self.steps.pop(0)
            sequence = self.sequence
            base = SET_WORDS * sequence["range"]
            sequence["read_cycle"][index] = cycle
            self.trace.append(("read", cycle, base + index))
            sequence["old"][index] = [signed(self.banks[b][base + index], COEF_BITS)
                                      for b in range(BANDS)]
            return None

        if kind == "write":
            sequence = self.sequence
            if index == 0 and sequence["range_written"]:
                # Dropped in D = cycle-1: no word is written and the load of
                # the new range follows.
                self.steps = []
                self.trace.append(("drop", cycle - 1))
                self.drop_count = (self.drop_count + 1) & 0xFFFF
                self.state = LOAD
                self.held = False
                self.queue_load("sequence", cycle + 1)
                return None
            self.steps.pop(0)
            base = SET_WORDS * sequence["range"]
            for band in range(BANDS):
                if band == BANDS - 1 and index >= 2 * TAPS:
                    continue
                kept = any(b == band and w == base + index and
                           sequence["read_cycle"][index] < c < cycle
                           for c, b, w in sequence["host_writes"])
                if kept:
                    self.trace.append(("kept", cycle, band, base + index))
                    continue
                old = sequence["old"][index][band]
                step = sequence["gradient"][band][index] >> sequence["mu"]
                new = clamp(old + step, -(1 << 27), (1 << 27) - 1)
                self.banks[band][base + index] = new & COEF_MASK
            if index == SET_WORDS - 1:
                self.state = LOAD
                self.update_count = (self.update_count + 1) & 0xFFFF
                self.trace.append(("update", cycle))
                self.held = False
                self.queue_load("sequence", cycle + 1)
            return None

        if kind == "load":
            self.steps.pop(0)
            base = SET_WORDS * self.range
            self.beats[cycle + Timing.BEAT] = (index, [self.banks[b][base + index]
                                                       for b in range(BANDS)])
            if index == SET_WORDS - 1:
                self.commits[cycle + Timing.COMMIT] = self.load_kind
            return None
        raise AssertionError(kind)

    # CAPTURE
    def begin_attempt(self, cycle, resid_delay):
        latched = self.sequence["range"]
        self.trace.append(("attempt", cycle, latched,
                           tuple(tuple(self.banks[b][SET_WORDS * latched:SET_WORDS * (latched + 1)])
                                 for b in range(BANDS)),
                           self.sequence["start"]))
        self.attempt = {
            "start": cycle,
            "delay": resid_delay,
            "end": cycle + resid_delay + Timing.CAPTURE_ROWS - 1,
            "bad": False,
            "basis": [None] * Timing.CAPTURE_ROWS,
            "resid": [None] * Timing.CAPTURE_ROWS,
        }

    def begin_sequence(self, cycle, during):
        self.sequence = {
            "start": cycle,
            "range": during["range"],
            "range_written": False,
            "stopped": False,
            "host_writes": [],
            "read_cycle": [None] * SET_WORDS,
            "old": [None] * SET_WORDS,
        }
        self.begin_attempt(cycle, during["resid_delay"])

    def capture(self, cycle, basis, resid):
        attempt = self.attempt
        basis_valid, basis_rows = basis
        resid_valid, resid_config, resid_rows, _ = resid
        row = cycle - attempt["start"]
        if 0 <= row < Timing.CAPTURE_ROWS:
            attempt["bad"] |= basis_valid != (1 << BANDS) - 1
            attempt["basis"][row] = basis_rows
        row = cycle - attempt["start"] - attempt["delay"]
        if 0 <= row < Timing.CAPTURE_ROWS:
            attempt["bad"] |= (not resid_valid) or bool(resid_config)
            attempt["resid"][row] = resid_rows

    # LOAD TRIGGERS AND STOP
    def trigger(self, cycle):
        if self.state == LOAD and self.settle is not None:
            # A trigger in C..K ends the settle without effect. A sequence's
            # load keeps its kind, so the continuous repeat follows the
            # restarted load's settle. Any other becomes a host load, which
            # leaves C0 where it was.
            kind = "sequence" if self.settle["kind"] == "sequence" else "host"
            self.settle = None
            self.restart_load(cycle, kind)
        elif self.state == LOAD:
            self.restart_load(cycle, self.load_kind)
        elif self.state == IDLE:
            self.restart_load(cycle, "host")
            self.state_next[cycle + 1] = LOAD
        elif self.state in (CAPTURE, CORRELATE, UPDATE):
            self.held = True

    def stop(self, cycle):
        if self.state == CAPTURE and self.sequence is not None:
            self.attempt = None
            self.sequence = None
            self.events = {c: e for c, e in self.events.items() if e != "attempt"}
            if self.held:
                self.held = False
                self.queue_load("host", cycle + Timing.RESTART_FIRST_READ)
                self.state_next[cycle + 1] = LOAD
            else:
                self.state_next[cycle + 1] = IDLE
        elif self.state in (CORRELATE, UPDATE, LOAD) and self.sequence is not None:
            self.sequence["stopped"] = True

    # REGISTERS
    def access(self, cycle, request, during, accepted, host_data):
        """Packet in its register cycle; returns (status, data)."""
        write, address, data = request
        if address >= ADDR_COEF:
            if not accepted:
                return BUSY, 0
            if not write:
                return OK, host_data
            word = address & 0x3F
            if word // SET_WORDS == during["range"]:
                self.trigger(cycle)
            return OK, 0
        offset = address - ADDR_ADAPT_CTRL
        if not write:
            value = [self.continuous << 2, self.range, self.mu_shift, self.resid_delay,
                     self.state, self.discard_count, self.drop_count, self.update_count,
                     self.coef_high]
            if offset >= len(value):
                return UNKNOWN_ADDRESS, 0
            return OK, value[offset]
        if offset == 0:
            if data & START:
                if self.state != IDLE:
                    return BUSY, 0
                self.continuous = (data >> 2) & 1
                self.begin_sequence(cycle, during)
                self.state_next[cycle + 1] = CAPTURE
                return OK, 0
            self.continuous = (data >> 2) & 1
            if data & STOP:
                self.stop(cycle)
            return OK, 0
        if offset == 1:
            if data >= NRANGES:
                return BAD_VALUE, 0
            self.range = data & (NRANGES - 1)
            if self.sequence is not None and self.state in (CAPTURE, CORRELATE, UPDATE):
                self.sequence["range_written"] = True
            self.trigger(cycle)
            return OK, 0
        if offset == 2:
            if data > 39:
                return BAD_VALUE, 0
            self.mu_shift = data
            return OK, 0
        if offset == 3:
            self.resid_delay = data & 0xFF
            return OK, 0
        if offset in (4, 5, 6, 7):
            return READ_ONLY, 0
        if offset == 8:
            self.coef_high = data & 0xFFF
            return OK, 0
        return UNKNOWN_ADDRESS, 0

    # ONE CYCLE
    def step(self, cycle, in_reset, request, basis, resid):
        """Returns (response or None, beat or None, commit kind or None)."""
        if in_reset:
            self.reset()
            return None, None, None

        if cycle in self.state_next:
            self.state = self.state_next.pop(cycle)

        if not self.out_of_reset:
            self.out_of_reset = True
            self.steps = [["zero", w] for w in range(Timing.ZERO_WRITES)]
            self.step_floor = cycle + Timing.FIRST_ZERO_WRITE

        # BAND_ENABLE writes seen on the residual link
        # A span is at most 4 + 255 + 256 cycles long, so older writes are let go.
        _, resid_config, _, resid_word = resid
        if resid_config and is_enable_write(resid_word):
            self.enable_writes = [c for c in self.enable_writes if c > cycle - 1024] + [cycle]

        during = {"range": self.range, "resid_delay": self.resid_delay,
                  "mu_shift": self.mu_shift, "continuous": self.continuous}

        # Scheduled steps of the sequence
        event = self.events.pop(cycle, None)
        if event == "attempt":
            self.begin_sequence(cycle, during)
        elif event == "mu":
            self.sequence["mu"] = during["mu_shift"]
        elif event == "update":
            self.state = UPDATE
            self.steps = ([["read", j] for j in range(SET_WORDS)] +
                          [["write", j] for j in range(SET_WORDS)])
            self.step_floor = self.sequence["end"] + Timing.UPDATE_FIRST_READ

        # Bank cycle
        host = None
        if request is not None and request[1] >= ADDR_COEF:
            write, address, data = request
            if self.c0 is not None and self.c0 <= cycle - Timing.REGISTER_CYCLE:
                value = ((self.coef_high << 16) | data) & COEF_MASK
                host = (write, (address >> 6) & 0x3, address & 0x3F, value)
        host_data = self.bank_cycle(cycle, host)

        # Beats and commits
        beat = self.beats.pop(cycle, None)
        commit = self.commits.pop(cycle, None)
        if commit is not None:
            self.trace.append(("commit", cycle, commit))
            if commit == "init":
                self.c0 = cycle
            self.settle = {"end": cycle + Timing.SETTLE, "kind": commit}

        # Register cycle of a packet
        response = None
        if request is not None:
            response = self.access(cycle, request, during, host is not None, host_data)

        # End of the settle
        # It follows the packet because a trigger or a STOP in K still counts.
        # CONTINUOUS is taken as it was before K's own write.
        if self.settle is not None and cycle == self.settle["end"]:
            continuing = False
            if self.settle["kind"] == "sequence":
                continuing = during["continuous"] and not self.sequence["stopped"]
                self.sequence = None
            self.settle = None
            if continuing:
                self.events[cycle + Timing.NEXT_ATTEMPT] = "attempt"
                self.state_next[cycle + Timing.NEXT_ATTEMPT] = CAPTURE
            else:
                self.state_next[cycle + 1] = IDLE

        # Capture rows and the verdict
        if self.attempt is not None:
            if cycle == self.attempt["end"] + Timing.VERDICT:
                # The span opens at r-10 in packet cycles, which the partition
                # sees one cycle later, and closes with the last residual row.
                opens = (self.attempt["start"] + Timing.ROW_TO_CORR_OUT - Timing.ENABLE_SPAN
                         + Timing.RESID_PORT)
                if any(opens <= c <= self.attempt["end"] for c in self.enable_writes):
                    self.trace.append(("enable", cycle))
                    self.attempt["bad"] = True
                self.trace.append(("verdict", cycle, self.attempt["bad"]))
                if self.attempt["bad"]:
                    self.discard_count = (self.discard_count + 1) & 0xFFFF
                    self.begin_attempt(cycle, during["resid_delay"])
                else:
                    end = self.attempt["end"]
                    self.sequence["end"] = end
                    self.sequence["gradient"] = correlate(self.attempt["basis"],
                                                          self.attempt["resid"])
                    self.attempt = None
                    self.state_next[end + Timing.CORRELATE_STATE] = CORRELATE
                    self.events[end + Timing.MU_LATCH] = "mu"
                    self.events[end + Timing.UPDATE_BEGIN] = "update"
            if self.attempt is not None:
                self.capture(cycle, basis, resid)

        return response, beat, commit


def correlate(basis_rows, resid_rows):
    """Gradient of every word of each band's set, in the order of the bank."""
    samples = 2 * len(basis_rows)
    square = np.zeros((BANDS, samples), dtype=np.int64)
    cube = np.zeros((BANDS, samples), dtype=np.int64)
    error = np.zeros((BANDS, samples), dtype=np.int64)
    for row, (basis, resid) in enumerate(zip(basis_rows, resid_rows)):
        for band in range(BANDS):
            square[band, 2 * row:2 * row + 2] = basis[band][0]
            cube[band, 2 * row:2 * row + 2] = basis[band][1]
            error[band, 2 * row:2 * row + 2] = resid[band]
    gradient = [[0] * SET_WORDS for _ in range(BANDS)]
    for band in range(BANDS):
        for f in range(2):
            if band + f >= BANDS:
                continue
            for t, term in enumerate((square[band], cube[band])):
                for k in range(TAPS):
                    delayed = np.concatenate([np.zeros(k, dtype=np.int64), term[:samples - k]])
                    total = int(np.dot(delayed, error[band + f]))
                    assert -(1 << 39) <= total < (1 << 39)
                    gradient[band][word_index(f, t, k)] = total
    return gradient


# TOP
class Engine:
    def __init__(self):
        self.slices = [Slice() for _ in range(BANDS)]
        self.adaptation = Adaptation()
        self.reset_history = []
        self.first_low = None
        self.deskew_regs = [0x01] * BANDS
        self.enable_regs = [0x3, 0x3, 0x3, 0x1]
        self.enables = [History((1, 1)) for _ in range(BANDS)]
        self.enables[BANDS - 1] = History((1, 0))
        self.shadow = [[0] * SET_WORDS for _ in range(BANDS)]
        self.in_use = [History(tuple([0] * SET_WORDS)) for _ in range(BANDS)]
        self.responses = {}
        self.adapt_requests = {}
        self.clears = {}
        self.stimulus = []
        self.clip_counts = [0] * BANDS
        self.clip_after = {}
        self.saturations = {}

    def in_reset(self, cycle):
        source = cycle - Timing.RESET_DELAY
        if source < 0:
            return True
        return self.stimulus[source].rst_n == 0

    def reset_between(self, first, last):
        return any(self.reset_history[c] for c in range(max(first, 0), last + 1))

    def reset_top(self, cycle):
        self.deskew_regs = [0x01] * BANDS
        self.enable_regs = [0x3, 0x3, 0x3, 0x1]
        for band in range(BANDS):
            self.enables[band].set_from(cycle + 1, (1, 1 if band < BANDS - 1 else 0))
            self.in_use[band].set_from(cycle + 1, tuple([0] * SET_WORDS))
            self.shadow[band] = [0] * SET_WORDS
            self.slices[band].reset()
        self.clears = {}
        self.adapt_requests = {}

    # TOP REGISTERS
    def top_packet(self, cycle, word):
        opcode = word >> 28
        address = (word >> 16) & 0xFFF
        data = word & 0xFFFF
        if opcode not in (OP_WRITE, OP_READ):
            return UNKNOWN_OPCODE, 0
        write = opcode == OP_WRITE
        if address == ADDR_ID:
            return (READ_ONLY, 0) if write else (OK, ID_VALUE)
        if ADDR_DESKEW <= address < ADDR_DESKEW + BANDS:
            band = address - ADDR_DESKEW
            if not write:
                return OK, self.deskew_regs[band]
            if data & 0x1F == 0:
                return BAD_VALUE, 0
            self.deskew_regs[band] = data & 0x3F
            clear = cycle + Timing.DESKEW_CLEAR
            self.clears.setdefault(clear, []).append(band)
            self.slices[band].set_deskew(clear, data & 0x1F, (data >> 5) & 1)
            return OK, 0
        if ADDR_ENABLE <= address < ADDR_ENABLE + BANDS:
            band = address - ADDR_ENABLE
            if not write:
                return OK, self.enable_regs[band]
            value = data & (0x3 if band < BANDS - 1 else 0x1)
            self.enable_regs[band] = value
            self.enables[band].set_from(cycle + Timing.ENABLE_MULTIPLY,
                                        (value & 1, (value >> 1) & 1))
            return OK, 0
        if ADDR_CLIP_COUNT <= address < ADDR_CLIP_COUNT + BANDS:
            if write:
                return READ_ONLY, 0
            return OK, ClipRead(address - ADDR_CLIP_COUNT, cycle + Timing.CLIP_SAMPLED)
        if 0x100 <= address < 0x200 or 0x400 <= address < 0x500:
            register_cycle = cycle + Timing.ADAPT_PORT_REGISTER + Timing.REGISTER_CYCLE
            self.adapt_requests[register_cycle] = (cycle, (int(write), address, data))
            return None
        return UNKNOWN_ADDRESS, 0

    # ONE CYCLE
    def step(self, cycle, stimulus):
        self.stimulus.append(stimulus)
        if stimulus.rst_n == 0 and self.first_low is None:
            self.first_low = cycle
        in_reset = self.in_reset(cycle)
        self.reset_history.append(in_reset)

        output = Output()
        output.check = int(self.first_low is not None and
                           cycle >= self.first_low + Timing.FIRST_CHECKED)
        output.measure = stimulus.measure

        # Clip counts
        # The pair in corr_out in the first cycle of reset is still valid, and
        # is not counted.
        clamped = self.corrected(cycle, output)
        if in_reset:
            self.clip_counts = [0] * BANDS
        else:
            for band in clamped:
                self.clip_counts[band] = (self.clip_counts[band] + 1) & 0xFFFF
        self.clip_after[cycle] = tuple(self.clip_counts)
        self.clip_after.pop(cycle - 2 * Timing.RESPONSE, None)

        response = self.responses.pop(cycle - Timing.RESPONSE, None)
        if response is not None and not self.reset_between(cycle - Timing.RESPONSE, cycle - 1):
            status, value = response
            if isinstance(value, ClipRead):
                value = self.clip_after[value.cycle][value.band]
            output.status_valid = 1
            output.status_data = ((status & 0xF) << 28) | (value & COEF_MASK)

        if in_reset:
            self.reset_top(cycle)
        elif stimulus.resid_config:
            answer = self.top_packet(cycle, stimulus.resid_data[0])
            if answer is not None:
                self.responses[cycle] = answer

        for band, slice_ in enumerate(self.slices):
            slice_.read_register(cycle, in_reset)
            slice_.write_line(cycle, in_reset, (stimulus.band_valid >> band) & 1,
                              stimulus.band_data[band] if (stimulus.band_valid >> band) & 1 else 0)
        for band in self.clears.pop(cycle, []):
            self.slices[band].clear_valids(cycle)

        self.adapt_step(cycle, in_reset)
        return output

    def adapt_step(self, cycle, in_reset):
        pending = self.adapt_requests.pop(cycle, None)
        request = None
        if pending is not None:
            origin, request = pending
            if self.reset_between(origin, cycle):
                request = None
        read_cycle = cycle - (Timing.BASIS_IN - Timing.READ_REGISTER)
        basis_valid = 0
        basis_rows = []
        killed = self.reset_between(read_cycle + 1, cycle - 1)
        for band, slice_ in enumerate(self.slices):
            valid, _ = slice_.aligned.get(read_cycle, (0, None))
            if valid and not killed:
                basis_valid |= 1 << band
            basis_rows.append(slice_.pair_terms(read_cycle) if not killed else ((0, 0), (0, 0)))
        pin = cycle - Timing.RESID_PORT
        resid = (0, 0, [(0, 0)] * BANDS, 0)
        if pin >= 0 and not self.reset_history[pin]:
            source = self.stimulus[pin]
            rows = [tuple(clamp(s, -SAMPLE_MAX, SAMPLE_MAX) for s in split_pair(word))
                    for word in source.resid_data]
            resid = (source.resid_valid, source.resid_config, rows,
                     source.resid_data[0] & 0xFFFFFFFF)
        response, beat, commit = self.adaptation.step(cycle, in_reset, request,
                                                      (basis_valid, basis_rows), resid)
        if response is not None:
            self.responses[pending[0]] = response
        if beat is not None:
            index, words = beat
            for band in range(BANDS):
                self.shadow[band][index] = words[band]
        if commit is not None:
            first = cycle + Timing.COEF_BUS + Timing.COMMIT_TO_MULTIPLY
            for band in range(BANDS):
                self.in_use[band].set_from(first, tuple(self.shadow[band]))

    def corrected(self, cycle, output):
        """Fills corr_out and returns the bands whose valid pair was clamped."""
        read_cycle = cycle - (Timing.CORR_OUT - Timing.READ_REGISTER)
        if read_cycle < 0 or self.reset_between(read_cycle + 1, cycle - 1):
            return []
        multiply = read_cycle + Timing.MULTIPLY - Timing.READ_REGISTER
        estimates = []
        for band, slice_ in enumerate(self.slices):
            estimates.append(slice_.estimates(read_cycle, self.in_use[band].at(multiply),
                                              self.enables[band].at(multiply)))
        clamped = []
        for band, slice_ in enumerate(self.slices):
            valid, samples = slice_.aligned.get(read_cycle, (0, (0, 0)))
            own = estimates[band][0]
            fold = estimates[band - 1][1] if band > 0 else [0, 0]
            differences = [samples[i] - own[i] - fold[i] for i in range(2)]
            kinds = tuple(saturation(d) for d in differences)
            self.saturations.setdefault((band, valid, kinds), cycle)
            if not valid:
                continue
            if any(kind in ("high", "low") for kind in kinds):
                clamped.append(band)
            output.corr_valid |= 1 << band
            output.corr_data[band] = join_pair(*(sat16(d) for d in differences))
        return clamped
