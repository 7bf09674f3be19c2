#!/usr/bin/env bash
# Usage: scripts/run_bench.sh RUN [PLUSARG...]
set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:?usage: scripts/run_bench.sh RUN [PLUSARG...]}
shift
folder=build/bench
mkdir -p "$folder"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "${rtl[@]}" "${bench[@]}" "$cells"; do
    [ -f "$file" ] || { echo "missing $file"; exit 1; }
done
compgen -G "tb/models/*.v" > /dev/null || { echo "no macro models in tb/models"; exit 1; }

# BUILD
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP -Wno-TIMESCALEMOD \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module tce_tb --Mdir "$folder/obj" -o bench -Irtl \
        "${rtl[@]}" "${bench[@]}" tb/models/*.v "$cells" > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log" || tail -n 5 "$folder/build.log"
    exit 1
fi

# RUN
log=$folder/$run.log
"$folder/obj/bench" "+test=$run" "$@" "+period_ns=$period" > "$log" 2>&1 || true
grep -v '^- ' "$log" | tail -n 12
! grep -q 'BENCH FAIL' "$log" && [ "$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -n 1)" = "BENCH PASS" ]
