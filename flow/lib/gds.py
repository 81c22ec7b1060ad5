# ----------------------------------------------------------------------------
# gds.py : routed DEF streamed with cell and block layouts
# ----------------------------------------------------------------------------

import re
import sys

import pya

# Settings from klayout -rd: design, def_file, out_file, technology_file, and
# lef_files and cell_gds_files as lists of words. A level with hardened blocks
# adds block_gds_files, and black_boxes as a regular expression of the cells
# that may stay without layout.
lef_files = lef_files.split()  # noqa: F821
cell_gds_files = cell_gds_files.split()  # noqa: F821
block_gds_files = globals().get("block_gds_files", "").split()
black_box = re.compile(globals().get("black_boxes", "") or "(?!)")

# ============================================================================
# Routed design
# ============================================================================

# The platform's layer map comes with its technology. LEF paths count from
# the folder of the DEF, so they are given in full: otherwise the vias of the
# DEF are dropped with only a warning, and a macro that the reader misses
# becomes a dummy of no size, which mirrors to the wrong place.
technology = pya.Technology()
technology.load(technology_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821

# ============================================================================
# Cell layouts
# ============================================================================

# The cells that the DEF made from LEF are emptied and take their layout from
# the GDS files, so that every cell stays an instance. Vias keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds_file in cell_gds_files:
    layout.read(gds_file)

# ============================================================================
# Block layouts
# ============================================================================

# A block's GDS holds the kit's cells again. Those are skipped, and the
# block's own top cell takes the place of the one from its LEF.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
block_names = set()
for gds_file in block_gds_files:
    block = pya.Layout()
    block.read(gds_file)
    block_names.update(cell.name for cell in block.top_cells())
    for block_top in block.top_cells():
        placeholder = layout.cell(block_top.name)
        if placeholder is None:
            print(f"gds: block {block_top.name} of {gds_file} is not in the DEF", file=sys.stderr)
            sys.exit(1)
        placeholder.name = block_top.name + "_lef"
    layout.read(gds_file, skip)
    for block_top in block.top_cells():
        placeholder = layout.cell(block_top.name + "_lef")
        layout_block = layout.cell(block_top.name)
        for instance in layout.cell(top_index).each_inst():
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = layout_block.cell_index()
        layout.delete_cell(placeholder.cell_index())

# Each block must stand where the DEF puts it, its lower left corner at the
# component's location whatever its orientation.
if block_gds_files:
    units = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    expected = []
    per_micron = 1000
    with open(def_file) as text:  # noqa: F821
        for line in text:
            found = units.match(line)
            if found:
                per_micron = int(found.group(1))
            found = component.match(line)
            if found and found.group(1) in block_names:
                expected.append((int(found.group(2)) / per_micron, int(found.group(3)) / per_micron))
    placed = []
    for instance in layout.cell(top_index).each_inst():
        if layout.cell(instance.cell_index).name in block_names:
            box = instance.dbbox()
            placed.append((round(box.left, 3), round(box.bottom, 3)))
    if sorted(expected) != sorted(placed) or len(placed) == 0:
        print(f"gds: blocks at {sorted(placed)}, the DEF places them at {sorted(expected)}", file=sys.stderr)
        sys.exit(1)

# Only the design's own tree is kept, without the kit's unused cells.
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# A black box, such as a macro with no layout, stays an empty cell.
errors = []
empty = set()
for cell in stream.each_cell():
    if cell.is_empty():
        if black_box.fullmatch(cell.name):
            empty.add(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# ============================================================================
# Pins
# ============================================================================

# Pin shapes come on datatype 251. The design rule deck and the wires of a
# level above see metal on datatype 0 alone, so every pin shape is copied
# there.
pin_datatype, metal_datatype = 251, 0
copied = 0
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = stream.layer(info.layer, metal_datatype)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1
if copied == 0:
    errors.append("the DEF gave no pin shapes")

if errors:
    for error in errors:
        print(f"gds: {error}", file=sys.stderr)
    sys.exit(1)

# Without time stamps the same database always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(out_file, save_options)  # noqa: F821
summary = f"gds: {design} written to {out_file}, {copied} pin shapes copied to datatype {metal_datatype}"  # noqa: F821
if empty:
    summary += f", black boxes {' '.join(sorted(empty))}"
print(summary)
