#!/usr/bin/env python3
"""Place each marker of one DRC rule against the kit's SRAM abstracts.

The kit's fakeram LEF views draw their M4 supply rectangles from x = 0.048 um and their signal pins from x = 0 to
0.024 um, 24 nm apart, where the deck's M4.S.2 asks for 40 nm. A GDS that draws the abstracts' pins therefore
carries M4.S.2 markers inside every SRAM, at the pin edge, whatever the top's own routing does. This script takes
the marker list of a drc run, the final DEF (placements and orientations) and the kit's LEF views, and fails
unless every marker of the rule is an edge of a pin or supply rectangle of one SRAM instance. It prints what it
counted, and exits 1 on any marker that no SRAM explains, on a file it cannot read, or on a rule with no marker
line at all when --expect is given.

usage: sram_pin_markers.py VIOLATIONS DEF LEF... [--rule M4.S.2] [--layer M4] [--expect]
"""
import argparse
import re
import sys

TOL = 0.0015  # um: marker edges are written with three decimals


def fail(message):
    print(f"FAIL sram_pin_markers: {message}")
    sys.exit(1)


def read_lef(path, layer):
    """macro name -> (width, height, [(name, x0, y0, x1, y1)]) for the layer's pin and supply rectangles"""
    macros = {}
    name = size = None
    pin = None
    rects = []
    on_layer = False
    in_obs = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, rects, size, pin, in_obs = words[1], [], None, None, False
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin, on_layer = words[1], False
            elif words[0] == "OBS":
                in_obs, pin = True, None
            elif words[0] == "LAYER":
                on_layer = words[1] == layer
            elif words[0] == "RECT" and on_layer and pin and not in_obs:
                x0, y0, x1, y1 = map(float, words[1:5])
                rects.append((pin, x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    fail(f"{path}: macro {name} has no SIZE")
                macros[name] = (size[0], size[1], rects)
                name = None
    return macros


def read_placements(path, macros):
    """instances of the given macros: (instance, macro, x, y, orientation) in um"""
    placed = []
    scale = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in macros:
                if scale is None:
                    fail(f"{path}: placements before UNITS")
                placed.append((match.group(1), match.group(2), int(match.group(3)) / scale,
                               int(match.group(4)) / scale, match.group(5)))
    return placed


def transform(rect, width, height, x, y, orient):
    pin, x0, y0, x1, y1 = rect
    if orient == "N":
        return pin, x + x0, y + y0, x + x1, y + y1
    if orient == "FN":
        return pin, x + width - x1, y + y0, x + width - x0, y + y1
    if orient == "S":
        return pin, x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orient == "FS":
        return pin, x + x0, y + height - y1, x + x1, y + height - y0
    fail(f"orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--expect", action="store_true", help="fail when the rule has no marker")
    args = parser.parse_args()

    macros = {}
    for lef in args.lefs:
        macros.update(read_lef(lef, args.layer))
    if not macros:
        fail("no macro read from the LEF files")
    placed = read_placements(args.def_file, macros)
    if not placed:
        fail(f"no instance of {', '.join(sorted(macros))} in {args.def_file}")

    # vertical and horizontal edges of every pin and supply rectangle, by instance
    edges = []
    for instance, macro, x, y, orient in placed:
        width, height, rects = macros[macro]
        for rect in rects:
            pin, x0, y0, x1, y1 = transform(rect, width, height, x, y, orient)
            kind = "supply" if pin in ("VDD", "VSS") else "signal"
            edges.append((instance, kind, "v", x0, y0, y1))
            edges.append((instance, kind, "v", x1, y0, y1))
            edges.append((instance, kind, "h", y0, x0, x1))
            edges.append((instance, kind, "h", y1, x0, x1))

    def explain(x0, y0, x1, y1):
        if abs(x0 - x1) <= TOL:
            lo, hi = sorted((y0, y1))
            for instance, kind, axis, at, a, b in edges:
                if axis == "v" and abs(at - x0) <= TOL and a - TOL <= lo and hi <= b + TOL:
                    return instance, kind
        if abs(y0 - y1) <= TOL:
            lo, hi = sorted((x0, x1))
            for instance, kind, axis, at, a, b in edges:
                if axis == "h" and abs(at - y0) <= TOL and a - TOL <= lo and hi <= b + TOL:
                    return instance, kind
        return None

    markers = 0
    unexplained = []
    kinds = {}
    instances = set()
    try:
        lines = open(args.violations).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.violations}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0] != args.rule:
            continue
        if len(words) != 5:
            fail(f"unparsed marker line: {line}")
        markers += 1
        found = explain(*map(float, words[1:5]))
        if found is None:
            unexplained.append(line)
        else:
            instances.add(found[0])
            kinds[found[1]] = kinds.get(found[1], 0) + 1
    if args.expect and markers == 0:
        fail(f"no {args.rule} marker in {args.violations}")
    print(f"sram_pin_markers: {markers} {args.rule} marker edges, {markers - len(unexplained)} on the "
          f"{args.layer} pin and supply rectangles of {len(instances)} SRAM instances "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), {len(unexplained)} elsewhere")
    for line in unexplained[:20]:
        print(f"  not at an SRAM's own rectangle: {line}")
    if unexplained:
        fail(f"{len(unexplained)} {args.rule} marker edges lie elsewhere than on an SRAM's own rectangles")
    print("PASS sram_pin_markers")


if __name__ == "__main__":
    main()
