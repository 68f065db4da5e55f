"""Picture of the routed trial top from its DEF (run by klayout -zz -r)."""
import os

import pya

# def_file, views and png are set by klayout -rd
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.dbu = 0.001
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef")
] + [os.path.join(views, "aqp.lef")]

view = pya.LayoutView()
view.load_layout(def_file, options, technology.name)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 920)
