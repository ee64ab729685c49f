#!/usr/bin/env python3
"""Patched copy of the frozen design's sources, and the patches that make it."""

import argparse
import difflib
import json
import pathlib
import shutil
import subprocess
import sys

# Patch name for each copied folder
PATCH_NAMES = {
    "rtl": "clip_saturate_rtl.patch",
    "tb": "clip_saturate_bench.patch",
    "model": "clip_saturate_model.patch",
    "tests/cases": "clip_saturate_cases.patch",
}
SKIPPED = ("__pycache__",)


class SourceError(Exception):
    pass


def files_below(root, folder):
    base = root / folder
    if not base.is_dir():
        raise SourceError(f"{base} is not a folder")
    return sorted(path.relative_to(root).as_posix() for path in base.rglob("*")
                  if path.is_file() and not any(part in SKIPPED for part in path.parts))


def copy_tree(root, out, folders):
    if out.exists():
        shutil.rmtree(out)
    for folder in folders:
        for name in files_below(root, folder):
            target = out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(root / name, target)


def apply_patch(out, patch):
    for dry in (True, False):
        command = ["patch", "-p1", "--batch", "--forward", "-F0", "--no-backup-if-mismatch", "-d", str(out), "-i", str(patch.resolve())]
        if dry:
            command.insert(1, "--dry-run")
        done = subprocess.run(command, capture_output=True, text=True)
        if done.returncode != 0 or "FAILED" in done.stdout or "fuzz" in done.stdout:
            raise SourceError(f"{patch.name} does not apply cleanly:\n{done.stdout}{done.stderr}")
    changed = [line.split(" ", 2)[-1] for line in done.stdout.splitlines() if line.startswith("patching file ")]
    if not changed:
        raise SourceError(f"{patch.name} changes no file")
    return changed


# The copy's design.json: the tree's, with the copied files, the case
# folder of the copy and a run for every case that the copy adds. The bench
# runs from the project's root, so its case folder is given as a define.
def write_design(root, out, path, folders):
    design = json.loads((root / "design.json").read_text())

    def moved(name):
        for folder in folders:
            if name == folder or name.startswith(folder + "/"):
                return f"{path}/{name}"
        return name

    design["files"] = [moved(name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench.get("data") or []]
    runs = [argument for argument in bench["plusargs"] if argument.startswith("+test=")]
    for case in sorted((out / "tests" / "cases").glob("*.hex")):
        if f"+test={case.stem}" not in runs:
            bench["plusargs"].append(f"+test={case.stem}")
    defines = dict(bench.get("defines") or {})
    defines["CASE_FOLDER"] = json.dumps(f"{path}/tests/cases/")
    bench["defines"] = defines
    for name in design["files"] + bench["files"]:
        if name.startswith(path + "/") and not (out / name[len(path) + 1:]).exists():
            raise SourceError(f"design.json names {name}, which the copy lacks")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


def write_patches(root, edited, eco, folders):
    written = 0
    for folder in folders:
        names = sorted(set(files_below(root, folder)) | set(files_below(edited, folder)))
        hunks = []
        for name in names:
            before = (root / name).read_text().splitlines(keepends=True) if (root / name).exists() else []
            after = (edited / name).read_text().splitlines(keepends=True) if (edited / name).exists() else []
            if before == after:
                continue
            old = f"a/{name}" if (root / name).exists() else "/dev/null"
            new = f"b/{name}" if (edited / name).exists() else "/dev/null"
            hunks.append(f"diff -u a/{name} b/{name}\n")
            hunks += difflib.unified_diff(before, after, old, new)
        patch = eco / PATCH_NAMES[folder]
        if not hunks:
            if patch.exists():
                patch.unlink()
            continue
        title = (f"Saturating clip counters and metal revision 1, {folder}: the change from release 1.4 to the ECO, "
                 "written by make eco-patches from an edited copy.\n")
        patch.write_text(title + "".join(hunks))
        written += 1
        print(f"eco-patches: {patch.relative_to(root)}")
    if not written:
        raise SourceError("the edited copy equals the tree")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("copy", "patches"))
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, help="copy: the folder to write")
    parser.add_argument("--path", help="copy: the copy's path as the design.json names it")
    parser.add_argument("--edited", type=pathlib.Path, help="patches: the edited copy")
    parser.add_argument("--folders", nargs="+", default=list(PATCH_NAMES))
    parser.add_argument("--patches", nargs="*", type=pathlib.Path, default=[])
    arguments = parser.parse_args()
    unknown = set(arguments.folders) - set(PATCH_NAMES)
    try:
        if unknown:
            raise SourceError(f"no patch name for {sorted(unknown)}")
        if arguments.action == "copy":
            if not arguments.patches:
                raise SourceError("no patch to apply")
            copy_tree(arguments.root, arguments.out, arguments.folders)
            for patch in arguments.patches:
                for name in apply_patch(arguments.out, patch):
                    print(f"eco-source: {patch.name} patches {name}")
            write_design(arguments.root, arguments.out, arguments.path, arguments.folders)
        else:
            write_patches(arguments.root, arguments.edited, arguments.root / "eco", arguments.folders)
    except (SourceError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"eco: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
