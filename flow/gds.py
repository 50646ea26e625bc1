# =============================================================================
# gds.py
# GDS of the final DEF with the kit's cell layouts
# =============================================================================
# Run in KLayout with -rd def_file, -rd gds_file, -rd lef_files, -rd cell_gds
# (lists separated by spaces), -rd tech_file and -rd allow_empty (a regular
# expression for cells without layout).

import re
import sys

import klayout.db as db

lef_list = lef_files.split()
gds_list = cell_gds.split()
empty_ok = re.compile(allow_empty)

# ---- Design -----------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here in full, technology LEF first, or the signal vias are lost.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

design = db.Layout()
design.read(def_file, options)
top = design.top_cell()

# ---- Cell layouts -----------------------------------------------------------

library = db.Layout()
for name in gds_list:
    library.read(name)

layers = {}
for index in library.layer_indexes():
    info = library.get_info(index)
    layers[index] = design.layer(db.LayerInfo(info.layer, info.datatype))

# Cells of the LEF macros take their layouts; the reader's via cells stay
macros = set()
for name in lef_list:
    with open(name) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

missing = []
empty = []
for cell in list(design.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        if empty_ok.fullmatch(cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    for index, target in layers.items():
        cell.shapes(target).insert(source.begin_shapes_rec(index))

if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# ---- Write ------------------------------------------------------------------

# Without time stamps the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
design.write(gds_file, save)
print(f"gds: {top.name} with {len(list(design.each_cell())) - 1} cells, "
      f"{len(empty)} left empty: {' '.join(sorted(empty))}")
