import pya

# Only the upper metals are drawn, so that the trunks, straps and lane outlines read at die scale
# and the picture stays small. The lane crossings cover the lanes on M7, so a picture of the
# lanes and the top strip leaves M7 out (-rd upper=M6) and draws M3 instead.
SHOWN = {40: "#9a9a9a", 50: "#4f81bd", 60: "#c0504d", 70: "#2e8b57"}  # M4 to M7 drawing
if globals().get("upper", "M7") == "M6":
    SHOWN = {30: "#b0b0b0", 40: "#9a9a9a", 50: "#4f81bd", 60: "#c0504d"}  # M3 to M6

view = pya.LayoutView()
view.load_layout(gds, lyp, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    shown = props.source_layer in SHOWN and props.source_datatype == 0
    props.visible = shown
    if shown:
        props.fill_color = int(SHOWN[props.source_layer][1:], 16)
        props.frame_color = props.fill_color
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png, int(size), int(size))
