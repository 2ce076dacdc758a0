import pya

width = int(globals().get("width", 3000))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell layers and the dense M2 hide the rest, so only M3 to M6 are drawn, in solid colours.
colours = {"M3": 0x3070ff, "M4": 0x20c040, "M5": 0xffa020, "M6": 0xff3050}
for layer in view.each_layer():
    words = layer.name.split()
    shown = len(words) > 4 and words[3] in colours and words[4] == "drawing"
    layer.visible = shown
    if shown:
        layer.fill_color = colours[words[3]]
        layer.frame_color = colours[words[3]]
        layer.dither_pattern = 0

view.zoom_fit()
outline = view.active_cellview().cell.dbbox()
height = max(200, int(width * outline.height() / outline.width()))
view.save_image_with_options(png, width, height, 0, 1, 0, pya.DBox(), False)
