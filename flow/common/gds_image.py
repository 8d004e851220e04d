#!/usr/bin/env python3
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw chosen layers of a GDS into a PNG.")
    parser.add_argument("gds")
    parser.add_argument("--layer", action="append", required=True, metavar="LAYER/DATATYPE:#RRGGBB",
                        help="a layer to draw and its colour, lowest first")
    parser.add_argument("--width", type=int, default=900, help="pixels across")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(args.gds, False)
    view.max_hier()

    # LAYERS
    # Solid, half-transparent colours, so that the upper metal shows the
    # floorplan over the rows of cells.
    view.clear_layers()
    for entry in args.layer:
        source, colour = entry.split(":")
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)

    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}: {args.width} x {height}")


if __name__ == "__main__":
    main()
