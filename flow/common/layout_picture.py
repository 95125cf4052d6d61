# Layout picture

# Usage: klayout -zz -r flow/common/layout_picture.py -rd def=FILE -rd lefs="A.lef B.lef" -rd png=FILE
#        [-rd layers="M2 M7"] [-rd size=WIDTHxHEIGHT]
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

# Draw the cell and macro outlines and the chosen metal layers only
shown = (layers if "layers" in globals() else "M1 M4").split()
for layer in view.each_layer():
    name = layer.source.split("/")[0].split(" ")[0]
    outline = "OUTLINE" in layer.source.upper() or name == "M4.OBS"
    layer.visible = outline or name in shown
    if outline:
        # Draw outlines and the macros' M4 blockage as frames, so that
        # abutted tiles and the SRAMs stay apart
        layer.dither_pattern = 1
        layer.width = 2
        layer.frame_color = 0x000000

width, height = (int(value) for value in (size if "size" in globals() else "450x700").split("x"))
print(f"layout picture: writing {png}")
view.save_image(png, width, height)
