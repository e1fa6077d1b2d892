#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--text", action="append", default=[], help="settings that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)


if __name__ == "__main__":
    main()
