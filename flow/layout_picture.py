import os
import sys

import klayout.db as db
import klayout.lay as lay

tech_dir, def_path, png_path = sys.argv[1:4]

# KLayout reads LEF paths from the DEF's folder, so they are made absolute.
tech_dir = os.path.abspath(tech_dir)

# LEF VIEWS
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{tech_dir}/sg13g2_tech.lef",
    f"{tech_dir}/sg13g2_stdcell.lef",
    f"{tech_dir}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    f"{tech_dir}/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]

# PICTURE
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_path, 900, 660)
