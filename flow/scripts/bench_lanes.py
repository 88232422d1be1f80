#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v"]
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]


def fail(message):
    print(f"bench_lanes: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, seconds):
    with log.open("w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} over {seconds} s, see {log}")


def build(lanes, folder, design, models, jobs):
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)

    # the package copy gets the lane count, and must hold the parameter exactly once
    package = rtl / "thames_pkg.sv"
    text, found = re.subn(r"(localparam\s+int\s+COMBINER_LANES\s*=\s*)\d+\s*;", rf"\g<1>{lanes};",
                          package.read_text())
    if found != 1:
        fail(f"COMBINER_LANES found {found} times in {package}")
    package.write_text(text)

    sources = [str(rtl / Path(name).name) if name.startswith("rtl/") else str(ROOT / name) for name in design["files"]]
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), *WARNINGS,
               "--Mdir", str(folder / "obj"), "--top-module", bench["top"], "-o", "bench", "-j", str(jobs),
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               f"-I{ROOT / 'tb'}", f"-I{rtl}", *[str(path) for path in models],
               *[str(ROOT / name) for name in MACRO_MODELS], *sources, *[str(ROOT / name) for name in bench["files"]],
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    if run(command, folder / "build.log", ROOT, 1200) != 0:
        fail(f"the bench did not build at {lanes} lanes, see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 6])
    # a test is its name and any further plusargs, as in design.json
    parser.add_argument("--tests", nargs="+", default=["ul_rate", "ul_rate_symbols", "ul_eaxc_order",
                                                          "ul_order +ul_cases=117"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "lanes")
    args = parser.parse_args()

    for tool in ("verilator", "yosys"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    shutil.rmtree(args.build, ignore_errors=True)
    args.build.mkdir(parents=True)
    masters = set()
    for name in design["files"]:
        masters |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", (ROOT / name).read_text()))
    models = cell_models(args.build, masters)

    failed = []
    for lanes in args.lanes:
        started = time.time()
        folder = args.build / str(lanes)
        folder.mkdir()
        program = build(lanes, folder, design, models, args.jobs)
        print(f"{lanes} lanes: built in {time.time() - started:.0f} s")
        for test in args.tests:
            started = time.time()
            name, *plusargs = test.split()
            log = folder / f"{'_'.join([name, *[arg.lstrip('+') for arg in plusargs]])}.log"
            run([str(program), f"+test={name}", *plusargs, f"+period_ns={period:g}"], log, ROOT, 300)
            lines = log.read_text(errors="replace").splitlines()
            verdict = [line for line in lines if line.startswith("BENCH ")]
            passed = verdict == ["BENCH PASS"] and not any(line.startswith("ERROR") for line in lines)
            for line in lines:
                if line.startswith(("ERROR", "combiner rate", name)):
                    print(f"{lanes} lanes: {line}")
            print(f"{lanes} lanes: {'PASS' if passed else 'FAIL'} {test} in {time.time() - started:.0f} s, see {log}")
            if not passed:
                failed.append(f"{test} at {lanes} lanes")

    if failed:
        fail(f"{', '.join(failed)}")
    print(f"bench_lanes: PASS {', '.join(args.tests)} at {', '.join(map(str, args.lanes))} lanes")


if __name__ == "__main__":
    main()
