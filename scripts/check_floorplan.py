#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed level against its floorplan, scan and tapeout targets
# ==============================================================================

import argparse
import math
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # The odb module lives inside OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Utilization is the specification's 52% of the core. A macro's pin edge
# needs a channel of its own, two 40 um halos wide: stacked SRAMs of this kit
# with 40 um channels fail global route, as the sign-off tool's notes on
# closing (IHP at size) record. The floorplan gives each macro about 100 um.
#
# Spare groups are the specification's 150 um from every flop, decap at least
# half of the decap and fill area, and the top's channels at most 30 um.
UTILIZATION_MAX_PCT = 52.0
PIN_CHANNEL_MIN_UM  = 80.0
ASPECT_MAX          = 1.5
MACRO_ORIENTATIONS  = {"R0", "MX"}
SPARE_REACH_UM      = 150.0
DECAP_SHARE_MIN     = 0.5
CHANNEL_MAX_UM      = 30.0
TOP_DESIGN          = "hull_txbf"
PARTITION_MASTER    = "txbf_part"
SCAN_FLOP           = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP          = re.compile(r"^sg13g2_dfrbpq?_\d+$")
ANY_FLOP            = re.compile(r"^sg13g2_s?df[a-z]*_\d+$")
LOCKUP_LATCH        = re.compile(r"^sg13g2_dllrq_\d+$")
BUFFER              = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
TIE                 = re.compile(r"^sg13g2_tie(hi|lo)$")
DECAP               = re.compile(r"^sg13g2_decap_\d+$")
FILL                = re.compile(r"^sg13g2_fill_\d+$")
SPARE               = re.compile(r"^spare_(\d+)_")

# Checks of each level. The top's outline, own utilization and pins have
# targets of their own, which this script does not hold.
CHECKS = {
    "partition": ["outline", "utilization", "macros", "orientation", "keepouts", "pins", "layers", "supplies",
                  "scan", "spares", "decap"],
    "top":       ["macros", "orientation", "channels", "layers", "supplies", "scan", "spares", "decap"],
}


class Result:
    def __init__(self):
        self.failures = {}
        self.figures = []
        self.not_judged = {}

    def check(self, name, ok, message):
        if not ok:
            self.failures.setdefault(name, []).append(message)

    def figure(self, text):
        self.figures.append(text)

    def skip(self, name, reason):
        self.not_judged[name] = reason


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match[1]] = match[2]
    return settings


