import math
import sys

from openroad import Design, Tech

from settings import read_settings

database_path, toml_path, loc_prefix = sys.argv[1:4]
settings = read_settings("tcl_top")
pitch = float(settings["bump_pitch"])
pad = float(settings["bump_pad"])
layer_name = settings["supply_pin_layer"]
volts = {"VDD": float(settings["bump_volts"]), "VSS": 0.0}

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

# straps on the top supply layer, as (x_low, x_high, y_low, y_high) in um
straps = {}
for name in volts:
    net = block.findNet(name)
    boxes = []
    if net is not None:
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer_name:
                    continue
                boxes.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not boxes:
        sys.exit(f"bumps: {name} has no {layer_name} straps in {database_path}")
    if any(high_x - low_x > high_y - low_y for low_x, high_x, low_y, high_y in boxes):
        sys.exit(f"bumps: {name} has {layer_name} straps that are not upright, which this array assumes")
    straps[name] = boxes

# bump array, centred on the die, VDD and VSS alternating in both directions
# every bump whose pad fits on the die is used, since the SRAMs along the
# south edge and at the west end drew their current from bumps 30 to 50 um
# away in top-r1
columns = math.floor((width - pad) / pitch) + 1
rows = math.floor((height - pad) / pitch) + 1
x_start = (width - (columns - 1) * pitch) / 2
y_start = (height - (rows - 1) * pitch) / 2

# feed points: where the bump's own straps cross its pad. a pad over none of
# them feeds the nearest one at the pad's height, as a redistribution trace would
points = {name: [] for name in volts}
rerouted = []
for row in range(rows):
    for column in range(columns):
        name = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = x_start + column * pitch
        y = y_start + row * pitch
        under = [box for box in straps[name] if box[0] < x + pad / 2 and box[1] > x - pad / 2 and box[2] <= y <= box[3]]
        if not under:
            reach = [box for box in straps[name] if box[2] <= y <= box[3]]
            if not reach:
                sys.exit(f"bumps: no {name} strap at y {y:.2f} um for the bump at x {x:.2f} um")
            nearest = min(reach, key=lambda box: abs((box[0] + box[1]) / 2 - x))
            rerouted.append((name, x, y, abs((nearest[0] + nearest[1]) / 2 - x)))
            under = [nearest]
        # the pad meets its strap over the pad's length, so the strap is fed at
        # points 4 um apart along that length rather than at one point
        for box in under:
            for step in range(-2, 3):
                point_y = min(max(y + step * pad / 4, box[2]), box[3])
                points[name].append((round((box[0] + box[1]) / 2, 3), round(point_y, 3)))

with open(toml_path, "w") as text:
    text.write(f"# written by flow/bumps.py from {database_path}: supply feed points of the {columns} x {rows} bump array\n")
    text.write("[power]\n")
    for name in volts:
        text.write(f"sources.{name} = [\n")
        for x, y in points[name]:
            text.write(f'  ["{layer_name}", {x}, {y}],\n')
        text.write("]\n")

for name in volts:
    with open(f"{loc_prefix}_{name}.loc", "w") as text:
        for x, y in points[name]:
            text.write(f"{x}, {y}, 1, {volts[name]}\n")

print(f"bumps: {columns} x {rows} at {pitch} um, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")
for name, x, y, distance in rerouted:
    print(f"bumps: {name} bump at ({x:.2f}, {y:.2f}) has no strap under its pad, fed {distance:.2f} um away")
