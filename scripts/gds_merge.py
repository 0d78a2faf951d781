import glob
import os
import pya

# Run as: klayout -zz -r scripts/gds_merge.py -rd design=FILE.def -rd out=FILE.gds
#         -rd platform=DIR [-rd lefs='MACRO.lef ...']
# KLayout ends with 0 after sys.exit, so faults are raised instead.
for name in ("design", "out", "platform"):
    if name not in globals():
        raise RuntimeError(f"gds_merge: -rd {name}= is needed")
macro_lefs = globals().get("lefs", "").split()

# LAYERS AND VIEWS
# The platform's technology gives the layer map. Cells are read as empty
# placeholders from the DEF, so that the kit's own layout fills them below.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.abspath(lef) for lef in macro_lefs]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(design), options)
top = layout.top_cell()

# CELLS
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
filled = set()
for gds in cell_gds:
    library = pya.Layout()
    library.read(gds)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# Every cell that the DEF places must have a layout.
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_empty())
if missing:
    raise RuntimeError(f"gds_merge: {len(missing)} cells without layout, first {missing[:5]}")

layout.write(out)
print(f"gds_merge: {out}: {len(filled)} kit cells, {top.child_instances()} instances in {top.name}")
