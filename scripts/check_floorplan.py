import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from settings import read_settings  # noqa: E402

parser = argparse.ArgumentParser(description="Floorplan, pins and scan chains of a database against the settings.")
parser.add_argument("design")
parser.add_argument("database", nargs="?")
parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                    help="window in percent for the standard cells' share of the core, fill not counted")
parser.add_argument("--aspect", nargs=2, type=float, metavar=("LOW", "HIGH"), help="window for die height over width")
arguments = parser.parse_args()
design_name = arguments.design
database_path = arguments.database or os.path.join(ROOT, "build", design_name, "place.odb")
if not os.path.isfile(database_path):
    print(f"check_floorplan: FAIL no database {database_path}")
    sys.exit(1)
settings = read_settings(design_name)
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def fail(message):
    failures.append(message)


def microns(value):
    return value / dbu


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def edge_of(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def pin_of(term):
    pins = list(term.getBPins())
    if len(pins) != 1:
        fail(f"port {term.getName()} has {len(pins)} pins, expected one")
        return None
    boxes = list(pins[0].getBoxes())
    if len(boxes) != 1:
        fail(f"port {term.getName()} has {len(boxes)} pin shapes, expected one")
        return None
    return boxes[0]


# outline
die_width, die_height = microns(die.dx()), microns(die.dy())
core_width, core_height = microns(core.dx()), microns(core.dy())
if "tile_row_x" in settings:
    # a top's die follows its tile's abstract
    tile_master = block.findInst("u_tile0").getMaster()
    margin_top = float(settings["core_margin"].split()[3])
    expected_width = (2 * float(settings["tile_row_x"]) + 8 * microns(tile_master.getWidth())
                      + 7 * float(settings["tile_channel"]))
    expected_height = float(settings["tile_row_y"]) + microns(tile_master.getHeight()) + margin_top
else:
    expected_width, expected_height = float(settings["die_width"]), float(settings["die_height"])
if abs(die_width - expected_width) > 0.001 or abs(die_height - expected_height) > 0.001:
    fail(f"die is {die_width:.3f} x {die_height:.3f} um, settings give "
         f"{expected_width:.3f} x {expected_height:.3f} um")
aspect = die_height / die_width
if "aspect" in settings:
    core_aspect = core_height / core_width
    if abs(core_aspect - float(settings["aspect"])) > 0.05:
        fail(f"core aspect is {core_aspect:.3f}, settings give {settings['aspect']}")
if arguments.aspect and not arguments.aspect[0] <= aspect <= arguments.aspect[1]:
    fail(f"die aspect is {aspect:.3f}, expected {arguments.aspect[0]:g} to {arguments.aspect[1]:g}")

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
# fill and decaps are spacers and do not count
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if inst.getMaster().getType() != "CORE_SPACER")
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = 100.0 * cell_area / (core.area() - macro_area)
if arguments.utilization:
    if not arguments.utilization[0] <= utilization <= arguments.utilization[1]:
        fail(f"standard-cell utilization is {utilization:.1f}%, expected {arguments.utilization[0]:g}% "
             f"to {arguments.utilization[1]:g}%")
elif "utilization" in settings:
    target = float(settings["utilization"])
    # placement repair adds buffers and upsizes cells on top of the floorplan's target
    if not target - 2.0 <= utilization <= target + 15.0:
        fail(f"standard-cell utilization is {utilization:.1f}%, expected {target:.0f}% "
             f"at the floorplan and at most {target + 15.0:.0f}% after placement repair")
elif utilization > float(settings["utilization_max"]):
    fail(f"standard-cell utilization is {utilization:.1f}%, at most {settings['utilization_max']}% allowed")

# macro orientation and the tile row
orients = settings.get("macro_orient", "").split()
for pattern, orient in zip(orients[0::2], orients[1::2]):
    matched = [macro for macro in macros if re.fullmatch(pattern, macro.getName().replace("\\", ""))]
    if not matched:
        fail(f"no macro matches {pattern}")
    for macro in matched:
        if macro.getOrient() != orient:
            fail(f"macro {macro.getName()} is {macro.getOrient()}, expected {orient}")
