import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Each fault planted in bad.def and settings.tcl, as the check words it.
EXPECTED = [
    "utilization",
    "die aspect 2.400",
    "ram_turned is R90, only R0 and MY are allowed",
    "ram_turned is PLACED, not fixed",
    "ram_first overlaps ram_second",
    "ram_first pin",
    "ram_second has no halo",
    "pi_valid on north, belongs on the west edge",
    "po_valid on M5, east edge uses M4 and M6",
    "clk_core on west, belongs on the north edge",
    "signal layers M1-M9 leave M2 to M7",
    "flops without scan",
]

command = [
    "openroad", "-python", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.py"),
    "--floorplan", os.path.join(HERE, "bad.def"),
    "--settings", os.path.join(HERE, "settings.tcl"),
    "--pending", os.path.join(HERE, "pending"),
    "--lef", os.path.join(ROOT, "build", "kit", "asap7_tech_7m.lef"),
    "--lef", os.path.join(PLATFORM, "asap7sc7p5t_28_L_1x_220121a.lef"),
    "--lef", os.path.join(PLATFORM, "fakeram_256x64.lef"),
]
run = subprocess.run(command, capture_output=True, text=True)
print(run.stdout)
missing = [fault for fault in EXPECTED if fault not in run.stdout]
if run.returncode != 1 or missing:
    print(f"floorplan_bad: check exited {run.returncode}, missed {missing}", file=sys.stderr)
    print(run.stderr[-2000:], file=sys.stderr)
    sys.exit(1)
print(f"floorplan_bad: the check failed on all {len(EXPECTED)} planted faults")
