#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"\bmodule\s+(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit's RVT files only; dff.v repeats the flops without the
    # primitives, so it stays out.
    sources = sorted(
        os.path.join(args.kit, name)
        for name in os.listdir(args.kit)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v")
    )
    sources.append(os.path.join(args.kit, "empty.v"))
    if len(sources) < 6:
        sys.exit(f"cell_models: expected five cell files in {args.kit}, found {len(sources) - 1}")

    # Every file repeats the same primitives, which are kept once.
    primitives = {}
    bodies = []
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for primitive in PRIMITIVE.findall(text):
            name = primitive.split()[1]
            primitives.setdefault(name, primitive)
        bodies.append(PRIMITIVE.sub("", text))
    if not primitives:
        sys.exit("cell_models: no primitives found in the kit's files")

    # MODULES OF EACH FLAVOUR
    count = 0
    with open(args.out, "w") as out:
        for flavour in FLAVOURS:
            for body in bodies:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
                count += len(MODULE.findall(body))
                out.write(renamed)
                out.write("\n")
        out.write("\n".join(primitives.values()))
    print(f"cell_models: {count} cell modules in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
