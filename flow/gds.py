import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings  # noqa: E402

# klayout -rd: design, def_file, out_file, lefs (space separated)
settings = read_settings(design)  # noqa: F821
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = settings.get("corner_flavours", "L SL").split()
allow_empty = settings.get("gds_allow_empty", "").split()
blocks = settings.get("blocks", "").split()
macros = settings.get("macros", "").split()


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# sources: the cells of both flavours, the platform's SRAM streams where it
# has them, and each hardened block's own final stream
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
for macro in macros:
    path = os.path.join(platform, "gds", f"{macro}.gds")
    if os.path.exists(path):
        sources.append(path)
    elif macro not in allow_empty:
        fail(f"the platform has no {path}, and {macro} is not in gds_allow_empty")
for block in blocks:
    path = os.path.join("build", block, "final.gds")
    if not os.path.exists(path):
        fail(f"{path} does not exist: {block} has no stream yet, so the top's can't be merged")
    sources.append(path)

# routed layout from the DEF, with the LEFs given by absolute path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    fail(f"{def_file} has no cell {design}")  # noqa: F821

# LEF abstracts emptied, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# streams read into the cells of the same name. a block's stream holds its own
# copies of the platform cells, which replace the same cells read before it.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in sources:
    print(f"gds: reading {path}")
    layout.read(path, replace)

# the top's tree alone, checked for empty and orphan cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)  # noqa: F821
merged_top.copy_tree(top)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name in allow_empty:
            print(f"gds: {cell.name} has no stream and stays empty")
        else:
            print(f"gds: {cell.name} has no stream")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is an orphan cell")
        errors += 1
if errors:
    fail(f"{errors} cells without a stream or parent")

merged.write(out_file)  # noqa: F821
print(f"gds: {out_file} written with {merged.cells()} cells")  # noqa: F821
