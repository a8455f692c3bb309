# Layout picture
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs=A.lef,B.lef -rd out=PNG
# The platform's layer properties colour the layers; cell outlines show the macros and rows.
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
width = int(globals().get("width", "1000"))

# Read the DEF with its LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
print(f"layout_picture: reading {design}")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(design, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Save the picture
box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, width, height)
print(f"layout_picture: wrote {out} ({width} x {height})")
