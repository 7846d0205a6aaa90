include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
CONSTRAINTS_DIR ?= constraints
MODES := func scan_shift

# process kit
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
SIGNOFF_SDC_DIR := /opt/signoff

export FLOW_HOME PDK_ROOT

# levels
LEVELS := lane_partition event_select

lane_partition_TOP := lane_partition
lane_partition_FILE_LISTS := rtl/lane_partition.f
lane_partition_BLACKBOXES :=

event_select_TOP := event_select
event_select_FILE_LISTS := rtl/event_select.f rtl/lane_partition.f
event_select_BLACKBOXES := lane_partition

# sources named in file lists, comments and options left out
list_sources = $(foreach list,$(1),$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(list) 2>/dev/null | grep -v '^[[:space:]]*[-+]'))
sdc_file = $(CONSTRAINTS_DIR)/$(1)/$(2).sdc

# a stamp is rewritten only when the hashed contents change, so stages follow content, not dates
stamp = @mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

FLOW_COMMON := $(wildcard flow/common/*.tcl)

.PHONY: all help FORCE
FORCE:

all: lane_partition-place

help:
	@echo "stages:     <level>-synth <level>-floorplan <level>-pdn <level>-place <level>-cts <level>-route <level>-eco <level>-final"
	@echo "reports:    <level>-<place|cts|route|eco>-timing <level>-picture <level>-check-floorplan"
	@echo "levels:     $(LEVELS)"
	@echo "hand-off:   views signoff ci-flow bench model"

# synthesis
define synth_level
$(BUILD)/synth/$(1)/synth.stamp: FORCE
	$$(call stamp,$(SYNTH_SCRIPT) $($(1)_FILE_LISTS) $$(call list_sources,$($(1)_FILE_LISTS)) $$(call sdc_file,$(1),func))

$(BUILD)/synth/$(1)/synth.v: $(BUILD)/synth/$(1)/synth.stamp
	@mkdir -p $(BUILD)/synth/$(1)/logs
	SYNTH_TOP=$($(1)_TOP) \
	SYNTH_FILE_LISTS="$($(1)_FILE_LISTS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_SDC=$$(call sdc_file,$(1),func) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(LEFS)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_OUT=$(BUILD)/synth/$(1) \
	SYNTH_REPORTS=$(BUILD)/synth/$(1)/reports \
	$$(SYNTH_RUN) > $(BUILD)/synth/$(1)/logs/synth.log 2>&1
	@cat $(BUILD)/synth/$(1)/reports/synth_counts.txt

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/synth/$(1)/synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# layout stages, each restarting from the saved database of the one before
layout_env = FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_TOP=$($(1)_TOP) \
	FLOW_BUILD=$(BUILD)/$(1) FLOW_NETLIST=$(BUILD)/synth/$(1)/synth.v \
	FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_LEFS="$(LEFS)" FLOW_GDS="$(GDS)" \
	FLOW_SDC_FUNC=$(call sdc_file,$(1),func) FLOW_SDC_SCAN_SHIFT=$(call sdc_file,$(1),scan_shift) \
	FLOW_THREADS=$(THREADS)

define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(3) FORCE
	$$(call stamp,$(FLOW_COMMON) flow/$(1)/setup.tcl $(wildcard flow/$(1)/procs.tcl) flow/$(1)/$(2).tcl $(foreach mode,$(MODES),$$(call sdc_file,$(1),$(mode))) $(3))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call layout_env,$(1),$(2)) $$(PNR_RUN) -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

define layout_level
$(call layout_stage,$(1),floorplan,$(BUILD)/synth/$(1)/synth.v)
$(call layout_stage,$(1),pdn,$(BUILD)/$(1)/floorplan.odb)
$(call layout_stage,$(1),place,$(BUILD)/$(1)/pdn.odb)
$(call layout_stage,$(1),cts,$(BUILD)/$(1)/place.odb)
$(call layout_stage,$(1),route,$(BUILD)/$(1)/cts.odb)
$(call layout_stage,$(1),eco,$(BUILD)/$(1)/route.odb)
$(call layout_stage,$(1),final,$(BUILD)/$(1)/eco.odb scripts/merge_gds.py)
endef

$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# timing of a saved stage at the slow corner, every mode
define stage_timing
$(BUILD)/$(1)/reports/$(2)_timing.stamp: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call stamp,flow/common/setup.tcl flow/common/report_timing.tcl $(foreach mode,$(MODES),$$(call sdc_file,$(1),$(mode))) $(BUILD)/$(1)/$(2).odb)

$(BUILD)/$(1)/reports/$(2)_timing.txt: $(BUILD)/$(1)/reports/$(2)_timing.stamp
	@for mode in $(MODES); do \
	  $$(call layout_env,$(1),$(2)) FLOW_MODE=$$$$mode FLOW_REPORT=$(BUILD)/$(1)/reports/$(2)_timing_$$$$mode.txt \
	    $$(PNR_RUN) -log $(BUILD)/$(1)/logs/$(2)_timing_$$$$mode.log flow/common/report_timing.tcl > /dev/null || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(BUILD)/$(1)/reports/$(2)_timing_$(mode).txt) > $$@
	@grep '^summary' $$@

.PHONY: $(1)-$(2)-timing
$(1)-$(2)-timing: $(BUILD)/$(1)/reports/$(2)_timing.txt
endef

$(foreach level,$(LEVELS),$(foreach stage,place cts route eco,$(eval $(call stage_timing,$(level),$(stage)))))

# pictures and the floorplan check
define level_checks
.PHONY: $(1)-picture $(1)-check-floorplan
$(1)-picture: $(BUILD)/$(1)/place.odb
	$$(call layout_env,$(1),picture) $$(VIEW_RUN) scripts/layout_image.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
	@ls -l $(BUILD)/$(1)/place.png

$(1)-check-floorplan: $(BUILD)/$(1)/place.odb
	$$(call layout_env,$(1),check) FLOW_CHECK_DB=$(BUILD)/$(1)/place.odb $$(PNR_RUN) -log $(BUILD)/$(1)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/logs/check_floorplan.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# partition views for the top: abstract, and a timing model per corner, each corner in a session of its own
TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
PARTITION_VIEW_SOURCE ?= place
PARTITION_VIEWS := $(BUILD)/lane_partition/lane_partition.lef \
	$(foreach corner,slow typ fast,$(BUILD)/lane_partition/lane_partition_$(corner).lib)
view_libs_slow = $(SLOW_LIBS)
view_libs_typ = $(TYP_LIBS)
view_libs_fast = $(FAST_LIBS)

$(BUILD)/lane_partition/views.stamp: $(BUILD)/lane_partition/$(PARTITION_VIEW_SOURCE).odb FORCE
	$(call stamp,flow/lane_partition/abstract.tcl $(call sdc_file,lane_partition,func) $(BUILD)/lane_partition/$(PARTITION_VIEW_SOURCE).odb)

$(BUILD)/lane_partition/lane_partition.lef: $(BUILD)/lane_partition/views.stamp
	$(call layout_env,lane_partition,abstract) FLOW_VIEW=lef FLOW_VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	  $(PNR_RUN) -log $(BUILD)/lane_partition/logs/abstract_lef.log flow/lane_partition/abstract.tcl > /dev/null

$(BUILD)/lane_partition/lane_partition_%.lib: $(BUILD)/lane_partition/views.stamp
	$(call layout_env,lane_partition,abstract) FLOW_VIEW=$* FLOW_VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) FLOW_VIEW_LIBS="$(view_libs_$*)" \
	  $(PNR_RUN) -log $(BUILD)/lane_partition/logs/abstract_$*.log flow/lane_partition/abstract.tcl > /dev/null

.PHONY: lane_partition-views
lane_partition-views: $(PARTITION_VIEWS)

# the top's layout reads the partition as a macro through those views
$(BUILD)/event_select/% event_select-picture event_select-check-floorplan: private LEFS += $(BUILD)/lane_partition/lane_partition.lef
$(BUILD)/event_select/%: private SLOW_LIBS += $(BUILD)/lane_partition/lane_partition_slow.lib
$(BUILD)/event_select/%: private FAST_LIBS += $(BUILD)/lane_partition/lane_partition_fast.lib
$(BUILD)/event_select/floorplan.odb: $(PARTITION_VIEWS)

# hand-off and sign-off, not yet filled in
.PHONY: views signoff ci-flow bench model
views:
	@echo "views: GDS, LEF, Liberty, netlist, SPEF and SDC are not built yet" >&2; exit 1

signoff:
	@echo "signoff: the levels are not routed yet" >&2; exit 1

ci-flow:
	@echo "ci-flow: the flow does not reach detailed routing yet" >&2; exit 1

ifneq ($(SIM_MK),)
include $(SIM_MK)
else
bench:
	@echo "bench: no testbench rules (tools/sim.mk) yet" >&2; exit 1
endif

# own checks: reset, scan shift, flat timing, clocks, lane capture
include tools/checks.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: no protocol models (model/model.mk) yet" >&2; exit 1
endif
