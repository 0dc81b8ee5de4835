"""Small picture of the routed partition from its DEF."""
import sys

import klayout.db as kdb
import klayout.lay as klay

COLOURS = {
    "M2": 0x4080ff,
    "M3": 0x30b060,
    "M4": 0xe0a020,
    "M5": 0xd04040,
}


def main(def_path, image_path, *lef_paths):
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = list(lef_paths)
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = kdb.Layout()
    layout.read(def_path, options)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        metal = name.split(".")[0]
        if metal not in COLOURS:
            continue
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = index
        colour = COLOURS[metal]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 640, 440)


if __name__ == "__main__":
    main(*sys.argv[1:])
