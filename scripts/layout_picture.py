"""Picture of a level's final GDS, metal layers M2 to M7 and the cell outlines.

Usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG
The supply straps on M8 and M9 are left out, since they would hide the routing below.
"""
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers of M2 to M7, and the place-and-route boundary
SHOWN = {20, 30, 40, 50, 60, 70, 235}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#000000")
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        props.visible = props.source_layer in SHOWN and props.source_datatype == 0
        shown += props.visible
        view.set_layer_properties(layers, props)
        layers.next()
    if shown < len(SHOWN) - 1:
        sys.exit(f"layout_picture: only {shown} of the layers to show are in {gds}")
    view.save_image(png, 1600, 1150)


if __name__ == "__main__":
    main()
