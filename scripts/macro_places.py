#!/usr/bin/env python3
import argparse
import re
import sys

# "- NAME MASTER + FIXED ( X Y ) ORIENT ;" in the COMPONENTS section, on one line or over several.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def places(path, master):
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  cannot read {path}: {error}")
        sys.exit(1)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"FAIL  {path} has no COMPONENTS section")
        sys.exit(1)
    for match in COMPONENT.finditer(text, start, end):
        name, cell, rest = match.groups()
        if cell != master:
            continue
        place = PLACE.search(rest)
        found[name] = place.groups()[1:] if place else None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--revised", required=True, help="final DEF after the change")
    parser.add_argument("--macro", default="fakeram_256x64")
    arguments = parser.parse_args()

    base = places(arguments.base, arguments.macro)
    revised = places(arguments.revised, arguments.macro)
    if not base:
        print(f"FAIL  no {arguments.macro} in {arguments.base}")
        sys.exit(1)
    failures = 0
    for name in sorted(set(base) | set(revised)):
        if base.get(name) != revised.get(name) or base.get(name) is None:
            print(f"FAIL  {name}: {base.get(name)} in the base, {revised.get(name)} after the change")
            failures += 1
    print(f"{len(base)} macros in the base, {len(revised)} after the change, {failures} moved, turned or missing")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
