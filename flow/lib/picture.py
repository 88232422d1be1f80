import argparse
import colorsys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--groups", type=int, default=12)
args = parser.parse_args()

# units with the most cells get their own colour, the rest share grey
entries = []
counts = {}
with open(args.boxes) as boxes:
    for line in boxes:
        group, *numbers = line.split()
        entries.append((group, [float(n) for n in numbers]))
        counts[group] = counts.get(group, 0) + 1
named = [g for g in sorted(counts, key=counts.get, reverse=True)
         if g not in ("die", "macro", "clock") and not g.startswith("_")][:args.groups]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for group, box in entries:
    key = group if group in named or group in ("die", "macro", "clock") else "other"
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    top.shapes(layers[key]).insert(db.DBox(*box))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
palette = {"die": 0x000000, "macro": 0x404040, "clock": 0xff0000, "other": 0xc0c0c0}
for rank, group in enumerate(named):
    red, green, blue = colorsys.hsv_to_rgb(rank / max(len(named), 1), 0.75, 0.9)
    palette[group] = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
for key in ["die", "other"] + named + ["clock", "macro"]:
    if key not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
    properties.name = key
    properties.frame_color = palette[key]
    properties.fill_color = palette[key]
    properties.dither_pattern = 1 if key == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"picture: {args.png} {args.width} x {height}, colours: " + ", ".join(named))
