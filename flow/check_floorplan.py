import os
import re
import sys

import odb

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.5
MACRO = "fakeram_256x64"
MIN_HALO_UM = 1.0
TOP_LAYER = "M6"
CHAINS = 4
CHAIN_SPREAD = 0.02
CONFIG = "flow/tce_slice/config.mk"
MACRO_CLEARANCE_UM = 0.048  # one M4 pitch between the stacked SRAMs, made by the slice's ECO stage

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def overlaps(box, other):
    return (box.xMax() > other.xMin() and box.xMin() < other.xMax()
            and box.yMax() > other.yMin() and box.yMin() < other.yMax())


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


# With --routed the database is a routed one (the delivered slice, the ECO variant's 6_final.odb):
# the rule that no signal is wired yet gives way to the SRAMs' clearance, which the ECO stage makes,
# and filler, tap and other physical-only cells are left out of the density bins.
arguments = [argument for argument in sys.argv[1:] if argument != "--routed"]
routed = len(arguments) != len(sys.argv) - 1
if not arguments or len(arguments) > 2:
    sys.exit("usage: openroad -python flow/check_floorplan.py [--routed] PLACED.odb [SYNTH.odb]")
placed_path = arguments[0]
synth_path = arguments[1] if len(arguments) > 1 else os.path.join(os.path.dirname(placed_path), "1_synth.odb")
block = load(placed_path).getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_area = core.dx() * core.dy() / dbu / dbu

# UTILIZATION
synth_block = load(synth_path).getChip().getBlock()
synth_area = sum(area(inst.getMaster(), dbu) for inst in synth_block.getInsts())
starting = 100.0 * synth_area / core_area
check(abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"starting utilization {starting:.1f}% (synthesized cells and SRAMs over a core of {core_area:.0f} um2)")
placed_area = sum(area(inst.getMaster(), dbu) for inst in block.getInsts())
print(f"note: placed utilization {100.0 * placed_area / core_area:.1f}%, "
      f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 2 and all(inst.getMaster().getName() == MACRO for inst in macros),
      f"two {MACRO} macros ({len(macros)} blocks found)")
rows = block.getRows()
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    check(inst.getOrient() == "R0", f"{name} orientation {inst.getOrient()}")
    check(box.xMax() == core.xMax(), f"{name} flush with the core's east edge ({(core.xMax() - box.xMax()) / dbu:.3f} um off)")
    check(box.yMin() >= core.yMin() and box.yMax() <= core.yMax() and box.xMin() >= core.xMin(),
          f"{name} inside the core")
    pins_west = True
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getBBox().xMin() != box.xMin():
            pins_west = False
    check(pins_west, f"{name} signal pins on its west edge, facing the logic")
    halo = inst.getHalo()
    halo_um = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / dbu if halo else 0.0
    check(halo_um >= MIN_HALO_UM, f"{name} halo {halo_um:.2f} um")
    keepout = odb.Rect(box.xMin() - int(MIN_HALO_UM * dbu), box.yMin() - int(MIN_HALO_UM * dbu),
                       box.xMax() + int(MIN_HALO_UM * dbu), box.yMax() + int(MIN_HALO_UM * dbu))
    crossing = [row.getName() for row in rows if overlaps(row.getBBox(), keepout)]
    check(not crossing, f"{name} keep-out free of rows ({len(crossing)} rows cross it)")
    intruders = [other.getName() for other in block.getInsts()
                 if not other.getMaster().isBlock() and other.isPlaced() and overlaps(other.getBBox(), keepout)]
    check(not intruders, f"{name} keep-out free of cells ({len(intruders)} inside)")

# PINS
off_edge = []
high = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if shape.xMin() != die.xMin():
                off_edge.append(bterm.getName())
            if layer_number(shape.getTechLayer().getName()) > layer_number(TOP_LAYER):
                high.append(bterm.getName())
    if not bterm.getBPins():
        off_edge.append(bterm.getName())
check(not off_edge, f"every signal pin on the west edge ({len(off_edge)} elsewhere: {off_edge[:4]})")
check(not high, f"signal pins on {TOP_LAYER} or below ({len(high)} above)")

# ROUTING LAYERS
with open(CONFIG) as config:
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", config.read(), re.M))
check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
supply_layers = {wire.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires()
                 for wire in swire.getWires() if not wire.isVia()}
too_high = sorted(name for name in supply_layers if layer_number(name) > layer_number(TOP_LAYER))
check(not too_high, f"supply grid on {TOP_LAYER} or below (above: {too_high})")
wired = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
         and net.getWire() is not None]
if not routed:
    check(not wired, f"no signal wiring yet at placement ({len(wired)} wired nets)")
else:
    print(f"note: routed database, {len(wired)} wired signal nets")
    if len(macros) == 2:
        lower, upper = sorted(macros, key=lambda inst: inst.getBBox().yMin())
        gap = (upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu
        check(gap >= MACRO_CLEARANCE_UM - 1e-6, f"SRAMs {gap:.3f} um apart (at least {MACRO_CLEARANCE_UM} um)")

# CHAINS
def loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif name.startswith("BUF") and iterm.getMTerm().getName() == "A":
            following = inst.findITerm("Y").getNet()
            if following is not None:
                found.extend(loads(following))
    return found


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            following = inst.findITerm("Y").getNet()
            if following is not None and reaches_port(following, port):
                return True
    return False


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
check(not plain, f"every flop is a scan flop ({len(plain)} plain flops)")
lengths = []
seen = set()
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    length = 0
    complete = False
    net = port.getNet() if port else None
    while net is not None:
        following = loads(net)
        if len(following) != 1:
            break
        flop = following[0]
        if flop.getName() in seen:
            break
        seen.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
        if net is not None and reaches_port(net, f"scan_out[{chain}]"):
            complete = True
            break
    check(complete, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {length} flops")
    lengths.append(length)
check(len(seen) == len(flops), f"every scan flop on a chain ({len(seen)} of {len(flops)})")
if lengths and max(lengths):
    check((max(lengths) - min(lengths)) <= max(2, CHAIN_SPREAD * max(lengths)),
          f"chains balanced (lengths {lengths})")

# SPARSE DECODER
# Density in bins of 8 rows; the decoder's is weighted by its own cells' area in each bin.
size = int(8 * 0.27 * dbu)
bins = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if routed and master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"):
        continue
    x, y = inst.getLocation()
    key = ((x - core.xMin()) // size, (y - core.yMin()) // size)
    total, decoder = bins.get(key, (0.0, 0.0))
    cell = area(master, dbu)
    decoder_cell = inst.getName().startswith("u_zero_run/") and not inst.getName().startswith("u_zero_run/u_assembly/")
    bins[key] = (total + cell, decoder + (cell if decoder_cell else 0.0))
bin_area = (size / dbu) ** 2
decoder_area = sum(decoder for total, decoder in bins.values())
check(decoder_area > 0, "zero-run decoder cells found")
if decoder_area:
    local = sum(decoder * total / bin_area for total, decoder in bins.values()) / decoder_area
    cells = sum(total for total, decoder in bins.values())
    average = sum(total * total / bin_area for total, decoder in bins.values()) / cells
    check(local < average, f"zero-run decoder at {100 * local:.0f}% density, below the slice's {100 * average:.0f}%")

print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
