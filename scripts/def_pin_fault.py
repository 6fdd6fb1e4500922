#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a DEF with some pins moved to another edge")
    parser.add_argument("definition")
    parser.add_argument("--pins", required=True, help="glob of pin names")
    parser.add_argument("--edge", required=True, choices=["north", "south", "east", "west"])
    arguments = parser.parse_args()

    text = open(arguments.definition).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"FAIL no DIEAREA in {arguments.definition}")
    left, bottom, right, top = map(int, die.groups())
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if start < 0 or end < start:
        sys.exit(f"FAIL no PINS section in {arguments.definition}")

    moved = 0

    def move(match):
        nonlocal moved
        entry = match.group(0)
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        if not fnmatch.fnmatchcase(name, arguments.pins):
            return entry
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit(f"FAIL pin {name} has no place")
        x, y = int(place.group(2)), int(place.group(3))
        if arguments.edge == "south":
            y = bottom + 42
        elif arguments.edge == "north":
            y = top - 42
        elif arguments.edge == "west":
            x = left + 42
        else:
            x = right - 42
        moved += 1
        return entry[:place.start(2)] + f"{x} {y}" + entry[place.end(3):]

    section = re.sub(r"\n\s*-\s+\S+[^;]*;", move, text[start:end])
    if moved == 0:
        sys.exit(f"FAIL no pin matches {arguments.pins}")
    sys.stdout.write(text[:start] + section + text[end:])
    print(f"def_pin_fault: {moved} pins moved to the {arguments.edge} edge", file=sys.stderr)


if __name__ == "__main__":
    main()
