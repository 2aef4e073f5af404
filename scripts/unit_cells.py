import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

# units below each level, as normalized instance paths with their instance counts
EXPECTED = {
    "tcl_tile": {
        "u_load": 1,
        "g_slice[*].u_slice": 16,
        "g_slice[*].u_slice.g_test[*].u_test": 64,
        "g_column[*].u_sum": 4,
        "g_column[*].u_sum.u_weight_tree": 4,
        "g_column[*].u_sum.u_time_tree": 4,
        "u_chain": 1,
        "u_stream_gate": 1,
        "u_candidate_gate": 1,
        "u_best_gate": 1,
        "u_read_gate": 1,
    },
    "tcl_top": {
        "u_core_reset": 1,
        "u_rx_reset": 1,
        "u_rx_reset_core": 1,
        "u_core_reset_rx": 1,
        "g_lane[*].u_fifo": 8,
        "u_unpacker": 1,
        "u_config": 1,
        "u_track_table": 1,
        "u_cluster_table": 1,
        "u_scheduler": 1,
        "u_scheduler.u_load": 1,
        "u_scheduler.u_stream": 1,
        "u_writeback": 1,
        "u_writeback.g_lane[*].u_divider": 4,
        "u_collector": 1,
    },
}

# hard blocks that enter as black boxes and are not counted as cells
BLOCKS = {
    "tcl_tile": {},
    "tcl_top": {"tcl_tile": 8, "fakeram7_128x64": 4, "fakeregfile_128x64": 4},
}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")

parser = argparse.ArgumentParser(description="Standard cells of each unit, hierarchy kept, beside the flat synthesis.")
parser.add_argument("designs", nargs="+", choices=sorted(EXPECTED))
parser.add_argument("--out", default="build/unit_cells")
parser.add_argument("--jobs", type=int, default=2, help="yosys runs at once, one thread each")
parser.add_argument("--depth", type=int, default=2, help="levels of units listed")
arguments = parser.parse_args()


def fail(message):
    print(f"unit_cells: FAIL {message}")
    sys.exit(1)


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout.strip()


def synthesize(design, hierarchy):
    out = os.path.join(arguments.out, design, hierarchy)
    os.makedirs(out, exist_ok=True)
    stat = os.path.join(out, "stat.json")
    if os.path.exists(stat):
        os.remove(stat)
    log = os.path.join(out, "yosys.log")
    environment = dict(os.environ, DESIGN=design, OUT=out, HIERARCHY=hierarchy, YOSYS_MAX_THREADS="1")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-c", "scripts/unit_cells.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log, stat


def read_stat(path):
    with open(path) as handle:
        text = handle.read()
    # stat writes after any liberty messages, so the document starts at its first brace
    start = text.find("{")
    if start < 0:
        fail(f"{path} holds no statistics")
    return json.loads(text[start:])["modules"]


def standard_cells(module):
    return sum(count for name, count in module["num_cells_by_type"].items() if STANDARD_CELL.search(name))


