import re
import sys

import odb
from openroad import Design, Tech

from settings import read_settings

database_path, design_name = sys.argv[1], sys.argv[2]
settings = read_settings(design_name)
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"scan_stitch: no port {name}")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, name))
    return term.getNet()


def port_x(name):
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) // 2


def output_net(flop):
    term = flop.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, flop.getName() + "_scan"))
    return term.getNet()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def clock_domain(flop):
    # walk back through clock gates and clock buffers to the clock port
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        gate = source.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            net = gate.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", gate.getMaster().getName()):
            net = gate.getFirstInput().getNet()
        else:
            return None
    return None


first_stage = re.compile(r"first_stage|u_\w*reset\w*\.stage\[0\]")


def order(flops, start_x, end_x):
    # upright stripes, walked up and down in turn; an even count ends at the south edge again
    width = max(center(flop)[0] for flop in flops) - min(center(flop)[0] for flop in flops)
    stripes = max(2, 2 * round(width / dbu / 20.0))
    stripes = min(stripes, 2 * max(1, len(flops) // 2))
    by_x = sorted(flops, key=lambda flop: center(flop)[0], reverse=start_x > end_x)
    walk = []
    for stripe in range(stripes):
        part = by_x[stripe * len(by_x) // stripes:(stripe + 1) * len(by_x) // stripes]
        part.sort(key=lambda flop: (center(flop)[1], center(flop)[0]), reverse=stripe % 2 == 1)
        walk.extend(part)
    # a chain never ends on the first stage of a synchronizer, data or reset
    while len(walk) > 1 and first_stage.search(walk[-1].getName().replace("\\", "")):
        walk.insert(len(walk) // 2, walk.pop())
    return walk


def stitch(chain, start, flops):
    previous = start
    for flop in flops:
        flop.findITerm("SI").connect(previous)
        previous = output_net(flop)
    term = block.findBTerm(f"scan_out[{chain}]")
    tied = term.getNet()
    term.disconnect()
    if tied is not None and not tied.getBTerms():
        drivers = [iterm for iterm in tied.getITerms() if iterm.isOutputSignal()]
        if len(list(tied.getITerms())) == len(drivers) and all(
                iterm.getInst().getMaster().getName().startswith("TIE") for iterm in drivers):
            for iterm in drivers:
                odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(tied)
    term.connect(previous)


def tile_output(tile, chain):
    """The net on a hardened tile's scan output, cut from the top port that it drove."""
    term = tile.findITerm(f"scan_out[{chain}]")
    net = term.getNet()
    for port in list(net.getBTerms()):
        port.disconnect()

    # the net keeps the port's name otherwise, and a netlist written from the
    # database then joins it to the port that the chain's last flop drives
    net.rename(f"{tile.getName()}_scan_out_{chain}")
    return net


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tcl_tile"),
               key=lambda inst: inst.getBBox().xMin())
lane_pattern = re.compile(settings.get("scan_lane_pattern", "^$"))
chain = 0
for entry in settings["scan_chains_per_clock"].split(";"):
    clock, count = entry.split()
    count = int(count)
    members = [flop for flop in scan_flops if clock_domain(flop) == clock]
    if lane_pattern.pattern != "^$" and clock != settings["clock_port"]:
        # one chain for each receive lane
        # flops of no lane (the domain's reset synchronizers) join the
        # shortest chain, which the ordering walks by location like the rest
        groups = [[] for _ in range(count)]
        shared = []
        for flop in members:
            match = lane_pattern.search(flop.getName().replace("\\", ""))
            if match is None:
                shared.append(flop)
            else:
                groups[int(match.group(1))].append(flop)
        for flop in shared:
            shortest = min(range(count), key=lambda index: len(groups[index]))
            groups[shortest].append(flop)
            print(f"scan_stitch: {flop.getName()} on {clock} belongs to no lane and joins lane chain {shortest}")
    else:
        by_x = sorted(members, key=lambda flop: center(flop)[0])
        groups = [by_x[index * len(by_x) // count:(index + 1) * len(by_x) // count] for index in range(count)]
    for index, group in enumerate(groups):
        if tiles and clock == settings["clock_port"]:
            tile = tiles[index // 2]
            start = tile_output(tile, index % 2)
            start_x = tile.getBBox().xMin()
        else:
            start = port_net(f"scan_in[{chain}]")
            start_x = port_x(f"scan_in[{chain}]")
        walk = order(group, start_x, port_x(f"scan_out[{chain}]")) if group else []
        stitch(chain, start, walk)
        print(f"scan_stitch: chain {chain} on {clock} holds {len(walk)} flops")
        chain += 1

design.writeDb(database_path)
