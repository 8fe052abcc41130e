"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Usage: scripts/check_floorplan.py DATABASE.odb, or --def FILE with the kit's LEFs.
"""
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Plain Python has no OpenDB: run again under OpenROAD's interpreter.
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", sys.argv[0]] + sys.argv[1:]
    sys.exit(subprocess.call(command))

parser = argparse.ArgumentParser()
parser.add_argument("odb_file", nargs="?")
parser.add_argument("--odb")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--settings", default="flow/settings.mk")
arguments = parser.parse_args()
arguments.odb = arguments.odb or arguments.odb_file
if not arguments.odb and not arguments.def_file:
    parser.error("give a database or --def")
failures = []
notes = []


def check(condition, message):
    (notes if condition else failures).append(message)


# Settings
settings = {}
for line in open(arguments.settings):
    match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
utilization = float(settings["TARGET_UTILIZATION"])
halo_um = float(settings["MACRO_HALO_UM"])
check(abs(utilization - 0.52) < 0.005, f"target utilization {utilization:.3f} (0.52)")
check(halo_um >= 2.0, f"macro halo {halo_um} um (at least 2)")
check(settings.get("MAX_ROUTING_LAYER") == "M7", f"signal top layer {settings.get('MAX_ROUTING_LAYER')} (M7)")
check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"signal bottom layer {settings.get('MIN_ROUTING_LAYER')}")
check(settings.get("SCAN_CHAINS") == "8", f"scan chains {settings.get('SCAN_CHAINS')} (8)")

# Database
database = odb.dbDatabase.create()
if arguments.odb:
    database = odb.read_db(database, arguments.odb)
else:
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    odb.read_lef(database, os.path.join(platform, "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
                 "fakeram_256x128", "fakeram_32x46", "fakeregfile_64x64"):
        odb.read_lef(database, os.path.join(platform, name + ".lef"))
    odb.read_def(database.getTech(), arguments.def_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Outline
width, height = die.dx() / dbu, die.dy() / dbu
check(abs(width / height - 2.0) < 0.01, f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f} (2:1, long side east-west)")
core_area = core.dx() * core.dy() / dbu ** 2
# Fill and decap cells are left out, so that a filled database reads as placed.
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                  if inst.isPlaced() and not inst.getMaster().isFiller()
                  and not re.match(r"(FILLER|DECAP)", inst.getMaster().getName())) / dbu ** 2
check(abs(placed_area / core_area - 0.52) <= 0.02,
      f"utilization of cells, taps and macros as placed {100 * placed_area / core_area:.1f}% (52 +- 2)")


# Macros
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural(inst.getName()))


data, tags, buffers = macros_of("fakeram_256x128"), macros_of("fakeram_32x46"), macros_of("fakeregfile_64x64")
check((len(data), len(tags), len(buffers)) == (4, 4, 8), f"macros {len(data)} data, {len(tags)} tag, {len(buffers)} buffer (4, 4, 8)")
macros = data + tags + buffers
for inst in macros:
    box = inst.getBBox()
    halo = inst.getHalo()
    margin = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / dbu if halo else 0.0
    check(margin >= 2.0, f"{inst.getName()} halo {margin:.1f} um")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} fixed ({inst.getPlacementStatus()})")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"{inst.getName()} inside the core")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        apart = a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin()
        if not apart:
            failures.append(f"{first.getName()} overlaps {second.getName()}")

if len(data) == 4:
    data.sort(key=lambda inst: inst.getBBox().xMin())
    orients = [inst.getOrient() for inst in data]
    check(orients == ["MY", "R0", "MY", "R0"], f"data macros west to east {' '.join(orients)} (MY R0 MY R0)")
    check(all(inst.getBBox().yMin() - core.yMin() < 1 * dbu for inst in data), "data macros on the south edge")
    middle = (min(i.getBBox().xMin() for i in data) + max(i.getBBox().xMax() for i in data)) / 2
    offset = (middle - (die.xMin() + die.xMax()) / 2) / dbu
    check(0 <= offset <= 6, f"data field {offset:.1f} um east of the centre (0 to 6)")
    for left, right in ((data[0], data[1]), (data[2], data[3])):
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        check(15 <= channel <= 25, f"data channel {channel:.1f} um (about 20)")
if len(tags) == 4 and len(data) == 4:
    field_top = max(inst.getBBox().yMax() for inst in data)
    check(all(inst.getBBox().yMin() >= field_top for inst in tags), "tag macros on top of the data field")
for inst in buffers:
    check(inst.getOrient() in ("MX", "R180"), f"{inst.getName()} orientation {inst.getOrient()} (MX or R180)")
    check(core.yMax() - inst.getBBox().yMax() <= 10 * dbu, f"{inst.getName()} against the north edge")


# Pins
def edge_of(bterm):
    box = bterm.getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


sides = [(r"redir_.*", "west"), (r"l2.*", "south"), (r"ccf_in.*", "south"), (r"(clk|rst_n)", "south"),
         (r"sched\d_.*", "north"), (r"buf_empty.*", "north"), (r"ccf_out.*", "north"), (r"scan_.*", "east")]
positions = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    if not bterm.getBPins():
        failures.append(f"port {name} has no pin")
        continue
    box = bterm.getBBox()
    positions[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    wanted = next((side for pattern, side in sides if re.fullmatch(pattern, name)), None)
    if wanted is None:
        failures.append(f"port {name} belongs to no interface")
    elif edge_of(bterm) != wanted:
        failures.append(f"port {name} on the {edge_of(bterm)} edge ({wanted})")
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer().getRoutingLevel() > 7:
                failures.append(f"port {name} on {shape.getTechLayer().getName()} (M7 at most)")
notes.append(f"{len(positions)} pins on their edges")

feedthrough = [(positions.get(f"ccf_in[{bit}]"), positions.get(f"ccf_out[{bit}]")) for bit in range(129)]
if all(entry and exit_ for entry, exit_ in feedthrough):
    check(all(abs(entry[0] - exit_[0]) <= dbu for entry, exit_ in feedthrough), "feedthrough exit pins above the entry pins")
    l2_east = max(x for name, (x, y) in positions.items() if name.startswith("l2"))
    check(min(entry[0] for entry, _ in feedthrough) > l2_east, "feedthrough entry east of the L2 pins")
    sched2 = max(x for name, (x, y) in positions.items() if name.startswith("sched2"))
    sched3 = min(x for name, (x, y) in positions.items() if name.startswith("sched3"))
    check(all(sched2 < exit_[0] < sched3 for _, exit_ in feedthrough), "feedthrough exit between the scheduler 2 and 3 pins")
else:
    failures.append("feedthrough pins ccf_in[128:0] and ccf_out[128:0] incomplete")
check("clk" in positions, "clock pin placed")
if "clk" in positions:
    check(abs(positions["clk"][0] - (die.xMin() + die.xMax()) / 2) < 0.1 * die.dx(), "clock pin at the south centre")

# Register placement from the data flow
placed_registers = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
                    if inst.isPlaced() and re.match(r"(DFF|SDF)", inst.getMaster().getName())}


def registers(pattern):
    return [inst for name, inst in placed_registers.items() if re.match(pattern, name)]


def centre_of(insts):
    boxes = [inst.getBBox() for inst in insts]
    return (sum(box.xMin() + box.xMax() for box in boxes) / (2 * len(boxes)),
            sum(box.yMin() + box.yMax() for box in boxes) / (2 * len(boxes)))


for prefix, flop in (("ccf_in", "stage1_q"), ("ccf_out", "ccf_out")):
    stage = {int(match.group(1)): inst for name, inst in placed_registers.items()
             for match in [re.match(rf"u_ccf/{flop}\[(\d+)\]", name)] if match}
    distances = [abs(centre_of([stage[bit]])[0] - positions[f"{prefix}[{bit}]"][0]) +
                 abs(centre_of([stage[bit]])[1] - positions[f"{prefix}[{bit}]"][1])
                 for bit in range(129) if bit in stage and f"{prefix}[{bit}]" in positions]
    if len(distances) == 129:
        check(max(distances) <= 15 * dbu, f"feedthrough {flop} within {max(distances) / dbu:.1f} um of its pins (15)")
    else:
        failures.append(f"feedthrough {flop}: {len(distances)} of 129 flops placed with their pins")
units = {name: registers(rf"u_{name}/") for name in ("arb", "pc", "redirect")}
if all(units.values()) and len(data) == 4:
    field_west = min(inst.getBBox().xMin() for inst in data)
    for name in ("arb", "pc"):
        x, y = centre_of(units[name])
        check(x < field_west, f"u_{name} registers centred at x {x / dbu:.1f} um, west of the data field ({field_west / dbu:.1f})")
    station = centre_of(units["redirect"])
    for name in ("arb", "pc"):
        x, y = centre_of(units[name])
        apart = abs(x - station[0]) + abs(y - station[1])
        check(apart <= 60 * dbu, f"redirect station {apart / dbu:.1f} um from u_{name} (60)")
else:
    failures.append("registers of u_arb, u_pc or u_redirect missing")

# Signal wires
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer() if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION) else None
        if layer is not None and layer.getRoutingLevel() > 7:
            failures.append(f"net {net.getName()} routed on {layer.getName()}")
            break

# Scan
flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
check(not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops")
scan = {inst.getName(): inst for inst in flops if inst.getMaster().getName().startswith("SDF")}


def scan_loads(net):
    """Scan inputs and ports that a net reaches, through the buffers that repair inserted."""
    loads, ends, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ends += list(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
            elif re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return loads, ends


lengths = []
seen = set()
for chain in range(8):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        failures.append(f"chain {chain} has no scan_in or scan_out port")
        continue
    net, length = scan_in.getNet(), 0
    while net is not None:
        loads, ends = scan_loads(net)
        if scan_out in ends or not loads:
            net = scan_out.getNet() if scan_out in ends else net
            break
        if len(loads) > 1:
            failures.append(f"chain {chain} forks at net {net.getName()}")
            break
        inst = loads[0].getInst()
        if inst.getName() in seen:
            failures.append(f"chain {chain} meets {inst.getName()} twice")
            break
        seen.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
    if net is None or scan_out not in scan_loads(net)[1]:
        failures.append(f"chain {chain} does not reach scan_out[{chain}] after {length} flops")
    lengths.append(length)
if lengths and max(lengths):
    check(len(seen) == len(scan), f"chains hold {len(seen)} of {len(scan)} scan flops")
    check((max(lengths) - min(lengths)) / max(lengths) <= 0.05, f"chain lengths {min(lengths)} to {max(lengths)} (within 5%)")

for note in notes:
    print(f"ok    {note}")
for failure in failures:
    print(f"FAIL  {failure}")
print(f"check_floorplan: {len(failures)} failures, {len(notes)} checks passed")
sys.exit(1 if failures else 0)
