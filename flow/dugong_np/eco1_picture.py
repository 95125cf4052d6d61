# Picture of the ECO's new cells

# Usage: klayout -zz -r flow/dugong_np/eco1_picture.py -rd def=FILE -rd lefs="A.lef B.lef" -rd png=FILE
#        [-rd cells="eco1_* other*"] [-rd layers="M1 M2"] [-rd size=WIDTHxHEIGHT] [-rd margin=UM]
#
# Draws every cell outline in grey and the new cells filled, over the chosen
# metal layers if any, cropped to the new cells and a margin.
import fnmatch

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "name"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Take each cell's size from its LEF, since the abstracts hold no shapes here
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))

# Mark the new cells on a layer of their own, by their instance names
patterns = globals().get("cells", "eco1_*").split()
marked = layout.layer(pya.LayerInfo(1000, 0, "new cells"))
outlines = layout.layer(pya.LayerInfo(1001, 0, "cells"))
region = pya.Box()
count = 0
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    width, height = sizes[instance.cell.name]
    box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
    name = instance.property("name")
    if name is not None and any(fnmatch.fnmatchcase(str(name), pattern) for pattern in patterns):
        top.shapes(marked).insert(box)
        region += box
        count += 1
    elif instance.cell.name not in ("np_tile",) and not instance.cell.name.startswith(("FILLER", "fakeram")):
        top.shapes(outlines).insert(box)
if not count:
    raise RuntimeError(f"eco1 picture: no instance matches {' '.join(patterns)}")

view.add_missing_layers()
view.max_hier()

# Show the chosen metal layers under the cell boxes
shown = globals().get("layers", "").split()
for layer in view.each_layer():
    name = layer.source.split("/")[0].split(" ")[0]
    if layer.source_layer == 1000:
        layer.visible = True
        layer.dither_pattern = 0
        layer.fill_color = 0xd04000
        layer.frame_color = 0x802000
    elif layer.source_layer == 1001:
        layer.visible = True
        layer.dither_pattern = 1
        layer.frame_color = 0xa0a0a0
    else:
        layer.visible = name in shown
        layer.dither_pattern = 1
        layer.transparent = True

# Crop to the new cells and a margin
margin = round(float(globals().get("margin", "5")) / layout.dbu)
view.zoom_box(region.enlarged(margin, margin).to_dtype(layout.dbu))
width, height = (int(value) for value in globals().get("size", "900x600").split("x"))
print(f"eco1 picture: {count} new cells in {region.to_dtype(layout.dbu)}, writing {png}")
view.save_image(png, width, height)
