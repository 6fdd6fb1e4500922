import argparse
import sys

import klayout.db as db

# GDS layer numbers of the platform's layer map
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}


def flat_region(layout, name):
    number, datatype = LAYERS[name]
    index = layout.find_layer(number, datatype)
    if index is None:
        raise SystemExit(f"layer-diff: FAIL no layer {name} ({number}/{datatype}) in the GDS")
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    # Merged shapes are compared, so a via enclosure that lies inside a pin shape is no change
    status = 0
    for name in args.layers:
        base, changed = (flat_region(layout, name).merged() for layout in layouts)
        if base.is_empty():
            print(f"layer-diff: FAIL {name} is empty in {args.base}")
            status = 1
            continue
        added = changed - base
        removed = base - changed
        area = (added.area() + removed.area()) / 1e6
        verdict = "same" if added.is_empty() and removed.is_empty() else "FAIL differs"
        print(f"layer-diff: {name} {verdict}, {added.count()} shapes added, {removed.count()} removed, "
              f"{area:.6f} um2")
        for box in list(added.each())[:5] + list(removed.each())[:5]:
            print(f"  {name} at {box.bbox().center().x / 1000:.3f} {box.bbox().center().y / 1000:.3f} um")
        if verdict != "same":
            status = 1
    print("layer-diff: PASS" if status == 0 else "layer-diff: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
