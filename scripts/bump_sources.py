#!/usr/bin/env python3
import re
import sys

PITCH_STRAPS = 3            # a bump on every third M9 strap of a net
ROW_PITCH_UM = 34.56        # bump rows, the same pitch as the bump columns


def straps(def_path, net):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL no SPECIALNETS in {def_path}")
    block = re.search(rf"^\s*- {net}\b.*?;\s*$", section.group(0), re.S | re.M)
    if not block:
        sys.exit(f"FAIL no special net {net} in {def_path}")
    found = set()
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block.group(0)):
        if x0 != x1:
            sys.exit(f"FAIL {net} has an M9 strap that is not vertical")
        found.add((int(x0) / units, int(y0) / units, int(y1) / units))
    if not found:
        sys.exit(f"FAIL no M9 straps on {net}")
    return sorted(found)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py FINAL.def")
    lines = []
    first_vdd = None
    for index, net in enumerate(("VDD", "VSS")):
        columns = straps(sys.argv[1], net)
        if index == 0:
            chosen = columns[::PITCH_STRAPS]
            first_vdd = chosen[0][0]
        else:
            # VSS bumps sit half a bump pitch from the VDD bumps, in both directions
            target = first_vdd + ROW_PITCH_UM / 2
            start = min(range(PITCH_STRAPS), key=lambda k: abs(columns[k][0] - target))
            chosen = columns[start::PITCH_STRAPS]
        bottom = min(c[1] for c in columns)
        top = max(c[2] for c in columns)
        y = bottom + ROW_PITCH_UM / 2 * (1 + index)
        rows = []
        while y < top:
            rows.append(round(y, 3))
            y += ROW_PITCH_UM
        points = [["M9", round(x, 3), row] for x, _, _ in chosen for row in rows]
        lines.append(f"sources.{net} = {points}".replace("'", '"'))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
