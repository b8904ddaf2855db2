import os
import sys

import klayout.db as db

pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
kit = os.path.abspath(os.environ["KIT"])
flow_home = os.environ["FLOW_HOME"]
definition, output = sys.argv[1:3]
design = "rubythroat"

with open(os.path.join(kit, "macros.txt")) as channel:
    macros = channel.read().split()

# LAYER MAP
# The platform's technology file gives the LEF/DEF layer map. Its LEF list names a file beside the DEF, so
# absolute paths replace it: with a wrong path KLayout only warns and drops the vias.
technology = db.Technology()
technology.load(flow_home + "/platforms/sky130hd/sky130hd.lyt")
options = technology.load_layout_options
lefs = [
    pdk + "/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    pdk + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
] + [os.path.join(kit, macro + ".lef") for macro in macros]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"missing LEF {lef}")
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

# DEF
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {definition}")

# CELL LAYOUTS
# The abstracts that the DEF brought are emptied and filled again from the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
streams = [pdk + "/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"]
streams += [pdk + f"/sky130_sram_macros/gds/{macro}.gds" for macro in macros]
for stream in streams:
    if not os.path.isfile(stream):
        sys.exit(f"missing layout {stream}")
    layout.read(stream)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"cells {result.cells()}, via cells {vias}")
if vias == 0:
    print("ERROR no via cells: the LEF vias were not read")
    errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")
result.write(output)
print(f"wrote {output}")
