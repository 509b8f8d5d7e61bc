# Picture of the routed partition from its GDS

import pya

view = pya.LayoutView(True)
view.load_layout(gds_file, True)
view.clear_layers()


def show(layer, datatype, color, pattern):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)


# Draw the outline, the signal layers and the top straps
show(189, 4, 0x000000, 1)
show(10, 0, 0x3a7bd5, 2)
show(30, 0, 0x2e9e44, 2)
show(50, 0, 0xd98c1a, 2)
show(67, 0, 0xb0389a, 2)
show(126, 0, 0x777777, 3)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(width))
print(f"Wrote {png_file}")