def read_limits(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                 "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


# Where each edge of a master goes in each orientation
ORIENTED_EDGE = {
    "R0":    {"south": "south", "north": "north", "west": "west",  "east": "east"},
    "MX":    {"south": "north", "north": "south", "west": "west",  "east": "east"},
    "MY":    {"south": "south", "north": "north", "west": "east",  "east": "west"},
    "R180":  {"south": "north", "north": "south", "west": "east",  "east": "west"},
    "R90":   {"south": "east",  "east": "north",  "north": "west", "west": "south"},
    "R270":  {"south": "west",  "west": "north",  "north": "east", "east": "south"},
    "MXR90": {"south": "west",  "east": "north",  "north": "east", "west": "south"},
    "MYR90": {"south": "east",  "east": "south",  "north": "west", "west": "north"},
}


def pin_edge_of_macro(inst):
    """Edge of the placed macro nearest the centre of its signal pins."""
    master = inst.getMaster()
    xs, ys = [], []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
                ys.append((shape.yMin() + shape.yMax()) / 2)
    if not xs:
        return None
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    outline = (0, 0, master.getWidth(), master.getHeight())
    edge = edge_of((x, y, x, y), outline)
    return ORIENTED_EDGE[inst.getOrient()][edge]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_outline(block, result, dbu):
    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    result.figure(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")
    result.check("outline", aspect <= ASPECT_MAX,
                 f"aspect {aspect:.2f} is over {ASPECT_MAX} for a roughly square partition")


def check_utilization(block, result, dbu, limit):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        box = box_um(inst.getBBox(), dbu)
        used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100.0 * used / core_area
    result.figure(f"utilization {utilization:.1f}% of {core_area:.0f} um2")
    result.check("utilization", utilization <= limit,
                 f"{utilization:.1f}% of the core is over {limit:.1f}%")


def check_macros(block, result, dbu):
    core = box_um(block.getCoreArea(), dbu)
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    result.figure(f"{len(macros)} macros")
    result.check("macros", len(macros) > 0, "no macro in the design")
    boxes = {}
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        box = box_um(inst.getBBox(), dbu)
        boxes[name] = box
        result.check("orientation", orient in MACRO_ORIENTATIONS,
                     f"{name} is {orient}; only R0 and MX keep its Metal4 supply pins upright")
        result.check("macros", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} is {inst.getPlacementStatus()}, not fixed")
        result.check("macros", inside(box, core), f"{name} at {box} is not inside the core {core}")
        x, y = inst.getLocation()
        result.check("macros", x % grid == 0 and y % grid == 0,
                     f"{name} origin ({x / dbu}, {y / dbu}) is off the manufacturing grid")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            result.check("macros", not overlap(boxes[first], boxes[second]), f"{first} overlaps {second}")
    return macros, boxes


def check_keepouts(block, result, dbu, macros, boxes):
    core = box_um(block.getCoreArea(), dbu)
    hard = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]

    # Each macro's pin edge needs its own channel: no other macro and no core
    # edge within PIN_CHANNEL_MIN_UM in front of it
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        edge = pin_edge_of_macro(inst)
        result.check("keepouts", edge is not None, f"{name} has no signal pins")
        if edge is None:
            continue
        channel = {
            "south": (box[0], box[1] - PIN_CHANNEL_MIN_UM, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + PIN_CHANNEL_MIN_UM),
            "west":  (box[0] - PIN_CHANNEL_MIN_UM, box[1], box[0], box[3]),
            "east":  (box[2], box[1], box[2] + PIN_CHANNEL_MIN_UM, box[3]),
        }[edge]
        result.check("keepouts", inside(channel, core),
                     f"{name} faces the core edge ({edge}) closer than {PIN_CHANNEL_MIN_UM} um")
        for other, other_box in boxes.items():
            result.check("keepouts", other == name or not overlap(channel, other_box),
                         f"{other} lies in the {PIN_CHANNEL_MIN_UM} um pin channel of {name} ({edge})")
        covered = any(inside(box, blockage) for blockage in hard)
        result.check("keepouts", covered, f"{name} has no hard placement blockage around it")

    # No standard cell in a macro or a hard blockage
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        point = (centre[0], centre[1], centre[0], centre[1])
        if any(inside(point, other) for other in boxes.values()) or any(inside(point, area) for area in hard):
            intruders.append(inst.getName())
    result.figure(f"{len(hard)} hard blockages, {len(intruders)} cells inside keep-outs")
    result.check("keepouts", not intruders,
                 f"{len(intruders)} cells inside a macro or keep-out, such as {', '.join(intruders[:3])}")


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


def check_pins(block, result, dbu):
    die = box_um(block.getDieArea(), dbu)
    sides = {"south": [], "east": [], "west": [], "north": []}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(bterm.getName())
            continue
        box = box_um(bterm.getBBox(), dbu)
        sides[edge_of(box, die)].append((bterm.getName(), box))
    result.check("pins", not unplaced, f"unplaced pins: {', '.join(unplaced[:5])}")

    expected = {"south": r"pulse_code\[", "east": r"rb_in\[", "west": r"rb_out\["}
    for side, pins in sides.items():
        for name, _ in pins:
            wanted = next((edge for edge, pattern in expected.items() if re.match(pattern, name)), "north")
            result.check("pins", wanted == side, f"{name} is on the {side} edge, not the {wanted} edge")
    result.figure(", ".join(f"{len(pins)} pins {side}" for side, pins in sides.items()))

    # Pulser codes in element order from west to east
    codes = sorted((bus_index(name), (box[0] + box[2]) / 2) for name, box in sides["south"]
                   if name.startswith("pulse_code["))
    order = [x for _, x in codes]
    result.check("pins", order == sorted(order), "pulse_code bits are not in element order from west to east")

    # Readback bits straight across the channel
    west = {bus_index(name): (box[1] + box[3]) / 2 for name, box in sides["west"] if name.startswith("rb_out[")}
    east = {bus_index(name): (box[1] + box[3]) / 2 for name, box in sides["east"] if name.startswith("rb_in[")}
    result.check("pins", west.keys() == east.keys(), "rb_in and rb_out have different bits on their edges")
    for bit in sorted(west.keys() & east.keys()):
        result.check("pins", abs(west[bit] - east[bit]) < 0.5,
                     f"rb_out[{bit}] at y {west[bit]:.2f} and rb_in[{bit}] at y {east[bit]:.2f} do not line up")


def check_layers(block, result, dbu, config, limits):
    tech = block.getTech()
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    highest = config.get("MAX_ROUTING_LAYER")
    lowest = config.get("MIN_ROUTING_LAYER")
    result.figure(f"routing {lowest} to {highest}, supply up to {supply_layer}")
    result.check("layers", highest == top_layer,
                 f"MAX_ROUTING_LAYER is {highest}, the limits' top layer is {top_layer}")
    layer = tech.findLayer(highest or "")
    result.check("layers", layer is not None, f"MAX_ROUTING_LAYER {highest} is not a layer of the technology")
    limit = layer.getRoutingLevel() if layer else 0

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                level = shape.getTechLayer().getRoutingLevel()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    result.check("layers", shape.getTechLayer().getName() == supply_layer,
                                 f"supply pin {bterm.getName()} is on {shape.getTechLayer().getName()}, "
                                 f"not {supply_layer}")
                else:
                    result.check("layers", level <= limit,
                                 f"pin {bterm.getName()} is on {shape.getTechLayer().getName()}, above {highest}")

    supply = tech.findLayer(supply_layer or "")
    result.check("layers", supply is not None, f"supply layer {supply_layer} is not a layer of the technology")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer())
        levels = [each.getRoutingLevel() for each in layers]
        result.check("layers", supply is not None and levels and max(levels) == supply.getRoutingLevel(),
                     f"the grid of {net.getName()} does not end on {supply_layer}")


