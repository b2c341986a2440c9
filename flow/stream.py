# ============================================================================
# stream.py
# KLayout merge of a final DEF with cell and block layouts
# ============================================================================

import fnmatch
import re
import sys

import pya


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def fill_empty(main, path):
    """Copies each cell of a layout file into the same-named empty cell of
    the main layout, with any subcell that the main layout lacks."""
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - main.dbu) > 1e-9:
        raise SystemExit(f"{path}: database unit {source.dbu} differs from {main.dbu}")
    layers = {}

    def copy(source_cell, target_cell):
        for index in source.layer_indexes():
            shapes = source_cell.shapes(index)
            if shapes.is_empty():
                continue
            if index not in layers:
                layers[index] = main.layer(source.get_info(index))
            target_cell.shapes(layers[index]).insert(shapes)
        for instance in source_cell.each_inst():
            child = source.cell(instance.cell_index)
            target = main.cell(child.name)
            if target is None:
                target = main.create_cell(child.name)
                copy(child, target)
            elif target.is_empty():
                copy(child, target)
            array = instance.cell_inst.dup()
            array.cell_index = target.cell_index()
            target_cell.insert(array)

    for cell in list(main.each_cell()):
        other = source.cell(cell.name)
        if cell.is_empty() and other is not None:
            copy(other, cell)


# design, def_file, tech_file, lef_files, layout_files, empty_cells and
# out_file come from klayout -rd.
lef_list = lef_files.split()
layout_list = layout_files.split()
allowed_empty = empty_cells.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list

main = pya.Layout()
main.read(def_file, options)
top = main.cell(design)
if top is None:
    raise SystemExit(f"{def_file}: no cell {design}")

# Cells of LEF macros lose the abstract geometry that the DEF reader gave
# them and take their layout from the GDS files. The remaining cells are the
# DEF's vias, which get the design's name, so that they never meet a
# block's vias of the same name in a higher level.
macros = lef_macros(lef_list)
for cell in list(main.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in macros:
        cell.clear()
    elif not cell.name.startswith(design + "_"):
        cell.name = f"{design}_{cell.name}"

for path in layout_list:
    fill_empty(main, path)

errors = 0
for index in top.called_cells():
    cell = main.cell(index)
    if not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
        print(f"empty by design: {cell.name}")
    else:
        print(f"ERROR: no layout for {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# No write time in the headers, so that the same database always streams to
# the same bytes, and a sign-off run of a block stays tied to its GDS's digest.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
main.write(out_file, save)
print(f"wrote {out_file} with {len(top.called_cells())} cells")
