# Layout picture from a DEF

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_special_routing = False

# Draw every cell from its LEF, since the DEF names no GDS for them
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView(True)
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()

# Move the die's and the SRAMs' outlines to layers of their own, and drop the names
outline = layout.find_layer(235, 0)
sram = layout.layer(236, 0)
die = layout.layer(237, 0)
top = view.cellview(0).cell
for cell in layout.each_cell():
    target = die if cell.cell_index() == top.cell_index() else sram if cell.name.startswith("RM_IHPSG13") else None
    if target is not None:
        cell.shapes(target).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
    for layer in layout.layer_indexes():
        for shape in list(cell.shapes(layer).each(pya.Shapes.STexts)):
            cell.shapes(layer).erase(shape)
    if cell.cell_index() != top.cell_index():
        cell.shapes(layout.layer(13, 2)).clear()


def show(layer, datatype, fill, frame, pattern):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)


# Draw cells, SRAMs, halos and pins only
view.clear_layers()
show(237, 0, 0xffffff, 0x000000, 1)
show(20, 0, 0xf4c7c3, 0xc0504d, 5)
show(235, 0, 0x9bb5d6, 0x4f6d96, 0)
show(236, 0, 0xf2d25c, 0x8a6d00, 0)
show(13, 2, 0x000000, 0x000000, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(width))
print(f"Wrote {png_file}")
