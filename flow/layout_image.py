import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0xf4f4f4, "cells": 0x9fb8de, "taps": 0xc8c8c8, "macros": 0xe0a040, "clock": 0xc00000, "pins": 0xd02020}
CLOCK_NET = re.compile(r"^(clock_|clknet_|tap_clock_|branch_clock_|pad_clock_|feed_clock_|balance_clock_|macro_clock_)")


def main():
    def_file, png_file, *lef_files = sys.argv[1:]

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.net_property_name = "net"
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    # placement as plain boxes
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("placement")
    layers = {name: picture.layer(number, 0, name) for number, name in enumerate(COLOURS, 1)}
    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            kind = "macros"
        elif name.startswith("TAPCELL"):
            kind = "taps"
        else:
            kind = "cells"
        canvas.shapes(layers[kind]).insert(instance.bbox())
    # clock wiring of a routed layout, on M4 and above
    for layer_index in source.layer_indexes():
        info = source.get_info(layer_index)
        if info.name.split(".")[0] not in ("M4", "M5", "M6", "M7") or "PIN" in info.name:
            continue
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is not None and CLOCK_NET.match(str(net)):
                canvas.shapes(layers["clock"]).insert(shape.bbox().enlarged(60, 60))

    # signal pins only, drawn larger; the supply pins are whole M9 straps
    for layer_index in source.layer_indexes():
        if "PIN" in source.get_info(layer_index).name:
            for shape in top.shapes(layer_index).each():
                if shape.bbox().area() * source.dbu * source.dbu < 1.0:
                    canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 400))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell_by_name("placement"), index)
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 800)


if __name__ == "__main__":
    main()