def check_supplies(block, result):
    nets = {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    result.check("supplies", {"VDD", "VSS"} <= nets.keys(), f"supply nets are {sorted(nets)}, not VDD and VSS")
    for name, net in nets.items():
        result.check("supplies", net.isSpecial() and len(net.getSWires()) > 0, f"{name} has no grid")
    loose = []
    loose_macro = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                (loose_macro if inst.getMaster().isBlock() else loose).append(pin)
    result.figure(f"{len(loose)} unconnected supply pins of cells, {len(loose_macro)} of macros")
    result.check("supplies", not loose_macro, f"macro supply pins unconnected: {', '.join(loose_macro)}")
    result.check("supplies", not loose, f"{len(loose)} supply pins of cells unconnected, such as {', '.join(loose[:3])}")


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def from_port(net, port, reached):
    """Whether the net is driven from the port through buffers alone."""
    trail = []
    while net is not None and net.getName() not in reached and len(trail) < 64:
        trail.append(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            found = True
            break
        driver = driver_of(net)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            found = False
            break
        net = driver.getInst().findITerm("A").getNet()
    else:
        found = net is not None and reached.get(net.getName(), False)
    for name in trail:
        reached[name] = found
    return found


def check_scan(block, result, config, chains_expected):
    excluded = config.get("TXBF_SCAN_EXCLUDE", "").split()
    first = int(config.get("TXBF_SCAN_FIRST", "0"))
    scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    plain = [inst.getName() for inst in block.getInsts()
             if PLAIN_FLOP.match(inst.getMaster().getName()) and not SPARE.match(inst.getName())]
    plain = [name for name in plain if not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in excluded)]
    result.check("scan", not plain, f"{len(plain)} flops are not scan flops, such as {', '.join(plain[:3])}")

    # Scan enable through its buffer tree
    reached = {}
    for name in sorted(scan_flops):
        net = block.findInst(name).findITerm("SCE").getNet()
        result.check("scan", from_port(net, "scan_en", reached),
                     f"{name} takes its scan enable from elsewhere than scan_en")

    # A top's own chains follow the partitions' chains on the scan ports
    outputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out[")
                      and first <= bus_index(bterm.getName()) < first + chains_expected),
                     key=lambda bterm: bus_index(bterm.getName()))
    chained = {}
    lengths = []
    for bterm in outputs:
        index = bus_index(bterm.getName())
        source = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet()
        length = 0
        reached = False
        for _ in range(4 * len(scan_flops) + 1000):
            if net is None:
                break
            if source is not None and any(each.getName() == source.getName() for each in net.getBTerms()):
                reached = True
                break
            driver = driver_of(net)
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master):
                result.check("scan", inst.getName() not in chained,
                             f"{inst.getName()} is on chains {chained.get(inst.getName())} and {index}")
                chained[inst.getName()] = index
                length += 1
                net = inst.findITerm("SCD").getNet()
            elif LOCKUP_LATCH.match(master):
                net = inst.findITerm("D").getNet()
            elif BUFFER.match(master):
                net = inst.findITerm("A").getNet()
            else:
                break
        result.check("scan", reached and length > 0,
                     f"{bterm.getName()} does not trace back through scan flops to scan_in[{index}]")
        lengths.append(length)

    result.figure(f"{len(lengths)} scan chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                  f"{len(chained)} of {len(scan_flops)} scan flops")
    result.check("scan", len(lengths) == chains_expected,
                 f"{len(lengths)} scan chains, the configuration sets {chains_expected}")
    result.check("scan", len(chained) == len(scan_flops),
                 f"{len(scan_flops) - len(chained)} scan flops are on no chain")
    if lengths and min(lengths) > 0:
        result.check("scan", max(lengths) <= 1.1 * min(lengths) + 1,
                     f"chains of {min(lengths)} to {max(lengths)} flops are unbalanced")


def centre_um(inst, dbu):
    box = box_um(inst.getBBox(), dbu)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spares(block, result, dbu):
    groups = {}
    flops = []
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups.setdefault(int(match[1]), []).append(inst)
        elif ANY_FLOP.match(inst.getMaster().getName()):
            flops.append(inst)
    result.check("spares", flops, "no flop in the design")
    result.check("spares", groups, "no spare-cell group in the design")

    # Each group: one free flop on a clock, dont_touch gates, inputs on ties
    centres = []
    cells = 0
    for number, members in sorted(groups.items()):
        cells += len(members)
        unplaced = [inst.getName() for inst in members if not inst.isPlaced()]
        result.check("spares", not unplaced, f"spare group {number} has unplaced cells: {', '.join(unplaced)}")
        if unplaced:
            continue
        masters = [inst.getMaster().getName() for inst in members]
        spare_flops = [inst for inst in members if ANY_FLOP.match(inst.getMaster().getName())]
        gates = [inst for inst in members
                 if not ANY_FLOP.match(inst.getMaster().getName()) and not TIE.match(inst.getMaster().getName())]
        result.check("spares", len(spare_flops) == 1 and gates,
                     f"spare group {number} holds {', '.join(sorted(masters))}, not one flop and gates")
        for inst in members:
            held = inst in spare_flops
            result.check("spares", inst.isDoNotTouch() != held,
                         f"{inst.getName()} is {'dont_touch' if held else 'not dont_touch'}")
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                driver = driver_of(net)
                if iterm.getMTerm().getName() == "CLK":
                    result.check("spares", driver is not None or (net is not None and len(net.getBTerms()) > 0),
                                 f"{inst.getName()}/CLK is on no clock")
                    continue
                result.check("spares", driver is not None and TIE.match(driver.getInst().getMaster().getName()),
                             f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied")
        points = [centre_um(inst, dbu) for inst in members]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))

    # Distance from every flop to the centre of its nearest group
    far = []
    farthest = 0.0
    for inst in flops:
        if not inst.isPlaced():
            far.append((float("inf"), inst.getName()))
            continue
        x, y = centre_um(inst, dbu)
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=float("inf"))
        farthest = max(farthest, distance)
        if distance > SPARE_REACH_UM:
            far.append((distance, inst.getName()))
    far.sort(reverse=True)
    result.figure(f"{len(groups)} spare groups of {cells} cells, farthest of {len(flops)} flops "
                  f"{farthest:.1f} um from a group")
    result.check("spares", not far,
                 f"{len(far)} flops are over {SPARE_REACH_UM:.0f} um from a spare group, such as "
                 + ", ".join(f"{name} at {distance:.1f} um" for distance, name in far[:3]))