if "tile_row_y" in settings:
    tiles = sorted((macro for macro in macros if re.fullmatch(r"u_tile\d", macro.getName())),
                   key=lambda macro: macro.getBBox().xMin())
    if [tile.getName() for tile in tiles] != [f"u_tile{index}" for index in range(8)]:
        fail("tiles u_tile0 to u_tile7 are not in one row from west to east")
    for tile in tiles:
        if tile.getBBox().yMax() != core.yMax() or tile.getBBox().yMin() != tiles[0].getBBox().yMin():
            fail(f"tile {tile.getName()} is not on the row along the north edge of the core")
    # each tile is snapped to the 0.432 um grid of sites and M3 and M5 tracks,
    # so the channels alternate about the setting (7.776 and 8.208 um for 7.992)
    for west, east in zip(tiles, tiles[1:]):
        channel = microns(east.getBBox().xMin() - west.getBBox().xMax())
        if abs(channel - float(settings["tile_channel"])) >= 0.432 or channel > 10.0:
            fail(f"channel between {west.getName()} and {east.getName()} is {channel:.3f} um, "
                 f"at most 10 um and within 0.432 um of {settings['tile_channel']} allowed")
    # the margins beside tile 0 and tile 7 keep rows for the through-bus port buffers
    tile_halo = int(float(settings["tile_halo"]) * dbu)
    band = tiles[0].getBBox().yMin() - tile_halo
    row_west, row_east = tiles[0].getBBox().xMin() - tile_halo, tiles[-1].getBBox().xMax() + tile_halo
    for inst in cells:
        box = inst.getBBox()
        if box.yMax() > band and box.xMax() > row_west and box.xMin() < row_east:
            fail(f"cell {inst.getName()} lies under the tile row or in its channels")
            break

# placement and keep-outs
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
for inst in cells:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"cell {inst.getName()} lies outside the core")
        break
halo = int(float(settings.get("macro_halo", "0")) * dbu)
for macro in macros:
    box = macro.getBBox()
    if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
        fail(f"macro {macro.getName()} lies outside the die")
    for inst in cells:
        cell = inst.getBBox()
        if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
            fail(f"cell {inst.getName()} lies within {settings.get('macro_halo', '0')} um of macro {macro.getName()}")
            break

# pins: sides, layers and the straps' keep-out
rules = []
for key, value in settings.items():
    match = re.fullmatch(r"pins_(west|east|south|north)", key)
    if match:
        side = match.group(1)
        layers = settings[f"pin_layers_{side}"].split()
        for pattern in value.split():
            rules.append((re.compile(pattern.replace("*", ".*")), side, layers))
# supply shapes near the die edge, where the pins are
edge_band = 2 * dbu
supply_shapes = []
for net in block.getNets():
    if net.isSpecial():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() in ("M1", "M2"):
                    continue
                if (box.xMin() < die.xMin() + edge_band or box.xMax() > die.xMax() - edge_band
                        or box.yMin() < die.yMin() + edge_band or box.yMax() > die.yMax() - edge_band):
                    supply_shapes.append(box)
pin_boxes = {}
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin_of(term)
    if box is None:
        continue
    pin_boxes[name] = box
    layer = box.getTechLayer().getName()
    side = edge_of(box)
    expected = [rule for rule in rules if rule[0].fullmatch(name)]
    if not expected:
        fail(f"port {name} matches no pin rule of the settings")
        continue
    _, wanted_side, wanted_layers = expected[0]
    if side != wanted_side:
        fail(f"port {name} is on the {side} edge, expected {wanted_side}")
    if layer not in wanted_layers:
        fail(f"port {name} is on {layer}, expected {' or '.join(wanted_layers)}")
    for shape in supply_shapes:
        if (shape.getTechLayer().getName() == layer and shape.xMax() > box.xMin() and shape.xMin() < box.xMax()
                and shape.yMax() > box.yMin() and shape.yMin() < box.yMax()):
            fail(f"port {name} overlaps a supply strap on {layer}")
            break

# the receive lanes and the link list, whatever the pin rules say
if "tile_row_y" in settings:
    for prefix, wanted_side in (("rx_lane_", "south"), ("link_", "east")):
        named = [name for name in pin_boxes if name.startswith(prefix)]
        if not named:
            fail(f"no {prefix}* port has a pin")
        for name in named:
            if edge_of(pin_boxes[name]) != wanted_side:
                fail(f"port {name} is on the {edge_of(pin_boxes[name])} edge, the floorplan puts it {wanted_side}")

# west and east pins face each other
if settings.get("facing") == "1":
    for name, box in pin_boxes.items():
        if "_in_" not in name or edge_of(box) != "west":
            continue
        partner = name.replace("_in_", "_out_", 1)
        other = pin_boxes.get(partner)
        if other is None:
            fail(f"port {name} has no partner {partner}")
        elif (other.yMin(), other.yMax(), other.getTechLayer().getName()) != \
                (box.yMin(), box.yMax(), box.getTechLayer().getName()):
            fail(f"ports {name} and {partner} are not at one offset and layer")

# routing layers
top_signal = layer_number(settings["routing_layers"].split()[-1])
if top_signal > layer_number(settings["top_signal_layer"]):
    fail(f"the flow routes signals up to {settings['routing_layers'].split()[-1]}, "
         f"the limit is {settings['top_signal_layer']}")
for name, box in pin_boxes.items():
    if layer_number(box.getTechLayer().getName()) > layer_number(settings["top_signal_layer"]):
        fail(f"port {name} is above {settings['top_signal_layer']}")
