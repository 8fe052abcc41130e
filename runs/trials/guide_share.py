"""Trial of session 7, not part of the flow: share of the fill and op nets'
guide length on M5 to M7, from a guide file and a bus net list.

    python3 runs/trials/guide_share.py GUIDE_FILE build/flow/5_0_bus_nets.txt

A box's length is its longer side less one global-route cell (0.57 um), so
that the boxes of a via stack count nothing.
"""
import sys

CELL_UM = 0.57


def main(guide_path, nets_path):
    buses = {}
    with open(nets_path) as handle:
        for line in handle:
            bus, name = line.rstrip("\n").split("\t")
            if bus in ("fill", "op"):
                buses[name] = bus
    totals = {}
    name = None
    boxes = []
    with open(guide_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if name is None:
                name, boxes = line, []
            elif line == "(":
                continue
            elif line == ")":
                bus = buses.get(name.replace("\\", ""))
                if bus:
                    for box in boxes:
                        x0, y0, x1, y1, layer = box.split()[:5]
                        length = max(int(x1) - int(x0), int(y1) - int(y0)) / 1000 - CELL_UM
                        if length <= 0:
                            continue
                        total = totals.setdefault(bus, [0.0, 0.0])
                        total[0] += length
                        if layer in ("M5", "M6", "M7"):
                            total[1] += length
                name = None
            else:
                boxes.append(line)
    if set(totals) != {"fill", "op"}:
        sys.exit("guide_share: no fill or op guides found")
    for bus in ("fill", "op"):
        length, upper = totals[bus]
        print(f"{bus}\tguides {length:.0f} um\tM5 to M7 {100 * upper / length:.1f}%")


if __name__ == "__main__":
    main(*sys.argv[1:])
