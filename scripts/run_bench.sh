#!/usr/bin/env bash
# Usage: [SOLVER_LANES=N] scripts/run_bench.sh RUN [PLUSARG...]
set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:?usage: [SOLVER_LANES=N] scripts/run_bench.sh RUN [PLUSARG...]}
shift
lanes=${SOLVER_LANES:-}
folder=build/bench${lanes:+_lanes$lanes}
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

# OTHER LANE COUNT
# The bench sets no parameter of tce, so a copy of the top with another default is built instead.
if [ -n "$lanes" ]; then
    top=$folder/tce.sv
    copy=$(mktemp "$folder/tce.XXXXXX")
    sed "s/^\(  parameter int SOLVER_LANES = \)2$/\1$lanes/" rtl/tce.sv > "$copy"
    [ "$(grep -c "^  parameter int SOLVER_LANES = $lanes$" "$copy")" -eq 1 ] \
        || { rm -f "$copy"; echo "no SOLVER_LANES default of 2 in rtl/tce.sv"; exit 1; }
    cmp -s "$copy" "$top" && rm -f "$copy" || mv "$copy" "$top"
    for index in "${!rtl[@]}"; do
        [ "${rtl[$index]}" = rtl/tce.sv ] && rtl[$index]=$top
    done
fi

# BUILD
# Skipped when the sources are those of the last build.
stamp=$(cat "${rtl[@]}" "${bench[@]}" tb/models/*.v "$cells" | sha256sum | cut -d' ' -f1)
if [ -x "$folder/obj/bench" ] && [ "$(cat "$folder/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "bench build of $folder is up to date"
else
    rm -f "$folder/stamp"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP -Wno-TIMESCALEMOD \
            -DFUNCTIONAL --x-initial unique --x-assign unique \
            --top-module tce_tb --Mdir "$folder/obj" -o bench -Irtl \
            "${rtl[@]}" "${bench[@]}" tb/models/*.v "$cells" > "$folder/build.log" 2>&1; then
        grep -m 5 '%Error' "$folder/build.log" || tail -n 5 "$folder/build.log"
        exit 1
    fi
    echo "$stamp" > "$folder/stamp"
fi

# RUN
log=$folder/${run//,/_}.log
"$folder/obj/bench" "+test=$run" "$@" "+period_ns=$period" > "$log" 2>&1 || true
grep -v '^- ' "$log" | tail -n 12
! grep -q 'BENCH FAIL' "$log" && [ "$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -n 1)" = "BENCH PASS" ]
