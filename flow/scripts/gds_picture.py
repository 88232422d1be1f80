"""Layout picture of a level's GDS: routing layers M2 to M7 in colour, macros and partitions in outline, and, if
given, the detailed router's remaining violations as black boxes.

    python3 flow/scripts/gds_picture.py build/thames_fhm/final.gds runs/thames_fhm_final.png \
        --drc build/thames_fhm/route_drc.rpt

Fails when the GDS cannot be read, holds no routing shapes, or the violation report has no parsable entry.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 stream layers of the routing metals with a stipple each (KLayout's dither patterns), so that the
# supply straps on the upper layers leave the signal wiring below them visible
METALS = [("M2", 20, 0x4080ff, 0), ("M3", 30, 0x30a030, 0), ("M4", 40, 0xe09000, 2), ("M5", 50, 0xe04040, 3),
          ("M6", 60, 0xa040e0, 9), ("M7", 70, 0x008080, 9)]
BOUNDARY = 235  # the kit's cell and macro boundary layer

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--drc", help="the detailed router's -output_drc report")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"gds_picture: {args.gds} has no single top cell")

shapes = 0
for name, number, _, _ in METALS:
    index = layout.find_layer(number, 0)
    if index is not None:
        shapes += top.begin_shapes_rec(index).at_end() is False
if shapes == 0:
    sys.exit(f"gds_picture: {args.gds} holds no shapes on {', '.join(m[0] for m in METALS)}")

markers = 0
if args.drc:
    text = open(args.drc).read()
    boxes = re.findall(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", text)
    entries = text.count("violation type:")
    if entries != len(boxes):
        sys.exit(f"gds_picture: {args.drc} holds {entries} violations but {len(boxes)} readable boxes")
    marker_layer = layout.layer(1000, 0)
    for x0, y0, x1, y1 in boxes:
        # each marker grown to 0.4 um so that it shows at this scale
        box = db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(0.2, 0.2)
        top.shapes(marker_layer).insert(box)
        markers += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
# draw in this thread, so that the image holds every layer
view.set_config("drawing-workers", "0")
cellview = view.show_layout(layout, False)
view.clear_layers()
entries = list(METALS)
entries.append(("boundary", BOUNDARY, 0x000000, 1))
if markers:
    entries.append(("violations", 1000, 0x000000, 0))
for name, number, colour, pattern in entries:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{cellview + 1}"
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"gds_picture: {args.png} {args.width} x {height}, {markers} violation markers")
