# GDS merge

import fnmatch
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
source = os.environ["FLOW_IN"] + ".def"
target = os.environ["GDS_OUT"]

# Take the platform's reader settings and layer map, with the flow's LEF files
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

# Resolve the cells from the kit's GDS
libraries = []
for path in os.environ["CELL_GDS_FILES"].split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: {os.path.basename(path)}, {library.cells()} cells")
options.lefdef_config.macro_layouts = libraries

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()
print(f"gds: read {source}, top cell {top.name}")

# Empty the macros that the kit ships no layout for
# Their LEF view would otherwise be streamed as metal, which the layout checks would read as real shapes.
kit_cells = {library.cell(index).name for library in libraries for index in range(library.cells())}
masters = set()
for lef in os.environ["LEF_FILES"].split():
    masters.update(line.split()[1] for line in open(lef) if line.startswith("MACRO "))
allowed_empty = os.environ["GDS_ALLOW_EMPTY"].split()
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = []
for name in sorted((placed & masters) - kit_cells):
    cell = layout.cell(name)
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed_empty):
        cell.clear()
        print(f"gds: {name} left empty")
    else:
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")

layout.write(target)
print(f"gds: wrote {target}, {os.path.getsize(target) / 1e6:.1f} MB")
