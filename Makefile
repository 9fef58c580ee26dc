# tae implementation flow

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export THREADS ?= 8
export TMPDIR := /tmp
export FLOW_DIR := flow
export PLATFORM_DIR := build/platform
export OUT_DIR := build/flow
export SDC := constraints/tae_func.sdc

.PHONY: all test ci function preloaded platform synth floorplan gplace legalize place trial_route ci-flow check-flow check-floorplan check-cases four-state scan-shift own-checks early budget pictures image clean FORCE

all: trial_route

BUILD := $(OUT_DIR)
STAMPS := $(BUILD)/stamps
SHELL := /bin/bash

# RTL in the order that design.json gives
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif
else
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
export RTL_FILES

# Content stamps
# The checkout is laid anew each session, so stages follow the content of their inputs, not their dates.
# A stamp is rewritten only when the checksum of its file changes.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

define run_openroad
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "openroad $(2)"
	@/usr/bin/time -f "$(1) %e s" -o $(BUILD)/logs/$(1).time \
	    openroad -exit -no_init -threads $(THREADS) $(FLOW_DIR)/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef

PLATFORM_VIEWS := $(PLATFORM_DIR)/cells.tcl $(PLATFORM_DIR)/rc.tcl $(PLATFORM_DIR)/scan_map.v \
    $(PLATFORM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(PLATFORM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
COMMON := $(call stamp,$(FLOW_DIR)/settings.tcl $(PLATFORM_VIEWS) $(SDC))

# Stages
platform: $(PLATFORM_DIR)/cells.tcl

$(PLATFORM_VIEWS) &: $(call stamp,$(FLOW_DIR)/platform.tcl)
	@mkdir -p $(PLATFORM_DIR)
	tclsh $(FLOW_DIR)/platform.tcl $(PLATFORM_DIR)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(call stamp,$(FLOW_DIR)/synth.tcl $(RTL_FILES) $(PLATFORM_VIEWS))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "yosys synth"
	@/usr/bin/time -f "1_synth %e s" -o $(BUILD)/logs/1_synth.time \
	    yosys -c $(FLOW_DIR)/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(call stamp,$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/regions.tcl $(BUILD)/1_synth.v) $(COMMON)
	$(call run_openroad,2_floorplan,floorplan)

gplace: $(BUILD)/3_gplace.odb

$(BUILD)/3_gplace.odb: $(call stamp,$(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/scan.tcl $(BUILD)/2_floorplan.odb) $(COMMON)
	$(call run_openroad,3_gplace,gplace)

legalize: $(BUILD)/3_legal.odb

$(BUILD)/3_legal.odb: $(call stamp,$(FLOW_DIR)/legalize.tcl $(BUILD)/3_gplace.odb) $(COMMON)
	$(call run_openroad,3_legal,legalize)

place: $(BUILD)/4_place.odb

$(BUILD)/4_place.odb: $(call stamp,$(FLOW_DIR)/place.tcl $(BUILD)/3_gplace.odb) $(COMMON)
	$(call run_openroad,4_place,place)

trial_route: $(BUILD)/reports/5_trial_route.rpt

$(BUILD)/reports/5_trial_route.rpt: $(call stamp,$(FLOW_DIR)/trial_route.tcl $(BUILD)/4_place.odb) $(COMMON)
	$(call run_openroad,5_trial_route,trial_route)

include flow/backend.mk

# Checks
# check-flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# an unconnected supply pin. check-floorplan holds the placed design to the floorplan and scan rules.
CHECK_ODB ?= $(BUILD)/4_place.odb
CHECK_AREA ?= $(BUILD)/reports/synth_area.rpt

check-flow: $(CHECK_ODB)
	for mode in func shift; do \
	    CHECK_ODB=$(CHECK_ODB) CHECK_SDC=constraints/tae_$$mode.sdc \
	        openroad -exit -no_init -threads $(THREADS) scripts/check_flow.tcl || exit 1; \
	done

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_AREA=$(CHECK_AREA) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Every bad input under tests/cases must make its check fail.
check-cases: $(CHECK_ODB) $(BUILD)/3_gplace.v
	CHECK_ODB=$(CHECK_ODB) CHECK_AREA=$(CHECK_AREA) SCAN_NETLIST=$(BUILD)/3_gplace.v scripts/check_cases.sh

# Continuous integration
# The sign-off's function checks run beside the flow, which goes through global placement. Every
# check runs, and the target fails if any of them failed. CI's flow builds in build/ci and places
# without the timing-driven passes, so that its database never stands in for the flow's.
test: ci

ci:
	@mkdir -p $(BUILD)
	status=0; \
	$(MAKE) function > $(BUILD)/function.log 2>&1 & function=$$!; \
	$(MAKE) ci-flow OUT_DIR=build/ci GPLACE_TIMING_DRIVEN=0 CHECK_ODB=build/ci/3_gplace.odb || status=1; \
	wait $$function || status=1; \
	cat $(BUILD)/function.log; \
	exit $$status

function:
	@mkdir -p $(BUILD)
	status=0; \
	signoff run signoff/tae.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function || status=1; \
	$(MAKE) preloaded || status=1; \
	exit $$status

# Bench runs that preload the run counter, the decimation counters or the timebase near their ends,
# which the sign-off's bench may not do, so they run from our own build of the testbench. The
# 4-lane run of seq_write needs a build of its own as well.
preloaded:
	scripts/run_bench.sh "+test=run_saturation" "+test=decimation_max" "+test=hi_latch" "+test=seq_write +lanes=4"

ci-flow: gplace
	status=0; \
	$(MAKE) check-flow || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-cases || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) axi-reset || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/3_gplace.v || status=1; \
	signoff run signoff/tae.toml --early $(CHECK_ODB) --out build/signoff/early || status=1; \
	exit $$status

# Own simulations
# The four-state run reads the RTL; the scan shift run takes a stitched netlist, the final one by
# default and in CI the one written from the global placement.
SCAN_NETLIST ?= $(BUILD)/final/tae.v

four-state:
	scripts/four_state.sh

axi-reset:
	scripts/axi_reset.sh

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST)

$(BUILD)/3_gplace.v: $(BUILD)/3_gplace.odb
	echo 'source $(FLOW_DIR)/settings.tcl; read_views; read_db $<; write_verilog $@' | \
	    openroad -exit -no_init -threads $(THREADS) > $(BUILD)/logs/3_gplace_netlist.log 2>&1 || { tail -20 $(BUILD)/logs/3_gplace_netlist.log; exit 1; }

# Own sign-off checks
# The targets that the sign-off command does not measure, on the final database, its netlist and the
# stage databases. Every check runs, and the target fails if any of them failed.
FINAL_ODB := $(BUILD)/final/tae.odb
FINAL_SPEF := $(BUILD)/views/tae_ss.spef

own-checks: $(FINAL_ODB)
	status=0; \
	CHECK_ODB=$(FINAL_ODB) CHECK_AREA=$(CHECK_AREA) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final/tae.v || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) openroad -exit -no_init -threads $(THREADS) scripts/clock_tree.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_init -threads $(THREADS) scripts/correlation.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_PLACE_ODB=$(BUILD)/4_place.odb CHECK_CTS_ODB=$(BUILD)/5_cts.odb \
	    CHECK_GROUTE_ODB=$(BUILD)/6_groute.odb CHECK_OUT=$(BUILD)/checks/stage_margins \
	    openroad -exit -no_init -threads $(THREADS) scripts/stage_margins.tcl || status=1; \
	scripts/check_backend_cases.sh $(BUILD) || status=1; \
	exit $$status

