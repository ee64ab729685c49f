#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from generate_cases import (  # noqa: E402
    MAX_LINES, READY, START_READY, Scenario, check_captures, check_half_shift, expect,
    restarted_commit, start_of,
)
from nlc_model import (  # noqa: E402
    ADDR_ADAPT_CTRL, ADDR_ADAPT_STATUS, ADDR_COEF, ADDR_COEF_HIGH, ADDR_DESKEW,
    ADDR_DISCARD_COUNT, ADDR_ENABLE, ADDR_ID, ADDR_MU_SHIFT, ADDR_RANGE, ADDR_RESID_DELAY,
    ADDR_UPDATE_COUNT, BANDS, SET_WORDS, START, Timing,
)

RESET_LENGTH = 3
FIRST_RESET = 6
TAIL = 60


class Sweep:
    """One reset per target, each placed after the initialization that the last one began.

    A layout writes the stimulus of one step from the cycle in which rst_n rose
    and returns the logic cycle in which its reset must begin, with a check of
    the model's trace. The next step's packets begin two cycles after that
    cycle, so a layout places nothing from there on.
    """

    def __init__(self, name, seed, targets, layout, length, finish=None, finish_length=0):
        self.name = name
        self.seed = seed
        self.targets = list(targets)
        self.layout = layout
        self.length = length
        self.finish = finish
        self.finish_length = finish_length

    def cases(self):
        pending = list(self.targets)
        index = 0
        while pending:
            yield self.case(index, pending)
            index += 1

    def case(self, index, pending):
        s = Scenario(f"{self.name}_{index}", self.seed + index, MAX_LINES)
        s.steps = []
        s.band_floor = 0
        released = s.reset(0, FIRST_RESET)
        budget = MAX_LINES - TAIL - self.finish_length
        while pending and released + self.length(pending[0]) + RESET_LENGTH < budget:
            target = pending.pop(0)
            logic, check = self.layout(s, released, target)
            s.steps.append((released, logic, target, check))
            released = s.reset(logic - Timing.RESET_DELAY, RESET_LENGTH)
        expect(s.steps, f"{self.name}: step {pending[:1]} does not fit a case")
        end = released + TAIL
        if self.finish:
            end = self.finish(s, released)
        del s.cycles[end:]
        s.resid(FIRST_RESET, len(s))
        s.run()
        for released, logic, target, check in s.steps:
            check(s, released, logic, target)
        return s


# STEPS SHARED BY EVERY SWEEP
def place(s, limit, cycle, packet, *arguments):
    """A packet of this step, left out when the next step has begun."""
    if cycle < limit and not s.cycles[cycle].resid_config:
        packet(cycle, *arguments)


def edges(s, released, dropped, accepted):
    """Packets in the last cycle of reset (d+3), which is lost, and the first after (d+4)."""
    first = released + Timing.RESET_DELAY
    dropped(first - 1)
    accepted(first)
    return first + 1


def events(s, kind, released, last):
    """Events of one step, which come after the logic leaves the last reset."""
    first = released + Timing.RESET_DELAY
    return [e for e in s.engine.adaptation.trace if e[0] == kind and first <= e[1] < last]


def answered(s, cycle):
    return s.outputs[cycle].status_valid == 1


def traffic(s, start, stop, probability=0.05):
    for band in range(BANDS):
        s.band(band, start, stop, valid=s.gaps(probability))


# A. COEFFICIENT LOAD
def initial_load(offsets):
    def length(offset):
        return READY + Timing.ADAPT_PORT_REGISTER + offset

    def layout(s, released, offset):
        commit = released + READY + Timing.ADAPT_PORT_REGISTER
        logic = commit + offset
        limit = logic + 2
        traffic(s, released, limit + 1)
        band = offset % BANDS
        edges(s, released,
              lambda c: s.write(c, ADDR_DESKEW + band, 9),
              lambda c: s.read(c, ADDR_COEF + 64 * band + 1))
        place(s, limit, released + 10, s.read, ADDR_DESKEW + band)
        place(s, limit, released + 20, s.read, ADDR_COEF + 64 * band)
        place(s, limit, released + 40, s.read, ADDR_ADAPT_STATUS)
        place(s, limit, released + 70, s.read, ADDR_ADAPT_STATUS)
        place(s, limit, released + READY - 1, s.read, ADDR_COEF + 64 * band + 2)
        place(s, limit, released + READY, s.read, ADDR_COEF + 64 * band + 3)
        place(s, limit, released + READY + 2, s.read, ADDR_ADAPT_STATUS)
        return logic, check

    def check(s, released, logic, offset):
        commit = released + READY + Timing.ADAPT_PORT_REGISTER
        seen = [e[1] for e in events(s, "commit", released, logic + 3)]
        expect(seen == ([commit] if commit < logic else []),
               f"{s.name}: reset in C0{offset:+d}, commits {seen}, C0 {commit}")

    return Sweep("reset_load", 101, offsets, layout, length)


