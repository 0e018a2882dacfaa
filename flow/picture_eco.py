import os
import re

import klayout.db as db
import klayout.lay as lay

# The release 1.1 layout, with the cells that its ECO added marked over the metal: the mask ECO's cells,
# flops, clock buffer and repair and delay cells in red, the spare groups in green. A cell is marked by a
# square of MARK um, since most are too small to see at the width of the picture.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
def_path = os.environ["PICTURE_DEF"]
start_path = os.environ["PICTURE_START_DEF"]
MARK = 14.0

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
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def components(path):
    """Placed instances of a DEF: name, master and lower left corner in database units."""
    placed = {}
    units = None
    with open(path) as text:
        section = False
        for line in text:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not placed:
        raise SystemExit(f"{path}: no units or no placed components")
    return placed, units


final, units = components(def_path)
start, _ = components(start_path)
spares = [name for name in final if name.startswith("spare_")]
added = [name for name, (master, x, y) in final.items()
         if name not in start and not name.startswith("spare_") and "fill" not in master and "FILL" not in name]
if not spares or not added:
    raise SystemExit(f"{len(added)} ECO cells and {len(spares)} spares found: nothing to mark")

layout = view.active_cellview().layout()
top = layout.top_cell()
scale = layout.dbu * units
marks = {}
for key, names in (("eco", added), ("spare", spares)):
    index = layout.layer(db.LayerInfo(1000 + len(marks), 0, f"MARK_{key}"))
    marks[key] = index
    half = MARK / layout.dbu / 2
    for name in names:
        master, x, y = final[name]
        centre_x, centre_y = x / units / layout.dbu, y / units / layout.dbu
        top.shapes(index).insert(db.Box(int(centre_x - half), int(centre_y - half), int(centre_x + half),
                                        int(centre_y + half)))
view.add_missing_layers()

# LAYERS
shown = {
    "OUTLINE": "#c8c8c8",
    "Metal5": "#c8d4ec",
    "TopMetal2": "#b0d8bc",
    "MARK_eco": "#d02020",
    "MARK_spare": "#109030",
}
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
        node.dither_pattern = 0 if name.startswith("MARK") else (1 if name.startswith("OUTLINE") else 5)
    properties.next()

box = top.dbbox()
view.zoom_box(box)
width = 1000
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))
print(f"{os.environ['PICTURE_PNG']}: {len(added)} ECO cells in red, {len(spares)} spare cells in green")
