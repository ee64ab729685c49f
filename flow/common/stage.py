#!/usr/bin/env python3
"""Run one flow stage unless its inputs and outputs are unchanged since its last run.

A stage is skipped when the digest of its command, input files, named
environment variables and the digests of its outputs all match the stamp that
its last successful run left. File contents are compared, never dates.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_digest(path):
    """Digest of a file, or of every file below a folder in sorted order."""
    if os.path.isfile(path):
        return file_digest(path)
    if not os.path.isdir(path):
        raise FileNotFoundError(f"stage input {path} does not exist")
    digest = hashlib.sha256()
    for folder, subfolders, files in sorted(os.walk(path)):
        subfolders.sort()
        for name in sorted(files):
            full = os.path.join(folder, name)
            digest.update(os.path.relpath(full, path).encode())
            digest.update(file_digest(full).encode())
    return digest.hexdigest()


def input_digest(command, inputs, variables):
    digest = hashlib.sha256()
    digest.update(command.encode())
    for path in inputs:
        digest.update(path.encode())
        digest.update(tree_digest(path).encode())
    for name in variables:
        digest.update(f"{name}={os.environ.get(name, '')}".encode())
    return digest.hexdigest()


def outputs_match(stamp, outputs):
    recorded = stamp.get("outputs", {})
    if sorted(recorded) != sorted(outputs):
        return False
    for path in outputs:
        if not os.path.exists(path) or tree_digest(path) != recorded[path]:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="stage name, for messages")
    parser.add_argument("--stamp", required=True, help="stamp file of this stage")
    parser.add_argument("--inputs", nargs="*", default=[], help="files or folders read by the stage")
    parser.add_argument("--variables", nargs="*", default=[], help="environment variables read by the stage")
    parser.add_argument("--outputs", nargs="*", default=[], help="files written by the stage")
    parser.add_argument("--force", action="store_true", help="run even if up to date")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the command after --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no command given")
    text = " ".join(command)

    digest = input_digest(text, arguments.inputs, arguments.variables)
    if os.path.exists(arguments.stamp) and not arguments.force:
        with open(arguments.stamp) as handle:
            stamp = json.load(handle)
        if stamp.get("inputs") == digest and outputs_match(stamp, arguments.outputs):
            print(f"stage {arguments.name}: up to date")
            return 0

    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    print(f"stage {arguments.name}: running", flush=True)
    start = time.monotonic()
    result = subprocess.run(text, shell=True, executable="/bin/bash")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        print(f"stage {arguments.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode

    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {arguments.name}: missing outputs {' '.join(missing)}", file=sys.stderr)
        return 1

    stamp = {
        "inputs": digest,
        "outputs": {path: tree_digest(path) for path in arguments.outputs},
        "seconds": round(seconds, 1),
    }
    os.makedirs(os.path.dirname(os.path.abspath(arguments.stamp)), exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        json.dump(stamp, handle, indent=1)
    print(f"stage {arguments.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
