# ==============================================================================
# gds_image.py
# PNG of the routed GDS, metal layers only
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, datatype, name, colour; sky130 drawing layers of the routing
LAYERS = [
    (68, 20, "met1", 0x3060ff),
    (69, 20, "met2", 0xe03030),
    (70, 20, "met3", 0x20a020),
    (71, 20, "met4", 0xc0a000),
    (72, 20, "met5", 0x8040c0),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_image.py GDS PNG")
    gds_file, png_file = sys.argv[1], sys.argv[2]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds_file, False)
    view.clear_layers()
    for layer, datatype, name, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1250)
    print(f"wrote {png_file}")


if __name__ == "__main__":
    main()
