import os
import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ.get("DESIGN", "shimla_me")

# the platform's technology and layer map, with the LEFs by absolute path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_128x64.lef",
    ]
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)

# the cells' drawn layout replaces their LEF abstracts; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ["R", "L", "SL"]:
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % name))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# the kit ships no layout of the memories, so they stay empty cells that sign-off takes as black boxes
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise SystemExit("gds: cells without layout: " + " ".join(unexpected))
orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise SystemExit("gds: orphan cells: " + " ".join(orphans))

merged.write(os.environ["GDS_OUT"])
print("gds: wrote %s with %d cells, empty: %s" % (os.environ["GDS_OUT"], merged.cells(), " ".join(empty)))
