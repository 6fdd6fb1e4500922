"""Breakdowns of scripts/power_breakdown.py side by side, as an RST table in mW.

    python3 scripts/power_compare.py A.json B.json ...
"""
import json
import sys


def main():
    if len(sys.argv) < 2:
        raise SystemExit("power-compare: FAIL no breakdown given")
    runs = []
    for path in sys.argv[1:]:
        with open(path) as handle:
            runs.append(json.load(handle))
    groups = []
    for run in runs:
        for group in run["groups"]:
            if group not in groups:
                groups.append(group)
    labels = [run["label"] for run in runs]
    width = max(len(g) for g in groups + ["standard cells"]) + 2
    columns = [max(10, len(label) + 2) for label in labels]
    rule = "=" * width + " " + " ".join("=" * c for c in columns)
    lines = [rule, f"{'group':{width}s} " + " ".join(f"{label:>{c}s}" for label, c in zip(labels, columns)), rule]

    def row(name, values):
        cells = [f"{value:{c}.3f}" if value is not None else f"{'-':>{c}s}" for value, c in zip(values, columns)]
        lines.append(f"{name:{width}s} " + " ".join(cells))

    for group in groups:
        row(group, [run["groups"][group]["total_mw"] if group in run["groups"] else None for run in runs])
    lines.append(rule.replace("=", "-"))
    row("clock network (buffers and gates)", [run["clock_network_mw"] for run in runs])
    row("standard cells", [run["standard_cells_mw"] for run in runs])
    for flavour in ("RVT", "LVT", "SLVT"):
        row(f"leakage {flavour}", [run["leakage"].get(flavour) for run in runs])
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
