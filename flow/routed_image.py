#!/usr/bin/env python3
"""Draw the routed layout from its GDS into a small PNG: the top cell's wires and straps, macros as boxes."""

import sys

import klayout.db as db
import klayout.lay as lay

# name, GDS layer and datatype, colour; later entries are drawn on top
LAYERS = [
    ("macro", (1000, 0), 0x9fb6e0),
    ("Metal2", (10, 0), 0x6a8fd0),
    ("Metal3", (30, 0), 0x60b060),
    ("Metal4", (50, 0), 0xd0a040),
    ("Metal5", (67, 0), 0xc06060),
    ("TopMetal1", (126, 0), 0x707070),
]


def main():
    gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # read the GDS and mark each SRAM's outline on a layer of its own
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    macro_layer = layout.layer(*LAYERS[0][1])
    macros = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            top.shapes(macro_layer).insert(instance.bbox())
            macros += 1

    # show the top cell's own shapes only, so that cells and macros keep their insides hidden
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (gds_layer, datatype), colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{gds_layer}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()

    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_path, width, height)
    print(f"wrote {png_path} ({width} x {height}, {macros} macros)")


if __name__ == "__main__":
    main()
