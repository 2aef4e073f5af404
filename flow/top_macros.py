import math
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
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return int(round(float(value) * dbu))


def find(pattern):
    """Instances whose name matches pattern, in the order of the pattern's index."""
    found = []
    for inst in block.getInsts():
        match = re.fullmatch(pattern, inst.getName().replace("\\", ""))
        if match:
            found.append((int(match.group(1)), inst))
    if not found:
        sys.exit(f"top_macros: no instance matches {pattern}")
    return [inst for _, inst in sorted(found, key=lambda pair: pair[0])]


def snap(value):
    # sites, M3 and M5 tracks share a 0.432 um grid
    step = um(0.432)
    return (value // step) * step


def place(inst, x, y, orient):
    x, y = snap(x), snap(y)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    # the location moves the origin, so set it again once the box is known
    box = inst.getBBox()
    inst.setLocation(x - (box.xMin() - x), y - (box.yMin() - y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"top_macros: {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")


# tiles, 0 at the west, flush with the top of the core
tiles = find(r"u_tile(\d)")
channel = um(settings["tile_channel"])
row_y = um(settings["tile_row_y"])
x = um(settings["tile_row_x"])
for tile in tiles:
    place(tile, x, row_y, "R0")
    x += tile.getMaster().getWidth() + channel
if x - channel > core.xMax() or row_y + tiles[0].getMaster().getHeight() > core.yMax():
    sys.exit("top_macros: the tile row does not fit the core")

# cluster table along the strip, each SRAM centred at its offset from the first
# column of the bump array, pins (west edge in R0) turned east towards the
# logic that writes and reads it
die_width = block.getDieArea().dx() / dbu
pitch = float(settings["bump_pitch"])
columns = math.floor((die_width - float(settings["bump_pad"])) / pitch) + 1
first_column = (die_width - (columns - 1) * pitch) / 2
cluster = find(r"u_cluster_table\.g_column\[(\d)\]\.u_sram\.u_macro")
offsets = [float(value) for value in settings["cluster_table_x"].split()]
if len(offsets) != len(cluster):
    sys.exit(f"top_macros: {len(offsets)} cluster_table_x offsets for {len(cluster)} SRAMs")
for macro, offset in zip(cluster, offsets):
    place(macro, um(first_column + offset) - macro.getMaster().getWidth() // 2, core.yMin(), "MY")

# track table at the middle, two macros each side of the load logic, pins facing it
gap = um(settings["macro_gap"])
track = find(r"u_track_table\.g_macro\[(\d)\]\.u_sram\.u_macro")
middle = (core.xMin() + core.xMax()) // 2
width = track[0].getMaster().getWidth()
logic = um(30.0)
spots = [middle - logic // 2 - 2 * width - gap, middle - logic // 2 - width,
         middle + logic // 2, middle + logic // 2 + width + gap]
for macro, spot, orient in zip(track, spots, ("MY", "MY", "R0", "R0")):
    place(macro, spot, core.yMin(), orient)

# no standard cells under or between the tiles: drop the rows there, but keep
# them in the margins beside tile 0 and tile 7, where the through-bus port
# buffers belong. without them those buffers went to the strip, 140 um below
# their ports and tile pins.
halo = um(settings["tile_halo"])
band = row_y - halo
west_end = snap(tiles[0].getBBox().xMin() - halo)
east_start = tiles[-1].getBBox().xMax() + halo
removed = 0
margin_rows = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= band:
        continue
    site = row.getSite()
    width = site.getWidth()
    east_start_site = box.xMin() + -(-(east_start - box.xMin()) // width) * width
    spans = [(box.xMin(), (west_end - box.xMin()) // width),
             (east_start_site, (box.xMax() - east_start_site) // width)]
    name, orient = row.getName(), row.getOrient()
    odb.dbRow_destroy(row)
    removed += 1
    for side, (x, sites) in zip(("west", "east"), spans):
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{side}", site, x, box.yMin(), orient, "HORIZONTAL", sites, width)
            margin_rows += 1
print(f"top_macros: {removed} rows removed under the tile row, {margin_rows} kept in the margins")

# stages beside the tiles: each tile's result and load stage registers stay in
# a band of the strip under their tile, so that only the collector's and the
# sequencer's side of each stage crosses the row. synthesis names a driving
# register after the net it feeds, so registers named after a stage's inputs
# belong to the collector or the sequencer and stay out
band_height = um(settings["tile_stage_band"])
stage_registers = {
    "g_result": (re.compile(r"(res_read|res_set|res_pair\[\d\]|answer\[\d+\]|selected)_reg"), 54),
    "g_load": (re.compile(r"load_(valid|config|set|tile\[\d\]|index\[\d\]|data[01]\[\d+\])_reg"), 137),
}
stages = 0
for index, tile in enumerate(tiles):
    region = odb.dbRegion_create(block, f"tile_stage_{index}")
    region.setRegionType("INCLUSIVE")
    box = tile.getBBox()
    odb.dbBox_create(region, box.xMin(), band - band_height, box.xMax(), band)
    for stage, (register, expected) in stage_registers.items():
        prefix = f"{stage}[{index}].u_stage."
        members = []
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            if name.startswith(prefix) and register.fullmatch(name[len(prefix):]):
                members.append(inst)
        if len(members) != expected:
            sys.exit(f"top_macros: tile {index} has {len(members)} {stage} stage registers, not {expected}")
        for inst in members:
            region.addInst(inst)
        stages += len(members)
print(f"top_macros: {stages} stage registers kept under their tiles")

design.writeDb(database_path)
