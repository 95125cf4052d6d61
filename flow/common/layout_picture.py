# Layout picture

# Usage: klayout -zz -r flow/common/layout_picture.py -rd def=FILE -rd lefs="A.lef B.lef" -rd png=FILE
#        [-rd layers="M2 M7"] [-rd size=WIDTHxHEIGHT] [-rd macros="np_tile fakeram*"]
#
# Draws the chosen metal layers of the routed level, and over them a frame
# for each instance of a macro whose name matches one of the given patterns
# (the tiles and the SRAMs at the top), so that abutted tiles stay apart.
import fnmatch

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Frames of the macro instances, on layers of their own
patterns = (macros if "macros" in globals() else "").split()
frames = {}
for pattern_index, pattern in enumerate(patterns):
    frames[pattern] = layout.layer(pya.LayerInfo(1000 + pattern_index, 0, f"frame {pattern}"))

# The abstracts' cells hold no shapes here, so each frame is the macro's
# size from its LEF, placed as the instance is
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
framed = 0
for instance in top.each_inst():
    name = instance.cell.name
    for pattern in patterns:
        if fnmatch.fnmatch(name, pattern):
            if name not in sizes:
                raise RuntimeError(f"layout picture: no SIZE for {name} in the LEFs")
            width, height = sizes[name]
            box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
            top.shapes(frames[pattern]).insert(box.transformed(instance.trans))
            framed += 1
            break
if patterns and not framed:
    raise RuntimeError(f"layout picture: no instance matches {' '.join(patterns)}")

view.add_missing_layers()
view.max_hier()
view.zoom_fit()

# Show the chosen metal layers, the die outline and the frames only
shown = (layers if "layers" in globals() else "M1 M4").split()
colours = [0xd04000, 0x0050c0, 0x008000]
for layer in view.each_layer():
    name = layer.source.split("/")[0].split(" ")[0]
    frame = layer.source_layer >= 1000 and layer.source_layer < 1000 + len(patterns)
    layer.visible = frame or name in shown
    if frame:
        colour = colours[(layer.source_layer - 1000) % len(colours)]
        layer.dither_pattern = 1
        layer.width = 3
        layer.frame_color = colour
        layer.fill_color = colour
    elif name in shown:
        layer.dither_pattern = 0
        layer.transparent = True

# The die outline
outline = layout.layer(pya.LayerInfo(999, 0, "die"))
top.shapes(outline).insert(top.bbox())
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 999:
        layer.visible = True
        layer.dither_pattern = 1
        layer.width = 2
        layer.frame_color = 0x000000

width, height = (int(value) for value in (size if "size" in globals() else "450x700").split("x"))
print(f"layout picture: {framed} macro frames, writing {png}")
view.save_image(png, width, height)
