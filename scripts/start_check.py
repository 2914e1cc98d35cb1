#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# start_check.py : start layout against its committed checksums
# ---------------------------------------------------------------------------
"""Compares the files of a start layout with committed SHA-256 sums.

Usage: start_check.py SUMS FOLDER. SUMS holds lines "<sha256>  <path>",
with paths relative to FOLDER, and comment lines starting with '#'. Every
file must exist and match. An empty list or a line of any other form fails.
"""
import hashlib
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 3:
        print("usage: start_check.py SUMS FOLDER")
        return 1
    sums, folder = sys.argv[1:]
    try:
        with open(sums) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"start_check: FAIL cannot read {sums}: {error}")
        return 1

    failures = 0
    files = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            print(f"start_check: FAIL {sums}:{number}: unparsed line: {line}")
            return 1
        expected, name = match.groups()
        path = f"{folder}/{name}"
        files += 1
        try:
            actual = digest(path)
        except OSError as error:
            print(f"start_check: FAIL {name}: {error}")
            failures += 1
            continue
        if actual == expected:
            print(f"start_check: match    {name}  {actual}")
        else:
            print(f"start_check: FAIL     {name}  {actual}, committed {expected}")
            failures += 1

    if files == 0:
        print(f"start_check: FAIL no checksum in {sums}")
        return 1
    if failures:
        print(f"START CHECK FAIL: {failures} of {files} files differ from {sums}")
        return 1
    print(f"START CHECK PASS: {files} files of {folder} match {sums}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
