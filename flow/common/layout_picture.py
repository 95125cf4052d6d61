# Layout picture

# Usage: klayout -zz -r flow/common/layout_picture.py -rd def=FILE -rd lefs="A.lef B.lef" -rd png=FILE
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

# Draw outlines and low metal only, so that the macros and cell rows read clearly
for layer in view.each_layer():
    name = layer.source
    layer.visible = ("OUTLINE" in name.upper()) or name.startswith("M1") or name.startswith("M4 ") or "M4" in name.split("/")[0]

print(f"layout picture: writing {png}")
view.save_image(png, 450, 700)
