import glob
import os
import sys

import pya

# Run as: klayout -zz -r flow/top/gds.py -rd design=FILE.def -rd out=FILE.gds
#         -rd platform=DIR -rd lefs='MACRO.lef ...' -rd blocks='BLOCK.gds ...'

def fail(message):
    """The batch mode exits 0 on sys.exit, so a failure leaves by os._exit."""
    print(f"gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


for name in ("design", "out", "platform", "blocks"):
    if name not in globals():
        fail(f"-rd {name}= is needed")
macro_lefs = globals().get("lefs", "").split()
block_gds = blocks.split()

# Macros that have no layout of their own and stay empty in the GDS
BLACK_BOXES = ("fakeram_256x128",)

# LAYERS AND VIEWS
# Cells come from the DEF as empty placeholders, to be filled below.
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
placed = {layout.cell(index).name for index in top.each_child_cell()}

# HARDENED BLOCKS
# Each block's GDS is read into the same layout before the kit's cells, so
# that its top cell and the kit cells it uses fill the placeholders of the
# same names.
filled = set()
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for gds in block_gds:
    block = pya.Layout()
    block.read(gds)
    name = block.top_cell().name
    if name not in placed:
        fail(f"{gds}: top cell {name} is not placed in {top.name}")
    if layout.cell(name).bbox().empty() is False:
        fail(f"{name} is not empty before its GDS is read")
    layout.read(gds, block_options)
    filled.update(cell.name for cell in block.each_cell())

# KIT CELLS
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(gds)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# The DEF's own vias come with their shapes.
empty = {name for name in placed if layout.cell(name).bbox().empty()}
missing = sorted(empty - filled - set(BLACK_BOXES))
if missing:
    fail(f"{len(missing)} cells without layout, first {missing[:5]}")

layout.write(out)
print(f"gds: {out}: {len(filled)} cells with layout, {top.child_instances()} instances in {top.name}, "
      f"blocks {' '.join(os.path.basename(gds) for gds in block_gds)}")
