TOP_THREADS := 6
TOP_RESULTS := $(call results,elkins_dpe)
TOP_PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# partition views
# The views are written from the partition's final database, or else from its
# newest routed or placed one, unless DPE_CHANNEL_ABSTRACT_SOURCE names another
# database. In a clean checkout none exists yet when make reads this file, so
# the views then wait for the final database. The views of a database outside
# the partition's build folder, such as a pinned copy, are written beside it,
# so that they never replace the partition's own. The partition's GDS is the
# one beside its database.
DPE_CHANNEL_ABSTRACT_SOURCE ?= $(or $(wildcard $(BUILD_DIR_dpe_channel)/final.odb),$(firstword $(shell ls -t \
  $(addprefix $(call results,dpe_channel)/,6_final.odb 5_2_route.odb 3_3_place.odb) 2>/dev/null)),$(BUILD_DIR_dpe_channel)/final.odb)
VIEWS_DIR := $(if $(filter $(BUILD_DIR_dpe_channel)/%,$(DPE_CHANNEL_ABSTRACT_SOURCE)),$(BUILD_DIR_dpe_channel)/views,$(patsubst %/,%,$(dir $(DPE_CHANNEL_ABSTRACT_SOURCE)))/views)
DPE_CHANNEL_VIEWS := $(VIEWS_DIR)/dpe_channel.lef $(VIEWS_DIR)/dpe_channel_slow.lib \
  $(VIEWS_DIR)/dpe_channel_typ.lib $(VIEWS_DIR)/dpe_channel_fast.lib
export DPE_CHANNEL_VIEWS_DIR := $(abspath $(VIEWS_DIR))
export DPE_CHANNEL_GDS := $(abspath $(DPE_CHANNEL_ABSTRACT_SOURCE:.odb=.gds))

view_libs_slow = $(TOP_PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
view_libs_typ = $(TOP_PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
view_libs_fast = $(TOP_PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib

# view session: corner, view written, log name
define view_session
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR_elkins_dpe)
	@start=$$(date +%s); \
	VIEW_CORNER=$(1) VIEW_LIB_FILES="$(view_libs_$(1))" \
	  VIEW_SOURCE=$(abspath $(DPE_CHANNEL_ABSTRACT_SOURCE)) $(2) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -no_splash -no_init -threads $(TOP_THREADS) -exit flow/elkins_dpe/views.tcl > $(VIEWS_DIR)/$(3).log 2>&1; \
	grep -h "^views of" $(VIEWS_DIR)/$(3).log; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR_elkins_dpe)/stage_times.txt
endef

.PHONY: views-dpe_channel
views-dpe_channel: $(DPE_CHANNEL_VIEWS)

$(VIEWS_DIR)/dpe_channel_%.lib: $(DPE_CHANNEL_ABSTRACT_SOURCE) $(call hashed,flow/elkins_dpe/views.tcl) $(call hashed,flow/elkins_dpe/views.sdc)
	@test -n "$(DPE_CHANNEL_ABSTRACT_SOURCE)" || { echo "no routed or placed dpe_channel database"; exit 1; }
	$(call view_session,$*,VIEW_LIB=$(abspath $@),dpe_channel_$*)
	test -s $@

# The abstract takes each signal pin's gate, diffusion and per-layer partial
# areas from the same database, and the hand-off LEF copies them from here.
$(VIEWS_DIR)/dpe_channel.lef: $(DPE_CHANNEL_ABSTRACT_SOURCE) $(call hashed,flow/elkins_dpe/views.tcl) $(call hashed,flow/elkins_dpe/views.sdc) \
    $(call hashed,flow/scripts/handoff_antenna.py scripts/handoff_lef_check.py)
	@test -n "$(DPE_CHANNEL_ABSTRACT_SOURCE)" || { echo "no routed or placed dpe_channel database"; exit 1; }
	$(call view_session,typ,VIEW_LEF=$(abspath $@.abstract),dpe_channel_lef)
	test -s $@.abstract
	openroad -python -no_splash -threads 1 flow/scripts/handoff_antenna.py --odb $(DPE_CHANNEL_ABSTRACT_SOURCE) \
	  --abstract $@.abstract --out $@.antenna_lef --report $@.antenna --lef $(HANDOFF_KIT_LEFS) > $(VIEWS_DIR)/dpe_channel_antenna.log 2>&1 || \
	  { tail -n 5 $(VIEWS_DIR)/dpe_channel_antenna.log; exit 1; }
	rm -f $@.check
	$(if $(filter %/3_3_place.odb,$(DPE_CHANNEL_ABSTRACT_SOURCE)), \
	  echo "views of the placed partition without routes: the partial areas stay unchecked", \
	  openroad -python -no_splash -threads 1 scripts/handoff_lef_check.py --tech $(HANDOFF_TECH_LEF) --lef $@.antenna_lef > $@.check 2>&1 || \
	    { grep -m 20 FAIL $@.check; exit 1; })
	grep -h "signal pins" $(VIEWS_DIR)/dpe_channel_antenna.log
	test ! -f $@.check || grep -h "signal pins" $@.check
	mv $@.antenna_lef $@
	rm $@.abstract

# synthesis
# The partition is a black box whose views synthesis reads only for its
# ports, so new views restart the top from the database of the netlist.
$(BUILD_DIR_elkins_dpe)/synth.v: | $(DPE_CHANNEL_VIEWS)
$(BUILD_DIR_elkins_dpe)/synth.v: NUM_CORES := $(TOP_THREADS)

# own stage of the top: script, database written
top_stage_inputs = $(call hashed,flow/elkins_dpe/config.mk flow/scripts/load.tcl constraints/elkins_dpe.flow.sdc constraints/common.sdc)

define top_stage
	@echo "== elkins_dpe: $(2)"
	@start=$$(date +%s); \
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2) $(3); \
	test -s $(TOP_RESULTS)/$(2).odb; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR_elkins_dpe)/stage_times.txt
