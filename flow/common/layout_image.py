# Layout picture of a level for the README and the run records, from its final GDS
# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG -rd size=900x450 \
#   -rd layers=20,30,40,50,60 -r flow/common/layout_image.py
# layers: the GDS layer numbers to show (20 is M2, 30 M3 and so on); the rest is hidden.
import pya

palette = [0x3060c0, 0x30a050, 0xd08020, 0xc03030, 0x8040b0, 0x20a0a0, 0x806040, 0x606060]
shown_layers = [int(number) for number in layers.split(",")]
colours = dict(zip(shown_layers, palette))
width, height = (int(value) for value in size.split("x"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Routing layers only, in solid colours, so the picture shows the wiring rather
# than the cells' own layers.
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    shown = props.source_layer in colours and props.source_datatype == 0
    props.visible = shown
    if shown:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 0
    view.set_layer_properties(iterator, props)
    iterator.next()

view.zoom_fit()
view.save_image(out, width, height)