def normalize(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def unit_table(design, modules):
    # every instance has a module of its own, named type$top.path
    own = {}
    kinds = {}
    children = defaultdict(list)
    blocks = defaultdict(int)
    names = {}
    for name, module in modules.items():
        name = name.lstrip("\\")
        kind, _, path = name.partition("$")
        if kind == design and not path:
            path = ""
        elif not path.startswith(design + "."):
            fail(f"module {name} is not named after its instance, so units cannot be told apart")
        else:
            path = path[len(design) + 1:]
        names[name] = path
        own[path] = standard_cells(module)
        kinds[path] = kind
    if "" not in own:
        fail(f"no module {design} in the statistics")
    for name, module in modules.items():
        parent = names[name.lstrip("\\")]
        for kind, count in module["num_cells_by_type"].items():
            kind = kind.lstrip("\\")
            if STANDARD_CELL.search(kind):
                continue
            if kind in names:
                children[parent].append(names[kind])
            else:
                blocks[kind] += count

    def total(path):
        return own[path] + sum(total(child) for child in children[path])

    rows = {}
    for path in own:
        if not path:
            continue
        key = normalize(path)
        depth = key.count(".") + 1 - key.count("[*].")
        unit = re.match(r"((g_\w+\[\*\]\.)*[^.]+)", key).group(1)
        row = rows.setdefault(key, {"module": kinds[path], "instances": 0, "cells": 0, "depth": depth, "unit": unit})
        row["instances"] += 1
        row["cells"] += total(path)
    return rows, own[""], total(""), dict(blocks)


def flow_count(design):
    report = os.path.join("build", design, "reports", "synth_stat.txt")
    if not os.path.exists(report):
        return f"{report}: not present"
    with open(report) as handle:
        counts = re.findall(r"^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_\w+$", handle.read(), re.MULTILINE)
    if not counts:
        fail(f"{report} lists no standard cells")
    return f"{report}: {sum(int(count) for count in counts):,} cells"


commit = git("rev-parse", "--short", "HEAD")
changes = git("status", "--porcelain", "--", "rtl", "flow", "scripts/unit_cells.tcl")
state = f"commit {commit}" + (", with uncommitted changes to the RTL or flow" if changes else "")

runs = [(design, hierarchy) for design in arguments.designs for hierarchy in ("flat", "kept")]
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = dict(zip(runs, pool.map(lambda run: synthesize(*run), runs)))

failed = False
for design in arguments.designs:
    for hierarchy in ("flat", "kept"):
        code, log, stat = results[(design, hierarchy)]
        if code != 0 or not os.path.exists(stat):
            print(f"unit_cells: FAIL {design} synthesis ({hierarchy}) exited with {code}, see {log}")
            failed = True
if failed:
    sys.exit(1)

missing = []
lines = [f"cells by unit, {state}", ""]
for design in arguments.designs:
    flat_modules = read_stat(results[(design, "flat")][2])
    if len(flat_modules) != 1:
        fail(f"{design} flat synthesis left {len(flat_modules)} modules")
    flat = standard_cells(next(iter(flat_modules.values())))
    rows, glue, kept, blocks = unit_table(design, read_stat(results[(design, "kept")][2]))

    for path, instances in EXPECTED[design].items():
        found = rows.get(path, {}).get("instances", 0)
        if found != instances:
            missing.append(f"{design} {path}: {found} instances, {instances} expected")
    for kind, instances in BLOCKS[design].items():
        if blocks.get(kind, 0) != instances:
            missing.append(f"{design} black box {kind}: {blocks.get(kind, 0)} instances, {instances} expected")
    unknown = set(blocks) - set(BLOCKS[design])
    if unknown:
        missing.append(f"{design} unknown black boxes {' '.join(sorted(unknown))}")

    lines.append(f"{design}")
    lines.append(f"{'unit':<44} {'module':<24} {'inst':>5} {'cells':>8} {'share':>6}")
    for path in sorted(rows, key=lambda key: (rows[key]["unit"], rows[key]["depth"], key)):
        row = rows[path]
        if row["depth"] > arguments.depth:
            continue
        indent = "  " * (row["depth"] - 1)
        lines.append(f"{indent + path:<44} {row['module']:<24} {row['instances']:>5} {row['cells']:>8,} "
                     f"{100.0 * row['cells'] / kept:>5.1f}%")
    lines.append(f"{'own logic of ' + design:<44} {design:<24} {1:>5} {glue:>8,} {100.0 * glue / kept:>5.1f}%")
    lines.append(f"{'total, hierarchy kept':<44} {'':<24} {'':>5} {kept:>8,}")
    lines.append(f"{'total, flat synthesis':<44} {'':<24} {'':>5} {flat:>8,}")
    lines.append(f"{'kept over flat':<44} {'':<24} {'':>5} {kept - flat:>+8,} {100.0 * (kept - flat) / flat:>+5.1f}%")
    if blocks:
        lines.append("black boxes, not counted: " + ", ".join(f"{kind} x{count}" for kind, count in sorted(blocks.items())))
    lines.append("flow synthesis report " + flow_count(design))
    lines.append("")

report = "\n".join(lines)
print(report)
with open(os.path.join(arguments.out, "report_" + "_".join(arguments.designs) + ".txt"), "w") as handle:
    handle.write(report + "\n")
if missing:
    for item in missing:
        print(f"unit_cells: FAIL unit missing or changed: {item}")
    sys.exit(1)
print("unit_cells: PASS every expected unit found")
