#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# The views are written by the same timer from the same netlist and parasitics that the netlist sessions
# read, so they should repeat the netlist's figures up to the interpolation of the output load tables. 5 ps is
# well inside the 8 ps hold uncertainty that the chip's checks on these ports also carry.
TOLERANCE_PS = 5.0

parser = argparse.ArgumentParser(description="hand-off views against each other and against the netlist")
parser.add_argument("handoff", help="folder with one subfolder of views per level")
parser.add_argument("levels", nargs="+", help="levels, each checked with flow/LEVEL/setup.tcl and its SDC")
parser.add_argument("--build", default="build", help="build folder that holds each level's final.odb")
parser.add_argument("--corners", default=",".join(CORNERS))
args = parser.parse_args()

handoff = Path(args.handoff)
log_dir = handoff / "log"
log_dir.mkdir(parents=True, exist_ok=True)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def setup_list(level, name):
    text = Path(f"flow/{level}/setup.tcl").read_text()
    found = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.MULTILINE)
    if not found:
        raise SystemExit(f"check_views: no '{name}' in flow/{level}/setup.tcl")
    return found.group(1).split()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def netlist_ports(path, module):
    text = Path(path).read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise SystemExit(f"check_views: no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body.group(0), re.MULTILINE):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    return ports


def lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {macro}\b.*?^END {macro}\b", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise SystemExit(f"check_views: no macro {macro} in {path}")
    pins, supplies = {}, {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(0), re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION (\w+)", block).group(1).lower()
        use = re.search(r"USE (\w+)", block)
        use = use.group(1).upper() if use else "SIGNAL"
        (supplies if use in ("POWER", "GROUND") else pins)[name] = direction
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(0))
    return pins, supplies, (float(size.group(1)), float(size.group(2)))


def liberty_pins(path, cell):
    text = Path(path).read_text()
    start = re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text)
    if not start:
        raise SystemExit(f"check_views: no cell {cell} in {path}")
    pins = {}
    for name, direction in re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]):
        pins[name] = direction
    return pins


def clock_tree_paths(path):
    # {(pin, min|max, rise|fall): ps} from the view's clock tree path arcs
    text = Path(path).read_text()
    found = {}
    for pin, body in re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;(.*?)\n    \}',
                                text, re.DOTALL):
        for side, rise, fall in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*"
                                           r'values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\)',
                                           body):
            found[(pin, side, "rise")] = float(rise)
            found[(pin, side, "fall")] = float(fall)
    return found


def outside_output_tables(path, early_path):
    # line numbers where the early view departs from the view other than in its name, its comment and the delay
    # tables of its register-to-output arcs
    lines = Path(path).read_text().splitlines()
    early = Path(early_path).read_text().splitlines()
    if len(lines) != len(early):
        return [min(len(lines), len(early)) + 1]
    apart = []
    kind = table = None
    for number, (line, other) in enumerate(zip(lines, early), 1):
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
        found = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
        if found:
            table = found.group(1)
        if line == other:
            continue
        if re.match(r"\s*(library\s*\(|comment\s*:)", line):
            continue
        if (kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall")
                and re.match(r'\s*values\("', line) and re.match(r'\s*values\("', other)):
            continue
        apart.append(number)
    return apart


def compare_pins(level, reference_name, reference, other_name, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if missing or extra or turned:
        fail(f"{level}: {other_name} against {reference_name}: {len(missing)} pins missing {missing[:5]}, "
             f"{len(extra)} extra {extra[:5]}, {len(turned)} with another direction {turned[:5]}")
    else:
        passed(f"{level}: {other_name} has the {len(reference)} pins and directions of {reference_name}")


def run(command, log, env=None):
    with open(log, "w") as output:
        result = subprocess.run(["/usr/bin/time", "-f", "session: %e s, %M kB"] + command, stdout=output,
                                stderr=subprocess.STDOUT, env=env)
    usage = re.findall(r"^session: (\S+) s, (\d+) kB$", Path(log).read_text(), re.MULTILINE)
    if usage:
        seconds, kilobytes = usage[-1]
        print(f"info {Path(log).stem}: {float(seconds):.0f} s, {int(kilobytes) / 1e6:.2f} GB")
    return result.returncode == 0


def read_figures(path):
    figures = {"input": {}, "output": {}, "sink": [], "clock": []}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"check_views: {path} is incomplete")
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "input":
            port, rf, clock, check, edge, value = words[1:]
            figures["input"][(port, rf, clock, check, edge)] = float(value)
        elif words[0] == "output":
            port, rf, clock, edge, side, value = words[1:]
            figures["output"][(port, rf, clock, edge, side)] = float(value)
        elif words[0] == "sink":
            figures["sink"].append((words[1], words[2], words[3], words[4], words[5], float(words[6])))
        elif words[0] == "clock":
            figures["clock"].append(words[1:])
        else:
            raise SystemExit(f"check_views: unparsed line in {path}: {line}")
    return figures


