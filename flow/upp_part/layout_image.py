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

view.zoom_fit()
view.save_image(out, 900, 450)
