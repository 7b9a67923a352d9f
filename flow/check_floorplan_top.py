"""Holds the placed top to its floorplan and scan targets.

Run as: openroad -no_init -exit -python flow/check_floorplan_top.py PLACED.odb
"""

import re
import sys

import odb

SLICE = "tce_slice"
CHANNEL_MAX_UM = 12.0
CHANNELS_A_SIDE = 5
SPINE_UM = (40.0, 75.0)
TOP_LAYER = "M7"
CONFIG = "flow/linen_tce/config.mk"
CHAINS = {32: "clk_core", 33: "clk_core", 34: "clk_core", 35: "clk_core", 36: "clk_core", 37: "clk_core",
          38: "clk_reg"}
SYNCHRONIZER = re.compile(r"_sync/")

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


block_path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, block_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


# SLICES
slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE}
check(sorted(slices) == [f"u_slice_{index}" for index in range(8)], f"eight slices u_slice_0 to u_slice_7 ({len(slices)} found)")
west = [inst for inst in slices.values() if inst.getBBox().xMin() == die.xMin()]
east = [inst for inst in slices.values() if inst.getBBox().xMax() == die.xMax()]
check(len(west) == 4 and len(east) == 4, f"four slices flush with each of the west and east edges ({len(west)} west, {len(east)} east)")
for inst in west:
    check(inst.getOrient() == "MY", f"{inst.getName()} west, orientation {inst.getOrient()} (MY expected)")
for inst in east:
    check(inst.getOrient() == "R0", f"{inst.getName()} east, orientation {inst.getOrient()} (R0 expected)")
for inst in slices.values():
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} fixed ({inst.getPlacementStatus()})")

