"""Power of a layout by group: the clock network, registers and logic by unit, the weight-word and
activation broadcast nets, and leakage by threshold flavour.

Reads a table of power per instance (sign-off's power/instances.tsv, or the project's own from
scripts/power_instances.tcl) and the layout's netlist. Logic is counted to the unit of the nearest
register or SRAM that it drives. A table of the registers' clock-pin power (--clock-pins) splits
their internal power in two.

    python3 scripts/power_breakdown.py --instances T.tsv --netlist N.v [--clock-pins C.tsv]
        [--json OUT.json] [--label NAME]
"""
import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
UNITS = [
    ("MAC array", r"u_cnn\.u_array\."),
    ("line buffers and activation feed", r"u_cnn\.(u_activation\.|u_spine\.(transpose|fm_write_data))"),
    ("post-processing and dense head", r"u_cnn\.u_spine\."),
    ("weight store and feed", r"u_cnn\.u_(weight_feed|weights)\."),
    ("CNN sequencer", r"u_cnn\."),
    ("moment", r"u_moment\."),
    ("axis", r"u_axis\."),
    ("binning", r"u_binning\."),
    ("output", r"u_output\."),
    ("ring", r"u_ring"),
    ("input, scheduler, constants", r"u_(input|scheduler|const_store|core_reset)\b"),
    ("spares", r"spare_g"),
]
LANE = re.compile(r"u_cnn\.u_array\.g_row\[(\d+)\]\.g_column\[(\d+)\]")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def kind_of(master):
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith(("BUF", "INV", "HB")):
        return "repeater"
    if master.startswith(("TIE", "FILL", "TAP", "DECAP")):
        return "physical"
    return "logic"


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power-breakdown: FAIL unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power-breakdown: FAIL unparsed line {number} of {path}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not rows:
        raise SystemExit(f"power-breakdown: FAIL no rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-pins")
    parser.add_argument("--json")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    power = read_table(args.instances)
    clock_pins = read_table(args.clock_pins) if args.clock_pins else {}
    instances, aliases = netlist.read_netlist(args.netlist)
    clean = {name.lstrip("\\").strip(): value for name, value in instances.items()}

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in clean.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    for alias, net in aliases.items():
        if net in driver and alias not in driver:
            driver[alias] = driver[net]

    def output_net(name):
        for pin, net in clean[name][1].items():
            if pin in OUTPUTS:
                return net
        return None

    missing = [name for name in power if name not in clean and kind_of(power[name][0]) != "physical"]
    if len(missing) > 0.001 * len(power):
        raise SystemExit(f"power-breakdown: FAIL {len(missing)} instances of the table not in the netlist,"
                         f" e.g. {missing[:3]}")

    unpriced = [name for name, (master, _) in clean.items() if name not in power and kind_of(master) != "physical"]
    if len(unpriced) > 0.001 * len(clean):
        raise SystemExit(f"power-breakdown: FAIL {len(unpriced)} instances of the netlist have no row in"
                         f" {args.instances}, e.g. {unpriced[:3]}")

    # CLOCK NETWORK
    # Walked from the clock ports; a buffer is placed by the gates above it
    clock_role = {}
    sram_gates = set()

    def walk(net, above):
        for name, pin in loads.get(net, []):
            master = clean[name][0]
            kind = kind_of(master)
            if kind == "repeater" and pin == "A":
                role = ("clock buffers behind register gates" if "register" in above else
                        "clock buffers behind unit gates" if "unit" in above else
                        "clock trunk, H-tree and root buffers")
                clock_role[name] = role
                walk(output_net(name), above)
            elif kind == "gate" and pin == "CLK":
                gated = clean[name][1].get("GCLK")
                drives_sram = any(kind_of(clean[n][0]) == "sram" for n, _ in loads.get(gated, []))
                if drives_sram:
                    clock_role[name] = "clock gates of the SRAMs"
                    sram_gates.add(name)
                elif reaches_gate(gated, set()):
                    clock_role[name] = "unit clock gates"
                    walk(gated, above | {"unit"})
                    continue
                else:
                    clock_role[name] = "register clock gates"
                if gated:
                    walk(gated, above | {"register"})

    # A unit gate has other gates or more than 32 registers below it, through buffers, as the flow's
    # tree stage decides; a register gate has only registers
    def reaches_gate(net, seen, registers=None):
        registers = [0] if registers is None else registers
        for name, pin in loads.get(net, []):
            if name in seen:
                continue
            seen.add(name)
            kind = kind_of(clean[name][0])
            if kind == "gate" and pin == "CLK":
                return True
            if kind == "flop":
                registers[0] += 1
            if kind == "repeater" and reaches_gate(output_net(name), seen, registers):
                return True
        return registers[0] > 32

    for port in ("clk", "ring_clk"):
        walk(port, frozenset())

    # UNITS OF LOGIC
    # Each cell takes the unit of the nearest register or SRAM that it drives, found backward from
    # their inputs in one breadth-first pass
    # A clock gate takes the unit of most of the registers below it, since synthesis names gates by number
    def gate_unit(name):
        units = collections.Counter()
        seen = set()
        nets = [clean[name][1].get("GCLK")]
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                kind = kind_of(clean[load][0])
                if kind == "repeater" or (kind == "gate" and pin == "CLK"):
                    nets.append(output_net(load))
                elif kind in ("flop", "sram"):
                    units[unit_of(load) or "other"] += 1
        return units.most_common(1)[0][0] if units else "other"

    label = {}
    lane = {}
    queue = collections.deque()
    for name, (master, pins) in clean.items():
        kind = kind_of(master)
        if kind in ("flop", "sram", "gate"):
            label[name] = unit_of(name) or (gate_unit(name) if kind == "gate" else "other")
            match = LANE.match(name)
            lane[name] = match.groups() if match else None
            queue.append(name)
    while queue:
        name = queue.popleft()
        for pin, net in clean[name][1].items():
            if pin in OUTPUTS or not net:
                continue
            source = driver.get(net)
            if source is None or source in label or source in clock_role:
                continue
            if kind_of(clean[source][0]) in ("flop", "sram", "gate"):
                continue
            label[source] = label[name]
            lane[source] = lane[name]
            queue.append(source)

    # BROADCAST NETS
    # A net from outside the array, or a repeater, whose repeater tree reaches lanes in more than one
    # place. Its repeaters count whole, the source cell with its switching power only.
    def reached_lanes(net, seen):
        lanes = set()
        for name, pin in loads.get(net, []):
            if name in seen:
                continue
            seen.add(name)
            if kind_of(clean[name][0]) == "repeater":
                lanes |= reached_lanes(output_net(name), seen)
            elif lane.get(name):
                lanes.add(lane[name])
        return lanes

    broadcast_repeaters = set()
    broadcast_sources = set()
    for name, (master, pins) in clean.items():
        if name in clock_role or kind_of(master) == "physical":
            continue
        if LANE.match(name):
            continue
        net = output_net(name)
        if not net or net in ("clk", "ring_clk"):
            continue
        if len(reached_lanes(net, set())) < 2:
            continue
        if kind_of(master) == "repeater" and label.get(name) in ("MAC array", None):
            broadcast_repeaters.add(name)
        elif kind_of(master) != "repeater":
            broadcast_sources.add(name)
    # Only the tops of the trees count as sources; repeaters below a source are in the tree
    groups = collections.OrderedDict()

    def add(group, name, internal, switching, leakage):
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1 if name else 0
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    leakage_by_flavour = collections.Counter()
    macro_total = 0.0
    unknown = 0
    for name, (master, internal, switching, leakage, total) in power.items():
        kind = kind_of(master)
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if kind == "sram":
            macro_total += total
            leakage_by_flavour["SRAMs (estimate)"] += leakage
            continue
        if kind == "physical":
            leakage_by_flavour[flavour.group(1) if flavour else "other"] += leakage
            if total:
                add("tie and physical cells", name, internal, switching, leakage)
            continue
        leakage_by_flavour[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[flavour.group(1)] if flavour else "other"] += leakage
        if name in clock_role:
            add(clock_role[name], name, internal, switching, leakage)
        elif kind == "flop":
            unit = unit_of(name) or "other"
            if name in clock_pins:
                pin_internal = min(clock_pins[name][1], internal)
                add("register clock pins", name, pin_internal, 0.0, 0.0)
                add(f"registers: {unit}", name, internal - pin_internal, switching, leakage)
            else:
                add(f"registers: {unit}", name, internal, switching, leakage)
            if name in broadcast_sources:
                pass
        elif name in broadcast_repeaters:
            add("weight-word and activation broadcast repeaters", name, internal, switching, leakage)
        else:
            unit = label.get(name)
            if unit is None:
                unknown += 1
                unit = "other"
            add(f"logic: {unit}", name, internal, switching, leakage)
    source_switching = sum(power[n][2] for n in broadcast_sources if n in power)

    total = sum(entry[1] + entry[2] + entry[3] for entry in groups.values())
    order = ["clock trunk, H-tree and root buffers", "unit clock gates", "clock buffers behind unit gates",
             "register clock gates", "clock buffers behind register gates", "clock gates of the SRAMs",
             "register clock pins"]
    names = order + sorted(g for g in groups if g.startswith("registers:")) + \
        ["weight-word and activation broadcast repeaters"] + sorted(g for g in groups if g.startswith("logic:")) + \
        sorted(g for g in groups if g not in order and not g.startswith(("registers:", "logic:")) and
               g != "weight-word and activation broadcast repeaters")
    print(f"power-breakdown {args.label}: {args.instances}")
    print(f"{'group':52s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    result = {"label": args.label, "groups": {}, "leakage": {}}
    for group in names:
        if group not in groups:
            continue
        count, internal, switching, leakage = groups[group]
        result["groups"][group] = {"cells": count, "internal_mw": 1e3 * internal, "switching_mw": 1e3 * switching,
                                   "leakage_mw": 1e3 * leakage, "total_mw": 1e3 * (internal + switching + leakage)}
        print(f"{group:52s} {count:6d} {1e3 * internal:9.3f} {1e3 * switching:9.3f} {1e3 * leakage:8.4f}"
              f" {1e3 * (internal + switching + leakage):9.3f}")
    clock = sum(result["groups"][g]["total_mw"] for g in order[:6] if g in result["groups"])
    print(f"{'standard cells':52s} {'':6s} {'':9s} {'':9s} {'':8s} {1e3 * total:9.3f}")
    print(f"{'  of which clock network (buffers and gates)':52s} {'':35s}{clock:9.3f}")
    print(f"{'  broadcast sources switching (in registers/logic)':52s} {len(broadcast_sources):6d}"
          f" {'':28s}{1e3 * source_switching:9.3f}")
    print(f"{'SRAMs (table)':52s} {'':35s}{1e3 * macro_total:9.3f}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAMs (estimate)", "other"):
        if flavour in leakage_by_flavour:
            result["leakage"][flavour] = 1e3 * leakage_by_flavour[flavour]
            print(f"leakage {flavour:44s} {'':35s}{1e3 * leakage_by_flavour[flavour]:9.4f}")
    if unknown:
        print(f"power-breakdown: {unknown} logic cells drive no register or SRAM (counted as other)")
    result.update(standard_cells_mw=1e3 * total, clock_network_mw=clock, srams_mw=1e3 * macro_total,
                  broadcast_source_switching_mw=1e3 * source_switching)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
