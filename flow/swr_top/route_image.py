# Picture of the routed top from its GDS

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


# Draw the outline, the signal layers of the spine and both top metals, which carry the grid and the H-tree
show(189, 4, 0x000000, 1)
show(10, 0, 0x3a7bd5, 2)
show(30, 0, 0x2e9e44, 2)
show(50, 0, 0xd98c1a, 2)
show(67, 0, 0xb0389a, 2)
show(126, 0, 0x777777, 3)
show(134, 0, 0xc0392b, 3)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
height = round(int(width) * 2852.32 / 3514.56)
view.save_image(png_file, int(width), height)
print(f"Wrote {png_file}")