endef

$(TOP_RESULTS)/1_synth.odb: $(BUILD_DIR_elkins_dpe)/synth.v $(DPE_CHANNEL_VIEWS)
	rm -f $@
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) synth

.PHONY: floorplan-elkins_dpe scan-elkins_dpe pdn-elkins_dpe
floorplan-elkins_dpe: $(TOP_RESULTS)/2_1_floorplan.odb
scan-elkins_dpe: $(TOP_RESULTS)/2_2_scan.odb
pdn-elkins_dpe: $(TOP_RESULTS)/2_3_pdn.odb

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call hashed,flow/elkins_dpe/floorplan.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/floorplan.tcl,2_1_floorplan)
$(TOP_RESULTS)/2_2_scan.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(call hashed,flow/scripts/scan_replace.tcl) $(top_stage_inputs)
	$(call top_stage,flow/scripts/scan_replace.tcl,2_2_scan)
$(TOP_RESULTS)/2_3_pdn.odb: $(TOP_RESULTS)/2_2_scan.odb $(call hashed,flow/elkins_dpe/pdn.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/pdn.tcl,2_3_pdn)

.PHONY: global_place-elkins_dpe
global_place-elkins_dpe: $(TOP_RESULTS)/3_1_global_place.odb

$(TOP_RESULTS)/3_1_global_place.odb: $(TOP_RESULTS)/2_3_pdn.odb $(call hashed,flow/elkins_dpe/global_place.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/global_place.tcl,3_1_global_place)

.PHONY: scan_chains-elkins_dpe place-elkins_dpe
scan_chains-elkins_dpe: $(TOP_RESULTS)/3_2_scan_chains.odb
place-elkins_dpe: $(TOP_RESULTS)/3_3_place.odb

$(TOP_RESULTS)/3_2_scan_chains.odb: $(TOP_RESULTS)/3_1_global_place.odb $(call hashed,flow/elkins_dpe/scan_chains.tcl flow/scripts/scan_chain_ends.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/scan_chains.tcl,3_2_scan_chains)
$(TOP_RESULTS)/3_3_place.odb: $(TOP_RESULTS)/3_2_scan_chains.odb $(call hashed,flow/elkins_dpe/detail_place.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/detail_place.tcl,3_3_place)

