#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/unit_gain
seed="${SEED:-1}"
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
cells="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
libs="$kit/lib/NLDM"
mkdir -p "$build"

for tool in verilator yosys; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
for file in "$cells" "$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$libs/fakeram_256x64.lib" \
            "$libs/fakeram7_128x64.lib"; do
    [ -f "$file" ] || { echo "FAIL: $file not found" >&2; exit 1; }
done

units="rtl/tce_gain_path.sv rtl/tce_converter.sv rtl/tce_interp.sv"
common="rtl/tce_clock_gate.sv rtl/tce_sram_256x64.sv rtl/tce_sram_128x64.sv"
models="tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v"

# LINT WAIVERS
# Two geometry inputs are fixed by the unit boundary and are not needed inside.
cat > "$build/waiver.vlt" <<EOF
\`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*tb/models/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_gain_path.sv" -match "*'cur_width_beats'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_gain_path.sv" -match "*'cur_height'*"
EOF

# LINT
for unit in tce_converter tce_interp tce_gain_path; do
    echo "=== lint $unit"
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$build/waiver.vlt" \
        --top-module "$unit" $units $common $models -v "$cells"
done

# YOSYS CHECK AND SYNTHESIS
echo "=== yosys tce_gain_path"
yosys -q -l "$build/synth_tce_gain_path.log" -p "
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_liberty -lib $libs/fakeram_256x64.lib
    read_liberty -lib $libs/fakeram7_128x64.lib
    read_slang $units $common --top tce_gain_path
    hierarchy -top tce_gain_path
    proc
    check -assert
    synth -top tce_gain_path
    tee -o $build/stat_tce_gain_path.txt stat"
grep -E "^ +[0-9]+ +cells$|Number of cells" "$build/stat_tce_gain_path.txt" | tail -1

# BENCH
bench=tce_gain_path_tb
echo "=== bench $bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    --top-module "$bench" --Mdir "$build/obj_$bench" -o "$bench" \
    "tb/unit/$bench.sv" $units $common $models -v "$cells" > "$build/build_$bench.log" 2>&1 \
    || { tail -30 "$build/build_$bench.log"; echo "FAIL: $bench does not build"; exit 1; }
"$build/obj_$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run_$bench.log"
grep -q "^$bench: PASS" "$build/run_$bench.log" || { echo "FAIL: $bench"; exit 1; }

echo "unit_gain: PASS"
