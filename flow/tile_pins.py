import re
import sys

import odb
from openroad import Design, Tech

from settings import read_settings

database_path = sys.argv[1]
settings = read_settings("tcl_tile")
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def bit_key(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def ports(pattern):
    found = [term.getName() for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    if not found:
        sys.exit(f"tile_pins: no port matches {pattern}")
    return sorted(found, key=bit_key)


def strap_bands(layer_name, key, low):
    width, spacing, pitch, offset = (float(value) for value in settings[key].split())
    bands = []
    center = low / dbu + offset
    while center < (core.yMax() if layer_name == "M6" else core.xMax()) / dbu:
        start = center - width / 2
        bands.append((int((start - 0.1) * dbu), int((start + 2 * width + spacing + 0.1) * dbu)))
        center += pitch
    return bands


def free_tracks(layer_name, horizontal, low, high, bands):
    grid = block.findTrackGrid(layers[layer_name])
    coordinates = grid.getGridY() if horizontal else grid.getGridX()
    return [c for c in coordinates
            if low <= c <= high and not any(start <= c <= end for start, end in bands)]


def spread(count, tracks):
    # evenly spaced targets, each on the nearest free track with one empty track on either side
    chosen = []
    taken = set()
    span = len(tracks)
    for index in range(count):
        target = int((index + 0.5) * span / count)
        for step in range(span):
            for candidate in (target - step, target + step):
                if 0 <= candidate < span and not taken & {candidate - 1, candidate, candidate + 1}:
                    break
            else:
                continue
            break
        else:
            sys.exit("tile_pins: too few free tracks")
        taken.add(candidate)
        chosen.append(tracks[candidate])
    return chosen


def place(name, layer_name, side, coordinate):
    term = block.findBTerm(name)
    layer = layers[layer_name]
    half = layer.getWidth() // 2
    length = int(float(settings["pin_length"]) * dbu)
    pin = odb.dbBPin_create(term)
    if side == "west":
        odb.dbBox_create(pin, layer, die.xMin(), coordinate - half, die.xMin() + length, coordinate + half)
    elif side == "east":
        odb.dbBox_create(pin, layer, die.xMax() - length, coordinate - half, die.xMax(), coordinate + half)
    else:
        odb.dbBox_create(pin, layer, coordinate - half, die.yMin(), coordinate + half, die.yMin() + length)
    pin.setPlacementStatus("FIRM")


for term in block.getBTerms():
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)

# west and east edges, each input facing its output across the channel
margin = int(0.5 * dbu)
stream = ports(r"clu_in_.*") + ports(r"sum_in_.*")
through = ports(r"hit_in_.*")
stream_layer, through_layer = settings["pin_layers_west"].split()
for layer_name, west_names in ((stream_layer, stream), (through_layer, through)):
    bands = strap_bands("M6", "m6_straps", core.yMin()) if layer_name == "M6" else []
    tracks = free_tracks(layer_name, True, core.yMin() + margin, core.yMax() - margin, bands)
    for west, y in zip(west_names, spread(len(west_names), tracks)):
        east = west.replace("_in_", "_out_", 1)
        if block.findBTerm(east) is None:
            sys.exit(f"tile_pins: {west} has no partner {east}")
        place(west, layer_name, "west", y)
        place(east, layer_name, "east", y)

# south edge, clock near the middle and each chain's ends at its own half
south = (["scan_in[0]"] + ports(r"load_data0.*")
         + ports(r"load_(valid|config|set|tile.*|index.*)")
         + ports(r"res_(read|set|pair.*)") + ["scan_out[0]"]
         + ports(r"tile_index.*") + ["core_rst_n", "core_clk", "scan_en", "scan_in[1]"]
         + ports(r"res_data.*") + ports(r"load_data1.*") + ["scan_out[1]"])
south_layers = settings["pin_layers_south"].split()
bands = strap_bands("M5", "m5_straps", core.xMin())
by_layer = {layer_name: [name for index, name in enumerate(south)
                         if south_layers[index % 2] == layer_name] for layer_name in south_layers}
low, high = core.xMin() + margin, core.xMax() - margin
for layer_name, names in by_layer.items():
    tracks = free_tracks(layer_name, False, low, high, bands if layer_name == "M5" else [])
    # keep both layers in one west-to-east order
    positions = spread(len(south), tracks)
    for name in names:
        place(name, layer_name, "south", positions[south.index(name)])

placed = sum(1 for term in block.getBTerms() if term.getBPins())
missing = [term.getName() for term in block.getBTerms()
           if not term.getBPins() and term.getSigType() not in ("POWER", "GROUND")]
if missing:
    sys.exit(f"tile_pins: ports without a pin: {' '.join(missing)}")
print(f"tile_pins: {placed} pins placed")
design.writeDb(database_path)
