# CLOCK TREE, ROUTING, ECO AND FINAL VIEWS

FINAL := $(BUILD)/final

# The stages after placement run on eight threads, pinned like placement's
# four, since detailed routing takes most of the flow's time. CI stops at
# placement, so its results keep the four-thread count.
OPENROAD_BACKEND := THREADS=8 openroad -no_init -threads 8 -exit

CTS_INPUTS := flow/cts.tcl flow/scan.tcl constraints/tce_func.sdc $(PNR_SETUP) $(PLACE_STAMP)
CTS_STAMP := $(call stamp,cts,$(CTS_INPUTS),)

ROUTE_INPUTS := flow/route.tcl constraints/tce_func.sdc $(PNR_SETUP) $(CTS_STAMP)
ROUTE_STAMP := $(call stamp,route,$(ROUTE_INPUTS),)

# The ECO runs in three rounds. Each repairs what the previous round's new
# wires left under the targets or over a slew limit, and changes nothing
# when none is. In signoff_09 the second round's rerouting left one scan
# enable net with 17 pins at up to 334 ps of slew against 320 ps.
ECO_ROUNDS := 3
ECO_INPUTS := flow/eco.tcl flow/eco_route.tcl flow/useful_skew.tcl constraints/tce_func.sdc $(PNR_SETUP) $(ROUTE_STAMP)
ECO_STAMP := $(call stamp,eco,$(ECO_INPUTS),ECO_ROUNDS=$(ECO_ROUNDS))

FINAL_INPUTS := flow/final.tcl $(PNR_SETUP) $(ECO_STAMP)
FINAL_STAMP := $(call stamp,final,$(FINAL_INPUTS),)

$(PNR)/4_cts.odb: $(CTS_STAMP) $(PNR)/3_place.odb
	mkdir -p $(PNR_LOGS)
	$(OPENROAD_BACKEND) flow/cts.tcl 2>&1 | tee $(PNR_LOGS)/4_cts.log

# The route stage also writes the parasitics that the ECO stage reads when
# sign-off has none of this layout.
$(PNR)/5_route.odb $(PNR)/5_route.spef &: $(ROUTE_STAMP) $(PNR)/4_cts.odb
	mkdir -p $(PNR_LOGS)
	$(OPENROAD_BACKEND) flow/route.tcl 2>&1 | tee $(PNR_LOGS)/5_route.log

$(PNR)/6_eco.odb: $(ECO_STAMP) $(PNR)/5_route.odb $(PNR)/5_route.spef
	mkdir -p $(PNR_LOGS)
	for round in $$(seq $(ECO_ROUNDS)); do \
		ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD_BACKEND) flow/eco.tcl 2>&1 | tee $(PNR_LOGS)/6_eco_$$round.log; \
	done

$(FINAL)/tce.odb $(FINAL)/tce.def $(FINAL)/tce.v $(FINAL)/tce.gds $(FINAL)/tce.spef $(FINAL)/views.sdc &: \
		$(FINAL_STAMP) $(PNR)/6_eco.odb
	mkdir -p $(PNR_LOGS) $(FINAL)
	$(OPENROAD_BACKEND) flow/final.tcl 2>&1 | tee $(PNR_LOGS)/7_final.log

# HAND-OFF VIEWS

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_STAMP := $(call stamp,views,flow/views.tcl flow/mode_sdc.tcl constraints/tce_shift.sdc $(PNR_SETUP) $(FINAL_STAMP),)
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FINAL)/tce_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(FINAL)/tce_$(mode).sdc)

$(FINAL)/tce_%.lib: $(VIEWS_STAMP) $(FINAL)/tce.odb $(FINAL)/tce.spef $(FINAL)/views.sdc
	VIEW_CORNER=$* $(OPENROAD_BACKEND) flow/views.tcl 2>&1 | tee $(PNR_LOGS)/8_views_$*.log

$(FINAL)/tce.lef: $(FINAL)/tce_SS.lib

$(FINAL)/tce_%.sdc: $(VIEWS_STAMP) $(FINAL)/tce.odb $(FINAL)/tce.spef
	VIEW_MODE=$* $(OPENROAD_BACKEND) flow/mode_sdc.tcl 2>&1 | tee $(PNR_LOGS)/8_sdc_$*.log

# SIGN-OFF
# The command judges the final layout, and the project's own scripts run
# after it whatever its verdict, so that one run lists every miss.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_OUT := $(BUILD)/signoff_full
SIGNOFF_FLAGS ?=

signoff: $(FINAL)/tce.gds $(VIEWS) $(FINAL)/tce.lef
	status=0; \
	signoff run signoff/tce.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_full.log || status=1; \
	SCAN_DATABASE=$(FINAL)/tce.odb CHECK_SPEF_SS=$(FINAL)/tce.spef CHECK_SPEF_FF=$(FINAL)/tce.spef \
		$(MAKE) -k own-checks check-floorplan check-utilization || status=1; \
	exit $$status

.PHONY: cts route eco final views signoff
cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
eco: $(PNR)/6_eco.odb
final: $(FINAL)/tce.gds
views: $(VIEWS) $(FINAL)/tce.lef
