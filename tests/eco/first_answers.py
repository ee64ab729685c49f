#!/usr/bin/env python3
import argparse
import pathlib

MAGIC = 0x4E4C4331
REPEAT = 0x52455054
RESPONSE = 8
OP_READ = 2
ID = 0x000
CLIP_COUNT = 0x030
BANDS = 4
HELD = 0xFFFF
RAILS = (0x7FFF, 0x8000)


def expanded(path):
    """Every cycle's line of a case as one integer, with the repeat lines played out."""
    words = [line.replace("_", "") for line in pathlib.Path(path).read_text().splitlines()
             if line and not line.startswith("//")]
    try:
        values = [int(word, 16) for word in words]
    except ValueError:
        raise SystemExit(f"first_answers: {path} is not a case file")
    if not values or values[0] >> 32 != MAGIC:
        raise SystemExit(f"first_answers: {path} is not a case file")
    lines = []
    for value in values[1:]:
        if value >> 32 == REPEAT:
            if not lines:
                raise SystemExit(f"first_answers: {path} repeats a line before its first")
            lines += [lines[-1]] * (value & 0xFFFFFFFF)
        else:
            lines.append(value)
    return lines


def rail_pair(value, band):
    """A valid pair of the band in corr_out with a sample at either rail."""
    if not value >> (160 + band) & 1:
        return False
    pair = value >> (32 + 32 * band) & 0xFFFFFFFF
    return pair >> 16 in RAILS or pair & 0xFFFF in RAILS


def held_runs(lines):
    """Each run of one band's clamped pairs that goes on past 0xFFFF between resets: the
    band, the cycle of its first pair past 0xFFFF, and the answer cycle of a read issued
    as its last pair arrives."""
    # A reset clears every count, so the run's pair 0x10000 is past 0xFFFF
    # even if the count did not start the run at 0.
    runs = []
    start = [None] * BANDS
    for cycle, value in enumerate(lines + [0]):
        for band in range(BANDS):
            if value >> 430 & 1 and rail_pair(value, band):
                if start[band] is None:
                    start[band] = cycle
            elif start[band] is not None:
                if cycle - start[band] > HELD:
                    runs.append((band, start[band] + HELD, cycle - 1 + RESPONSE))
                start[band] = None
    return runs


def main():
    parser = argparse.ArgumentParser(
        description="Prints the answer cycles of a case's first ID read and of its first "
                    "CLIP_COUNT read whose count has passed 0xFFFF, then the band that clamps "
                    "on past 0xFFFF and the cycles from its first pair past 0xFFFF to the "
                    "answer of a read that sees its last.")
    parser.add_argument("case")
    arguments = parser.parse_args()
    lines = expanded(arguments.case)
    answers = {cycle: value & 0xFFFFFFFF for cycle, value in enumerate(lines)
               if value >> 167 & 1 and value >> 164 & 1}

    # A read in p counts the pairs in corr_out up to p+1. A band that has
    # answered 0xFFFF and then shows a pair at a rail has passed 0xFFFF; an
    # exact 32767 there would be taken for a clamp.
    revision = None
    passed = None
    held = [None] * BANDS
    for cycle, value in enumerate(lines):
        if not value >> 430 & 1:
            held = [None] * BANDS
        word = value >> 168 & 0xFFFFFFFF
        if not value >> 429 & 1 or word >> 28 != OP_READ:
            continue
        address = word >> 16 & 0xFFF
        answer = answers.get(cycle + RESPONSE)
        if answer is None:
            continue
        if address == ID and revision is None:
            revision = cycle + RESPONSE
        if CLIP_COUNT <= address < CLIP_COUNT + BANDS and passed is None:
            band = address - CLIP_COUNT
            if answer >> 28 or answer & 0xFFFF != HELD:
                held[band] = None
            elif held[band] is not None and any(rail_pair(lines[out], band)
                                                for out in range(held[band] + 1, cycle + 2)):
                passed = cycle + RESPONSE
            else:
                held[band] = cycle + 1

    if revision is None:
        raise SystemExit(f"first_answers: {arguments.case} has no ID read")
    if passed is None:
        raise SystemExit(f"first_answers: {arguments.case} has no CLIP_COUNT read past 0xFFFF")
    runs = held_runs(lines)
    if len(runs) != 1:
        raise SystemExit(f"first_answers: {arguments.case} has {len(runs)} runs of clamped pairs "
                         f"past 0xFFFF in one band, not one")
    print(revision, passed, *runs[0])


if __name__ == "__main__":
    main()