def compare_figures(label, netlist, view):
    worst, worst_key, missing, extra = 0.0, None, [], []
    for key in sorted(set(netlist) | set(view)):
        if key not in view:
            missing.append(key)
        elif key not in netlist:
            extra.append(key)
        else:
            difference = view[key] - netlist[key]
            if abs(difference) > abs(worst):
                worst, worst_key = difference, key
    message = (f"{label}: {len(netlist)} netlist figures, largest difference {worst:+.2f} ps "
               f"({' '.join(worst_key) if worst_key else 'none'})")
    if not netlist:
        fail(f"{label}: the netlist session gave no figures")
    elif missing or extra or abs(worst) > TOLERANCE_PS:
        fail(f"{message}, {len(missing)} not in the view {[' '.join(key) for key in missing[:3]]}, "
             f"{len(extra)} only in the view {[' '.join(key) for key in extra[:3]]}")
    else:
        passed(message)


corners = args.corners.split(",")
for level in args.levels:
    folder = handoff / level
    macros = setup_list(level, "macros")
    blocks = setup_list(level, "blocks")
    top_layer = re.search(r"^set max_routing_layer (\S+)", Path(f"flow/{level}/setup.tcl").read_text(), re.MULTILINE).group(1)

    # pins and directions in every view, against the netlist with supplies
    pg_netlist = netlist_ports(folder / f"{level}_pg.v", level)
    netlist = netlist_ports(folder / f"{level}.v", level)
    supply_ports = {name: direction for name, direction in pg_netlist.items() if name not in netlist}
    signal_ports = {name: direction for name, direction in pg_netlist.items() if name in netlist}
    compare_pins(level, "netlist with supplies", signal_ports, "netlist", netlist)
    pins, supplies, size = lef_pins(folder / f"{level}.lef", level)
    compare_pins(level, "netlist", signal_ports, "LEF", pins)
    compare_pins(level, "supply ports of the netlist", supply_ports, "LEF supply pins", supplies)
    for corner in corners:
        liberty = liberty_pins(folder / f"{level}_{corner}.lib", level)
        # the timer writes a supply port as an input pin without arcs; its name must still be the netlist's
        listed = sorted(name for name in liberty if name in supply_ports)
        if listed:
            print(f"info {level}: Liberty {corner} lists the supply ports {', '.join(listed)} as {liberty[listed[0]]} pins")
        compare_pins(level, "netlist", signal_ports, f"Liberty {corner}",
                     {name: direction for name, direction in liberty.items() if name not in supply_ports})
        early = liberty_pins(folder / f"{level}_{corner}_early.lib", level)
        compare_pins(level, "netlist", signal_ports, f"early Liberty {corner}",
                     {name: direction for name, direction in early.items() if name not in supply_ports})
        apart = outside_output_tables(folder / f"{level}_{corner}.lib", folder / f"{level}_{corner}_early.lib")
        if apart:
            fail(f"{level}: early Liberty {corner} differs from Liberty {corner} outside the register-to-output "
                 f"delay tables in {len(apart)} lines, first at line {apart[0]}")
        else:
            passed(f"{level}: early Liberty {corner} equals Liberty {corner} outside the register-to-output delay tables")

    # the abstract read back, and the layout's outline
    abstract = log_dir / f"{level}_abstract.figures"
    env = dict(os.environ, VIEW_DESIGN=level, VIEW_DATABASE=f"{args.build}/{level}/final.odb",
               VIEW_LEF=str(folder / f"{level}.lef"), VIEW_FIGURES=str(abstract))
    if not run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/scripts/view_abstract.tcl"],
               log_dir / f"{level}_abstract.log", env):
        fail(f"{level}: the LEF does not read back (see {log_dir}/{level}_abstract.log)")
    else:
        lines = abstract.read_text().splitlines()
        words = lines[0].split()
        width, height, die_width, die_height = int(words[1]), int(words[2]), int(words[4]), int(words[5])
        if (width, height) != (die_width, die_height):
            fail(f"{level}: LEF size {width} x {height} nm against the die's {die_width} x {die_height} nm")
        else:
            passed(f"{level}: LEF size {width / 1000:.3f} x {height / 1000:.3f} um, the die's")
        # the free M7 tracks matter at the level that routes on M7
        counts = [line.split() for line in lines if line.startswith("m7 ")]
        if top_layer == "M7" and not counts:
            fail(f"{level}: the LEF read back gives no count of free M7 tracks")
        elif top_layer == "M7":
            tracks, whole, share = int(counts[0][2]), int(counts[0][4]), float(counts[0][6])
            print(f"info {level}: M7 read back from the LEF: {whole} of {tracks} tracks free over the whole "
                  f"height ({100.0 * whole / tracks:.1f}%), {100.0 * share:.1f}% of all track length free")
            runs = [line.split()[1:] for line in lines if line.startswith("m7_free ")]
            print(f"info {level}: free M7 tracks in runs (x from, to in um, tracks): "
                  + ", ".join(f"{start}-{end} ({count})" for start, end, count in runs))
            if whole * 3 < tracks:
                fail(f"{level}: the LEF leaves {whole} of {tracks} M7 tracks free over the core's height, "
                     f"fewer than the third that the chip reserves")
    script = ("import sys, klayout.db as db\n"
              "layout = db.Layout(); layout.read(sys.argv[1])\n"
              "box = layout.top_cell().dbbox(); print(layout.top_cell().name, box.left, box.bottom, box.right, box.top)\n")
    result = subprocess.run([os.environ.get("PYTHON_EXE", sys.executable), "-c", script, str(folder / f"{level}.gds")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{level}: the GDS does not read: {result.stderr.strip()[-200:]}")
    else:
        name, left, bottom, right, top = result.stdout.split()
        outline = (float(left), float(bottom), float(right), float(top))
        if name != level or any(abs(a - b) > 0.0005 for a, b in zip(outline, (0.0, 0.0, *size))):
            fail(f"{level}: GDS top cell {name} spans ({left}, {bottom}) to ({right}, {top}) um against the LEF's "
                 f"(0, 0) to {size}")
        else:
            passed(f"{level}: GDS top cell {name} spans the LEF's outline")

    # every Liberty corner links with a netlist that instantiates it, and repeats the netlist's timing
    wrapper = log_dir / f"{level}_wrapper.v"
    declarations = []
    connections = []
    text = Path(folder / f"{level}.v").read_text()
    body = re.search(rf"^module {level}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL).group(0)
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  body, re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            declarations.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
            connections.append(f"    .{name}({name})")
    names = ", ".join(line.split()[-1].rstrip(";") for line in declarations)
    wrapper.write_text(f"module {level}_wrapper ({names});\n" + "\n".join(declarations) + "\n\n"
                       f"  {level} u_core (\n" + ",\n".join(connections) + ");\nendmodule\n")

    for corner in corners:
        children = [str(handoff / block / f"{block}_{corner}.lib") for block in blocks]
        platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
        memories = [str(platform / f"{macro}.lib") for macro in macros]
        netlist_figures = log_dir / f"{level}_{corner}_netlist.figures"
        env = dict(os.environ, VIEW_KIND="netlist", VIEW_DESIGN=level, VIEW_CORNER=corner, VIEW_TOP=level,
                   VIEW_NETLIST=str(folder / f"{level}.v"), VIEW_SPEF=str(folder / f"{level}_{corner}.spef"),
                   VIEW_LIBERTY=" ".join(memories + children), VIEW_BLOCKS=" ".join(blocks),
                   VIEW_SDC=f"flow/constraints/{level}.sdc", VIEW_FIGURES=str(netlist_figures))
        if blocks:
            env["VIEW_LIBERTY_EARLY"] = " ".join(str(handoff / block / f"{block}_{corner}_early.lib") for block in blocks)
        if not run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/scripts/view_timing.tcl"],
                   log_dir / f"{level}_{corner}_netlist.log", env):
            fail(f"{level} {corner}: the netlist session stopped (see {log_dir}/{level}_{corner}_netlist.log)")
            continue
        passed(f"{level} {corner}: the netlist links with {', '.join(Path(name).name for name in memories + children) or 'the kit cells'}"
               f"{' (early views for min analysis)' if blocks else ''} and its parasitics annotate every driver")
        reference = read_figures(netlist_figures)

        clocks = log_dir / f"{level}_{corner}_clocks.tcl"
        lines = []
        for name, period, waveform, sources in reference["clock"]:
            lines.append(f"create_clock -name {name} -period {period} -waveform {{{waveform.replace(',', ' ')}}} "
                         f"[get_ports {{{sources.replace(',', ' ')}}}]")
        clocks.write_text("\n".join(lines) + "\n")
        view_figures = log_dir / f"{level}_{corner}_view.figures"
        env = dict(os.environ, VIEW_KIND="view", VIEW_DESIGN=level, VIEW_CORNER=corner, VIEW_TOP=f"{level}_wrapper",
                   VIEW_NETLIST=str(wrapper), VIEW_LIBERTY=str(folder / f"{level}_{corner}.lib"), VIEW_BLOCKS=level,
                   VIEW_CLOCKS=str(clocks), VIEW_FIGURES=str(view_figures))
        if not run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/scripts/view_timing.tcl"],
                   log_dir / f"{level}_{corner}_view.log", env):
            fail(f"{level} {corner}: the Liberty view does not link or time (see {log_dir}/{level}_{corner}_view.log)")
            continue
        passed(f"{level} {corner}: the Liberty view links with the kit cells under a netlist that instantiates it")
        view = read_figures(view_figures)

        compare_figures(f"{level} {corner} input to register", reference["input"], view["input"])
        latest = {key: value for key, value in reference["output"].items() if key[4] == "max"}
        compare_figures(f"{level} {corner} register to output, latest", latest,
                        {key: value for key, value in view["output"].items() if key[4] == "max"})
        earliest = {key: value for key, value in reference["output"].items() if key[4] == "min"}

        # The view alone times every register-to-output arc at the latest arrival, so its earliest figures are
        # shown and not judged; the early view, read for min analysis, must repeat the netlist's.
        alone = [view["output"][key] - value for key, value in earliest.items() if key in view["output"]]
        if alone:
            print(f"info {level} {corner}: register to output, earliest, with the Liberty view alone: "
                  f"up to {max(alone, key=abs):+.2f} ps from the netlist")
        early_figures = log_dir / f"{level}_{corner}_early.figures"
        env = dict(env, VIEW_LIBERTY_EARLY=str(folder / f"{level}_{corner}_early.lib"), VIEW_FIGURES=str(early_figures))
        if not run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/scripts/view_timing.tcl"],
                   log_dir / f"{level}_{corner}_early.log", env):
            fail(f"{level} {corner}: the early view read for min analysis does not link or time "
                 f"(see {log_dir}/{level}_{corner}_early.log)")
        else:
            passed(f"{level} {corner}: the early view links for min analysis beside the Liberty view for max analysis")
            early = read_figures(early_figures)
            compare_figures(f"{level} {corner} input to register, early view for min analysis", reference["input"],
                            early["input"])
            compare_figures(f"{level} {corner} register to output, earliest, early view for min analysis", earliest,
                            {key: value for key, value in early["output"].items() if key[4] == "min"})

        # insertion delay at the level's sinks, a block's own insertion added at its clock pins
        inner = {}
        for block in blocks:
            for (pin, side, rf), value in clock_tree_paths(handoff / block / f"{block}_{corner}.lib").items():
                inner[(block, pin, side, rf)] = value
        measured = {}
        sources = {name: source for name, _, _, source in reference["clock"]}
        for kind, pin, clock, rf, side, value in reference["sink"]:
            if "," in sources[clock]:
                raise SystemExit(f"check_views: clock {clock} has several source pins, which the view cannot state")
            if kind == "block":
                instance, block_pin = pin.rsplit("/", 1)
                block = next(block for block in blocks if (block, block_pin, side, rf) in inner)
                value += inner[(block, block_pin, side, rf)]
            key = (sources[clock], side, rf)
            pick = min if side == "min" else max
            measured[key] = pick(measured.get(key, value), value)
        stated = clock_tree_paths(folder / f"{level}_{corner}.lib")
        compare_figures(f"{level} {corner} clock insertion (clock tree paths)", measured, stated)
        stated = clock_tree_paths(folder / f"{level}_{corner}_early.lib")
        compare_figures(f"{level} {corner} clock insertion (clock tree paths), early view", measured, stated)

print(f"tolerance {TOLERANCE_PS} ps on every timing figure")
if failures:
    print(f"check_views: {len(failures)} checks failed")
    sys.exit(1)
print("check_views: all checks pass")
