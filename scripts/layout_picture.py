"""Render a DEF of the block to a PNG: klayout -zz -r scripts/layout_picture.py -rd def_file=IN -rd png_file=OUT."""
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "*.lef")))
config.produce_cell_outlines = True
config.produce_routing = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png_file, 1200, 760)
