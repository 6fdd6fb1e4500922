import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
KINDS = ["nand2", "nor2", "and2", "or2", "aoi22", "oai21", "xor2", "inv", "buf6", "buf2", "flop", "tiehi", "tielo"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REACH_LIMIT = 22.0


class CheckError(Exception):
    pass


# LEF SIZES
def read_sizes():
    sizes = {}
    for flavour in ("L", "R", "SL"):
        path = f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF COMPONENTS
# {name: (master, x, y, orientation)} in um, lower-left corner
def read_components(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    units = None
    components = {}
    expected = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)(?: \+ HALO [-\d ]+)? ;", line)
                if not match:
                    raise CheckError(f"unread component line: {line.strip()[:100]}")
                name, master, x, y, orientation = match.groups()
                components[name] = (master, int(x) / units, int(y) / units, orientation)
    if units is None or expected is None:
        raise CheckError(f"{path} has no units or no components")
    if len(components) != expected:
        print(f"note: {path} declares {expected} components and lists {len(components)}")
    return components


# A spare on a net other than its group's tie-low net, its flop's clock aside, has been used by a fix
def used_spares(path):
    used = set()
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
        for line in handle:
            if line.startswith("END NETS"):
                break
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            for instance, pin in re.findall(r"\( (spare_g\d+_\S+) (\w+) \)", line):
                group = instance.split("_")[1]
                if net == f"spare_{group}_low" or (pin == "CLK" and "_flop_" in instance):
                    continue
                used.add(instance)
    return used


def spare_groups(components):
    groups = defaultdict(list)
    for name, (master, x, y, orientation) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            raise CheckError(f"spare {name} does not follow spare_gNN_KIND_M")
        groups[int(match.group(1))].append((name, match.group(2), master, x, y, orientation))
    return groups


def centre(sizes, master, x, y):
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    return x + width / 2, y + height / 2


# MAP
def write_map(definition, out):
    components = read_components(definition)
    sizes = read_sizes()
    groups = spare_groups(components)
    if not groups:
        raise CheckError(f"no spare cell in {definition}")
    used = used_spares(definition)
    lines = [
        f"# Spare map of {os.path.basename(definition)}, written by scripts/spares.py map",
        "# group  centre x y (um, mean of its cells)  cells",
        "# cell  master  x y (um, lower left)  orientation  use",
    ]
    cells = 0
    area = 0.0
    for group in sorted(groups):
        members = sorted(groups[group], key=lambda entry: (KINDS.index(entry[1]), entry[0]))
        points = [centre(sizes, master, x, y) for _, _, master, x, y, _ in members]
        mean_x = sum(point[0] for point in points) / len(points)
        mean_y = sum(point[1] for point in points) / len(points)
        lines.append(f"group {group:02d}  {mean_x:8.3f} {mean_y:8.3f}  {len(members)} cells")
        for name, kind, master, x, y, orientation in members:
            width, height = sizes[master]
            area += width * height
            cells += 1
            state = "used" if name in used else "free"
            lines.append(f"  {name:<20} {master:<22} {x:8.3f} {y:8.3f}  {orientation:<2}  {state}")
    lines.append(f"# {len(groups)} groups, {cells} cells, {area:.1f} um2, {len(used)} used")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare map: {len(groups)} groups, {cells} cells, {area:.1f} um2, written to {out}")
    return 0


# REACH
# Largest distance from a cell of release 1.1 to the nearest spare of each kind, centre to centre
def check_reach(definition, limit):
    components = read_components(definition)
    sizes = read_sizes()
    groups = spare_groups(components)
    if not groups:
        raise CheckError(f"no spare cell in {definition}")
    used = used_spares(definition)
    cells = []
    for name, (master, x, y, orientation) in components.items():
        if name.startswith("spare_") or PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        cells.append(centre(sizes, master, x, y))
    if not cells:
        raise CheckError(f"no standard cell in {definition}")
    cells = np.array(cells)
    by_kind = defaultdict(list)
    for members in groups.values():
        for name, kind, master, x, y, orientation in members:
            if name not in used:
                by_kind[kind].append((centre(sizes, master, x, y), name))
    status = 0
    print(f"spare reach: {len(cells)} standard cells, {len(groups)} groups, {len(used)} spares used, limit {limit:.1f} um")
    for kind in KINDS:
        if kind not in by_kind:
            print(f"FAIL {kind}: no spare of this kind")
            status = 1
            continue
        spares = np.array([point for point, _ in by_kind[kind]])
        nearest = np.full(len(cells), np.inf)
        manhattan = np.full(len(cells), np.inf)
        for start in range(0, len(cells), 8192):
            chunk = cells[start:start + 8192]
            dx = np.abs(chunk[:, None, 0] - spares[None, :, 0])
            dy = np.abs(chunk[:, None, 1] - spares[None, :, 1])
            nearest[start:start + 8192] = np.hypot(dx, dy).min(axis=1)
            manhattan[start:start + 8192] = (dx + dy).min(axis=1)
        worst = int(nearest.argmax())
        text = (f"{kind:<6} {len(spares):3d} spares, largest distance {nearest[worst]:5.1f} um "
                f"(cell at {cells[worst][0]:.1f} {cells[worst][1]:.1f}), 99% within {np.percentile(nearest, 99):.1f} um, "
                f"Manhattan {manhattan.max():5.1f} um")
        if nearest[worst] > limit:
            print(f"FAIL {text}")
            status = 1
        else:
            print(f"ok   {text}")
    print("spare reach: PASS" if status == 0 else "spare reach: FAIL")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    map_command = commands.add_parser("map")
    map_command.add_argument("definition")
    map_command.add_argument("out")
    reach_command = commands.add_parser("reach")
    reach_command.add_argument("definition")
    reach_command.add_argument("--limit", type=float, default=REACH_LIMIT)
    arguments = parser.parse_args()
    try:
        if arguments.command == "map":
            return write_map(arguments.definition, arguments.out)
        return check_reach(arguments.definition, arguments.limit)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