# CHANNELS
mouths = {}
for side, column in (("west", west), ("east", east)):
    boxes = sorted((inst.getBBox() for inst in column), key=lambda box: -box.yMax())
    edges = [die.yMax()]
    for box in boxes:
        edges += [box.yMax(), box.yMin()]
    edges.append(die.yMin())
    channels = [(edges[2 * k + 1], edges[2 * k]) for k in range(len(edges) // 2)]
    mouths[side] = channels
    widths = [um(high - low) for low, high in channels]
    check(len(channels) == CHANNELS_A_SIDE, f"{len(channels)} channels on the {side} side")
    check(all(0 < width <= CHANNEL_MAX_UM for width in widths),
          f"{side} channel widths {', '.join(f'{width:.3f}' for width in widths)} um (at most {CHANNEL_MAX_UM})")
spine_low = max(inst.getBBox().xMax() for inst in west) if west else die.xMin()
spine_high = min(inst.getBBox().xMin() for inst in east) if east else die.xMax()
spine = um(spine_high - spine_low)
check(SPINE_UM[0] <= spine <= SPINE_UM[1], f"spine {spine:.3f} um wide (between {SPINE_UM[0]} and {SPINE_UM[1]})")
print(f"note: die {um(die.dx()):.3f} x {um(die.dy()):.3f} um")

# KEEP-OUTS


def overlap(a, b):
    return a.xMax() > b.xMin() and a.xMin() < b.xMax() and a.yMax() > b.yMin() and a.yMin() < b.yMax()


rows_over = [row.getName() for row in block.getRows() for inst in slices.values() if overlap(row.getBBox(), inst.getBBox())]
check(not rows_over, f"no row over a slice ({len(rows_over)} rows)")
# PINS
def pin_boxes(name):
    bterm = block.findBTerm(name)
    return [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()] if bterm else []


def in_mouth(shape, side, index):
    low, high = mouths[side][index]
    edge = die.xMin() if side == "west" else die.xMax()
    return (shape.xMin() == edge or shape.xMax() == edge) and shape.yMin() >= low and shape.yMax() <= high


def check_group(label, names, where):
    misplaced = [name for name in names if not pin_boxes(name) or not all(where(shape) for shape in pin_boxes(name))]
    check(not misplaced, f"{label}: {len(names) - len(misplaced)} of {len(names)} pins in place {misplaced[:3]}")


ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def matching(pattern):
    return [name for name in ports if re.fullmatch(pattern, name)]


ingress = matching(r"in_\w+(\[\d+\])?")
ingress_mouths = {index for name in ingress for shape in pin_boxes(name) for index in range(CHANNELS_A_SIDE)
                  if in_mouth(shape, "west", index)}
check_group("ingress on west mouths", ingress, lambda shape: any(in_mouth(shape, "west", k) for k in range(CHANNELS_A_SIDE)))
check(len(ingress_mouths) == 2, f"ingress spread over two west mouths ({sorted(ingress_mouths)})")
# Chain c of slice s enters at scan_in[4s+c] and leaves at scan_out[4s+c]; those ports stand at
# the mouth on the slice's side that lies nearest to the slice's own scan pin. The spine's chains
# (scan_in and scan_out 32 to 38) keep the control and status mouths.
slice_scan = {}
missing_scan_pins = []
for port in range(32):
    index, chain = divmod(port, 4)
    inst = slices.get(f"u_slice_{index}")
    if inst is None:
        continue
    side = "west" if inst.getBBox().xMin() == die.xMin() else "east"
    for kind in ("in", "out"):
        iterm = inst.findITerm(f"scan_{kind}[{chain}]")
        if iterm is None:
            missing_scan_pins.append(f"u_slice_{index}/scan_{kind}[{chain}]")
            continue
        box = iterm.getBBox()
        middle = (box.yMin() + box.yMax()) / 2
        distances = [low - middle if middle < low else (middle - high if middle > high else 0)
                     for low, high in mouths[side]]
        slice_scan[f"scan_{kind}[{port}]"] = (side, distances.index(min(distances)))
check(len(slice_scan) == 64 and not missing_scan_pins,
      f"{len(slice_scan)} slice scan ports with their slice pins (64 expected; missing {missing_scan_pins[:3]})")
for name, (side, index) in sorted(slice_scan.items()):
    check_group(f"{name} at the {side} mouth {index}, nearest its slice pin", [name],
                lambda shape, side=side, index=index: in_mouth(shape, side, index))
control = matching(r"(reg_\w+|clk_core|clk_reg|rst_core_n|rst_reg_n|scan_en|scan_mode)(\[\d+\])?") + \
    [name for name in matching(r"scan_in\[\d+\]") if name not in slice_scan]
control_mouths = {index for name in control for shape in pin_boxes(name) for index in range(CHANNELS_A_SIDE)
                  if in_mouth(shape, "west", index)}
check(len(control_mouths) == 1 and not control_mouths & ingress_mouths,
      f"register port, clocks, resets and the spine's scan inputs on one other west mouth ({sorted(control_mouths)})")
if len(control_mouths) == 1:
    mouth = next(iter(control_mouths))
    check_group("register port, clocks, resets and scan inputs", control, lambda shape: in_mouth(shape, "west", mouth))
east_used = set()
for group in range(4):
    names = [f"smem_valid[{group}]", f"smem_credit[{group}]", f"smem_empty[{group}]"]
    names += [f"smem_addr[{12 * group + bit}]" for bit in range(12)]
    names += [f"smem_mask[{8 * group + bit}]" for bit in range(8)]
    names += [f"smem_data[{128 * group + bit}]" for bit in range(128)]
    used = {index for name in names for shape in pin_boxes(name) for index in range(CHANNELS_A_SIDE)
            if in_mouth(shape, "east", index)}
    check(len(used) == 1 and not used & east_used, f"bank group {group} on its own east mouth ({sorted(used)})")
    if len(used) == 1:
        mouth = next(iter(used))
        check_group(f"bank group {group}", names, lambda shape, mouth=mouth: in_mouth(shape, "east", mouth))
    east_used |= used
status = matching(r"tile_\w+(\[\d+\])?") + [name for name in matching(r"scan_out\[\d+\]") if name not in slice_scan]
used = {index for name in status for shape in pin_boxes(name) for index in range(CHANNELS_A_SIDE) if in_mouth(shape, "east", index)}
check(len(used) == 1 and not used & east_used, f"tile status and the spine's scan outputs on the fifth east mouth ({sorted(used)})")
check_group("tex_in on the north edge at the spine", matching(r"tex_in\[\d+\]"),
            lambda shape: shape.yMax() == die.yMax() and shape.xMin() >= spine_low and shape.xMax() <= spine_high)
check_group("tex_out on the south edge at the spine", matching(r"tex_out\[\d+\]"),
            lambda shape: shape.yMin() == die.yMin() and shape.xMin() >= spine_low and shape.xMax() <= spine_high)
high_pins = [name for name in ports for shape in pin_boxes(name)
             if layer_number(shape.getTechLayer().getName()) > layer_number(TOP_LAYER)]
check(not high_pins, f"signal pins on {TOP_LAYER} or below ({len(high_pins)} above)")

# KEEP-OUTS IN THE CHANNELS
# Only the east channels of the four bank groups may hold cells, for their mouth registers.
open_channels = [mouths["east"][index] for index in east_used]
blocked = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for side in ("west", "east"):
    for index, (low, high) in enumerate(mouths[side]):
        if side == "east" and index in east_used:
            continue
        covered = any(box.yMin() <= low and box.yMax() >= high and
                      (box.xMin() == die.xMin() if side == "west" else box.xMax() == die.xMax()) for box in blocked)
        check(covered, f"{side} channel {index} under a placement blockage")
outside = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.getName().startswith("TAPCELL"):
        continue
    box = inst.getBBox()
    if spine_low <= box.xMin() and box.xMax() <= spine_high:
        continue
    if box.xMin() >= spine_low and any(low <= box.yMin() and box.yMax() <= high for low, high in open_channels):
        continue
    outside.append(inst.getName())
check(not outside, f"standard cells only in the spine and the bank groups' channels ({len(outside)} elsewhere: {outside[:3]})")

# ROUTING LAYERS
with open(CONFIG) as config:
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", config.read(), re.M))
check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
# Stacked vias from the rails leave short landing patches on M3 to M6, which are not straps.
strap_layers = {wire.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires()
                for wire in swire.getWires() if not wire.isVia() and max(wire.getDX(), wire.getDY()) > 2 * dbu}
middle = sorted(name for name in strap_layers if 2 < layer_number(name) < layer_number(TOP_LAYER))
check(not middle, f"top supply straps on M7 and above, rails on M1 and M2 (straps also on: {middle})")


# CHAINS
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def next_flop(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif master.startswith(("BUF", "INV")) and len(inst.getITerms()) > 0:
            following = inst.findITerm("Y").getNet()
            if following is not None:
                found.extend(next_flop(following))
    return found


def reaches(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV")):
            following = inst.findITerm("Y").getNet()
            if following is not None and reaches(following, port):
                return True
    return False


flops = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")
         and not SYNCHRONIZER.search(inst.getName())]
check(not plain, f"every spine flop but the synchronizers' is a scan flop ({len(plain)} plain: {plain[:3]})")
scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
on_chain = set()
for index, clock in CHAINS.items():
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    length = 0
    complete = False
    domains = set()
    while net is not None:
        following = next_flop(net)
        if len(following) != 1 or following[0].getName() in on_chain:
            break
        flop = following[0]
        on_chain.add(flop.getName())
        domains.add(clock_port(flop))
        length += 1
        net = flop.findITerm("QN").getNet()
        if net is not None and reaches(net, f"scan_out[{index}]"):
            complete = True
            break
    check(complete and domains == {clock},
          f"chain {index} from scan_in[{index}] to scan_out[{index}], {length} flops on {sorted(d or '?' for d in domains)}")
check(on_chain == scan_flops, f"every scan flop on a spine chain ({len(on_chain)} of {len(scan_flops)})")
check(not any(SYNCHRONIZER.search(name) for name in on_chain), "no synchronizer stage on a chain")

print(f"{len(failures)} check(s) failed" if failures else "all checks passed")
sys.exit(1 if failures else 0)
