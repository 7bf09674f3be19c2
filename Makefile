SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Tools run on at most four threads, whatever the caller asks for.
THREADS ?= 4
TOOL_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
export YOSYS_MAX_THREADS := $(TOOL_THREADS)

# Yosys's ABC hangs where TERM is unset and TMPDIR is long.
export TMPDIR := /tmp
export TERM ?= dumb

BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM := $(FLOW_HOME)/platforms/asap7

# CONTENT STAMPS
# The checkout is laid anew each session while build/ is kept, so stages
# follow the content of their inputs, not their dates. $(call stamp,NAME,FILES,TEXT)
# hashes the files and the text into $(STAMPS)/NAME.hash, rewrites that file
# only when the hash changes, and expands to its path. The new hash goes to
# a file named by the shell's process id, because make test runs several
# makes at once, which wrote one shared file together and left a stamp
# that made the floorplan check build the placement again.
stamp = $(shell mkdir -p $(STAMPS) && \
	{ for file in $(sort $(2)); do echo "$$file"; cat "$$file"; done; echo '$(3)'; } | sha256sum | cut -c1-64 > $(STAMPS)/$(1).new.$$$$ && \
	if cmp -s $(STAMPS)/$(1).new.$$$$ $(STAMPS)/$(1).hash; then rm $(STAMPS)/$(1).new.$$$$; else mv $(STAMPS)/$(1).new.$$$$ $(STAMPS)/$(1).hash; fi && \
	echo $(STAMPS)/$(1).hash)

# KIT
KIT := $(BUILD)/kit
KIT_INPUTS := flow/setup_kit.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
	$(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp
# The kit holds absolute paths into the build folder, so its stamp names
# that folder. The folder is made first, because realpath of a missing
# folder is empty, which changed the stamp between the first make of a
# clean build and every later one and built the kit and every stage again.
KIT_STAMP := $(call stamp,kit,$(KIT_INPUTS),$(shell mkdir -p $(BUILD) && realpath $(BUILD)))

$(KIT)/asap7_tech_7m.lef: $(KIT_STAMP)
	mkdir -p $(KIT)
	python3 flow/setup_kit.py --out $(KIT) | tee $(KIT)/setup_kit.log

# SYNTHESIS
RTL := $(wildcard rtl/*.sv)
SYNTH_INPUTS := flow/synth.tcl design.json $(RTL)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
SYNTH_STAMP := $(call stamp,synth,$(SYNTH_INPUTS),$(YOSYS_VERSION))
SYNTH_LANES4_STAMP := $(call stamp,synth_lanes4,$(SYNTH_INPUTS),$(YOSYS_VERSION) lanes 4)

$(BUILD)/synth/tce.v: $(SYNTH_STAMP)
	mkdir -p $(@D)
	THREADS=$(TOOL_THREADS) SYNTH_DIR=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	cat $(@D)/stat.txt

# Trial of the other lane count; the RTL default is what the flow builds.
$(BUILD)/synth_lanes4/tce.v: $(SYNTH_LANES4_STAMP)
	mkdir -p $(@D)
	SOLVER_LANES=4 THREADS=$(TOOL_THREADS) SYNTH_DIR=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	cat $(@D)/stat.txt

# TARGETS
.PHONY: kit synth synth-lanes4 bench early test full8k

kit: $(KIT)/asap7_tech_7m.lef
synth: $(BUILD)/synth/tce.v
synth-lanes4: $(BUILD)/synth_lanes4/tce.v

bench:
	signoff run signoff/tce.toml --only lock,design,bench --out $(BUILD)/signoff_bench

early: place
	signoff run signoff/tce.toml --early $(BUILD)/pnr/3_place.odb --out $(BUILD)/signoff_early

test:
	bash scripts/run_tests.sh

# Two full 7680 x 4320 frames against the model, outside signoff.
full8k:
	scripts/run_bench.sh full8k

# PLACE AND ROUTE
-include flow/pnr.mk
include flow/checks.mk
include flow/scan_check.mk
-include flow/backend.mk
