# Layout picture of a level for the README and the run records, from its final GDS
# Run as: klayout -zz -rd gds=GDS -rd def_file=DEF -rd lef=LEF[,LEF] -rd lyp=LYP -rd out=PNG \
#   -rd size=900x450 -rd layers=20,30,40,50,60 [-rd label=REGEX] -r flow/common/layout_image.py
# layers: the GDS layer numbers to show (20 is M2, 30 M3 and so on); the rest is hidden.
# Every instance of a LEF macro in the DEF is outlined and named once. label, if given, is a
# regular expression whose first group is the part of the instance name to print.
import re
import pya

palette = [0x3060c0, 0x30a050, 0xd08020, 0xc03030, 0x8040b0, 0x20a0a0, 0x806040, 0x606060]
shown_layers = [int(number) for number in layers.split(",")]
colours = dict(zip(shown_layers, palette))
width, height = (int(value) for value in size.split("x"))

# Macro sizes
macro_sizes = {}
for lef_file in lef.split(","):
    with open(lef_file) as stream:
        text = stream.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if found:
            macro_sizes[name] = (float(found.group(1)), float(found.group(2)))
if not macro_sizes:
    raise RuntimeError("no MACRO with a SIZE in " + lef)

# Macro placements
with open(def_file) as stream:
    text = stream.read()
units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S).group(1)
del text
placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
macros = []
for statement in components.split(";"):
    found = placement.search(statement)
    if not found or found.group(2) not in macro_sizes:
        continue
    name, cell, x, y, orient = found.groups()
    macro_width, macro_height = macro_sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    left, bottom = int(x) / units, int(y) / units
    box = pya.DBox(left, bottom, left + macro_width, bottom + macro_height)
    name = name.replace("\\", "")
    if "label" in globals():
        found = re.search(label, name)
        if not found:
            raise RuntimeError("label pattern %s does not match %s" % (label, name))
        name = found.group(1)
    macros.append((cell, name, box))
if not macros:
    raise RuntimeError("no instance of " + ", ".join(sorted(macro_sizes)) + " in " + def_file)

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The SRAMs have no GDS of their own, and the viewer prints the name of every such
# cell at its origin, on top of its neighbours' names.
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The DEF must describe this GDS, so every macro instance in the GDS must sit on its
# DEF box, and the other way round.
gds_boxes = []
for instance in top.each_inst():
    if instance.cell.name in macro_sizes:
        macro_width, macro_height = macro_sizes[instance.cell.name]
        gds_boxes.append((instance.cell.name, instance.dcplx_trans * pya.DBox(0, 0, macro_width, macro_height)))
tolerance = 2 * layout.dbu
unmatched = [name for cell, name, box in macros
             if not any(cell == other_cell and box.p1.distance(other.p1) < tolerance and
                        box.p2.distance(other.p2) < tolerance for other_cell, other in gds_boxes)]
if unmatched or len(gds_boxes) != len(macros):
    raise RuntimeError("%s and %s disagree on the macros (%d in the GDS, %d in the DEF, unmatched %s)"
                       % (gds, def_file, len(gds_boxes), len(macros), " ".join(unmatched)))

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

# Outlines and names
# They are drawn as filled polygons on two new layers in the top cell, because the
# viewer's own text is either a small fixed bitmap font or a hairline one. Sizes are set in pixels of the
# picture, so the names keep their size in the README whatever the level.
die = top.dbbox()
pixel = max(die.width() / width, die.height() / height)
font_height = width / 30 * pixel
stroke = 0.75 * pixel
halo = 2 * pixel
line = 3 * pixel
scale = 1 / layout.dbu
halo_region = pya.Region()
ink_region = pya.Region()
font = pya.TextGenerator.default_generator()
for cell, name, box in macros:
    outline = pya.Region((box * scale).to_itype(1))
    frame = outline - outline.sized(-line * scale)
    ink_region += frame
    halo_region += frame.sized(halo * scale)

    # Names run along the longer side of the box and shrink to fit inside it.
    glyphs = font.text(name, layout.dbu, font_height / font.dheight(), False, stroke)
    room = min(1, (max(box.width(), box.height()) - 4 * (line + halo)) / (glyphs.bbox().width() * layout.dbu),
               (min(box.width(), box.height()) - 4 * (line + halo)) / (glyphs.bbox().height() * layout.dbu))
    if room < 1:
        glyphs = font.text(name, layout.dbu, room * font_height / font.dheight(), False, room * stroke)
    if box.height() > box.width():
        glyphs.transform(pya.Trans(pya.Trans.R90))
    glyph_box = glyphs.bbox()
    centre = (box * scale).center().to_itype(1)
    glyphs.move(centre.x - glyph_box.center().x, centre.y - glyph_box.center().y)
    ink_region += glyphs
    halo_region += glyphs.sized(halo * scale)

# Later entries of the layer list are drawn on top.
for layer_name, region, colour in (("halo", halo_region, 0xffffff), ("ink", ink_region, 0x000000)):
    index = layout.insert_layer(pya.LayerInfo(layer_name))
    top.shapes(index).insert(region.merged())
    props = pya.LayerPropertiesNode()
    props.source = layer_name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, width, height)
