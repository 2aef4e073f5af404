import bisect
import re
import sys

import odb
from openroad import Design, Tech

from settings import read_settings

database_path = sys.argv[1]
settings = read_settings("tcl_top")
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
length = int(float(settings["pin_length"]) * dbu)


def bit_key(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def ports(pattern):
    found = [term.getName() for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    if not found:
        sys.exit(f"top_pins: no port matches {pattern}")
    return sorted(found, key=bit_key)


def instance(pattern):
    for inst in block.getInsts():
        if re.fullmatch(pattern, inst.getName().replace("\\", "")):
            return inst
    sys.exit(f"top_pins: no instance matches {pattern}")


def strap_bands(key, low, high):
    width, spacing, pitch, offset = (float(value) for value in settings[key].split())
    bands = []
    center = low / dbu + offset
    while center < high / dbu:
        start = center - width / 2
        bands.append((int((start - 0.1) * dbu), int((start + 2 * width + spacing + 0.1) * dbu)))
        center += pitch
    return bands


class Edge:
    """Free tracks of one layer along one die edge."""

    def __init__(self, layer_name, horizontal, low, high, bands):
        grid = block.findTrackGrid(layers[layer_name])
        coordinates = grid.getGridY() if horizontal else grid.getGridX()
        self.layer = layer_name
        self.tracks = [c for c in coordinates
                       if low <= c <= high and not any(start <= c <= end for start, end in bands)]
        self.taken = set()

    def nearest(self, target):
        # nearest free track with one empty track on either side
        start = bisect.bisect_left(self.tracks, target)
        for step in range(len(self.tracks)):
            for index in (start - step, start + step):
                if 0 <= index < len(self.tracks) and not self.taken & {index - 1, index, index + 1}:
                    self.taken.add(index)
                    return self.tracks[index]
        sys.exit(f"top_pins: no free track left on {self.layer}")


def place(name, layer_name, side, coordinate):
    term = block.findBTerm(name)
    layer = layers[layer_name]
    half = layer.getWidth() // 2
    pin = odb.dbBPin_create(term)
    if side == "west":
        odb.dbBox_create(pin, layer, die.xMin(), coordinate - half, die.xMin() + length, coordinate + half)
    elif side == "east":
        odb.dbBox_create(pin, layer, die.xMax() - length, coordinate - half, die.xMax(), coordinate + half)
    else:
        odb.dbBox_create(pin, layer, coordinate - half, die.yMin(), coordinate + half, die.yMin() + length)
    pin.setPlacementStatus("FIRM")


def tile_pin(tile, name):
    """Layer and height of a tile pin, in the top's coordinates."""
    if tile.getOrient() != "R0":
        sys.exit(f"top_pins: {tile.getName()} is not in R0")
    mterm = tile.getMaster().findMTerm(name)
    box = list(list(mterm.getMPins())[0].getGeometry())[0]
    return box.getTechLayer().getName(), tile.getBBox().yMin() + (box.yMin() + box.yMax()) // 2


for term in block.getBTerms():
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)

# through-bus, level with the pins of tile 0 and tile 7
tiles = [instance(rf"u_tile{index}") for index in range(8)]
for name in ports(r"hit_in_.*"):
    layer_name, y = tile_pin(tiles[0], name)
    place(name, layer_name, "west", y)
for name in ports(r"hit_out_.*"):
    layer_name, y = tile_pin(tiles[7], name)
    place(name, layer_name, "east", y)

# link list on the east edge of the south strip
strip_top = int(float(settings["tile_row_y"]) * dbu)
east = [Edge(layer_name, True, core.yMin(), strip_top,
             strap_bands(f"{layer_name.lower()}_straps", core.yMin(), strip_top)
             if f"{layer_name.lower()}_straps" in settings else [])
        for layer_name in settings["pin_layers_east"].split()]
names = ports(r"link_.*")
for index, name in enumerate(names):
    target = core.yMin() + (index + 0.5) * (strip_top - core.yMin()) / len(names)
    edge = east[index % len(east)]
    place(name, edge.layer, "east", edge.nearest(int(target)))

# south edge: receive lanes under their tables, scan beside the tile it passes, the
# lost-sector count beside the unpacker and the clocks in the middle
targets = []


def spread(names, low, high):
    for index, name in enumerate(names):
        targets.append((name, int(low + (index + 0.5) * (high - low) / len(names))))


cluster = [instance(rf"u_cluster_table\.g_column\[{column}\]\.u_sram\.u_macro") for column in range(4)]
track = [instance(rf"u_track_table\.g_macro\[{index}\]\.u_sram\.u_macro") for index in range(4)]
for lanes, macros in (((4, 5, 6, 7), cluster), ((0, 1, 2, 3), track)):
    names = []
    for lane in lanes:
        names += [f"scan_in[{16 + lane}]", f"rx_lane_valid[{lane}]"]
        names += [f"rx_lane_data[{64 * lane + bit}]" for bit in range(64)]
        names += [f"scan_out[{16 + lane}]"]
    spread(names, min(macro.getBBox().xMin() for macro in macros), max(macro.getBBox().xMax() for macro in macros))

for chain in range(16):
    box = tiles[chain // 2].getBBox()
    quarter = (box.xMax() - box.xMin()) // 4
    start = box.xMin() + quarter * (2 * (chain % 2))
    spread([f"scan_in[{chain}]", f"scan_out[{chain}]"], start, start + quarter * 2)

middle = (core.xMin() + core.xMax()) // 2
spread(ports(r"lost_sectors.*") + ["core_rst_n", "core_clk", "scan_en", "rx_clk", "rx_rst_n"],
       middle - 8 * dbu, middle + 8 * dbu)

low, high = core.xMin(), core.xMax()
south = [Edge(layer_name, False, low, high,
              strap_bands(f"{layer_name.lower()}_straps", core.xMin(), core.xMax())
              if f"{layer_name.lower()}_straps" in settings else [])
         for layer_name in settings["pin_layers_south"].split()]
for index, (name, target) in enumerate(sorted(targets, key=lambda pair: pair[1])):
    edge = south[index % len(south)]
    place(name, edge.layer, "south", edge.nearest(target))

missing = [term.getName() for term in block.getBTerms()
           if not term.getBPins() and term.getSigType() not in ("POWER", "GROUND")]
if missing:
    sys.exit(f"top_pins: ports without a pin: {' '.join(missing)}")
print(f"top_pins: {sum(1 for term in block.getBTerms() if term.getBPins())} pins placed")
design.writeDb(database_path)
