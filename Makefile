SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

# Every run is held to eight threads.
NUM_CORES := 8

LEVELS := dpe_channel elkins_dpe

BUILD_DIR_dpe_channel ?= build/dpe_channel
BUILD_DIR_elkins_dpe ?= build/elkins_dpe
DESIGN_JSON_dpe_channel ?= designs/dpe_channel.json
DESIGN_JSON_elkins_dpe ?= designs/elkins_dpe.json

# Stages are redone when the content of their inputs changes, not their
# dates: each source file has a stamp in HASH_DIR, which is rewritten, and so
# gets a new date, only when the file's checksum changes. A fresh checkout of
# unchanged files therefore leaves the stages in build/ as they are.
HASH_DIR := build/hash
hashed = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))

$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

.PHONY: FORCE
FORCE:

design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON_$(1))")).get("$(2)") or []))' 2>/dev/null)
design_files = $(addprefix $(PROJECT_ROOT)/,$(call design_key,$(1),files))
design_includes = $(addprefix $(PROJECT_ROOT)/,$(call design_key,$(1),inc))

results = $(BUILD_DIR_$(1))/results/ihp-sg13g2/$(1)/base
platform = $(BUILD_DIR_$(1))/platform

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(BUILD_DIR_$(1)) \
  PLATFORM_DIR=$(PROJECT_ROOT)/$(call platform,$(1)) \
  DESIGN_FILES="$(call design_files,$(1))" \
  VERILOG_INCLUDE_DIRS="$(call design_includes,$(1))" \
  NUM_CORES=$(or $(2),$(NUM_CORES))

# own stage: level, script, database written
define stage
	@echo "== $(1): $(3)"
	@start=$$(date +%s); \
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3); \
	test -s $(call results,$(1))/$(3).odb; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR_$(1))/stage_times.txt
endef

# The corners of one mode run side by side, at two threads each.
CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast typ
CLOCK_THREADS := 2

stage_inputs = $(call hashed,flow/$(1)/config.mk flow/scripts/load.tcl constraints/$(1).flow.sdc constraints/common.sdc)

.PHONY: help
help:
	@echo "make synth-LEVEL early-LEVEL                     LEVEL: $(LEVELS)"
	@echo "make floorplan-dpe_channel scan-dpe_channel macros-dpe_channel pins-dpe_channel pdn-dpe_channel"
	@echo "     global_place-dpe_channel scan_chains-dpe_channel place-dpe_channel check-floorplan-dpe_channel"
	@echo "     cts-dpe_channel global_route-dpe_channel route-dpe_channel final-dpe_channel"
	@echo "make ci, make signoff"

# synthesis, both levels
define synthesis_rules