def host_load(offsets):
    last_write = READY + 1 + 2 * BANDS * SET_WORDS - 1

    def length(offset):
        return restarted_commit(last_write + Timing.ADAPT_PORT_REGISTER + Timing.REGISTER_CYCLE) + offset

    def layout(s, released, offset):
        register = released + last_write + Timing.ADAPT_PORT_REGISTER + Timing.REGISTER_CYCLE
        commit = restarted_commit(register)
        logic = commit + offset
        limit = logic + 2
        traffic(s, released, limit + 1)
        edges(s, released,
              lambda c: s.write(c, ADDR_MU_SHIFT, 30),
              lambda c: s.read(c, ADDR_MU_SHIFT))
        place(s, limit, released + 30, s.read, ADDR_ADAPT_STATUS)
        end = s.coef_set(released + READY + 1, s.random_set(0.2))
        expect(end == released + last_write + 1, f"{s.name}: the set ends in {end}")
        place(s, limit, register - 1, s.read, ADDR_ADAPT_STATUS)
        place(s, limit, register + 3, s.read, ADDR_ADAPT_STATUS)
        place(s, limit, commit + 1, s.read, ADDR_ADAPT_STATUS)
        return logic, check

    def check(s, released, logic, offset):
        register = released + last_write + Timing.ADAPT_PORT_REGISTER + Timing.REGISTER_CYCLE
        commit = restarted_commit(register)
        restarts = [e[1] for e in events(s, "restart", released, logic + 3)]
        expect((register in restarts) == (register < logic),
               f"{s.name}: reset in C{offset:+d}, restarts {restarts}")
        seen = [e[1:] for e in events(s, "commit", released, logic + 3)]
        expected = [(released + READY + Timing.ADAPT_PORT_REGISTER, "init")]
        if commit < logic:
            expected.append((commit, "host"))
        expect(seen == expected, f"{s.name}: reset in C{offset:+d}, commits {seen}")
        if commit + Timing.COEF_BUS + Timing.COMMIT_TO_MULTIPLY < logic:
            in_use = s.engine.in_use[0].at(logic - 1)
            expect(any(in_use), f"{s.name}: zero set in use before the reset in {logic}")

    return Sweep("reset_host_load", 201, offsets, layout, length)


# B. BASIS CAPTURE
RESID_DELAY = 1


def capture_plan(released):
    start = released + START_READY + 2
    first, end = start_of(None, start, RESID_DELAY)
    return start, first, end


def capture_edges(s, released):
    edges(s, released,
          lambda c: s.read(c, ADDR_MU_SHIFT),
          lambda c: s.write(c, ADDR_RESID_DELAY, RESID_DELAY))


def capture_check(s, released, logic, label):
    start, first, end = capture_plan(released)
    verdict = end + Timing.VERDICT
    update = end + Timing.UPDATE_FIRST_READ + 2 * SET_WORDS - 1
    attempts = [e[1] for e in events(s, "attempt", released, logic + 3)]
    expect(attempts == ([first] if first < logic else []),
           f"{s.name}: reset in {label}, attempts {attempts}, A {first}")
    verdicts = [e[1:] for e in events(s, "verdict", released, logic + 3)]
    expect(verdicts == ([(verdict, False)] if verdict < logic else []),
           f"{s.name}: reset in {label}, verdicts {verdicts}, E+1 {verdict}")
    updates = [e[1] for e in events(s, "update", released, logic + 3)]
    expect(updates == ([update] if update < logic else []),
           f"{s.name}: reset in {label}, updates {updates}, expected in {update}")


def capture_layout(s, released, logic_of):
    start, first, end = capture_plan(released)
    logic = logic_of(start, end)
    limit = logic + 2
    for band in range(BANDS):
        s.band(band, released, limit + 1)
    capture_edges(s, released)
    place(s, limit, released + 30, s.read, ADDR_ADAPT_STATUS)
    place(s, limit, start - 2, s.read, ADDR_ADAPT_STATUS)
    place(s, limit, start, s.write, ADDR_ADAPT_CTRL, START)
    return logic