.PHONY: cts-elkins_dpe global_route-elkins_dpe route-elkins_dpe eco-elkins_dpe final-elkins_dpe
cts-elkins_dpe: $(TOP_RESULTS)/4_cts.odb
global_route-elkins_dpe: $(TOP_RESULTS)/5_1_global_route.odb
route-elkins_dpe: $(TOP_RESULTS)/5_2_route.odb
eco-elkins_dpe: $(TOP_RESULTS)/5_3_eco.odb
final-elkins_dpe: $(BUILD_DIR_elkins_dpe)/final.odb $(BUILD_DIR_elkins_dpe)/final.gds $(BUILD_DIR_elkins_dpe)/final.v \
  $(BUILD_DIR_elkins_dpe)/final.spef

$(TOP_RESULTS)/4_1_cts.odb: $(TOP_RESULTS)/3_3_place.odb $(call hashed,flow/elkins_dpe/cts.tcl flow/elkins_dpe/clock_tree.tcl) \
    $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/cts.tcl,4_1_cts)

# The partitions' tree is built by hand in a stage of its own, balanced
# against the register tree of the stage before and the partitions' views.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb $(call hashed,flow/elkins_dpe/partition_clock.tcl flow/elkins_dpe/clock_tree.tcl) \
    $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/partition_clock.tcl,4_cts)
$(TOP_RESULTS)/5_1_global_route.odb: $(TOP_RESULTS)/4_cts.odb $(call hashed,flow/elkins_dpe/global_route.tcl flow/elkins_dpe/partition_diodes.tcl flow/elkins_dpe/record_routing.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/global_route.tcl,5_1_global_route)
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_global_route.odb $(call hashed,flow/elkins_dpe/detail_route.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/detail_route.tcl,5_2_route)
$(TOP_RESULTS)/5_2_route.spef: $(TOP_RESULTS)/5_2_route.odb $(call hashed,flow/scripts/extract.tcl)
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/extract.tcl \
	  RUN_LOG_NAME_STEM=5_2_extract EXTRACT_STAGE=5_2_route
$(TOP_RESULTS)/5_3_eco.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route.spef $(call hashed,flow/elkins_dpe/eco.tcl flow/elkins_dpe/partition_diodes.tcl flow/elkins_dpe/record_routing.tcl) \
    $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/eco.tcl,5_3_eco)
$(TOP_RESULTS)/5_3_eco.spef: $(TOP_RESULTS)/5_3_eco.odb $(call hashed,flow/scripts/extract.tcl)
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/extract.tcl \
	  RUN_LOG_NAME_STEM=5_3_extract EXTRACT_STAGE=5_3_eco
$(TOP_RESULTS)/5_4_eco_nets.odb: $(TOP_RESULTS)/5_3_eco.odb $(TOP_RESULTS)/5_3_eco.spef \
    $(call hashed,flow/elkins_dpe/eco_nets.tcl flow/elkins_dpe/partition_diodes.tcl flow/elkins_dpe/record_routing.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/eco_nets.tcl,5_4_eco_nets)
# A second pass of the net repairs judges the routes that the first left.
$(TOP_RESULTS)/5_4_eco_nets.spef: $(TOP_RESULTS)/5_4_eco_nets.odb $(call hashed,flow/scripts/extract.tcl)
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_extract EXTRACT_STAGE=5_4_eco_nets
$(TOP_RESULTS)/5_5_eco_nets.odb: $(TOP_RESULTS)/5_4_eco_nets.odb $(TOP_RESULTS)/5_4_eco_nets.spef \
    $(call hashed,flow/elkins_dpe/eco_nets.tcl flow/elkins_dpe/partition_diodes.tcl flow/elkins_dpe/record_routing.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/eco_nets.tcl,5_5_eco_nets,ECO_NETS_FROM=5_4_eco_nets ECO_NETS_STAGE=5_5_eco_nets ECO_NETS_PREFIX=second_)
$(TOP_RESULTS)/5_5_eco_nets.spef: $(TOP_RESULTS)/5_5_eco_nets.odb $(call hashed,flow/scripts/extract.tcl)
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/extract.tcl \
	  RUN_LOG_NAME_STEM=5_5_extract EXTRACT_STAGE=5_5_eco_nets
