#!/usr/bin/env bash
# Clock-tree figures of the top's routed database, before its ECO: the routed netlist is written from
# build/thames_fhm/routed.odb, and flow/scripts/flat_sta.tcl times it flat with the partition's final netlist
# and parasitics in func and shift mode at the slow corner; flow/scripts/clock_trees.py reads the result.
# Usage: flow/scripts/routed_clock_trees.sh OUT_DIR [BUILD]. Exits with clock_trees.py's status.
set -u -o pipefail
out=${1:?usage: routed_clock_trees.sh OUT_DIR [BUILD]}
build=${2:-build}
mkdir -p "$out"
for file in "$build/thames_fhm/routed.odb" "$build/thames_fhm/routed.spef" "$build/ru_port/final.v" "$build/ru_port/final.spef"; do
  [ -f "$file" ] || { echo "routed_clock_trees: $file is missing"; exit 1; }
done
printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$build/thames_fhm/routed.odb" "$out/routed.v" \
  > "$out/netlist.tcl"
openroad -no_init -no_splash -threads 1 -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { echo "routed_clock_trees: netlist failed"; exit 1; }
for session in func_slow shift_slow; do
  FLAT_MODE=${session%_*} FLAT_CORNER=${session#*_} FLAT_DIR=$out TOP_NETLIST=$out/routed.v \
    PORT_NETLIST=$build/ru_port/final.v TOP_SPEF=$build/thames_fhm/routed.spef PORT_SPEF=$build/ru_port/final.spef \
    sta -no_init -no_splash -threads 1 -exit flow/scripts/flat_sta.tcl > "$out/$session.log" 2>&1 &
done
wait
python3 flow/scripts/clock_trees.py "$out"