def capture_finish(s, released):
    """A kept capture, its update and the words read back after the last reset."""
    start, first, end = capture_plan(released)
    capture_edges(s, released)
    s.write(start, ADDR_ADAPT_CTRL, START)
    cycle = end + Timing.UPDATE_FIRST_READ + 2 * SET_WORDS + 20
    cycle = s.read(cycle, ADDR_UPDATE_COUNT)
    cycle = s.read(cycle, ADDR_DISCARD_COUNT)
    for band in range(BANDS):
        for word in range(SET_WORDS):
            cycle = s.read(cycle, ADDR_COEF + 64 * band + word)
    for band in range(BANDS):
        s.band(band, released, cycle + 20)
    s.steps.append((released, cycle + 20, "final", lambda s, r, logic, label:
                    capture_check(s, r, logic, label)))
    return cycle + 20


CAPTURE_FINISH = START_READY + 2 + 4 + RESID_DELAY + 255 + Timing.UPDATE_FIRST_READ + 80


def capture(offsets):
    def length(offset):
        return START_READY + 2 + offset

    def layout(s, released, offset):
        return capture_layout(s, released, lambda start, end: start + offset), check

    def check(s, released, logic, offset):
        capture_check(s, released, logic, f"s{offset:+d}")

    return Sweep("reset_capture", 301, offsets, layout, length, capture_finish, CAPTURE_FINISH)


def correlate(offsets):
    span = START_READY + 2 + 4 + RESID_DELAY + 255

    def length(offset):
        return span + offset

    def layout(s, released, offset):
        return capture_layout(s, released, lambda start, end: end + offset), check

    def check(s, released, logic, offset):
        capture_check(s, released, logic, f"E{offset:+d}")

    return Sweep("reset_pass", 401, offsets, layout, length)


# C. FOLD ESTIMATE
BURST = 3
FOLD_LEAD = 60


def fold(deskew, offsets):
    last_write = READY + 1 + 2 * BANDS * SET_WORDS - 1
    register = last_write + Timing.ADAPT_PORT_REGISTER + Timing.REGISTER_CYCLE
    burst = restarted_commit(register) + FOLD_LEAD

    def length(offset):
        return burst + offset

    def layout(s, released, offset):
        first = burst + released
        logic = first + offset
        limit = logic + 2
        traffic(s, max(released, s.band_floor), first - 40)
        for band in range(BANDS):
            s.band(band, first, first + BURST)
        s.band_floor = first + BURST
        if deskew == 1:
            edges(s, released,
                  lambda c: s.write(c, ADDR_DESKEW + 0, 20),
                  lambda c: s.read(c, ADDR_DESKEW + 0))
        else:
            cycle = edges(s, released,
                          lambda c: s.write(c, ADDR_DESKEW + 0, 20),
                          lambda c: s.write(c, ADDR_DESKEW + 0, deskew))
            for band in range(1, BANDS):
                cycle = s.write(cycle, ADDR_DESKEW + band, deskew)
        s.coef_set(released + READY + 1, s.random_set(0.25))
        place(s, limit, first - 20, s.read, ADDR_ENABLE + 1)
        return logic, check

    def check(s, released, logic, offset):
        first = burst + released
        for band in range(BANDS):
            expect(any(s.engine.in_use[band].at(first - 2)),
                   f"{s.name}: band {band} has the zero set before the burst in {first}")
        outputs = [first + i + Timing.CORR_OUT + deskew for i in range(BURST)]
        expected = sum(out <= logic for out in outputs)
        for band in range(BANDS):
            seen = sum((s.outputs[out].corr_valid >> band) & 1 for out in outputs if out <= logic)
            expect(seen == expected, f"{s.name}: band {band} sent {seen} of the burst's pairs "
                   f"before the reset in b{offset:+d}, expected {expected}")

    return Sweep(f"reset_fold{deskew}", 500 + 10 * deskew, offsets, layout, length)


