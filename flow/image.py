import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1:3]
lef_dir = os.environ["PLATFORM_DIR"] + "/lef"

options = db.LoadLayoutOptions()
lefs = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
lefs += [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{lef_dir}/{macro}.lef" for macro in ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_128x64")]
options.lefdef_config.lef_files = lefs

view = lay.LayoutView()
view.load_layout(definition, options, True)

# the M7 to M9 mesh would hide the placement
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = not properties.source.startswith(("M7", "M8", "M9", "V7", "V8", "Pad"))
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1200)
if not os.path.getsize(image):
    sys.exit(f"no image written to {image}")