# The third pass repairs hold to a wider margin than the first two, and
# holds cumulative antenna ratios under the margin too.
$(TOP_RESULTS)/5_6_eco_nets.odb: $(TOP_RESULTS)/5_5_eco_nets.odb $(TOP_RESULTS)/5_5_eco_nets.spef \
    $(call hashed,flow/elkins_dpe/eco_nets.tcl flow/elkins_dpe/partition_diodes.tcl flow/elkins_dpe/record_routing.tcl \
      flow/scripts/cumulative_antennas.tcl flow/elkins_dpe/eco_nets_last.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/eco_nets.tcl,5_6_eco_nets,ECO_NETS_FROM=5_5_eco_nets ECO_NETS_STAGE=5_6_eco_nets ECO_NETS_PREFIX=third_ \
	  ECO_NETS_LAST=1)
$(TOP_RESULTS)/5_6_eco_nets.spef: $(TOP_RESULTS)/5_6_eco_nets.odb $(call hashed,flow/scripts/extract.tcl)
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/extract.tcl \
	  RUN_LOG_NAME_STEM=5_6_extract EXTRACT_STAGE=5_6_eco_nets
# Drivers for the nets that the last pass left over their limits, judged on
# its extracted routes.
$(TOP_RESULTS)/5_7_eco_drivers.odb: $(TOP_RESULTS)/5_6_eco_nets.odb $(TOP_RESULTS)/5_6_eco_nets.spef \
    $(call hashed,flow/elkins_dpe/eco_drivers.tcl flow/elkins_dpe/record_routing.tcl \
      flow/scripts/cumulative_antennas.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/eco_drivers.tcl,5_7_eco_drivers)
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_7_eco_drivers.odb $(call hashed,flow/elkins_dpe/final.tcl) $(top_stage_inputs)
	$(call top_stage,flow/elkins_dpe/final.tcl,6_final)

# final database and GDS, with the partition's GDS and the record macros'
$(BUILD_DIR_elkins_dpe)/final.odb: $(TOP_RESULTS)/6_final.odb
	cp $< $@
$(BUILD_DIR_elkins_dpe)/final.v $(BUILD_DIR_elkins_dpe)/final.spef: $(BUILD_DIR_elkins_dpe)/final.%: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.$* $@
$(BUILD_DIR_elkins_dpe)/final.gds: $(TOP_RESULTS)/6_final.odb $(DPE_CHANNEL_GDS)
	@test -s "$(DPE_CHANNEL_GDS)" || { echo "no partition GDS beside $(DPE_CHANNEL_ABSTRACT_SOURCE)"; exit 1; }
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# floorplan and scan targets on the placed database, or on CHECK_ODB
.PHONY: check-floorplan-elkins_dpe
check-floorplan-elkins_dpe: $(if $(CHECK_ODB),,$(TOP_RESULTS)/3_3_place.odb)
	$(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/elkins_dpe/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $(or $(CHECK_ODB),$(TOP_RESULTS)/3_3_place.odb))

# functional setup and hold at the slow and the fast corner on a stage's
# database, one corner a session
REPORT_STAGE ?= 3_3_place
.PHONY: timing-elkins_dpe
timing-elkins_dpe: $(TOP_RESULTS)/$(REPORT_STAGE).odb $(call hashed,flow/elkins_dpe/report_timing.tcl)
	for corner in slow fast; do \
	  $(call orfs,elkins_dpe) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/elkins_dpe/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$$corner REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner \
	    | grep -E "^(setup|$(REPORT_STAGE))"; \
	done

# picture of the placed top
.PHONY: image-elkins_dpe
image-elkins_dpe: $(BUILD_DIR_elkins_dpe)/placed.png

$(BUILD_DIR_elkins_dpe)/placed.png: $(TOP_RESULTS)/3_3_place.odb $(call hashed,flow/elkins_dpe/layout_image.py)
	echo 'read_db $(abspath $<); write_def $(abspath $(TOP_RESULTS)/3_3_place.def)' | \
	  openroad -no_splash -no_init -exit
	IMAGE_DEF=$(TOP_RESULTS)/3_3_place.def IMAGE_PNG=$@ \
	  IMAGE_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(SRAM_LIBS)/../lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(abspath $(VIEWS_DIR)/dpe_channel.lef)" \
	  klayout -b -r flow/elkins_dpe/layout_image.py
	test -s $@
