#!/usr/bin/env python3
"""Whether two DEF files hold the same placement and connections, such as the flow's final DEF and the one that a
sign-off run exported from it."""

import argparse
import hashlib

from layout_files import fail


def digest(path):
    sections = {"COMPONENTS": hashlib.sha256(), "NETS": hashlib.sha256()}
    current = None
    try:
        with open(path) as text:
            for line in text:
                word = line.split(" ", 1)[0].strip()
                if current is None and word in sections:
                    current = word
                if current is not None:
                    sections[current].update(line.encode())
                    if line.startswith(f"END {current}"):
                        current = None
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return {name: value.hexdigest() for name, value in sections.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = digest(args.first), digest(args.second)
    empty = hashlib.sha256().hexdigest()
    for name in first:
        if first[name] == empty or second[name] == empty:
            fail(f"no {name} section in {args.first if first[name] == empty else args.second}")
        if first[name] != second[name]:
            fail(f"{args.first} and {args.second} differ in their {name}, so they are not the same layout")
    print(f"{args.first} and {args.second} hold the same layout")


if __name__ == "__main__":
    main()
