# FLOORPLAN, POWER GRID AND PLACEMENT

PNR := $(BUILD)/pnr
PNR_LOGS := $(PNR)/logs

# Placement results change with the thread count, so OpenROAD always runs on
# four threads, whatever THREADS says for the other tools.
OPENROAD := THREADS=4 openroad -no_init -threads 4 -exit
OPENROAD_PYTHON := openroad -python -exit

PNR_SETUP := flow/common.tcl $(KIT_STAMP)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan.tcl flow/units.tcl $(PNR_SETUP) $(SYNTH_STAMP)
FLOORPLAN_STAMP := $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(OPENROAD_VERSION))

PDN_INPUTS := flow/pdn.tcl flow/grid.tcl flow/feed_points.tcl $(PNR_SETUP) $(FLOORPLAN_STAMP)
PDN_STAMP := $(call stamp,pdn,$(PDN_INPUTS),$(OPENROAD_VERSION))

PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/units.tcl flow/layout_image.py constraints/tce_func.sdc \
	$(PNR_SETUP) $(PDN_STAMP)
PLACE_STAMP := $(call stamp,place,$(PLACE_INPUTS),$(OPENROAD_VERSION))

$(PNR)/1_floorplan.odb: $(FLOORPLAN_STAMP) $(BUILD)/synth/tce.v $(KIT)/asap7_tech_7m.lef
	mkdir -p $(PNR_LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR_LOGS)/1_floorplan.log

# The grid step also writes the feed points for signoff.
$(PNR)/2_pdn.odb signoff/tce.sources.toml &: $(PDN_STAMP) $(PNR)/1_floorplan.odb
	mkdir -p $(PNR_LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR_LOGS)/2_pdn.log

$(PNR)/3_place.odb: $(PLACE_STAMP) $(PNR)/2_pdn.odb
	mkdir -p $(PNR_LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR_LOGS)/3_place.log

# CHECKS

# The check must fail on the wrong floorplan and on an unbalanced clk_core
# chain in tests/cases before its verdict on ours counts.
check-floorplan-bad: $(KIT)/asap7_tech_7m.lef
	python3 tests/cases/floorplan_bad/expect_failure.py
	python3 tests/cases/scan_chains_bad/expect_failure.py

check-floorplan: $(PNR)/3_place.odb check-floorplan-bad
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(PNR)/1_floorplan.odb \
		--placed $(PNR)/3_place.odb --settings flow/common.tcl

.PHONY: floorplan pdn place check-floorplan check-floorplan-bad
floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
place: $(PNR)/3_place.odb