# D. CONFIGURATION FORWARD
PACKET_KINDS = {
    "top_write": (lambda s, c: s.write(c, ADDR_DESKEW + 2, 9),
                  lambda s, c: s.write(c, ADDR_DESKEW + 2, 17),
                  lambda s, c: s.read(c, ADDR_DESKEW + 2)),
    "top_read": (lambda s, c: s.read(c, ADDR_DESKEW + 1),
                 lambda s, c: s.read(c, ADDR_ID),
                 lambda s, c: s.read(c, ADDR_DESKEW + 1)),
    "adapt_write": (lambda s, c: s.write(c, ADDR_MU_SHIFT, 15),
                    lambda s, c: s.write(c, ADDR_MU_SHIFT, 33),
                    lambda s, c: s.read(c, ADDR_MU_SHIFT)),
    "adapt_read": (lambda s, c: s.read(c, ADDR_RESID_DELAY),
                   lambda s, c: s.write(c, ADDR_RESID_DELAY, 77),
                   lambda s, c: s.read(c, ADDR_RESID_DELAY)),
    "coef_read": (lambda s, c: s.read(c, ADDR_COEF + 64 * 1 + 3),
                  lambda s, c: s.read(c, ADDR_COEF + 64 * 1 + 3),
                  lambda s, c: s.read(c, ADDR_COEF + 64 * 1 + 3)),
    "coef_write": (lambda s, c: s.write(c, ADDR_COEF + 64 * 2 + SET_WORDS + 1, 0x5A5A),
                   lambda s, c: s.write(c, ADDR_COEF_HIGH, 0x123),
                   lambda s, c: s.read(c, ADDR_COEF_HIGH)),
    "range_write": (lambda s, c: s.write(c, ADDR_RANGE, 2),
                    lambda s, c: s.write(c, ADDR_RANGE, 5),
                    lambda s, c: s.read(c, ADDR_RANGE)),
}


def packets(offsets):
    targets = [(kind, offset) for kind in PACKET_KINDS for offset in offsets]

    def length(target):
        return READY + 2 + target[1]

    def layout(s, released, target):
        kind, offset = target
        sent, dropped, accepted = PACKET_KINDS[kind]
        cycle = released + READY + 2
        logic = cycle + offset
        traffic(s, released, logic + 3)
        edges(s, released, lambda c: dropped(s, c), lambda c: accepted(s, c))
        sent(s, cycle)
        return logic, check

    def check(s, released, logic, target):
        kind, offset = target
        cycle = released + READY + 2
        answer = cycle + Timing.RESPONSE
        expect(answered(s, answer) == (answer <= logic),
               f"{s.name}: {kind} packet in p with the reset in p{offset:+d}, answer "
               f"{'seen' if answered(s, answer) else 'lost'}")
        first = released + Timing.RESET_DELAY
        expect(answered(s, first + Timing.RESPONSE) and not answered(s, first - 1 + Timing.RESPONSE),
               f"{s.name}: packets around d+4 after the reset before p{offset:+d}")

    return Sweep("reset_packet", 601, targets, layout, length)


SWEEPS = {
    "load": lambda: initial_load(range(-12, 12)),
    "host_load": lambda: host_load(range(-12, 12)),
    "capture": lambda: capture(range(0, 4 + RESID_DELAY + 255 + 9)),
    "pass": lambda: correlate([2, 3, 100, 300, 511, 515, 516, 517, 518, 522, 525, 526, 530,
                               533, 534, 544]),
    "fold1": lambda: fold(1, range(-1, BURST + Timing.CORR_OUT + 1 + 1)),
    "fold12": lambda: fold(12, range(-1, BURST + Timing.CORR_OUT + 12 + 1)),
    "packet": lambda: packets(range(-1, 10)),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the reset sweep cases from the reference model.")
    parser.add_argument("--out", required=True)
    parser.add_argument("sweeps", nargs="*")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    chosen = arguments.sweeps or list(SWEEPS)
    unknown = [name for name in chosen if name not in SWEEPS]
    if unknown:
        raise SystemExit(f"reset_sweeps: unknown sweep {unknown}")
    for name in chosen:
        cycles = resets = count = 0
        for s in SWEEPS[name]().cases():
            check_captures(s)
            check_half_shift(s)
            path = s.write_file(folder)
            steps = sum(1 for step in s.steps if step[2] != "final")
            print(f"{path}: {len(s)} cycles, {steps} resets, {len(s.statuses())} answers")
            cycles += len(s)
            resets += steps
            count += 1
        print(f"sweep {name}: {count} cases, {cycles} cycles, {resets} resets")


if __name__ == "__main__":
    main()
