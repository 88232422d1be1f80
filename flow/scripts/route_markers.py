#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")

parser = argparse.ArgumentParser(description="count the detailed router's markers of each pass by place")
parser.add_argument("folder", help="build folder of a level, holding route_drc.rpt-N.rpt")
parser.add_argument("--area", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                    help="a window in um, counted by marker centre; may repeat")
parser.add_argument("--bin", type=float, default=20.0, help="bin size in um for the last pass")
args = parser.parse_args()

reports = sorted(Path(args.folder).glob("route_drc.rpt-*.rpt"), key=lambda p: int(p.stem.split("-")[-1]))
if not reports:
    sys.exit(f"route_markers: no route_drc.rpt-N.rpt in {args.folder}")

# markers of one report: type, layer and centre
def markers(path):
    found = []
    kind = None
    for line in path.read_text().splitlines():
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        match = BOX.search(line)
        if match:
            x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
            found.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
        elif line.startswith("\tbbox"):
            sys.exit(f"route_markers: unreadable line in {path}: {line.strip()}")
    if not found and path.stat().st_size > 0:
        sys.exit(f"route_markers: no marker read from the non-empty {path}")
    return found

print("pass markers " + " ".join("window%d" % (k + 1) for k in range(len(args.area))))
for path in reports:
    found = markers(path)
    counts = [sum(1 for _, _, x, y in found if x0 <= x < x1 and y0 <= y < y1) for x0, y0, x1, y1 in args.area]
    print(path.stem.split("-")[-1], len(found), *counts)

last = markers(reports[-1])
print(f"\n{reports[-1].name}: by type and layer, then by {args.bin:g} um bin (x, y of its corner)")
for (kind, layer), count in collections.Counter((k, l) for k, l, _, _ in last).most_common(8):
    print(f"    {count:6d} {kind} {layer}")
bins = collections.Counter((int(x // args.bin * args.bin), int(y // args.bin * args.bin)) for _, _, x, y in last)
for (x, y), count in bins.most_common(8):
    print(f"    {count:6d} x {x} y {y}")
