#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/unit_pixel
seed="${SEED:-1}"
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
cells="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
libs="$kit/lib/NLDM"
mkdir -p "$build"

for tool in verilator yosys; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
for file in "$cells" "$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$libs/fakeram7_64x28.lib"; do
    [ -f "$file" ] || { echo "FAIL: $file not found" >&2; exit 1; }
done

common="rtl/tce_clock_gate.sv rtl/tce_sram_64x28.sv"
models="tb/models/fakeram7_64x28.v"

# LINT WAIVERS
# The ports below are fixed by the unit boundaries and are not needed inside.
cat > "$build/waiver.vlt" <<EOF
\`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*tb/models/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_pixel_in.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_pixel_in.sv" -match "*'next_width_px'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_power_est.sv" -match "*'init_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_power_est.sv" -match "*'s1_valid'*"
lint_off -rule PROCASSINIT -file "*rtl/tce_power_est.sv" -match "*'checking'*"
EOF

# LINT
for unit in tce_pixel_in tce_power_est tce_pixel_gain; do
    echo "=== lint $unit"
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$build/waiver.vlt" \
        --top-module "$unit" "rtl/$unit.sv" $common $models -v "$cells"
done

# YOSYS CHECK AND SYNTHESIS
for unit in tce_pixel_in tce_power_est tce_pixel_gain; do
    echo "=== yosys $unit"
    yosys -q -l "$build/synth_$unit.log" -p "
        read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
        read_liberty -lib $libs/fakeram7_64x28.lib
        read_slang rtl/$unit.sv $common --top $unit
        hierarchy -top $unit
        proc
        check -assert
        synth -top $unit
        tee -o $build/stat_$unit.txt stat"
    grep -E "^ +[0-9]+ +cells$|Number of cells" "$build/stat_$unit.txt" | tail -1
done

# BENCHES
for bench in tce_pixel_in_tb tce_power_est_tb tce_pixel_gain_tb; do
    case "$bench" in
        tce_pixel_in_tb)   sources="rtl/tce_pixel_in.sv" ;;
        tce_power_est_tb)  sources="rtl/tce_pixel_in.sv rtl/tce_power_est.sv rtl/tce_init.sv $common $models" ;;
        tce_pixel_gain_tb) sources="rtl/tce_pixel_in.sv rtl/tce_pixel_gain.sv rtl/tce_clock_gate.sv" ;;
    esac
    echo "=== bench $bench"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
        --x-assign unique --x-initial unique \
        --top-module "$bench" --Mdir "$build/obj_$bench" -o "$bench" \
        "tb/unit/$bench.sv" $sources -v "$cells" > "$build/build_$bench.log" 2>&1 \
        || { tail -30 "$build/build_$bench.log"; echo "FAIL: $bench does not build"; exit 1; }
    "$build/obj_$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" \
        | tee "$build/run_$bench.log"
    grep -q "^$bench: PASS" "$build/run_$bench.log" || { echo "FAIL: $bench"; exit 1; }
done

echo "unit_pixel: PASS"
