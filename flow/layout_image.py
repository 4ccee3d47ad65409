import os
import sys

import pya

# KLayout reads a relative LEF path from the DEF's folder and puts a dummy macro in place of a LEF it can't find,
# with only a warning, so every LEF must be given by an absolute path to a file.
for lef in lefs.split():
    if not os.path.isabs(lef) or not os.path.isfile(lef):
        print(f"layout image: error: LEF {lef} is not an absolute path to a file")
        sys.exit(1)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.box()
height = int(width_pixels) * box.height() / box.width()
view.save_image(png_file, int(width_pixels), int(height))
