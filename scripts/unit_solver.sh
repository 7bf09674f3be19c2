#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/unit_solver
seed="${SEED:-1}"
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
cells="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
libs="$kit/lib/NLDM"
mkdir -p "$build"

for tool in verilator yosys; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

rtl="rtl/tce_solver.sv rtl/tce_solver_lane.sv rtl/tce_power_scale.sv rtl/tce_state_store.sv
     rtl/tce_clock_gate.sv rtl/tce_sram_256x64.sv rtl/tce_sram_64x21.sv"
models="tb/models/fakeram_256x64.v tb/models/fakeram7_64x21.v"
liberty="$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libs/fakeram_256x64.lib $libs/fakeram7_64x21.lib"
for file in $rtl $models $liberty "$cells" tb/unit/tce_solver_tb.sv; do
    [ -f "$file" ] || { echo "FAIL: $file not found" >&2; exit 1; }
done

# LINT WAIVERS
# Bits 20:16 of the previous-row memory are written zero and never read. The low bits of
# a final accumulator only carry into the kept bits. The assertion enable starts at zero
# and is set by the first reset, which newer Verilator reports as PROCASSINIT.
cat > "$build/waiver.vlt" <<EOF
\`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*tb/models/*"
lint_off -rule PROCASSINIT -file "*rtl/tce_solver.sv" -match "*'checking'*"
lint_off -rule PROCASSINIT -file "*rtl/tce_state_store.sv" -match "*'checking'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_solver.sv" -match "*'north_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_solver.sv" -match "*'acc0'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_solver.sv" -match "*'acc2'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tce_solver.sv" -match "*'acc1'*"
EOF

# LINT
for lanes in 4 2; do
    echo "=== lint tce_solver, $lanes lanes"
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$build/waiver.vlt" \
        -GSOLVER_LANES="$lanes" --top-module tce_solver $rtl $models -v "$cells"
done

# YOSYS CHECK AND SYNTHESIS
read_libs=""
for lib in $liberty; do
    read_libs="$read_libs read_liberty -lib $lib;"
done
for lanes in 4 2; do
    echo "=== yosys tce_solver, $lanes lanes"
    yosys -q -l "$build/synth_$lanes.log" -p "
        $read_libs
        read_slang $(echo $rtl) --top tce_solver -G SOLVER_LANES=$lanes
        hierarchy -top tce_solver
        proc
        check -assert
        synth -top tce_solver -flatten
        tee -o $build/stat_$lanes.txt stat"
    grep -E "^ +[0-9]+ +cells$" "$build/stat_$lanes.txt" | tail -1 | sed "s/^ */cells at $lanes lanes: /"
done

# BENCH
for lanes in 4 2; do
    bench=tce_solver_tb
    obj="$build/obj_$lanes"
    echo "=== bench $bench, $lanes lanes"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
        --x-assign unique --x-initial unique -GSOLVER_LANES="$lanes" \
        --top-module "$bench" --Mdir "$obj" -o "$bench" "$build/waiver.vlt" \
        "tb/unit/$bench.sv" $rtl $models -v "$cells" > "$build/build_$lanes.log" 2>&1 \
        || { tail -30 "$build/build_$lanes.log"; echo "FAIL: $bench does not build"; exit 1; }
    "$obj/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" \
        | tee "$build/run_$lanes.log"
    grep -q "^$bench: PASS" "$build/run_$lanes.log" || { echo "FAIL: $bench at $lanes lanes"; exit 1; }
done

echo "unit_solver: PASS"
