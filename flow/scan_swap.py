import re
import sys

import odb
from openroad import Design, Tech

# DFFHQN and SDFH both keep the inverted state, so D maps to D and QN to QN
SCAN_TWIN = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}

database_path = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(database_path)
database = design.getDb()
block = design.getBlock()

masters = {}
for library in database.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan_swap: no scan_en net")

flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWIN]
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())
         and inst.getMaster().getName() not in SCAN_TWIN]

for flop in flops:
    name = flop.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in flop.getITerms()
            if term.getNet() is not None and not term.getSigType() in ("POWER", "GROUND")}
    twin = masters[SCAN_TWIN[flop.getMaster().getName()]]
    flop.rename(name + "_plain")
    scan = odb.dbInst_create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        if pin in nets:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)
    odb.dbInst_destroy(flop)

print(f"scan_swap: {len(flops)} flops swapped, {len(plain)} left without a scan twin")
for name in plain:
    print(f"scan_swap: not swapped {name}")
design.writeDb(database_path)
