import os
import sys

import pya as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]
macros = os.environ.get("GDS_MACROS", "").split()
layouts = os.environ.get("GDS_LAYOUTS", "").split()
views = os.environ.get("GDS_VIEWS", "").split()

# LEF AND DEF
# The kit's layer map and reader settings, with every LEF named by its full path: the technology
# file counts its LEF paths from the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
macro_lefs = [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs + views]
options.lefdef_config.read_lef_with_def = False
# Each placed cell starts as its LEF view (outline, pins and labels), not as an empty cell that waits
# for a layout, so that a macro without one keeps what its LEF states.
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top_name = os.path.splitext(os.path.basename(def_file))[0]
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: {def_file} has no cell {top_name}")

# CELL LAYOUTS
# Every cell that the DEF places, vias aside, is emptied and left waiting for a layout: the kit's
# cells, a macro's own GDS where the kit has one, and the hardened blocks. The first layout read for
# a cell fills it, so the kit's cells inside a block's GDS are not added a second time. A macro
# without a layout keeps its LEF view, which is reported.
macro_gds = {}
for macro in macros:
    path = os.path.join(platform, "gds", f"{macro}.gds")
    if os.path.exists(path) and os.path.getsize(path) > 0:
        macro_gds[macro] = path
abstract_only = set(macros) - set(macro_gds)
placed = set()
for index in top.each_child_cell():
    placed.add(layout.cell(index).name)
for name in placed:
    if name not in abstract_only and not name.startswith("VIA_"):
        cell = layout.cell(name)
        cell.clear()
        cell.ghost_cell = True

sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]
sources += list(macro_gds.values()) + layouts
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for source in sources:
    print(f"merge_gds: reading {source}")
    layout.read(source, reading)

# TOP CELL ALONE
# The libraries bring every cell they hold; only the tree under the design's cell is written.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

missing = []
for cell in merged.each_cell():
    if cell.name == top_name or cell.name.startswith("VIA_"):
        continue
    if cell.name in abstract_only:
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
for name in sorted(abstract_only & placed):
    print(f"merge_gds: {name} has no layout in the kit; written as its LEF view (outline, pin shapes and labels), with no devices or inner metal")
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

merged.write(output)
print(f"merge_gds: wrote {output}, {merged.cells()} cells, top {top_name}")
