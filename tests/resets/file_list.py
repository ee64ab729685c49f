#!/usr/bin/env python3
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's file list with absolute paths.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[], help="RTL_PATH=COPY")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root).resolve()
    design = json.loads((root / "design.json").read_text())
    files = [root / name for name in design["files"] + design["bench"]["files"]]
    files += sorted((root / "tb" / "models").glob("*.sv"))

    for item in arguments.replace:
        old, new = item.split("=", 1)
        old = (root / old).resolve()
        if old not in files:
            raise SystemExit(f"file_list: {old} is not in the design's files")
        files[files.index(old)] = pathlib.Path(new).resolve()
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit(f"file_list: missing {' '.join(missing)}")
    pathlib.Path(arguments.out).write_text("".join(f"{path}\n" for path in files))


if __name__ == "__main__":
    main()
