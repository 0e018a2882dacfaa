import os
import re

import klayout.db as db
import klayout.lay as lay

# The release 1.2 layout: the spare cells that the metal-only change uses in red, the spares left in green,
# and the wiring of every net that it routed again in blue. Cells are marked by a square of MARK um and
# wires drawn WIRE um wide, since both are too small to see at the width of the picture.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
def_path = os.environ["PICTURE_DEF"]
MARK = 14.0
WIRE = 4.0

# CHANGED CELLS AND NETS
used = set(re.findall(r"\{\{(spare_\S+?)\}", open(os.environ["PICTURE_ECO_DATA"]).read()))
nets = {line[4:].strip() for line in open(os.environ["PICTURE_LAYERS"]) if line.startswith("net ")}
if not used or not nets:
    raise SystemExit(f"{len(used)} used spares and {len(nets)} rerouted nets found: nothing to mark")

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
layout = view.active_cellview().layout()
top = layout.top_cell()

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1.0 / units / layout.dbu

# SPARE CELLS
start = text.index("\nCOMPONENTS ")
end = text.index("END COMPONENTS", start)
cells = {"used": [], "spare": []}
for match in re.finditer(r"^\s*- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)",
                         text[start:end], re.M):
    kind = "used" if match.group(1) in used else "spare"
    cells[kind].append((int(match.group(2)) * scale, int(match.group(3)) * scale))
if len(cells["used"]) != len(used):
    raise SystemExit(f"{len(used)} used spares planned, {len(cells['used'])} found in {def_path}")

# REROUTED WIRES
start = text.index("\nNETS ")
end = text.index("END NETS", start)
segments = []
for match in re.finditer(r"^\s*- (\S+) (.*?);\n", text[start:end], re.M | re.S):
    if match.group(1).replace("\\", "") not in nets:
        continue
    for part in re.split(r"\+ ROUTED |\bNEW ", match.group(2))[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = previous[0] if x == "*" else int(x) * scale
            y = previous[1] if y == "*" else int(y) * scale
            if previous is not None:
                segments.append((previous, (x, y)))
            previous = (x, y)

marks = {}
for key in ("wire", "spare", "used"):
    marks[key] = layout.layer(db.LayerInfo(1000 + len(marks), 0, f"MARK_{key}"))
half_wire = WIRE / layout.dbu / 2
for (x0, y0), (x1, y1) in segments:
    top.shapes(marks["wire"]).insert(db.Box(int(min(x0, x1) - half_wire), int(min(y0, y1) - half_wire),
                                            int(max(x0, x1) + half_wire), int(max(y0, y1) + half_wire)))
half = MARK / layout.dbu / 2
for key in ("spare", "used"):
    for x, y in cells[key]:
        top.shapes(marks[key]).insert(db.Box(int(x - half), int(y - half), int(x + half), int(y + half)))
view.add_missing_layers()

# LAYERS
shown = {
    "OUTLINE": "#c8c8c8",
    "Metal5": "#dde4f2",
    "TopMetal2": "#c4e4cc",
    "MARK_wire": "#2040d0",
    "MARK_spare": "#109030",
    "MARK_used": "#d02020",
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
print(f"{os.environ['PICTURE_PNG']}: {len(cells['used'])} used spares in red, {len(cells['spare'])} spares left "
      f"in green, {len(nets)} rerouted nets in blue")
