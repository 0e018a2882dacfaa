import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram, "RM_IHPSG13_2P_512x16_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
]
config.produce_cell_outlines = True
config.produce_blockages = True

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
shown = {
    "OUTLINE": "#404040",
    "Metal5": "#3060c0",
    "TopMetal1": "#c08020",
    "TopMetal2": "#20a040",
}
layout = view.active_cellview().layout()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    colour = None
    for key, value in shown.items():
        if name.startswith(key):
            colour = value
    node.visible = colour is not None
    if colour is not None:
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1 if name.startswith("OUTLINE") else 5
    properties.next()

view.zoom_fit()
box = layout.top_cell().dbbox()
view.zoom_box(box)
width = 1000
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))
