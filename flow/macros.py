"""Macro placement: cache data and tags on the south edge, instruction buffers on the north edge."""
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return int(round(float(value) * dbu))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural(inst.getName()))


halo = um(os.environ["MACRO_HALO_UM"])
site_width = block.getRows()[0].getSite().getWidth()
m4_pitch, m4_offset = um(0.048), um(0.012)


def snap_x(x):
    return core.xMin() + (x - core.xMin()) // site_width * site_width


def place(inst, x, y, orient):
    """Place with the lower-left of the macro at (x, y), its M4 pins on track."""
    inst.setOrient(orient)
    inst.setLocation(snap_x(x), y)
    signal = next(iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND"))
    box = signal.getBBox()
    pin_y = (box.yMin() + box.yMax()) // 2
    shift = (m4_offset - pin_y) % m4_pitch
    inst.setLocation(snap_x(x), y + shift)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"{inst.getName():<48} {inst.getMaster().getName():<18} {orient:<5} "
          f"{box.xMin() / dbu:8.3f} {box.yMin() / dbu:8.3f} {box.xMax() / dbu:8.3f} {box.yMax() / dbu:8.3f}")
    return box


def size(master_name):
    master = block.getDataBase().findMaster(master_name)
    return master.getWidth(), master.getHeight()


# Cache data macros
# Two facing pairs on the south edge: D0 MY and D1 R0 across the
# first channel, D2 MY and D3 R0 across the second, D1 and D2 back to back.
data = macros_of("fakeram_256x128")
tags = macros_of("fakeram_32x46")
buffers = macros_of("fakeregfile_64x64")
assert len(data) == 4 and len(tags) == 4 and len(buffers) == 8, "expected 4 data, 4 tag and 8 buffer macros"
data_width, data_height = size("fakeram_256x128")
channel = um(os.environ["DATA_CHANNEL_UM"])
field_width = 4 * data_width + 2 * channel + halo + site_width
# The field stands off centre, its east edge DATA_FIELD_EAST_UM from the
# core's, which widens the west region that holds the arbiter and PC table.
field_left = core.xMax() - um(os.environ["DATA_FIELD_EAST_UM"]) - field_width
# The back-to-back gap gets one more site, since snapping each macro to the
# site grid may take up to a site off it.
gap = halo + site_width
offsets = [0, data_width + channel, 2 * data_width + channel + gap, 3 * data_width + 2 * channel + gap]
orients = ["MY", "R0", "MY", "R0"]
data_boxes = [place(inst, field_left + offset, core.yMin(), orient)
              for inst, offset, orient in zip(data, offsets, orients)]

# Tag macros
# One above each data macro, pins on the same side, so that all eight pin
# edges face a channel.
tag_width, tag_height = size("fakeram_32x46")
tag_y = max(box.yMax() for box in data_boxes) + 2 * halo
for inst, box, orient in zip(tags, data_boxes, orients):
    x = box.xMax() - tag_width if orient == "MY" else box.xMin()
    place(inst, x, tag_y, orient)

# Instruction buffer macros
# Each scheduler's even and odd macros face across a channel under its
# pins: R180 on the left with pins east, MX on the right with pins west,
# both with their pins in the upper half. Schedulers 0 and 1 sit in the
# north-west corner and 2 and 3 in the north-east corner.
buffer_width, buffer_height = size("fakeregfile_64x64")
buffer_channel = um(os.environ["BUFFER_CHANNEL_UM"])
pair_gap = um(os.environ["BUFFER_PAIR_GAP_UM"])
pair_width = 2 * buffer_width + buffer_channel
buffer_y = core.yMax() - um(os.environ["NORTH_BAND_UM"]) - buffer_height
pair_left = [
    core.xMin(),
    core.xMin() + pair_width + pair_gap,
    core.xMax() - 2 * pair_width - pair_gap,
    core.xMax() - pair_width,
]
for scheduler in range(4):
    even, odd = buffers[2 * scheduler], buffers[2 * scheduler + 1]
    place(even, pair_left[scheduler], buffer_y, "R180")
    place(odd, pair_left[scheduler] + buffer_width + buffer_channel, buffer_y, "MX")

# Overlap check, halos included
placed = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for index, first in enumerate(placed):
    a = first.getBBox()
    for second in placed[index + 1:]:
        b = second.getBBox()
        if a.xMin() < b.xMax() + halo and b.xMin() < a.xMax() + halo and \
           a.yMin() < b.yMax() + halo and b.yMin() < a.yMax() + halo:
            raise SystemExit(f"macros {first.getName()} and {second.getName()} overlap with their halos")
    if a.xMin() < core.xMin() or a.yMin() < core.yMin() or a.xMax() > core.xMax() or a.yMax() > core.yMax():
        raise SystemExit(f"macro {first.getName()} lies outside the core")

odb.write_db(block.getDataBase(), os.environ["OUTPUT_DB"])
