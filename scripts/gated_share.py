import sys

from netlist import CheckError, read_liberty, read_netlist

LIMIT = 0.92
SPARE = "spare_"


def main(path):
    instances, aliases = read_netlist(path)
    cells = read_liberty({master for master, pins in instances.values()})

    # DRIVERS
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "output" and net:
                drivers[net] = (name, cell)

    # CLOCK PATHS
    # Back from each flop's clock pin through buffers and inverters to a clock gate
    flops = 0
    gated = 0
    spares = 0
    spares_gated = 0
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            if master.startswith("fakeram"):
                continue
            raise CheckError(f"no Liberty cell {master} for {name}")
        if cell["kind"] != "flop":
            continue
        net = pins.get(cell["clock"])
        if net is None:
            raise CheckError(f"{name} ({master}) has no clock net")
        flops += 1
        spare = name.startswith(SPARE)
        spares += spare
        for _ in range(64):
            net = aliases.get(net, net)
            if net not in drivers:
                break
            driver, driver_cell = drivers[net]
            if driver_cell["kind"] == "gate":
                gated += 1
                spares_gated += spare
                break
            if driver_cell["kind"] not in ("buffer", "inverter"):
                break
            driver_pins = instances[driver][1]
            inputs = [pin for pin, direction in driver_cell["pins"].items() if direction == "input"]
            net = driver_pins[inputs[0]]
    if flops == 0:
        raise CheckError("no flops found")

    share = gated / flops
    print(f"gated flops: {gated} of {flops} ({100 * share:.1f}%), limit {100 * LIMIT:.0f}%")
    print(f"spare flops ({SPARE}*) among them: {spares}, {spares_gated} behind a gate")
    if share < LIMIT:
        print(f"FAIL gated flop share {100 * share:.1f}% under {100 * LIMIT:.0f}%")
        return 1
    print(f"PASS gated flop share {100 * share:.1f}%")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gated_share.py NETLIST")
    try:
        sys.exit(main(sys.argv[1]))
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
