import pya

colors = {
    "M3": 0x40c040, "M4": 0xe0a000,
    "M5": 0xc040c0, "M6": 0x00b0b0, "M7": 0x8080ff, "M8": 0xff8080, "M9": 0x80ff80,
}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = pya.Layout()
layout.read(def_file, options)

# pin names would cover the edges
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(layer).each(pya.Shapes.STexts)]
        for shape in texts:
            cell.shapes(layer).erase(shape)

# the die outline stays empty so that the cells show their density
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if outline is not None:
    layout.top_cell().shapes(outline).clear()
view.show_layout(layout, True)
view.clear_layers()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    name = info.name or str(info)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    base = name.split(".")[0]
    if base == "OUTLINE":
        node.frame_color = 0xc0c0c0
        node.fill_color = 0xc0c0c0
        node.dither_pattern = 0
    elif base in colors and not name.endswith("LABEL"):
        node.frame_color = colors[base]
        node.fill_color = colors[base]
        node.dither_pattern = 5
    else:
        node.visible = False
    view.insert_layer(view.end_layers(), node)
view.set_config("min-inst-label-size", "100000")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.update_content()
box = layout.top_cell().dbbox()
tall = int(height) if "height" in globals() else 2000
view.save_image(image, int(tall * box.width() / box.height()), tall)
print(f"picture: {image}")