for net in block.getNets():
    if net.isSpecial():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > layer_number(settings["top_supply_layer"]):
                    fail(f"supply net {net.getName()} has a shape on {layer.getName()}")
                    break
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        if layers != {settings["supply_pin_layer"]}:
            fail(f"supply port {term.getName()} has pins on {' '.join(sorted(layers))}, "
                 f"expected {settings['supply_pin_layer']}")

# signal wires as routed
wire_steps = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
high_nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode in wire_steps:
            layer = decoder.getLayer()
        else:
            continue
        if layer_number(layer.getName()) > layer_number(settings["top_signal_layer"]):
            high_nets[net.getName()] = layer.getName()
            break
if high_nets:
    name, layer = next(iter(high_nets.items()))
    fail(f"{len(high_nets)} signal nets are routed above {settings['top_signal_layer']}, first {name} on {layer}")


# scan chains
def is_repeater(inst):
    master = inst.getMaster().getName()
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        gate = source.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            net = gate.findITerm("CLK").getNet()
        elif is_repeater(gate):
            net = gate.getFirstInput().getNet()
        else:
            return None
    return None


def scan_source(net):
    """The scan flop, hardened block pin or port that drives net through repeaters."""
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if is_repeater(inst):
            net = inst.getFirstInput().getNet()
        else:
            return source
    return None


scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
# flops with an asynchronous reset (the reset synchronizers) have no scan twin
plain_flops = [inst.getName() for inst in cells
               if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())
               and not inst.getMaster().getName().startswith("DFFASR")]
if plain_flops:
    fail(f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")

def source_key(source):
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    if source.getInst().getMaster().isBlock():
        return f"{source.getInst().getName()}/{source.getMTerm().getName()}"
    return source.getInst().getName()


def block_entry(net):
    """The hardened block's scan output that continues a chain whose net enters the block."""
    pending = [net]
    while pending:
        current = pending.pop()
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            match = re.fullmatch(r"scan_in\[(\d+)\]", term.getMTerm().getName())
            if inst.getMaster().isBlock() and match:
                return f"{inst.getName()}/scan_out[{match.group(1)}]"
            if is_repeater(inst) and inst.getFirstOutput().getNet() is not None:
                pending.append(inst.getFirstOutput().getNet())
    return None


follower = {}
for flop in scan_flops:
    source = scan_source(flop.findITerm("SI").getNet())
    if source is None:
        fail(f"scan flop {flop.getName()} has no scan input")
        continue
    key = source_key(source)
    if key in follower:
        fail(f"{key} feeds the scan inputs of both {follower[key].getName()} and {flop.getName()}")
    follower[key] = flop

chains = {}
on_chain = set()
for term in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", term.getName())
    if not match:
        continue
    index = int(match.group(1))
    walk = []
    key = term.getName()
    if key not in follower and term.getNet() is not None:
        key = block_entry(term.getNet()) or key
    while key in follower:
        flop = follower[key]
        if flop.getName() in on_chain:
            fail(f"scan chain {index} loops at {flop.getName()}")
            break
        walk.append(flop)
        on_chain.add(flop.getName())
        key = flop.getName()
    end = block.findBTerm(f"scan_out[{index}]")
    last = scan_source(end.getNet()) if end is not None else None
    last_name = None if last is None else source_key(last)
    if walk and "first_stage" in walk[-1].getName():
        fail(f"scan chain {index} ends on the synchronizer stage {walk[-1].getName()}")
    if not walk:
        fail(f"scan chain {index} holds no flop")
    elif last_name != walk[-1].getName():
        fail(f"scan chain {index} does not end at scan_out[{index}]")
    chains[index] = walk
    for port in (term.getName(), f"scan_out[{index}]"):
        if port in pin_boxes and edge_of(pin_boxes[port]) != "south":
            fail(f"scan port {port} is not on the south edge")

missing = [flop.getName() for flop in scan_flops if flop.getName() not in on_chain]
if missing:
    fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

domains = {}
for index, walk in chains.items():
    seen = {clock_domain(flop) for flop in walk}
    if len(seen) != 1 or None in seen:
        fail(f"scan chain {index} mixes clock domains {sorted(str(domain) for domain in seen)}")
        continue
    domains.setdefault(seen.pop(), []).append(index)
for entry in settings["scan_chains_per_clock"].split(";"):
    clock, count = entry.split()
    if len(domains.get(clock, [])) != int(count):
        fail(f"{len(domains.get(clock, []))} scan chains on {clock}, expected {count}")

lengths = ", ".join(f"{index}: {len(walk)}" for index, walk in sorted(chains.items()))
print(f"check_floorplan: {design_name} from {database_path}, die {die_width:.3f} x {die_height:.3f} um "
      f"(aspect {aspect:.3f}), core {core_width:.3f} x {core_height:.3f} um, "
      f"utilization {utilization:.1f}%, {len(pin_boxes)} pins, {len(scan_flops)} scan flops, "
      f"chains {lengths}")
if failures:
    for message in failures:
        print(f"check_floorplan: FAIL {message}")
    sys.exit(1)
print("check_floorplan: PASS")
