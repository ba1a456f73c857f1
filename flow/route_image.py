import sys

import klayout.lay as lay

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def main():
    gds_file, properties_file, png_file = sys.argv[1:]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(properties_file)

    # signal metal only; the grid above M7 would hide the picture
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        words = node.name.split()
        node.visible = len(words) == 5 and words[3] in ROUTING_LAYERS and words[4] == "drawing"
        view.set_layer_properties(layers, node)
        layers.next()

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 800)


if __name__ == "__main__":
    main()
