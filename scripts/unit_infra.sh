#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/unit_infra"
mkdir -p "$build"
cd "$root"

: "${FLOW_HOME:?FLOW_HOME must point at the installed flow}"
kit="$FLOW_HOME/platforms/asap7"
icg_model="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
seq_lib="$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
for file in "$icg_model" "$seq_lib"; do
  if [ ! -f "$file" ]; then
    echo "UNIT FAIL: missing $file"
    exit 1
  fi
done

rtl=(rtl/tce_reset_sync.sv rtl/tce_clock_gate.sv rtl/tce_init.sv
     rtl/tce_sram_256x64.sv rtl/tce_sram_128x64.sv rtl/tce_sram_64x28.sv rtl/tce_sram_64x21.sv
     rtl/tce_axi_slave.sv rtl/tce_core_config.sv)
models=(tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v
        tb/models/fakeram7_64x28.v tb/models/fakeram7_64x21.v)

# The kit cell model is read as a library and kept out of the lint.
# The assertion enables start at zero and are set by the first reset, which
# newer Verilator reports as PROCASSINIT.
cat > "$build/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$icg_model"
lint_off -rule PROCASSINIT -file "*rtl/*.sv" -match "*'checking'*"
VLT

# LINT

for unit in tce_reset_sync tce_clock_gate tce_init tce_sram_256x64 tce_sram_128x64 \
            tce_sram_64x28 tce_sram_64x21 tce_axi_slave tce_core_config; do
  echo "lint $unit"
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$unit" \
    "$build/kit.vlt" "${rtl[@]}" "${models[@]}" -v "$icg_model" \
    || { echo "UNIT FAIL: lint of $unit"; exit 1; }
  yosys -q -l "$build/yosys_$unit.log" -p "read_liberty -lib $seq_lib; \
    read_slang --top $unit ${rtl[*]} ${models[*]}; hierarchy -top $unit; proc; check -assert" \
    || { echo "UNIT FAIL: Yosys check of $unit"; exit 1; }
done

# BENCH

bench=tce_axi_slave_tb
rm -rf "$build/obj_$bench"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --output-split-cfuncs 0 \
  --top-module "$bench" --Mdir "$build/obj_$bench" "$build/kit.vlt" \
  "tb/unit/$bench.sv" "${rtl[@]}" "${models[@]}" -v "$icg_model" > "$build/build_$bench.log" 2>&1 \
  || { tail -30 "$build/build_$bench.log"; echo "UNIT FAIL: $bench does not build"; exit 1; }

"$build/obj_$bench/V$bench" > "$build/run_$bench.log" 2>&1 || true
grep -E "ERROR|UNIT" "$build/run_$bench.log" | head -40
if ! grep -q "^UNIT PASS $bench" "$build/run_$bench.log"; then
  echo "UNIT FAIL: $bench"
  exit 1
fi

# WHOLE DESIGN

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
for file in "${design[@]}"; do
  if [ ! -f "$file" ]; then
    echo "UNIT FAIL: design file $file is missing"
    exit 1
  fi
done

echo "lint $top"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$top" \
  "$build/kit.vlt" "${design[@]}" "${models[@]}" -v "$icg_model" \
  || { echo "UNIT FAIL: lint of $top"; exit 1; }
yosys -q -l "$build/yosys_$top.log" -p "read_liberty -lib $seq_lib; \
  read_slang --top $top ${design[*]} ${models[*]}; hierarchy -top $top; proc; check -assert" \
  || { echo "UNIT FAIL: Yosys does not elaborate $top"; exit 1; }

echo "UNIT PASS infrastructure"
