yosys -import

# SETTINGS
# SOLVER_LANES in the environment overrides the RTL default for a trial run.
set lane_args {}
set handle [open rtl/tce.sv]
regexp {parameter int SOLVER_LANES = (\d+)} [read $handle] -> lanes
close $handle
if {[info exists ::env(SOLVER_LANES)]} {
    set lanes $::env(SOLVER_LANES)
    set lane_args [list -G SOLVER_LANES=$lanes]
}
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set period_ps 952

# Flops and ties come from the first flavour, logic from both. SLVT is left
# out until timing asks for it, because its share is capped.
set flavours {LVT RVT}
set primary L

set cell_libs {}
foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_64x21}
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
}

# ABC reads plain Liberty only.
set lib_copy $out_dir/lib
file mkdir $lib_copy
set abc_libs {}
foreach lib $cell_libs {
    set name [file tail [string map {.gz ""} $lib]]
    exec gzip -dcf $lib > $lib_copy/$name
    lappend abc_libs $lib_copy/$name
}

# The platform bars the xp and x1p sizes. Every flop maps to DFFHQNx1, which
# the scan stage swaps for SDFHx1, so DFFHQx4, the larger DFFHQN and every
# flop or latch without a scan twin are barred.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
    DFFHQNx2* DFFHQNx3* DFFLQN*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib $lib
}

set design [exec python3 -c {import json; d = json.load(open("design.json")); print(d["top"]); print(" ".join(d["files"]))}]
set top [lindex [split $design \n] 0]
set files [lindex [split $design \n] 1]
foreach file $files {
    if {![file exists $file]} {
        puts "ERROR: missing RTL file $file"
        exit 1
    }
}
read_slang --top $top {*}$lane_args --keep-hierarchy --ignore-assertions \
    --threads $threads {*}$files
hierarchy -check -top $top

# ARRAYS
# Register arrays become flops one word at a time before synth, whose memory
# pass would merge the words of a loop-written array into wide words and name
# the flops after those, so that no flop kept its register's name.
yosys proc
memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
# -noabc keeps the generic ABC pass out; ABC maps once, to the kit, below.
# -nofsm keeps state registers in their RTL encoding, which the RTL check
# needs for a register without a reset (the converter's pending fetch kind).
synth -top $top -noabc -nofsm -run :check
opt_clean -purge

# FLOPS
# Name each flop after the register it holds, for equivalence and scan.
splitnets
yosys rename -wire t:$*DFF*
dfflibmap -liberty $lib_copy/[file tail [glob $lib_dir/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_*.lib]] \
    {*}$dont_use_args
opt -purge

# LOGIC
setundef -zero
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_${primary}"
puts $handle "set_load 3.898"  ;# four BUFx2 inputs
close $handle
set abc_liberty_args {}
foreach lib $abc_libs {
    lappend abc_liberty_args -liberty $lib
}

# ABC maps for delay with map, not &nf, which left the adder carry chains
# ripple-deep. map charges every gate its fan-in to the power 0.9, so its
# delays read about one and a half times OpenSTA's, and its target is set to
# match the period rather than equal it.
set abc_target_ps [expr {round($period_ps * 1.5)}]
set abc_script "+strash;dch;map,-D,$abc_target_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -constr $constr {*}$abc_liberty_args {*}$dont_use_args
opt_clean -purge

# PER-UNIT COUNT
set stat_libs [concat $abc_liberty_args -liberty [join $macro_libs " -liberty "]]
tee -q -o $out_dir/stat_hierarchy.json stat -json -hierarchy -top $top {*}$stat_libs

# FLATTEN
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${primary} H -locell TIELOx1_ASAP7_75t_${primary} L
insbuf -buf BUFx2_ASAP7_75t_${primary} A Y
opt_clean -purge

# CHECKS
tee -o $out_dir/check.txt check -mapped
check -assert -mapped
tee -q -o $out_dir/stat_flat.json stat -json {*}$stat_libs

# REPORT
exec python3 - $out_dir $top $lanes $period_ps << {
import json, re, sys

out_dir, top, lanes, period = sys.argv[1:]
hierarchy = json.load(open(f"{out_dir}/stat_hierarchy.json"))["modules"]
flat = json.load(open(f"{out_dir}/stat_flat.json"))["modules"]["\\" + top]
macros = ("fakeram",)

def split(module):
    cells = area = macro_cells = macro_area = 0
    for kind, entry in module["num_cells_by_type"].items():
        count, size = int(entry["count"]), float(entry["area"])
        if kind.startswith(macros):
            macro_cells += count
            macro_area += size
        else:
            cells += count
            area += size
    return cells, area, macro_cells, macro_area

rows = []
def walk(name, depth):
    module = hierarchy[name]
    label = name.split("$" + top + ".", 1)[-1].lstrip("\\")
    base = name.lstrip("\\").split("$", 1)[0]
    rows.append((depth, label, base) + split(module))
    for child in sorted(module.get("num_submodules_by_type", {})):
        walk("\\" + child if "\\" + child in hierarchy else child, depth + 1)
walk("\\" + top, 0)

flavour = {"L": 0, "R": 0, "SL": 0}
cells = 0
for kind, count in flat["num_cells_by_type"].items():
    if kind.startswith(macros):
        continue
    cells += count
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", kind)
    if match:
        flavour[match.group(1)] += count
macro_area = rows[0][6]
cell_area = flat["area"] - macro_area

with open(f"{out_dir}/stat.txt", "w") as report:
    report.write(f"{top}, SOLVER_LANES = {lanes}, SS 0.63 V 100 C, clock {period} ps\n\n")
    report.write(f"{'unit':<40} {'module':<18} {'cells':>7} {'um2':>9} {'macros':>6} {'macro um2':>9}\n")
    for depth, label, base, unit_cells, unit_area, unit_macros, unit_macro_area in rows:
        name = "  " * depth + (label if depth else top)
        report.write(f"{name:<40} {base:<18} {unit_cells:>7} {unit_area:>9.1f} {unit_macros:>6} {unit_macro_area:>9.1f}\n")
    report.write(f"\nflat netlist {cells} cells {cell_area:.1f} um2, macros {macro_area:.1f} um2\n")
    for name, tag in (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL")):
        report.write(f"{name:<5} {flavour[tag]:>7} cells {100.0 * flavour[tag] / max(cells, 1):6.2f} %\n")
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
