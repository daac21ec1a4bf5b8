#!/usr/bin/env python3
"""Compares the masks of two GDS files of a top that differ by a metal-only change.

The cell instances (standard cells, macros) must be the same in both, name and placement.
Each layer's wiring (the top cell's own shapes and its vias) is compared by XOR. Where the
wiring differs, the whole layer, cells included, is compared again in windows around the
differences, which tells a changed mask from a via drawn inside an existing pin.
Run with a Python that has the klayout module.
"""

import argparse
import sys

import klayout.db as db

LAYERS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
          ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75),
          ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95)]


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"mask_compare: {path} has no cell {top_name}")
    return layout, top


def placements(layout, top):
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            continue
        key = (name, str(inst.cplx_trans), inst.size())
        found[key] = found.get(key, 0) + 1
    return found


def region(layout, top, layer, wiring_only, box=None):
    index = layout.find_layer(layer, 0)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index) if box is None else \
        db.RecursiveShapeIterator(layout, top, index, box)
    if wiring_only:
        shapes.unselect_all_cells()
        shapes.select_cells("VIA_*")
        shapes.select_cells(top.name)
    result = db.Region(shapes)
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="table of layers, tab-separated")
    parser.add_argument("--kept", nargs="*", default=[], help="layers whose mask must not change")
    args = parser.parse_args()

    old_layout, old_top = load(args.old, args.top)
    new_layout, new_top = load(args.new, args.top)
    failed = 0
    old_places = placements(old_layout, old_top)
    new_places = placements(new_layout, new_top)
    if old_places != new_places:
        moved = set(old_places) ^ set(new_places)
        print(f"FAIL base layers: {len(moved)} cell placements differ, {sorted(moved)[0][0]} first")
        failed += 1
    else:
        print(f"PASS base layers: {sum(new_places.values())} cell instances in the same places")

    dbu = new_layout.dbu
    rows = []
    for name, number in LAYERS:
        old_wiring = region(old_layout, old_top, number, True)
        new_wiring = region(new_layout, new_top, number, True)
        difference = old_wiring ^ new_wiring
        mask_area = 0.0
        if not difference.is_empty():
            windows = difference.sized(int(0.2 / dbu))
            windows.merge()
            for window in windows.each():
                box = window.bbox()
                old_mask = region(old_layout, old_top, number, False, box) & db.Region(box)
                new_mask = region(new_layout, new_top, number, False, box) & db.Region(box)
                mask_area += (old_mask ^ new_mask).area() * dbu * dbu
        state = "altered" if mask_area > 0 else "kept"
        rows.append((name, number, difference.count(), difference.area() * dbu * dbu, mask_area, state))
        if name in args.kept and state != "kept":
            print(f"FAIL {name}: the mask changes by {mask_area:.4f} um2")
            failed += 1
    with open(args.out, "w") as handle:
        handle.write(f"# {args.new} against {args.old}, by scripts/mask_compare.py\n")
        handle.write("layer\tgds\twiring_shapes_changed\twiring_xor_um2\tmask_xor_um2\tmask\n")
        for row in rows:
            handle.write("%s\t%d/0\t%d\t%.4f\t%.4f\t%s\n" % row)
    for row in rows:
        print("%-3s %3d/0  %6d wiring shapes changed, %.4f um2; mask XOR %.4f um2, %s" % row)
    if args.kept:
        kept = [name for name, _, _, _, _, state in rows if name in args.kept and state == "kept"]
        print(f"{'PASS' if len(kept) == len(args.kept) else 'FAIL'} kept layers: {len(kept)} of {len(args.kept)} unchanged ({' '.join(args.kept)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
