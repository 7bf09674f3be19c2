#!/usr/bin/env bash
# Usage: scripts/check_reset_x.sh [PATCH]
set -uo pipefail
cd "$(dirname "$0")/.."

key=own-reset-x
patch_file=${1:-}
folder=build/own_checks/reset_x${patch_file:+_bad}
miss() {
    echo "reset X $1, miss $key"
    exit 1
}

for tool in iverilog vvp patch; do
    command -v "$tool" > /dev/null || miss "not simulated, $tool is not installed"
done
rm -rf "$folder"
mkdir -p "$folder"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || miss "not simulated, design.json lists no RTL"
models=(tb/icg_model.sv tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v
        tb/models/fakeram7_64x28.v tb/models/fakeram7_64x21.v)
for file in tb/reset_x_tb.sv "${models[@]}" "${rtl[@]}"; do
    [ -f "$file" ] || miss "not simulated, $file is missing"
done

# A patch is applied to a copy of the one RTL file that it names, and the
# copy takes that file's place in the list.
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || miss "not simulated, $patch_file is missing"
    target=$(sed -n 's/^+++ b\/\([^[:space:]]*\).*/\1/p' "$patch_file" | head -n 1)
    [ -n "$target" ] && [ -f "$target" ] || miss "not simulated, $patch_file names no RTL file"
    mkdir -p "$folder/$(dirname "$target")"
    cp "$target" "$folder/$target"
    patch -s -p1 -d "$folder" < "$patch_file" > "$folder/patch.log" 2>&1 \
        || miss "not simulated, $patch_file does not apply to $target"
    for index in "${!rtl[@]}"; do
        [ "${rtl[$index]}" = "$target" ] && rtl[$index]=$folder/$target
    done
fi

# BUILD AND RUN
if ! iverilog -g2012 -o "$folder/reset_x.vvp" -s reset_x_tb \
        tb/reset_x_tb.sv "${models[@]}" "${rtl[@]}" > "$folder/build.log" 2>&1; then
    grep -m 3 -i 'error' "$folder/build.log" >&2
    miss "not simulated, Icarus does not compile the bench"
fi
timeout 600 vvp -n "$folder/reset_x.vvp" > "$folder/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && miss "not simulated, the run took over 600 s"
verdict=$(grep '^reset_x_tb: ' "$folder/run.log" | tail -n 1)
[ -n "$verdict" ] || miss "not simulated, the run ended with status $status and no verdict"

case "$verdict" in
    "reset_x_tb: PASS, "*)
        [ "$status" -eq 0 ] || miss "run ended with status $status after ${verdict#reset_x_tb: }"
        echo "reset X ${verdict#reset_x_tb: PASS, }"
        ;;
    *)
        miss "${verdict#reset_x_tb: FAIL, }"
        ;;
esac
