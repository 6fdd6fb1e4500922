#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end or end.start() < start.start():
        sys.exit(f"FAIL no {name} section in {path}")
    return text[start.start():end.end()] + "\n"


def main():
    parser = argparse.ArgumentParser(description="write a DEF's outline, rows, macros and pins alone")
    parser.add_argument("definition")
    parser.add_argument("--macros", default="fakeram7_*", help="glob of the macro masters kept")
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
    components = section(text, "COMPONENTS", path)
    macros = [line for line in components.splitlines()
              if re.match(r"\s*-\s+\S+\s+(\S+)", line)
              and fnmatch.fnmatch(re.match(r"\s*-\s+\S+\s+(\S+)", line).group(1), arguments.macros)]
    if not macros:
        sys.exit(f"FAIL no component of {arguments.macros} in {path}")
    if any(not line.rstrip().endswith(";") for line in macros):
        sys.exit(f"FAIL a macro's entry in {path} spans lines")
    out.write(f"COMPONENTS {len(macros)} ;\n" + "\n".join(macros) + "\nEND COMPONENTS\n\n")
    out.write(section(text, "PINS", path))
    out.write("\nNETS 0 ;\nEND NETS\n\nEND DESIGN\n")


if __name__ == "__main__":
    main()
