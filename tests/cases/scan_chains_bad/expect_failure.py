import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

command = [
    "openroad", "-python", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.py"),
    "--floorplan", os.path.join(HERE, "chains.def"),
    "--settings", os.path.join(ROOT, "flow", "common.tcl"),
    "--pending", os.path.join(HERE, "pending"),
    "--lef", os.path.join(ROOT, "build", "kit", "asap7_tech_7m.lef"),
    "--lef", os.path.join(PLATFORM, "asap7sc7p5t_28_L_1x_220121a.lef"),
]
run = subprocess.run(command, capture_output=True, text=True)
print(run.stdout)

# The long clk_core chain must fail and the short clk_axi chain must not.
lengths = [line for line in run.stdout.splitlines() if "scan chain lengths" in line]
faults = []
if run.returncode != 1:
    faults.append(f"check exited {run.returncode}")
if not any(line.startswith("FAIL") and "chain 6 (clk_core) has 6 flops" in line for line in lengths):
    faults.append("chain 6 not reported as unbalanced")
if any("chain 7" in line for line in lengths):
    faults.append("the short clk_axi chain was reported")
if not any(line.startswith("PASS scan chains") for line in run.stdout.splitlines()):
    faults.append("the chains were not traced")
if faults:
    print("scan_chains_bad: " + "; ".join(faults), file=sys.stderr)
    print(run.stderr[-2000:], file=sys.stderr)
    sys.exit(1)