def check_decap(block, result, dbu):
    decap = fill = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        if DECAP.match(master.getName()):
            decap += area
        elif FILL.match(master.getName()):
            fill += area
    if fill == 0.0:
        result.skip("decap", f"no fill cells yet ({decap:.0f} um2 of decap)")
        return
    share = decap / (decap + fill)
    result.figure(f"decap {decap:.0f} um2, fill {fill:.0f} um2, decap share {100 * share:.1f}%")
    result.check("decap", share >= DECAP_SHARE_MIN,
                 f"decap share {100 * share:.1f}% is under {100 * DECAP_SHARE_MIN:.0f}% of the decap and fill area")


def check_channels(block, result, dbu):
    partitions = sorted((box_um(inst.getBBox(), dbu), inst.getName()) for inst in block.getInsts()
                        if inst.getMaster().isBlock() and inst.getMaster().getName() == PARTITION_MASTER)
    result.check("channels", len(partitions) >= 2, f"{len(partitions)} {PARTITION_MASTER} macros, no channel")
    widths = []
    for (west, west_name), (east, east_name) in zip(partitions, partitions[1:]):
        width = east[0] - west[2]
        widths.append(width)
        result.check("channels", 0 < width <= CHANNEL_MAX_UM,
                     f"channel between {west_name} and {east_name} is {width:.2f} um, "
                     f"not over 0 and at most {CHANNEL_MAX_UM:.0f} um")
        result.check("channels", abs(west[1] - east[1]) < 0.01 and abs(west[3] - east[3]) < 0.01,
                     f"{west_name} and {east_name} are not in one row")
    result.figure(f"{len(partitions)} partitions, channels {', '.join(f'{width:.2f}' for width in widths)} um")


