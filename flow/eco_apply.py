"""Threshold-flavour swaps listed by eco.tcl, made on the routed database.

usage: openroad -python flow/eco_apply.py ROUTE.odb SWAPS.txt ECO.odb
Each line of SWAPS.txt is 'INSTANCE MASTER'. The database is read as the
router wrote it, so its patches stay; a swap that finds no instance, no master
or a master of another footprint stops the stage.
"""
import sys

import odb
from openroad import Design, Tech

route_path, swaps_path, eco_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(route_path)
block = design.getBlock()
database = tech.getDB()

count = 0
for line in open(swaps_path):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 2:
        sys.exit(f"eco_apply: unparsed line: {line.rstrip()}")
    name, master_name = fields
    inst = block.findInst(name)
    master = database.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"eco_apply: no instance {name} or no master {master_name}")
    old = inst.getMaster()
    if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
        sys.exit(f"eco_apply: {master_name} is not the footprint of {old.getName()}")
    if not inst.swapMaster(master):
        sys.exit(f"eco_apply: swap of {name} to {master_name} failed")
    count += 1

odb.write_db(database, eco_path)
print(f"eco_apply: {count} swaps made on {route_path}")
