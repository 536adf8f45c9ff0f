# Draws the outlines that picture.tcl lists, in KLayout, to a small PNG
import pya

styles = {
    "core": (0x404040, 0x000000, 1),
    "tile": (0x5b8fd6, 0x2c5aa0, 5),
    "sram": (0xe39a3b, 0xa8620f, 5),
    "cell": (0x4caf50, 0x4caf50, 0),
    "flop": (0xd32f2f, 0xd32f2f, 0),
    "pin": (0xffd600, 0xffd600, 0),
}

layout = pya.Layout()
layout.dbu = 1.0 / float(microns)
top = layout.create_cell("iso_engine")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
frame = layout.layer(100, 0)
labels = layout.layer(101, 0)

with open(outlines) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        box = pya.Box(*[int(value) for value in fields[1:5]])
        if kind == "die":
            top.shapes(frame).insert(pya.Region(box) - pya.Region(box.enlarged(-2000, -2000)))
            continue
        if kind == "pin":
            box = box.enlarged(4000, 4000)
        top.shapes(layers[kind]).insert(box)
        if kind in ("tile", "sram") and len(fields) > 5:
            name = fields[5].replace("u_tile_", "tile ")
            for half in ("lo", "hi"):
                if f"u_sram_{half}" in name:
                    name = f"{half} {name[len('u_bank_')]}"
            text = pya.Text(name, pya.Trans(box.center()))
            top.shapes(labels).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "40")
for kind, (fill, edge, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = fill
    properties.frame_color = edge
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
for source, color in (("100/0", 0x000000), ("101/0", 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 800)
