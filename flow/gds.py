import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--abstract", nargs="*", default=[])
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.technology] + arguments.lef + arguments.cells:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# reader settings of the platform
# the technology names its LEF files relative to the DEF's folder, which loses
# every via of a DEF written elsewhere with only a warning, so the LEF files
# are given here with their full paths.
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
if not layout.has_cell(arguments.top):
    fail(f"{arguments.def_file} has no cell {arguments.top}")

# cell layouts over the LEF views
for path in arguments.cells:
    layout.read(path)

top = layout.cell(arguments.top)
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(top)

# every cell but the macros without layout must have shapes of its own
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or cell.name in arguments.abstract:
        continue
    if all(cell.shapes(layer).is_empty() for layer in merged.layer_indexes()):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

# routing vias of the top cell, which the reader makes cells of their own
vias = sum(1 for instance in merged_top.each_inst() if instance.cell.name.startswith("VIA_"))
if vias == 0:
    fail("no routing vias in the top cell")

merged.write(arguments.gds_file)
print(f"gds: {arguments.gds_file}, {sum(1 for _ in merged.each_cell())} cells, {vias} routing vias in the top cell")
