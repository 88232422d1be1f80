import argparse
import re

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
# regions and placement blockages have no layer in the kit's map, so the reader would give them a free number (31/0)
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# cell layouts replace the LEF abstracts
replaced = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

with open(args.def_file) as text:
    design = text.read()
components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", design, re.MULTILINE | re.DOTALL)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(0), re.MULTILINE)) if components else set()
missing = sorted(name for name in masters - replaced if not name.startswith("fakeram"))
if missing:
    raise SystemExit(f"stream: no layout for {', '.join(missing[:10])}")

# Routing vias come from the technology LEF. Where it was not found, the DEF still reads, only with warnings,
# and its wires lose their vias, so every via that the routing names must have a definition.
defined = set()
for lef in args.lef:
    with open(lef) as text:
        defined.update(re.findall(r"^VIA\s+(\S+)", text.read(), re.MULTILINE))
vias = re.search(r"^VIAS\b.*?^END VIAS", design, re.MULTILINE | re.DOTALL)
if vias:
    defined.update(re.findall(r"^\s*-\s+(\S+)", vias.group(0), re.MULTILINE))
used = set()
for section in re.findall(r"^(?:SPECIAL)?NETS\b.*?^END (?:SPECIAL)?NETS", design, re.MULTILINE | re.DOTALL):
    used.update(re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_]\w*)", section))
used -= {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE"}
if not used:
    raise SystemExit(f"stream: {args.def_file} names no via")
if undefined := sorted(used - defined):
    raise SystemExit(f"stream: no definition of the vias {', '.join(undefined[:10])}")
print(f"stream: {len(used)} via kinds used, all defined")

# The reader joins a routed statement of more than two points into one path with the last point's extension, which
# loses the end of the segment before a short end segment. OpenROAD writes one segment per statement, so such a
# statement is refused here rather than drawn again. A patch (RECT) is read as it stands.
nets = re.search(r"^NETS\b.*?^END NETS", design, re.MULTILINE | re.DOTALL)
statements = re.findall(r"(?:ROUTED|NEW)\s+M\d\S*(.*?)(?=\bNEW\b|;)", nets.group(0) if nets else "", re.DOTALL)
joined = 0
for statement in statements:
    points = re.findall(r"\(([^)]*)\)", re.sub(r"\bRECT\s*\([^)]*\)", "", statement))
    if len(points) > 2 and any(len(point.split()) > 2 for point in points):
        joined += 1
if joined:
    raise SystemExit(f"stream: {joined} routed statements of more than two points carry an end extension, which the reader shortens")
print(f"stream: {len(statements)} routed statements, none joined by the reader")

layout.write(args.gds_file)
print(f"stream: {args.gds_file} written, {layout.cells()} cells")
