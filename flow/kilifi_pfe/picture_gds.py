"""Small picture of the routed top from its merged GDS."""
import sys

import klayout.db as kdb
import klayout.lay as klay

# ASAP7 metal layers, lower ones lighter so the top grid does not hide the partitions
METALS = {
    19: 0xd0d0d0,
    20: 0x9fc5e8,
    30: 0xb6d7a8,
    40: 0xf9cb9c,
    50: 0xea9999,
    60: 0xb4a7d6,
    70: 0x6fa8dc,
    80: 0x93c47d,
    90: 0xe06666,
}


def main(gds_path, image_path):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(gds_path, False)
    view.clear_layers()
    layout = view.cellview(0).layout()
    for number, colour in METALS.items():
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = layout.layer(number, 0)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 640, 490)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
