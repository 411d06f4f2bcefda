#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp only when its inputs' content changes.")
    parser.add_argument("stamp")
    parser.add_argument("--text", action="append", default=[], help="settings that count as an input")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()}" for text in args.text]
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: {path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    content = "\n".join(lines) + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as old:
            if old.read() == content:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as new:
        new.write(content)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
