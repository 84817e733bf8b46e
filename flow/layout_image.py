# Placed layout picture

import glob

import pya

platform = "/opt/orfs/flow/platforms/asap7"

# Read the technology, cells and SRAM abstracts with the DEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [f"{platform}/lef/fakeram7_256x256.lef", f"{platform}/lef/fakeram7_256x32.lef"]
)
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

# Draw the whole die and save it
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 520)
print(f"layout_image: wrote {png}")
