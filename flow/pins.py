"""Pin placement by interface: redirect west, L2 and feedthrough entry south, schedulers north, scan east."""
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = block.getDataBase().getTech()


def um(value):
    return int(round(float(value) * dbu))


pitch = um(os.environ["PIN_PITCH_UM"])
depth = um(0.24)
width = um(0.024)
track_pitch, track_offset = um(0.048), um(0.012)
vertical = layers.findLayer(os.environ["PIN_LAYER_VERTICAL"])
horizontal = layers.findLayer(os.environ["PIN_LAYER_HORIZONTAL"])

# Ports by bus, bits in ascending order
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName().replace("\\", ""))
    ports.setdefault(match.group(1), []).append((int(match.group(2) or 0), bterm))
for bits in ports.values():
    bits.sort(key=lambda bit: bit[0])
placed = set()


def bus(pattern, select=None):
    found = []
    for name in sorted(ports):
        if re.fullmatch(pattern, name):
            found += [bterm for index, bterm in ports[name] if select is None or select(index)]
    if not found:
        raise SystemExit(f"no port matches {pattern}")
    return found


def on_track(position):
    return track_offset + round((position - track_offset) / track_pitch) * track_pitch


def place(bterms, edge, centre, spacing=pitch):
    """Put the pins in a row on one edge, centred on a coordinate along it."""
    start = on_track(centre - (len(bterms) - 1) * spacing // 2)
    for number, bterm in enumerate(bterms):
        if bterm.getName() in placed:
            raise SystemExit(f"port {bterm.getName()} placed twice")
        placed.add(bterm.getName())
        along = start + number * spacing
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        if edge == "north":
            odb.dbBox_create(pin, vertical, along - width // 2, die.yMax() - depth, along + width // 2, die.yMax())
        elif edge == "south":
            odb.dbBox_create(pin, vertical, along - width // 2, die.yMin(), along + width // 2, die.yMin() + depth)
        elif edge == "west":
            odb.dbBox_create(pin, horizontal, die.xMin(), along - width // 2, die.xMin() + depth, along + width // 2)
        else:
            odb.dbBox_create(pin, horizontal, die.xMax() - depth, along - width // 2, die.xMax(), along + width // 2)
        pin.setPlacementStatus("FIRM")
    return start, start + (len(bterms) - 1) * spacing


def centre_of(boxes):
    return (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) // 2


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", inst.getName())])


data = [inst.getBBox() for inst in macros_of("fakeram_256x128")]
buffers = [inst.getBBox() for inst in macros_of("fakeregfile_64x64")]
middle_x = (die.xMin() + die.xMax()) // 2
middle_y = (die.yMin() + die.yMax()) // 2

# Schedulers, north edge
# Each scheduler's request, empty flags and op sit above its buffer pair.
# Warp w belongs to scheduler w mod 4, so its flag goes with that group.
scheduler_span = []
for scheduler in range(4):
    group = bus(f"sched{scheduler}_req") + bus("buf_empty", lambda w, s=scheduler: w % 4 == s) + \
        bus(f"sched{scheduler}_op")
    scheduler_span.append(place(group, "north", centre_of(buffers[2 * scheduler:2 * scheduler + 2])))

# Feedthrough
# The exit pins sit between the scheduler 2 and 3 groups, and the entry
# pins straight below them on the south edge. They are closer together
# than the others to fit between the two groups.
feedthrough_pitch = um(os.environ["FEEDTHROUGH_PIN_PITCH_UM"])
feedthrough_centre = (scheduler_span[2][1] + scheduler_span[3][0]) // 2
first, last = place(bus("ccf_out"), "north", feedthrough_centre, feedthrough_pitch)
if first <= scheduler_span[2][1] or last >= scheduler_span[3][0]:
    raise SystemExit("feedthrough exit pins do not fit between the scheduler 2 and 3 pins")
place(bus("ccf_in"), "south", feedthrough_centre, feedthrough_pitch)

# L2 fill, south edge
# Each half of the fill data rises straight into one data channel.
channel_a = (data[0].xMax() + data[1].xMin()) // 2
channel_b = (data[2].xMax() + data[3].xMin()) // 2
place(bus("l2fill_valid") + bus("l2fill_kind") + bus("l2fill_data", lambda bit: bit < 128), "south", channel_a)
place(bus("l2fill_data", lambda bit: bit >= 128), "south", channel_b)

# L2 request and credits, south-east beside the request queue
# They sit between the data field and the feedthrough entry.
data_east = max(box.xMax() for box in data)
feedthrough_west = min(bterm.getBBox().xMin() for bterm in block.getBTerms() if bterm.getName().startswith("ccf_in"))
place(bus("l2fill_credit") + bus("l2req_ready") + bus("l2req_valid") + bus("l2req_data"), "south",
      (data_east + feedthrough_west) // 2)

# Clock and reset, south centre
place(bus("clk") + bus("rst_n"), "south", middle_x)

# Redirect, west edge at mid height
place(bus("redir_valid") + bus("redir_warp") + bus("redir_pc"), "west", middle_y)

# Scan, east edge
place(bus("scan_en") + bus("scan_in") + bus("scan_out"), "east", middle_y)

left_over = sorted(bterm.getName() for bits in ports.values() for _, bterm in bits
                   if bterm.getName() not in placed)
if left_over:
    raise SystemExit(f"ports without a place: {' '.join(left_over)}")
print(f"placed {len(placed)} pins")

odb.write_db(block.getDataBase(), os.environ["OUTPUT_DB"])
