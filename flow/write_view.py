#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Copies a level's built LEF or Liberty view with the project's first line.")
parser.add_argument("--source", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--title", required=True)
arguments = parser.parse_args()

source = pathlib.Path(arguments.source)
if not source.is_file() or source.stat().st_size == 0:
    sys.exit(f"write_view: {source} is missing or empty")
lines = source.read_text().splitlines()

# FIRST LINE
# The writer's own line names the program and its build, which would make a
# committed view differ between tool releases with equal content.
liberty = source.suffix == ".lib"
if lines and re.match(r"^\s*(/\*|#)\s*generated-by:", lines[0]):
    lines = lines[1:]
body = "\n".join(lines)
if liberty and not re.search(r"^library \(", body, re.M):
    sys.exit(f"write_view: {source} holds no library")
if not liberty and not re.search(r"^MACRO ", body, re.M):
    sys.exit(f"write_view: {source} holds no macro")

title = f"/* {arguments.title} */" if liberty else f"# {arguments.title}"
output = pathlib.Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(title + "\n" + body + "\n")
