# hand-off views of each level, from its final database
# GDS, netlist and SPEF are copies; LEF, Liberty for each corner and SDC for
# each mode are written in one OpenROAD session each.
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
handoff_dir = $(BUILD_DIR_$(1))/handoff

handoff_libs_dpe_channel_slow = $(view_libs_slow)
handoff_libs_dpe_channel_typ = $(view_libs_typ)
handoff_libs_dpe_channel_fast = $(view_libs_fast)
handoff_libs_elkins_dpe_slow = $(TOP_PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(VIEWS_DIR)/dpe_channel_slow.lib
handoff_libs_elkins_dpe_typ = $(TOP_PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(VIEWS_DIR)/dpe_channel_typ.lib
handoff_libs_elkins_dpe_fast = $(TOP_PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(VIEWS_DIR)/dpe_channel_fast.lib
handoff_clocks_dpe_channel = clk 8.333
handoff_clocks_elkins_dpe = clk 8.333 ring_clk 33.333

# The LEF's antenna figures come from the kit's cell and SRAM LEFs, and at
# the top from the partition's own hand-off LEF. The partition's are copied
# from the abstract that the top's flow reads, and the writer stops if its own
# database gives other figures. The top's supply pins are its taps.
HANDOFF_KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
HANDOFF_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
handoff_lef_inputs_dpe_channel = $(VIEWS_DIR)/dpe_channel.lef
handoff_lef_options_dpe_channel = --antenna $(VIEWS_DIR)/dpe_channel.lef
handoff_lef_inputs_elkins_dpe = $(call handoff_dir,dpe_channel)/dpe_channel.lef $(call results,elkins_dpe)/supply_taps.txt
handoff_lef_options_elkins_dpe = --lef $(call handoff_dir,dpe_channel)/dpe_channel.lef --taps $(call results,elkins_dpe)/supply_taps.txt

# session: level, view, corner, output, extra variables
define handoff_session
	@mkdir -p $(call handoff_dir,$(1))
	HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUT=$(abspath $(4)) \
	  HANDOFF_LIBS="$(handoff_libs_$(1)_$(3))" HANDOFF_CLOCKS="$(handoff_clocks_$(1))" \
	  HANDOFF_ODB=$(abspath $(BUILD_DIR_$(1))/final.odb) HANDOFF_SPEF=$(abspath $(BUILD_DIR_$(1))/final.spef) $(5) \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff.tcl > $(4).log 2>&1
	test -s $(4)
endef

define handoff_rules

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_dir,$(1))/$(1).gds $(call handoff_dir,$(1))/$(1).v $(call handoff_dir,$(1))/$(1).spef \
  $(call handoff_dir,$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1).$(mode).sdc)

$(call handoff_dir,$(1))/$(1).gds $(call handoff_dir,$(1))/$(1).v $(call handoff_dir,$(1))/$(1).spef: \
    $(call handoff_dir,$(1))/$(1).%: $(BUILD_DIR_$(1))/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1))/$(1).lef: $(BUILD_DIR_$(1))/final.odb $(BUILD_DIR_$(1))/final.spef \
    $(call hashed,flow/scripts/handoff.tcl flow/scripts/handoff_lef.py flow/scripts/handoff_antenna.py scripts/handoff_lef_check.py) \
    $(handoff_lef_inputs_$(1))
	$$(call handoff_session,$(1),lef,typ,$$@.abstract)
	openroad -python -no_splash -threads 1 flow/scripts/handoff_lef.py --odb $(BUILD_DIR_$(1))/final.odb \
	  --abstract $$@.abstract --out $$@ --report $$@.antenna --lef $(HANDOFF_KIT_LEFS) $(handoff_lef_options_$(1)) > $$@.log 2>&1 || \
	  { tail -n 5 $$@.log; exit 1; }
	openroad -python -no_splash -threads 1 scripts/handoff_lef_check.py --tech $(HANDOFF_TECH_LEF) --lef $$@ > $$@.check 2>&1 || \
	  { grep -m 20 FAIL $$@.check; exit 1; }
	grep -h "signal pins" $$@.log $$@.check
	rm $$@.abstract

$(call handoff_dir,$(1))/$(1)_%.lib: $(BUILD_DIR_$(1))/final.odb $(BUILD_DIR_$(1))/final.spef $(call hashed,flow/scripts/handoff.tcl)
	$$(call handoff_session,$(1),lib,$$*,$$@)

$(call handoff_dir,$(1))/$(1).%.sdc: $(BUILD_DIR_$(1))/final.odb $(BUILD_DIR_$(1))/final.spef \
    $(call hashed,flow/scripts/handoff.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/common.sdc)
	$$(call handoff_session,$(1),sdc,slow,$$@,HANDOFF_SDC=constraints/$(1).$$*.sdc)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