early: $(CHECK_ODB)
	signoff run signoff/tae.toml --early $(CHECK_ODB) --out build/signoff/early

budget: $(BUILD)/4_place.odb
	set -o pipefail; CHECK_ODB=$(BUILD)/4_place.odb openroad -exit -no_init -threads $(THREADS) $(FLOW_DIR)/budget.tcl | tee $(BUILD)/reports/floorplan_budget.rpt

# Density and congestion pictures of the global route (runs/ keeps the release run's)
pictures: $(BUILD)/6_groute.odb
	openroad -exit -no_init -threads $(THREADS) $(FLOW_DIR)/pictures.tcl

image: $(BUILD)/4_place.odb
	echo 'read_db $(BUILD)/4_place.odb; write_def $(BUILD)/4_place.def' | openroad -exit -no_init
	QT_QPA_PLATFORM=offscreen klayout -z -r scripts/layout_image.py -rd def=$(BUILD)/4_place.def -rd png=$(BUILD)/reports/4_place.png \
	    -rd lefs=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef,$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef,$(CURDIR)/$(PLATFORM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

clean:
	rm -rf $(BUILD) $(PLATFORM_DIR)

# Pin table
# The integration notes include the pin and supply-strap tables, written from the final database.
.PHONY: pin-table

pin-table: $(BUILD)/final/tae.odb
	PIN_ODB=$(BUILD)/final/tae.odb PIN_TABLE=doc/pin_table.rst PIN_SDC=$(SDC) \
	    openroad -exit -no_init -threads $(THREADS) scripts/pin_table.tcl