def run_checks(block, config, limits, utilization_max, chains_expected):
    result = Result()
    dbu = block.getDbUnitsPerMicron()
    level = level_of(config)
    macros, boxes = check_macros(block, result, dbu)
    if level == "partition":
        check_outline(block, result, dbu)
        check_utilization(block, result, dbu, utilization_max)
        check_keepouts(block, result, dbu, macros, boxes)
        check_pins(block, result, dbu)
    else:
        check_channels(block, result, dbu)
    check_layers(block, result, dbu, config, limits)
    check_supplies(block, result)
    check_scan(block, result, config, chains_expected)
    check_spares(block, result, dbu)
    check_decap(block, result, dbu)
    return result


def level_of(config):
    return "top" if config.get("DESIGN_NAME") == TOP_DESIGN else "partition"


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each case plants one wrong setting, or damages one object of a fresh copy
# in memory. The database file is never written.
def self_test(path, config, limits, chains_expected):
    def first_macro(block):
        return next(inst for inst in block.getInsts() if inst.getMaster().isBlock())

    def rotate_macro(block):
        macro = first_macro(block)
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R90")
        macro.setPlacementStatus("FIRM")

    def swap_codes(block):
        first = block.findBTerm("pulse_code[0]").getBPins()[0]
        last = block.findBTerm("pulse_code[23]").getBPins()[0]
        first_box, last_box = first.getBoxes()[0], last.getBoxes()[0]
        first_shape = (first_box.getTechLayer(), first_box.xMin(), first_box.yMin(), first_box.xMax(), first_box.yMax())
        last_shape = (last_box.getTechLayer(), last_box.xMin(), last_box.yMin(), last_box.xMax(), last_box.yMax())
        odb.dbBox_destroy(first_box)
        odb.dbBox_destroy(last_box)
        odb.dbBox_create(first, *last_shape)
        odb.dbBox_create(last, *first_shape)

    def cell_into_keepout(block):
        box = first_macro(block).getBBox()
        cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
        cell.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def unhook_supply(block):
        for iterm in first_macro(block).getITerms():
            if iterm.getSigType() == "POWER":
                iterm.disconnect()
                return

    def keep_one_spare_group(block):
        for inst in list(block.getInsts()):
            match = SPARE.match(inst.getName())
            if match and match[1] != "0":
                inst.setDoNotTouch(False)
                odb.dbInst_destroy(inst)

    def decap_to_fill(block):
        fill_of = {"sg13g2_decap_4": "sg13g2_fill_4", "sg13g2_decap_8": "sg13g2_fill_8"}
        for inst in list(block.getInsts()):
            if inst.getMaster().getName() in fill_of:
                inst.swapMaster(block.getDb().findMaster(fill_of[inst.getMaster().getName()]))
        fill = odb.dbInst_create(block, block.getDb().findMaster("sg13g2_fill_8"), "self_test_fill")
        fill.setLocation(block.getCoreArea().xMin(), block.getCoreArea().yMin())
        fill.setPlacementStatus("PLACED")

    def widen_channel(block):
        dbu = block.getDbUnitsPerMicron()
        partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                            key=lambda inst: inst.getBBox().xMin())
        east = partitions[-1]
        x, y = east.getLocation()
        east.setPlacementStatus("PLACED")
        east.setLocation(x + round(5 * dbu), y)
        east.setPlacementStatus("FIRM")

    def unchanged(block):
        pass

    wrong_layers = dict(limits, routing=dict(limits.get("routing", {}), top_layer="Metal4"))
    usual = (limits, UTILIZATION_MAX_PCT, chains_expected)
    cases = [
        ("utilization", "over 10.0%",          "utilization limit of 10%",                 unchanged,
         (limits, 10.0, chains_expected)),
        ("scan",        "configuration sets",  "one chain more than stitched",             unchanged,
         (limits, UTILIZATION_MAX_PCT, chains_expected + 1)),
        ("layers",      "top layer is Metal4", "top routing layer Metal4",                 unchanged,
         (wrong_layers, UTILIZATION_MAX_PCT, chains_expected)),
        ("orientation", "is R90",              "first macro turned to R90",                rotate_macro,         usual),
        ("pins",        "element order",       "pulse_code[0] and pulse_code[23] swapped", swap_codes,           usual),
        ("keepouts",    "inside a macro",      "a cell moved into the first macro",        cell_into_keepout,    usual),
        ("supplies",    "macro supply pins",   "the first macro's power pin unhooked",     unhook_supply,        usual),
        ("spares",      "from a spare group",  "every spare group but the first removed",  keep_one_spare_group, usual),
        ("decap",       "decap share 0.0%",    "decap swapped for fill, one fill added",   decap_to_fill,        usual),
        ("channels",    "at most 30 um",       "the east partition moved 5 um east",       widen_channel,        usual),
    ]
    cases = [case for case in cases if case[0] in CHECKS[level_of(config)]]

    caught = 0
    for check, symptom, what, damage, (case_limits, utilization, chains) in cases:
        block = load(path)
        damage(block)
        result = run_checks(block, config, case_limits, utilization, chains)
        messages = [message for message in result.failures.get(check, []) if symptom in message]
        caught += bool(messages)
        print(f"self-test {'caught' if messages else 'MISSED'}  {check:<12} {what}")
        if messages:
            print(f"    {messages[0]}")
    print(f"self-test: {caught} of {len(cases)} planted faults caught")
    return caught == len(cases)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan, scan and tapeout targets of a placed level")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--pending", help="open items, whose rows check_floorplan/CHECK a miss may stand under")
    parser.add_argument("--self-test", action="store_true", help="plant wrong settings and require failures")
    arguments = parser.parse_args([each for each in sys.argv[1:] if each != "--"])

    for path in (arguments.odb, arguments.config, arguments.limits):
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL: {path} does not exist")
            return 1

    config = read_config(arguments.config)
    limits = read_limits(arguments.limits)
    chains_expected = int(config.get("TXBF_SCAN_CHAINS", "0"))

    if arguments.self_test:
        return 0 if self_test(arguments.odb, config, limits, chains_expected) else 1

    result = run_checks(load(arguments.odb), config, limits, UTILIZATION_MAX_PCT, chains_expected)
    pending = read_pending(arguments.pending) if arguments.pending else {}
    for figure in result.figures:
        print(f"  {figure}")

    # A miss listed as pending stays open; a listed check that passes is a
    # stale row, which fails like a miss.
    checks = CHECKS[level_of(config)]
    failed = 0
    passed = 0
    for check in checks:
        messages = result.failures.get(check, [])
        reason = pending.get(f"check_floorplan/{check}")
        if check in result.not_judged and not messages and not reason:
            print(f"N/A   {check}")
            print(f"      {result.not_judged[check]}")
            continue
        if messages and reason:
            status = "OPEN"
        elif messages:
            status = "FAIL"
        elif reason:
            status = "FAIL"
            messages = [f"passes, so its pending row must be removed: {reason}"]
        else:
            status = "PASS"
        failed += status == "FAIL"
        passed += status == "PASS"
        print(f"{status:<5} {check}")
        if status == "OPEN":
            print(f"      pending: {reason}")
        for message in messages[:10]:
            print(f"      {message}")
        if len(messages) > 10:
            print(f"      and {len(messages) - 10} more")
    print(f"check_floorplan: {passed} passed, {failed} failed, {len(checks) - passed - failed} open or not judged")
    return 1 if failed else 0


def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as stream:
        for line in stream:
            fields = line.strip().split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


if __name__ == "__main__":
    sys.exit(main())
