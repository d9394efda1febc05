# Picture of a routed GDS: the signal layers met2 (red) and met3 (green) over the outlines
# met1 carries the cell rails and met4 and met5 the supply grid, which would hide the signal wires.
# Run as: klayout -zz -r flow/scripts/gds_picture.py -rd gds=FILE -rd png=FILE
import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    raise SystemExit("gds_picture: give -rd gds=FILE -rd png=FILE")

view = pya.LayoutView()
index = view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
# sky130 drawing layers (layer/datatype) and colours
layers = [
    ("prBoundary", 235, 4, 0x808080),
    ("met2", 69, 20, 0xe03030),
    ("met3", 70, 20, 0x30b030),
]
for name, layer, datatype, colour in layers:
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (layer, datatype)
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1500, 1000)
print("gds_picture: wrote", png)
