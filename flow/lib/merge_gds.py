# ==============================================================================
# merge_gds.py
# GDS of a routed level from its DEF, kit cells and blocks
# ==============================================================================

import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed first and the status given as a number.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(tech_file, map_file, lefs, def_file):
    # LEF paths are given whole, since the platform's technology file would
    # look for them beside the DEF and drop every via it cannot find.
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.map_file = map_file
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


# A block's GDS brings its own copies of the kit's cells. Those are mapped to
# the kit's cells already read, so that each kit cell is drawn exactly once
# and stays equal to the kit's. Other cells of the block that clash with a
# name of the level, such as its via cells, take the block's name as prefix.
def place_block(layout, name, path, kit_cells):
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {block.dbu} um, the level {layout.dbu} um")
    if not block.has_cell(name):
        fail(f"{path} has no cell {name}")
    source_top = block.cell(name)
    wanted = set(source_top.called_cells()) | {source_top.cell_index()}
    mapping = {}
    for index in block.each_cell_bottom_up():
        if index not in wanted:
            continue
        source = block.cell(index)
        if source.name in kit_cells:
            mapping[index] = layout.cell(source.name).cell_index()
            continue
        if source.name == name:
            target = layout.cell(name)
        elif layout.has_cell(source.name):
            target = layout.create_cell(f"{name}_{source.name}")
        else:
            target = layout.create_cell(source.name)
        for layer in block.layer_indexes():
            shapes = source.shapes(layer)
            if not shapes.is_empty():
                target.shapes(layout.layer(block.get_info(layer))).insert(shapes)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
        mapping[index] = target.cell_index()


def main():
    top_name = os.environ["GDS_TOP"]
    lefs = [os.path.abspath(path) for path in os.environ["GDS_LEF"].split()]
    kit_gds = [os.path.abspath(path) for path in os.environ["GDS_CELLS"].split()]
    blocks = dict(entry.split("=", 1) for entry in os.environ.get("GDS_BLOCKS", "").split())
    allowed_empty = re.compile(os.environ.get("GDS_EMPTY", "") or "^$")

    layout = read_def(os.environ["GDS_TECH"], os.path.abspath(os.environ["GDS_MAP"]), lefs,
                      os.environ["GDS_DEF"])
    if not layout.has_cell(top_name):
        fail(f"the DEF holds no cell {top_name}")
    top = layout.cell(top_name)

    # Masters read from LEF are emptied and drawn again from GDS; the via
    # cells that the DEF reader makes stay.
    masters = {instance.cell.name for instance in top.each_inst()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    kit_cells = set()
    for path in kit_gds:
        layout.read(path)
        library = pya.Layout()
        library.read(path)
        kit_cells |= {cell.name for cell in library.each_cell()}

    for name, path in blocks.items():
        place_block(layout, name, os.path.abspath(path), kit_cells)

    # Only the level's own tree is written.
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    missing = sorted(cell.name for cell in merged.each_cell()
                     if cell.is_empty() and not allowed_empty.match(cell.name))
    orphans = sorted(cell.name for cell in merged.each_cell()
                     if cell.name != top_name and cell.parent_cells() == 0)
    if missing:
        fail(f"{len(missing)} cells have no layout, such as {missing[0]}")
    if orphans:
        fail(f"{len(orphans)} cells are placed nowhere, such as {orphans[0]}")

    # No time stamps, so that the same DEF always gives the same file
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(os.environ["GDS_OUT"], save)
    print(f"merge_gds: {top_name} with {len(masters)} masters and {merged.cells()} cells "
          f"written to {os.environ['GDS_OUT']}")


main()
