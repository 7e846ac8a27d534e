# GDS from the final DEF

import os
import sys
import pya

design = os.environ["DESIGN"]
results = os.environ["RESULTS_DIR"]

# Read the DEF by the kit's layer map, with every LEF given by full path
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH_FILE"]), "sg13g2.map")
layout = pya.Layout()
layout.read(os.path.join(results, "6_final.def"), options)
top = layout.cell(design)
print(f"stream: read {design} with {layout.cells()} cells")

# Empty the cells that the LEF gave, keeping the DEF's vias
# An empty ghost cell takes the first GDS's drawing of it, and every other
# cell skips a later one, so a cell that two GDS files draw (the partition's
# and the kit's standard cells) is drawn once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# Fill them from the macros' and the kit's GDS
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds, merge)
    print(f"stream: merged {gds}")

# Fail on a cell that no GDS drew
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")
         and not cell.name.startswith("RM_IHPSG13_2P_BITKIT")]
used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
missing = sorted(name for name in empty if name in used)
if missing:
    print(f"stream: ERROR no GDS draws {', '.join(missing)}")
    sys.exit(1)

# Keep only the design's own tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(os.path.join(results, "6_final.gds"))
print(f"stream: wrote {results}/6_final.gds")