$(call platform,$(1))/make_tracks.tcl: $(call hashed,flow/platform/make_tracks.tcl) $(call hashed,flow/platform/fastroute.tcl)
	rm -rf $(call platform,$(1))
	mkdir -p $(call platform,$(1))
	for entry in $(FLOW_HOME)/platforms/ihp-sg13g2/*; do ln -s $$$$entry $(call platform,$(1))/; done
	rm $(call platform,$(1))/make_tracks.tcl $(call platform,$(1))/fastroute.tcl
	cp flow/platform/make_tracks.tcl flow/platform/fastroute.tcl $(call platform,$(1))/

.PHONY: synth-$(1)
synth-$(1): $(BUILD_DIR_$(1))/synth.v

$(BUILD_DIR_$(1))/synth.v: $(call hashed,$(DESIGN_JSON_$(1))) $$(call hashed,$$(call design_key,$(1),files)) $(call hashed,flow/$(1)/config.mk) $(call hashed,flow/synth.tcl) \
    $(call hashed,constraints/$(1).flow.sdc constraints/common.sdc) | $(call platform,$(1))/make_tracks.tcl
	@echo "== $(1): synthesis"
	@mkdir -p $(BUILD_DIR_$(1))
	rm -f $(call results,$(1))/1_2_yosys.v
	@start=$$$$(date +%s); \
	$$(call orfs,$(1)) $(PROJECT_ROOT)/$(call results,$(1))/1_2_yosys.v; \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD_DIR_$(1))/stage_times.txt
	cp $(call results,$(1))/1_2_yosys.v $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# partition stages
define partition_rules

$(call results,$(1))/1_synth.odb: $(BUILD_DIR_$(1))/synth.v
	$$(call orfs,$(1)) synth

.PHONY: floorplan-$(1) scan-$(1) macros-$(1) pins-$(1) pdn-$(1)
floorplan-$(1): $(call results,$(1))/2_1_floorplan.odb
scan-$(1): $(call results,$(1))/2_2_scan.odb
macros-$(1): $(call results,$(1))/2_3_macros.odb
pins-$(1): $(call results,$(1))/2_4_pins.odb
pdn-$(1): $(call results,$(1))/2_5_pdn.odb

$(call results,$(1))/2_1_floorplan.odb: $(call results,$(1))/1_synth.odb $(call hashed,flow/scripts/floorplan.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),floorplan,2_1_floorplan)
$(call results,$(1))/2_2_scan.odb: $(call results,$(1))/2_1_floorplan.odb $(call hashed,flow/scripts/scan_replace.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),scan_replace,2_2_scan)
$(call results,$(1))/2_3_macros.odb: $(call results,$(1))/2_2_scan.odb $(call hashed,flow/scripts/macro_place.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),macro_place,2_3_macros)
$(call results,$(1))/2_4_pins.odb: $(call results,$(1))/2_3_macros.odb $(call hashed,flow/scripts/pin_place.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),pin_place,2_4_pins)
$(call results,$(1))/2_5_pdn.odb: $(call results,$(1))/2_4_pins.odb $(call hashed,flow/scripts/pdn.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),pdn,2_5_pdn)

.PHONY: global_place-$(1) scan_chains-$(1) place-$(1)
global_place-$(1): $(call results,$(1))/3_1_global_place.odb
scan_chains-$(1): $(call results,$(1))/3_2_scan_chains.odb
place-$(1): $(BUILD_DIR_$(1))/place.odb

$(call results,$(1))/3_1_global_place.odb: $(call results,$(1))/2_5_pdn.odb $(call hashed,flow/scripts/global_place.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),global_place,3_1_global_place)
$(call results,$(1))/3_2_scan_chains.odb: $(call results,$(1))/3_1_global_place.odb $(call hashed,flow/scripts/scan_chains.tcl flow/scripts/scan_chain_ends.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),scan_chains,3_2_scan_chains)
$(call results,$(1))/3_3_place.odb: $(call results,$(1))/3_2_scan_chains.odb $(call hashed,flow/scripts/detail_place.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),detail_place,3_3_place)
$(BUILD_DIR_$(1))/place.odb: $(call results,$(1))/3_3_place.odb
	cp $$< $$@

.PHONY: cts-$(1) global_route-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $(call results,$(1))/4_cts.odb
global_route-$(1): $(call results,$(1))/5_1_global_route.odb
route-$(1): $(call results,$(1))/5_2_route.odb
eco-$(1): $(call results,$(1))/5_3_eco.odb
final-$(1): $(BUILD_DIR_$(1))/final.odb $(BUILD_DIR_$(1))/final.gds $(BUILD_DIR_$(1))/final.v $(BUILD_DIR_$(1))/final.spef

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_3_place.odb $(call hashed,flow/scripts/cts.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),cts,4_cts)
$(call results,$(1))/5_1_global_route.odb: $(call results,$(1))/4_cts.odb $(call hashed,flow/scripts/global_route.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),global_route,5_1_global_route)
$(call results,$(1))/5_2_route.odb: $(call results,$(1))/5_1_global_route.odb $(call hashed,flow/scripts/detail_route.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),detail_route,5_2_route)
$(call results,$(1))/5_2_route.spef: $(call results,$(1))/5_2_route.odb $(call hashed,flow/scripts/extract.tcl)
	$$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
	  EXTRACT_STAGE=5_2_route
$(call results,$(1))/5_3_eco.odb: $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route.spef \
    $(call hashed,flow/scripts/eco.tcl flow/scripts/cumulative_antennas.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),eco,5_3_eco)
$(call results,$(1))/6_final.odb: $(call results,$(1))/5_3_eco.odb $(call hashed,flow/scripts/final.tcl) $(call stage_inputs,$(1))
	$$(call stage,$(1),final,6_final)

$(BUILD_DIR_$(1))/final.odb: $(call results,$(1))/6_final.odb
	cp $$< $$@
$(BUILD_DIR_$(1))/final.v $(BUILD_DIR_$(1))/final.spef: $(BUILD_DIR_$(1))/final.%: $(call results,$(1))/6_final.odb
	cp $(call results,$(1))/6_final.$$* $$@
$(BUILD_DIR_$(1))/final.gds: $(call results,$(1))/6_final.odb
	$$(call orfs,$(1)) do-gds
	cp $(call results,$(1))/6_final.gds $$@

# floorplan and scan targets on the placed database, or on CHECK_ODB
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$(if $$(CHECK_ODB),,$(call results,$(1))/3_3_place.odb)
	$$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$$(abspath $$(or $$(CHECK_ODB),$(call results,$(1))/3_3_place.odb))

.PHONY: early-$(1)
early-$(1): $(BUILD_DIR_$(1))/place.odb
	signoff run signoff/$(1).toml --early $(BUILD_DIR_$(1))/place.odb

endef

$(eval $(call partition_rules,dpe_channel))

define clock_report_rules

# clock skew, insertion delay and clock-path slew in every mode at every
# corner, on the final database or on CLOCK_ODB, against the limits in
# scripts/clock_limits.tcl or CLOCK_LIMITS, and the SDC with CLOCK_EXTRA_SDC
.PHONY: clock-report-$(1)
clock-report-$(1): $$(if $$(CLOCK_ODB),,$(BUILD_DIR_$(1))/final.odb)
	@mkdir -p $(BUILD_DIR_$(1))/clock
	@rm -f $(BUILD_DIR_$(1))/clock/*
	@for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    report=$(PROJECT_ROOT)/$(BUILD_DIR_$(1))/clock/$$$${mode}_$$$${corner}.txt; \
	    $(call orfs,$(1),$(CLOCK_THREADS)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl \
	      RUN_LOG_NAME_STEM=clock_$$$${mode}_$$$${corner} CLOCK_MODE=$$$$mode CLOCK_CORNER=$$$$corner \
	      CLOCK_ODB=$$(abspath $$(or $$(CLOCK_ODB),$(BUILD_DIR_$(1))/final.odb)) \
	      CLOCK_SDC="constraints/$(1).$$$$mode.sdc $$(CLOCK_EXTRA_SDC)" CLOCK_REPORT=$$$$report \
	      CLOCK_LIMITS=$$(abspath $$(or $$(CLOCK_LIMITS),scripts/clock_limits.tcl)) >/dev/null & \
	  done; \
	  wait; \
	done
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    report=$(BUILD_DIR_$(1))/clock/$$$${mode}_$$$${corner}.txt; \
	    if [ ! -s $$$$report ]; then echo "FAIL $$$$mode $$$$corner: no report"; status=1; continue; fi; \
	    grep '^summary' $$$$report | cut -c9- || true; \
	    grep '^FAIL' $$$$report && status=1; \
	    tail -1 $$$$report | grep -qx PASS || status=1; \
	  done; \
	done; \
	if [ $$$$status -ne 0 ]; then echo "clock report: FAIL (reports in $(BUILD_DIR_$(1))/clock/)"; exit 1; fi; \
	echo "clock report: PASS (reports in $(BUILD_DIR_$(1))/clock/)"
endef

$(foreach level,$(LEVELS),$(eval $(call clock_report_rules,$(level))))

# the top is judged early on its netlist until it is placed
.PHONY: early-elkins_dpe
early-elkins_dpe: $(BUILD_DIR_elkins_dpe)/synth.v
	signoff run signoff/elkins_dpe.toml --early $(BUILD_DIR_elkins_dpe)/synth.v

# continuous integration: the sources, the partition through placement, the
# floorplan and scan check, and the constraints of both levels
.PHONY: ci
ci:
	scripts/ci.sh

# every level to GDS with its ECO and hand-off views, then the sign-off of
# each level and the project's own checks
.PHONY: signoff
# The partition's sign-off runs while the top is built, and the own checks
# beside the top's sign-off. The top is built by a make of its own, which reads
# the partition's views only once they exist.
signoff: final-dpe_channel handoff-dpe_channel
	@status=0; \
	scripts/signoff.sh partition & partition=$$!; \
	$(MAKE) --no-print-directory final-elkins_dpe handoff-elkins_dpe || status=1; \
	wait $$partition || status=1; \
	test -s $(BUILD_DIR_elkins_dpe)/final.gds || exit 1; \
	scripts/signoff.sh top & top=$$!; \
	scripts/signoff.sh own || status=1; \
	wait $$top || status=1; \
	exit $$status

# the release bars of both levels, on the databases that make signoff built
.PHONY: release
release:
	scripts/signoff.sh release

.PHONY: clean-dpe_channel clean-elkins_dpe
clean-dpe_channel:
	rm -rf $(BUILD_DIR_dpe_channel)
clean-elkins_dpe:
	rm -rf $(BUILD_DIR_elkins_dpe)

# the top's own stages
-include flow/elkins_dpe/rules.mk

# hand-off views
-include flow/handoff.mk
