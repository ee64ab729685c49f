#!/usr/bin/env python3
import argparse
import pathlib

MAGIC = 0x4E4C4331
REPEAT = 0x52455054
RESPONSE = 8
CLIP_COUNT = 0x030
BANDS = 4


def main():
    parser = argparse.ArgumentParser(description="Prints the cycle of the first CLIP_COUNT answer "
                                                 "of a case.")
    parser.add_argument("case")
    arguments = parser.parse_args()
    words = [line.replace("_", "") for line in pathlib.Path(arguments.case).read_text().splitlines()
             if line and not line.startswith("//")]
    header = int(words[0], 16)
    if header >> 32 != MAGIC:
        raise SystemExit(f"first_clip: {arguments.case} is not a case file")

    cycle = 0
    for word in words[1:]:
        value = int(word, 16)
        if value >> 32 == REPEAT:
            cycle += value & 0xFFFFFFFF
            continue
        config = (value >> 429) & 1
        packet = (value >> 168) & 0xFFFFFFFF
        opcode, address = packet >> 28, (packet >> 16) & 0xFFF
        if config and opcode in (1, 2) and CLIP_COUNT <= address < CLIP_COUNT + BANDS:
            print(cycle + RESPONSE)
            return
        cycle += 1
    raise SystemExit(f"first_clip: {arguments.case} has no CLIP_COUNT packet")


if __name__ == "__main__":
    main()
