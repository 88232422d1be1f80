import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("top")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
args = parser.parse_args()

# the technology's LEF paths are relative, so every LEF is given by its full path
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# cell layouts replace the LEF abstracts
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty()
           and not cell.name.startswith("fakeram")]
if missing:
    raise SystemExit(f"stream: no layout for {', '.join(sorted(missing)[:10])}")

layout.write(args.gds_file)
print(f"stream: {args.gds_file} written, {layout.cells()} cells")
