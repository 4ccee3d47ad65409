import pya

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
