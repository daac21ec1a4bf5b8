"""GDS of the top, with each engine as the engine's own layout."""

import re
import sys

import pya


def resolve(layout, source, index, copied):
    """Index in layout of the cell of that name, copied over from source if layout lacks it."""
    name = source.cell(index).name
    if index in copied:
        return copied[index]
    existing = layout.cell(name)
    if existing is not None:
        copied[index] = existing.cell_index()
        return copied[index]
    target = layout.create_cell(name)
    copied[index] = target.cell_index()
    copy_cell(layout, target, source, source.cell(index), copied)
    return copied[index]


def layer_index(layout, info):
    """Index of the layer of that number and datatype in layout, whatever its name."""
    for index in layout.layer_indexes():
        found = layout.get_info(index)
        if found.layer == info.layer and found.datatype == info.datatype:
            return index
    return layout.layer(info.layer, info.datatype)


def copy_cell(layout, target, source, cell, copied):
    """Shapes and instances of cell into target; children of the same name stay shared."""
    for layer in source.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layer_index(layout, source.get_info(layer))).insert(shapes)
    for inst in cell.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = resolve(layout, source, inst.cell_index, copied)
        target.insert(array)


def same_geometry(first_layout, first, second_layout, second):
    """Whether two leaf cells of the two layouts hold the same shapes on the same layers."""
    def shapes(layout, cell):
        found = {}
        for layer in layout.layer_indexes():
            region = pya.Region(cell.begin_shapes_rec(layer))
            if not region.is_empty():
                info = layout.get_info(layer)
                key = (info.layer, info.datatype)
                if key in found:
                    found[key] += region
                else:
                    found[key] = region
        return found
    ours = shapes(first_layout, first)
    theirs = shapes(second_layout, second)
    if ours.keys() != theirs.keys():
        return False
    return all((ours[key] ^ theirs[key]).is_empty() for key in ours)


def main():
    errors = 0
    technology = pya.Technology()
    technology.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, technology.load_layout_options)
    top = layout.cell(design_name)

    # Cells of the DEF are abstracts from the LEFs: clear them all but the vias of the DEF.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    for path in cell_files.split():
        layout.read(path)

    # Each hardened block's top cell takes the block's GDS. Its cells of the kit and vias of
    # the same name are shared with the top's, once they are seen to be the same shapes.
    for path in macro_files.split():
        block = pya.Layout()
        block.read(path)
        if abs(block.dbu - layout.dbu) > 1e-12:
            print(f"[ERROR] {path}: database unit {block.dbu} against the top's {layout.dbu}")
            errors += 1
            continue
        block_top = block.top_cell()
        target = layout.cell(block_top.name)
        if target is None or not target.is_empty():
            print(f"[ERROR] {path}: {block_top.name} is no empty cell of the top")
            errors += 1
            continue
        copied = {block_top.cell_index(): target.cell_index()}
        for index in block_top.called_cells():
            child = block.cell(index)
            ours = layout.cell(child.name)
            if ours is not None and child.child_cells() == 0 and not ours.is_empty() \
                    and not same_geometry(layout, ours, block, child):
                print(f"[ERROR] {path}: cell {child.name} differs from the top's")
                errors += 1
        copy_cell(layout, target, block, block_top, copied)
        print(f"[INFO] {block_top.name} from {path}")

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)

    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"[WARNING] {cell.name} has no layout, as allowed")
            else:
                print(f"[ERROR] {cell.name} has no layout")
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1

    # Without timestamps, the same layout always streams to the same bytes.
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(out_file, options)
    print(f"[INFO] {out_file}: {result.cells()} cells, {errors} errors")
    return errors


sys.exit(1 if main() else 0)
