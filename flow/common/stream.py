# GDS of a level from its final DEF, run by the finish stages of the tile and the top:
#   klayout -b -rd tech_file=LYT -rd lef_files="LEF ..." -rd kit_gds="GDS ..." -rd in_def=DEF
#     -rd design=NAME -rd out_file=GDS [-rd block=NAME -rd block_gds=GDS] [-rd black_boxes="NAME ..."]
#     -r flow/common/stream.py
# KLayout reads the DEF with the kit's layer map and the LEFs by the paths given (absolute,
# since a .lyt's own LEF paths count from the DEF's folder and lose every via when they miss).
# Cells stay instances of the kit's GDS. A hardened block named by block= comes in from its
# own final GDS in place of its abstract. Cells listed in black_boxes may stay empty; any
# other empty cell stops the stream.
import pya

params = globals()
block = params.get("block", "")
black_boxes = params.get("black_boxes", "").split()

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in kit_gds.split():
    layout.read(name)

if block:
    # The block's abstract is renamed so that its GDS comes in as a new cell, and the cells
    # that it shares with the level (kit cells, and vias whose names give their size) are
    # kept once.
    abstract = layout.cell(block)
    if abstract is None:
        raise RuntimeError("no cell %s in %s" % (block, in_def))
    abstract.name = block + "_abstract"
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(block_gds, merge)
    real = layout.cell(block)
    if real is None or real.is_empty():
        raise RuntimeError("no layout for %s in %s" % (block, block_gds))
    placed = 0
    for inst in list(top.each_inst()):
        if inst.cell_index == abstract.cell_index():
            inst.cell_index = real.cell_index()
            placed += 1
    layout.delete_cell(abstract.cell_index())
    print("stream: %d instances of %s" % (placed, block))

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name not in black_boxes]
if empty:
    raise RuntimeError("cells without layout: %s" % " ".join(empty[:10]))
final.write(out_file)
print("stream: %d cells" % final.cells())
