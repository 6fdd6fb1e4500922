import sys
from collections import Counter

from netlist import CELL_NAME, CheckError, read_netlist

LIMIT = 0.32
SPARE = "spare_"


def main(path):
    instances, aliases = read_netlist(path)

    # Standard cells by threshold flavour; the SRAMs are left out
    flavours = Counter()
    spares = Counter()
    for name, (master, pins) in instances.items():
        flavour = CELL_NAME.search(master)
        if flavour:
            flavours[flavour.group(1)] += 1
            if name.startswith(SPARE):
                spares[flavour.group(1)] += 1
        elif not master.startswith("fakeram"):
            raise CheckError(f"{name} has an unknown master {master}")
    cells = sum(flavours.values())
    if cells == 0:
        raise CheckError("no standard cells found")

    share = flavours["SL"] / cells
    print(f"cells: {cells}, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({100 * share:.1f}%)")
    print(f"spares ({SPARE}*) among them: {sum(spares.values())}, LVT {spares['L']}, RVT {spares['R']}, SLVT {spares['SL']}")
    if share > LIMIT:
        print(f"FAIL SLVT share {100 * share:.1f}% over {100 * LIMIT:.0f}%")
        return 1
    print(f"PASS SLVT share {100 * share:.1f}%, limit {100 * LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST")
    try:
        sys.exit(main(sys.argv[1]))
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
