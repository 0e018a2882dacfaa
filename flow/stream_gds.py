import os
import sys

import klayout.db as db

def_path = os.path.abspath(os.environ["GDS_DEF"])
gds_path = os.path.abspath(os.environ["GDS_OUT"])
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pdk_refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_dir = os.path.join(pdk_refs, "sg13g2_sram")

# TECHNOLOGY
# The platform's layer table finds its LEF paths from the DEF's folder, so the DEF is read from there.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
    os.path.join(sram_dir, "lef", "RM_IHPSG13_2P_512x16_c2_bm_bist.lef"),
    os.path.join(sram_dir, "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
]
lefdef.read_lef_with_def = False

os.chdir(os.path.dirname(def_path))
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each master that the DEF placed takes its drawn layout in place of the LEF outline
cell_gds = [
    os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform_dir, "gds", "sg13g2_io.gds"),
    os.path.join(platform_dir, "gds", "bondpad_70x70.gds"),
    os.path.join(sram_dir, "gds", "RM_IHPSG13_2P_512x16_c2_bm_bist.gds"),
    os.path.join(sram_dir, "gds", "RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"),
]
missing = []
for path in cell_gds:
    if not os.path.exists(path):
        missing.append(path)
if missing:
    sys.exit("cell layouts not found: " + ", ".join(missing))

masters = set()
with open(def_path) as def_file:
    in_components = False
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])

used = {}
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in masters:
        used[name] = index

replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        name = library_cell.name
        if name not in used or name in replaced:
            continue
        target = layout.cell(used[name])
        target.clear()
        target.copy_tree(library_cell)
        replaced.add(name)

unresolved = sorted(set(used) - replaced)
if unresolved:
    sys.exit("no layout for: " + ", ".join(unresolved))

layout.cleanup()
layout.write(gds_path)
print(f"wrote {gds_path}: top {top.name}, {len(replaced)} masters from cell layouts")
