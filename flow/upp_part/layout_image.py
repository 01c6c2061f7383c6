# upp_part layout picture for the README and the run records, from the final GDS
# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG -r flow/upp_part/layout_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Routing layers M2 to M6 only, in solid colours, so the picture shows the wiring
# over the SRAM row and the logic band rather than the cells' own layers.
colours = {20: 0x3060c0, 30: 0x30a050, 40: 0xd08020, 50: 0xc03030, 60: 0x8040b0}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    shown = props.source_layer in colours and props.source_datatype == 0
    props.visible = shown
    if shown:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(out, 900, 450)
