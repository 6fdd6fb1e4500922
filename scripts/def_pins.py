#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end or end.start() < start.start():
        sys.exit(f"FAIL no {name} section in {path}")
    return text[start.start():end.end()] + "\n"


def main():
    parser = argparse.ArgumentParser(description="write a DEF's outline, rows and pins alone")
    parser.add_argument("definition")
    arguments = parser.parse_args()

    path = arguments.definition
    text = open(path).read()
    head = []
    for key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS DISTANCE MICRONS", "DIEAREA"):
        match = re.search(rf"^{key} .*;$", text, re.M)
        if not match:
            sys.exit(f"FAIL no {key} line in {path}")
        head.append(match.group(0))
    rows = re.findall(r"^ROW .*;$", text, re.M)
    if not rows:
        sys.exit(f"FAIL no ROW lines in {path}")

    out = sys.stdout
    out.write("\n".join(head) + "\n\n")
    out.write("\n".join(rows) + "\n\n")
    out.write("COMPONENTS 0 ;\nEND COMPONENTS\n\n")
    out.write(section(text, "PINS", path))
    out.write("\nNETS 0 ;\nEND NETS\n\nEND DESIGN\n")


if __name__ == "__main__":
    main()
