#!/usr/bin/env python3
import argparse
import math
import sys

import flat_figures

PARTITIONS = ("u_port0", "u_port1", "u_port2", "u_port3")

parser = argparse.ArgumentParser(description="clock insertion and skew across the hierarchy, at the slow corner")
parser.add_argument("folder", nargs="?", default="build/sta_flat", help="figures of flow/scripts/flat_sta.tcl")
args = parser.parse_args()

# {(clock, group): (count, low, high)}, latest arrival of the rising edge at each sink; scan_clk from shift mode,
# every other clock from functional mode
sinks = {}
for session, figures in flat_figures.read_all("clock_trees", args.folder, ["func_slow", "shift_slow"]).items():
    for clock, group, count, low, low_pin, high, high_pin in figures["latency"]:
        if (clock == "scan_clk") != (session == "shift_slow"):
            continue
        if not all(math.isfinite(float(value)) for value in (low, high)):
            flat_figures.fail("clock_trees", f"no arrival of {clock} at {low_pin if low == '-inf' else high_pin}")
        sinks[(clock, group)] = (int(count), float(low), float(high))


def span(clock, groups):
    found = [sinks[(clock, group)] for group in groups if (clock, group) in sinks]
    if len(found) != len(groups):
        missing = [group for group in groups if (clock, group) not in sinks]
        flat_figures.fail("clock_trees", f"{clock} reaches no sink in {' '.join(missing)}")
    return sum(item[0] for item in found), min(item[1] for item in found), max(item[2] for item in found)


rows = []


def row(clock, where, groups, insertion=None, floor=None, skew=None):
    count, low, high = span(clock, groups)
    ok = (insertion is None or high <= insertion) and (floor is None or low >= floor) and (skew is None or high - low <= skew)
    limits = []
    if insertion is not None:
        limits.append(f"{floor}..{insertion}" if floor is not None else f"<={insertion}")
    if skew is not None:
        limits.append(f"skew<={skew}")
    rows.append((clock, where, count, f"{low:.1f}..{high:.1f}", f"{high - low:.1f}", ", ".join(limits), ok))


partition_registers = [f"{name}_registers" for name in PARTITIONS]
# budgets of the plan's clock-tree table, at SS with the late derate
row("core_clk", "top registers and SRAMs", ["top_registers", "top_srams"], insertion=350)
row("core_clk", "partition pins", [f"{name}_pin" for name in PARTITIONS])
for name in PARTITIONS:
    count, _, high = span("core_clk", [f"{name}_registers"])
    _, pin, _ = span("core_clk", [f"{name}_pin"])
    rows.append(("core_clk", f"inside {name}", count, f"{pin:.1f}..{high:.1f}", f"{high - pin:.1f}", "<=250 from pin",
                 high - pin <= 250))
row("core_clk", "partition registers", partition_registers, insertion=450)
row("core_clk", "across the hierarchy", ["top_registers", "top_srams"] + partition_registers, skew=100)
for lane, name in enumerate(PARTITIONS):
    row(f"ru_rx_clk{lane}", f"{name} registers", [f"{name}_registers"], insertion=350, skew=80)
row("ru_tx_clk", "all partitions", partition_registers, insertion=350, skew=80)
row("apb_clk", "top registers", ["top_registers"], insertion=350)
row("scan_clk", "every register and SRAM", ["top_registers", "top_srams"] + partition_registers, insertion=350)
row("scan_clk", "partition pins", [f"{name}_pin" for name in PARTITIONS], insertion=150)
row("scan_clk", "top registers and SRAMs", ["top_registers", "top_srams"])
row("scan_clk", "partition registers", partition_registers)

print(f"{'clock':<11} {'sinks':<24} {'count':>7} {'insertion ps':>16} {'spread':>8}  {'limits':<22} result")
for clock, where, count, insertion, spread, limits, ok in rows:
    print(f"{clock:<11} {where:<24} {count:>7} {insertion:>16} {spread:>8}  {limits:<22} {'pass' if ok else 'MISS'}")
print("latest arrival of the rising edge at the slow corner; partition pins are timed at the first cell inside")
sys.exit(0 if all(row[-1] for row in rows) else 1)
