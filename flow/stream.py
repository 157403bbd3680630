"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--block-gds", nargs="*", default=[])
args = parser.parse_args()

# DEF with the LEFs named in full, so that vias and pins need no search path
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
# KLayout looks for a relative LEF path in the DEF's folder.
lefdef.lef_files = [os.path.abspath(name) for name in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.dbu = 0.001
layout = kdb.Layout()
layout.read(args.def_file, options)

# The LEF abstracts are emptied and the cells' GDS fills them.
top = layout.cell(args.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# Hardened blocks
# A block's GDS holds the kit's cells as well, and vias that may share a
# name with the top's. Its kit cells are the ones read above, and every
# other cell is copied under a name of its own.
def copy_cell(source, cell, target, copies):
    target.copy_shapes(cell)
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        child = source.cell(array.cell_index)
        if child.cell_index() not in copies:
            kit = layout.cell(child.name) if layout.has_cell(child.name) else None
            if kit is None or kit.is_empty() or child.name.startswith("VIA_"):
                kit = layout.create_cell(child.name)
                copy_cell(source, child, kit, copies)
            copies[child.cell_index()] = kit
        array.cell_index = copies[child.cell_index()].cell_index()
        target.insert(array)


for gds in args.block_gds:
    source = kdb.Layout()
    source.read(gds)
    block = source.top_cell()
    copy_cell(source, block, layout.cell(block.name), {})

# Copy the design alone, leaving the libraries' unused cells behind.
result = kdb.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# The SRAM's bit-cell placeholders are empty in the kit's GDS.
empty = [
    cell.name
    for cell in result.each_cell()
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT")
]
for name in empty:
    print(f"cell {name} has no layout")
result.write(args.out)
print(f"wrote {args.out}: {result.cells()} cells")
sys.exit(1 if empty else 0)
