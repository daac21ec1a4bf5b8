"""Picture of a metal-only change: the wiring of M2 to M7 around the used spares, with the
wires and vias that the change added in red, those it took away in blue, and the used spares
outlined in yellow.

Usage: $PYTHON_EXE scripts/change_picture.py BASE_GDS CHANGED_GDS TOP SPARES_USED PNG
"""
import sys

import klayout.db as db
import klayout.lay as lay

WIRING = [20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 21]
MARGIN_UM = 4.0


def wiring(layout, top, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, box)
    shapes.unselect_all_cells()
    shapes.select_cells("VIA_*")
    shapes.select_cells(top.name)
    region = db.Region(shapes) & db.Region(box)
    region.merge()
    return region


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    base_path, changed_path, top_name, used_path, png = sys.argv[1:]
    base = db.Layout()
    base.read(base_path)
    changed = db.Layout()
    changed.read(changed_path)
    base_top = base.cell(top_name)
    changed_top = changed.cell(top_name)
    used = [line.split("\t")[0] for line in open(used_path) if line.strip() and not line.startswith("#")]

    # Window: the used spares' cells and a margin
    # The stream step keeps each instance's name as its property 1.
    outlines = db.Region()
    boxes = []
    for inst in changed_top.each_inst():
        if str(inst.property(1)) in used:
            boxes.append(inst.bbox())
    if len(boxes) != len(used):
        sys.exit(f"change_picture: {len(boxes)} of the {len(used)} used spares found by name in {changed_path}")
    for box in boxes:
        outlines.insert(box)
    window = outlines.bbox().enlarged(int(MARGIN_UM / changed.dbu))

    picture = db.Layout()
    picture.dbu = changed.dbu
    cell = picture.create_cell("change")
    kept = picture.layer(1, 0)
    added = picture.layer(2, 0)
    removed = picture.layer(3, 0)
    spares = picture.layer(4, 0)
    for number in WIRING:
        old = wiring(base, base_top, number, window)
        new = wiring(changed, changed_top, number, window)
        cell.shapes(kept).insert(new & old)
        cell.shapes(added).insert(new - old)
        cell.shapes(removed).insert(old - new)
    cell.shapes(spares).insert(outlines)
    cell.shapes(spares).insert(db.Box(window))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell("change").cell_index(), index)
    for layer, colour, fill in ((1, 0x606060, 0x303030), (2, 0xff3030, 0xff3030), (3, 0x3080ff, 0x3080ff), (4, 0xffe000, None)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@{index + 1}"
        props.frame_color = colour
        props.fill_color = fill if fill is not None else colour
        props.dither_pattern = 0 if fill is not None else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1600, 420)


if __name__ == "__main__":
    main()
