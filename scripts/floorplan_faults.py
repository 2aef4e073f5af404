import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# each bad copy and the words that the floorplan check must fail it with
FAULTS = {
    "tile_south": "tile u_tile3 is not on the row along the north edge",
    "channel_wide": "channel between u_tile6 and u_tile7",
    "cell_channel": "lies under the tile row or in its channels",
    "lane_east": "port rx_lane_valid[0] is on the east edge, the floorplan puts it south",
    "link_west": "port link_ready is on the west edge, the floorplan puts it east",
    "signal_m8": "signal nets are routed above M7",
}


def make_copy(fault, source, target):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def move(inst, dx, dy):
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + dx, y + dy)
        inst.setPlacementStatus(status)

    def repin(name, edge):
        term = block.findBTerm(name)
        old = list(term.getBPins())[0]
        box = list(old.getBoxes())[0]
        layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
        odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(term)
        y = die.yMin() + (die.dy() - height) // 2
        x = die.xMax() - width if edge == "east" else die.xMin()
        odb.dbBox_create(pin, layer, x, y, x + width, y + height)
        pin.setPlacementStatus("PLACED")

    tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("u_tile")}
    if fault == "tile_south":
        move(tiles["u_tile3"], 0, -20 * dbu)
    elif fault == "channel_wide":
        move(tiles["u_tile7"], 3 * dbu, 0)
    elif fault == "cell_channel":
        cell = next(inst for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE")
        tile_box = tiles["u_tile3"].getBBox()
        move(cell, tile_box.xMax() + 2 * dbu - cell.getBBox().xMin(), tile_box.yMin() + 50 * dbu - cell.getBBox().yMin())
    elif fault == "lane_east":
        repin("rx_lane_valid[0]", "east")
    elif fault == "link_west":
        repin("link_ready", "west")
    elif fault == "signal_m8":
        net = block.findBTerm("link_ready").getNet()
        encoder = odb.dbWireEncoder()
        if net.getWire() is None:
            encoder.begin(odb.dbWire_create(net))
        else:
            encoder.append(net.getWire())
        y = die.yMin() + die.dy() // 2
        encoder.newPath(block.getTech().findLayer("M8"), "ROUTED")
        encoder.addPoint(die.xMin() + die.dx() // 4, y)
        encoder.addPoint(die.xMin() + die.dx() // 2, y)
        encoder.end()
    design.writeDb(target)


parser = argparse.ArgumentParser(description="Bad copies of the top's database, which the floorplan check must refuse.")
parser.add_argument("database")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "floorplan_faults"))
parser.add_argument("--make", nargs=2, metavar=("FAULT", "COPY"), help="write one bad copy (inside openroad)")
arguments = parser.parse_args()

if arguments.make:
    make_copy(arguments.make[0], arguments.database, arguments.make[1])
    sys.exit(0)

if not os.path.isfile(arguments.database):
    print(f"floorplan_faults: FAIL no database {arguments.database}")
    sys.exit(1)
os.makedirs(arguments.out, exist_ok=True)
openroad = ["openroad", "-no_splash", "-python", "-exit"]
missed = []
for fault, words in FAULTS.items():
    copy = os.path.join(arguments.out, f"{fault}.odb")
    made = subprocess.run(openroad + [os.path.abspath(__file__), arguments.database, "--make", fault, copy],
                          capture_output=True, text=True)
    if made.returncode != 0 or not os.path.isfile(copy):
        print(made.stdout + made.stderr)
        missed.append(f"{fault}: no copy written")
        continue
    check = subprocess.run(openroad + [os.path.join(ROOT, "scripts", "check_floorplan.py"), "tcl_top", copy],
                           capture_output=True, text=True)
    with open(os.path.join(arguments.out, f"{fault}.txt"), "w") as log:
        log.write(check.stdout + check.stderr)
    found = [line for line in check.stdout.splitlines() if words in line]
    if check.returncode != 1 or not found:
        missed.append(f"{fault}: exit {check.returncode}, no line with '{words}'")
    else:
        print(f"floorplan_faults: {fault} refused, {found[0]}")
    os.remove(copy)

for message in missed:
    print(f"floorplan_faults: FAIL {message}")
sys.exit(1 if missed else 0)
