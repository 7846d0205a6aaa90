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
lane_partition_GDS_INPUTS := scripts/merge_gds.py

event_select_TOP := event_select
event_select_FILE_LISTS := rtl/event_select.f rtl/lane_partition.f
event_select_BLACKBOXES := lane_partition
event_select_GDS_INPUTS := scripts/merge_top_gds.py $(BUILD)/lane_partition/final.gds
# the top's tree holds scan_clk at the partitions' clk_core pins to the budget in the partition's scan constraints
event_select_eco_INPUTS = $(call sdc_file,lane_partition,scan_shift)
# and balances its tree against the partitions' register means, which stand beside their timing models
event_select_cts_INPUTS = $(PARTITION_CLOCKS)
event_select_route_INPUTS = $(PARTITION_CLOCKS)
event_select_eco_INPUTS += $(PARTITION_CLOCKS)

# sources named in file lists, comments and options left out
list_sources = $(foreach list,$(1),$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(list) 2>/dev/null | grep -v '^[[:space:]]*[-+]'))
sdc_file = $(CONSTRAINTS_DIR)/$(1)/$(2).sdc

# a stamp is rewritten only when the hashed contents change, so stages follow content, not dates
stamp = @mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

FLOW_COMMON := $(wildcard flow/common/*.tcl) $(PNR_OPTIONS)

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
	FLOW_PARTITION_SCAN_SDC=$(call sdc_file,lane_partition,scan_shift) FLOW_PARTITION_CLOCKS="$(PARTITION_CLOCKS)" \
	FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) FLOW_THREADS=$(THREADS)

define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(3) FORCE
	$$(call stamp,$(FLOW_COMMON) flow/$(1)/setup.tcl $(wildcard flow/$(1)/procs.tcl) flow/$(1)/$(2).tcl $(foreach mode,$(MODES),$$(call sdc_file,$(1),$(mode))) $($(1)_$(2)_INPUTS) $(3))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call layout_env,$(1),$(2)) $$(PNR_RUN) -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null
	$(if $(filter route,$(2)),$$(ROUTE_LOG_CHECK) $(BUILD)/$(1)/logs/$(2).log)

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
$(call layout_stage,$(1),final,$(BUILD)/$(1)/eco.odb $($(1)_GDS_INPUTS))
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
.PHONY: $(1)-picture $(1)-check-floorplan $(1)-sram-hold
$(1)-picture: $(BUILD)/$(1)/place.odb
	$$(call layout_env,$(1),picture) $$(VIEW_RUN) scripts/layout_image.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
	@ls -l $(BUILD)/$(1)/$$(or $$(FLOW_VIEW_STAGE),place).png

$(1)-sram-hold: $(BUILD)/$(1)/final.odb
	$$(call layout_env,$(1),check) FLOW_CHECK_DB=$$< FLOW_CHECK_REPORT=$(BUILD)/$(1)/reports/sram_hold.txt \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/logs/sram_hold.log scripts/sram_hold.tcl > /dev/null
	@cat $(BUILD)/$(1)/reports/sram_hold.txt

$(1)-check-floorplan: $(BUILD)/$(1)/place.odb
	$$(call layout_env,$(1),check) FLOW_CHECK_DB=$(BUILD)/$(1)/place.odb $$(PNR_RUN) -log $(BUILD)/$(1)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(1)/logs/check_floorplan.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# partition views for the top: abstract, and a timing model per corner, each corner in a session of its own
TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
PARTITION_VIEW_SOURCE ?= final
PARTITION_CLOCKS := $(foreach corner,slow typ fast,$(BUILD)/lane_partition/lane_partition_$(corner).clock)
PARTITION_VIEWS := $(BUILD)/lane_partition/lane_partition.lef \
	$(foreach corner,slow typ fast,$(BUILD)/lane_partition/lane_partition_$(corner).lib) $(PARTITION_CLOCKS)
view_libs_slow = $(SLOW_LIBS)
view_libs_typ = $(TYP_LIBS)
view_libs_fast = $(FAST_LIBS)

$(BUILD)/lane_partition/views.stamp: $(BUILD)/lane_partition/$(PARTITION_VIEW_SOURCE).odb FORCE
	$(call stamp,flow/lane_partition/abstract.tcl flow/common/procs.tcl $(call sdc_file,lane_partition,func) $(BUILD)/lane_partition/$(PARTITION_VIEW_SOURCE).odb)

$(BUILD)/lane_partition/lane_partition.lef: $(BUILD)/lane_partition/views.stamp
	$(call layout_env,lane_partition,abstract) FLOW_VIEW=lef FLOW_VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	  $(PNR_RUN) -log $(BUILD)/lane_partition/logs/abstract_lef.log flow/lane_partition/abstract.tcl > /dev/null

$(BUILD)/lane_partition/lane_partition_%.lib: $(BUILD)/lane_partition/views.stamp
	$(call layout_env,lane_partition,abstract) FLOW_VIEW=$* FLOW_VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) FLOW_VIEW_LIBS="$(view_libs_$*)" \
	  $(PNR_RUN) -log $(BUILD)/lane_partition/logs/abstract_$*.log flow/lane_partition/abstract.tcl > /dev/null

# the registers' clock figures are written in the same session as the corner's model
$(BUILD)/lane_partition/lane_partition_%.clock: $(BUILD)/lane_partition/lane_partition_%.lib
	@test -s $@ || { echo "FAIL $@ was not written beside $<"; exit 1; }

.PHONY: lane_partition-views
lane_partition-views: $(PARTITION_VIEWS)

# the top's layout reads the partition as a macro through those views
$(BUILD)/event_select/% event_select-picture event_select-check-floorplan event_select-sram-hold: private LEFS += $(BUILD)/lane_partition/lane_partition.lef
$(BUILD)/event_select/%: private SLOW_LIBS += $(BUILD)/lane_partition/lane_partition_slow.lib
$(BUILD)/event_select/%: private FAST_LIBS += $(BUILD)/lane_partition/lane_partition_fast.lib
$(BUILD)/event_select/floorplan.odb: $(PARTITION_VIEWS)

# hand-off views, and sign-off
.PHONY: views signoff ci-flow bench model
include views.mk

# the last stage of each level's flow, and the last that routes
last_stage = $(lastword $(foreach stage,floorplan pdn place cts route eco final,$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage))))
last_routing_stage = $(lastword $(foreach stage,route eco,$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage))))

# checks of a routed level, and their self-test on broken copies of the partition and on copies with a spare flop
ROUTE_CASE := tests/cases/route_check
ROUTE_SELFTEST := $(BUILD)/ci/selftest

define route_check
.PHONY: ci-check-route-$(1)
ci-check-route-$(1): $(BUILD)/$(1)/$(call last_stage,$(1)).odb
	@mkdir -p $(BUILD)/ci/check_route/$(1)
	@$$(call layout_env,$(1),check) CHECK_DB=$$< CHECK_DRC_REPORT=$(BUILD)/$(1)/reports/$(or $(call last_routing_stage,$(1)),route)_drc.rpt \
	  CHECK_OUT=$(BUILD)/ci/check_route/$(1) CHECK_TIMER="$$(ROUTE_TIMER)" CHECK_TIMER_JOBS=$$(ROUTE_TIMER_JOBS) $$(PNR_RUN) -log $(BUILD)/ci/check_route/$(1)/check.log scripts/check_route.tcl > /dev/null \
	  || { grep -E '^(FAIL|PENDING)' $(BUILD)/ci/check_route/$(1)/check.log || tail -20 $(BUILD)/ci/check_route/$(1)/check.log; exit 1; }
	@grep -E '^(PENDING|PASS route check)' $(BUILD)/ci/check_route/$(1)/check.log
endef

$(foreach level,$(LEVELS),$(eval $(call route_check,$(level))))

ci-check-route-event_select: private LEFS += $(BUILD)/lane_partition/lane_partition.lef
ci-check-route-event_select: private SLOW_LIBS += $(BUILD)/lane_partition/lane_partition_slow.lib
ci-check-route-event_select: private FAST_LIBS += $(BUILD)/lane_partition/lane_partition_fast.lib

# each case must fail, and its log must hold every line that its list expects
expect_route_faults = $(call layout_env,lane_partition,check) $(1) CHECK_TIMER="$(ROUTE_TIMER)" CHECK_TIMER_JOBS=$(ROUTE_TIMER_JOBS) $(PNR_RUN) -log $(ROUTE_SELFTEST)/$(2).log scripts/check_route.tcl > /dev/null \
	&& { echo "FAIL route check self-test: $(2) passed"; exit 1; }; \
	while read -r pattern; do grep -qE "$$pattern" $(ROUTE_SELFTEST)/$(2).log \
	  || { echo "FAIL route check self-test: $(2) lacks '$$pattern'"; exit 1; }; done < $(ROUTE_CASE)/$(2).expected; \
	echo "PASS route check self-test: $(2) refused as expected"

# a case that must pass, with every line that its list expects
expect_route_pass = $(call layout_env,lane_partition,check) $(1) CHECK_TIMER="$(ROUTE_TIMER)" CHECK_TIMER_JOBS=$(ROUTE_TIMER_JOBS) $(PNR_RUN) -log $(ROUTE_SELFTEST)/$(2).log scripts/check_route.tcl > /dev/null \
	|| { grep -E '^FAIL' $(ROUTE_SELFTEST)/$(2).log; echo "FAIL route check self-test: $(2) failed"; exit 1; }; \
	while read -r pattern; do grep -qE "$$pattern" $(ROUTE_SELFTEST)/$(2).log \
	  || { echo "FAIL route check self-test: $(2) lacks '$$pattern'"; exit 1; }; done < $(ROUTE_CASE)/$(2).expected; \
	echo "PASS route check self-test: $(2) passed as expected"

.PHONY: ci-check-route-selftest
ci-check-route-selftest: $(BUILD)/lane_partition/$(call last_stage,lane_partition).odb
	@rm -rf $(ROUTE_SELFTEST) && mkdir -p $(ROUTE_SELFTEST)/constraints
	@cp constraints/lane_partition/*.sdc $(ROUTE_SELFTEST)/constraints/
	@cat $(ROUTE_CASE)/func_faults.sdc >> $(ROUTE_SELFTEST)/constraints/func.sdc
	@: > $(ROUTE_SELFTEST)/no_pending
	@BREAK_SOURCE=$< BREAK_DB=$(ROUTE_SELFTEST)/broken.odb $(PNR_RUN) -log $(ROUTE_SELFTEST)/break_layout.log $(ROUTE_CASE)/break_layout.tcl > /dev/null
	@$(call expect_route_faults,CHECK_DB=$< CHECK_DRC_REPORT=$(BUILD)/lane_partition/reports/$(call last_routing_stage,lane_partition)_drc.rpt \
	  CHECK_OUT=$(ROUTE_SELFTEST)/constraint_out CHECK_CONSTRAINTS=$(ROUTE_SELFTEST)/constraints CHECK_PENDING=$(ROUTE_CASE)/pending,constraint_faults)
	@$(call expect_route_faults,CHECK_DB=$(ROUTE_SELFTEST)/broken.odb CHECK_DRC_REPORT=$(ROUTE_CASE)/drc.rpt \
	  CHECK_OUT=$(ROUTE_SELFTEST)/layout_out CHECK_PENDING=$(ROUTE_SELFTEST)/no_pending,layout_faults)
	@for wiring in tied driven clocked; do \
	  BREAK_SOURCE=$< BREAK_DB=$(ROUTE_SELFTEST)/spare_$$wiring.odb SPARE_WIRING=$$wiring $(PNR_RUN) \
	    -log $(ROUTE_SELFTEST)/add_spare_$$wiring.log $(ROUTE_CASE)/add_spare.tcl > /dev/null || exit 1; done
	@$(call expect_route_pass,CHECK_DB=$(ROUTE_SELFTEST)/spare_tied.odb CHECK_DRC_REPORT=$(BUILD)/lane_partition/reports/$(call last_routing_stage,lane_partition)_drc.rpt \
	  CHECK_OUT=$(ROUTE_SELFTEST)/spare_tied_out CHECK_PENDING=$(ROUTE_SELFTEST)/no_pending,spare_tied)
	@$(call expect_route_faults,CHECK_DB=$(ROUTE_SELFTEST)/spare_driven.odb CHECK_DRC_REPORT=$(BUILD)/lane_partition/reports/$(call last_routing_stage,lane_partition)_drc.rpt \
	  CHECK_OUT=$(ROUTE_SELFTEST)/spare_driven_out CHECK_PENDING=$(ROUTE_SELFTEST)/no_pending,spare_driven)
	@$(call expect_route_faults,CHECK_DB=$(ROUTE_SELFTEST)/spare_clocked.odb CHECK_DRC_REPORT=$(BUILD)/lane_partition/reports/$(call last_routing_stage,lane_partition)_drc.rpt \
	  CHECK_OUT=$(ROUTE_SELFTEST)/spare_clocked_out CHECK_PENDING=$(ROUTE_SELFTEST)/no_pending,spare_clocked)

# the floorplan check must refuse an outline outside the specification's ratio, a spare flop whose output drives a
# net or whose clock pin is on a clock, and too few spare groups, and must pass the spare cells as placement tied them
FLOORPLAN_CASE := tests/cases/floorplan_check
FLOORPLAN_SELFTEST := $(BUILD)/ci/floorplan_selftest
FLOORPLAN_CASES := break_outline spare_output spare_clock spare_groups

expect_floorplan_faults = BREAK_SOURCE=$(1) BREAK_DB=$(FLOORPLAN_SELFTEST)/$(2).odb $(PNR_RUN) \
	  -log $(FLOORPLAN_SELFTEST)/break_$(2).log $(FLOORPLAN_CASE)/$(2).tcl > /dev/null \
	  || { echo "FAIL floorplan check self-test: $(2) could not be made"; exit 1; }; \
	$(call layout_env,event_select,check) FLOW_CHECK_DB=$(FLOORPLAN_SELFTEST)/$(2).odb $(PNR_RUN) \
	  -log $(FLOORPLAN_SELFTEST)/$(2).log scripts/check_floorplan.tcl > /dev/null \
	  && { echo "FAIL floorplan check self-test: $(2) passed"; exit 1; }; \
	while read -r pattern; do grep -qE "$$pattern" $(FLOORPLAN_SELFTEST)/$(2).log \
	  || { echo "FAIL floorplan check self-test: $(2) lacks '$$pattern'"; exit 1; }; done < $(FLOORPLAN_CASE)/$(2).expected; \
	echo "PASS floorplan check self-test: $(2) refused"

.PHONY: ci-check-floorplan-selftest
ci-check-floorplan-selftest: $(BUILD)/event_select/place.odb
	@rm -rf $(FLOORPLAN_SELFTEST) && mkdir -p $(FLOORPLAN_SELFTEST)
	@$(call layout_env,event_select,check) FLOW_CHECK_DB=$< $(PNR_RUN) -log $(FLOORPLAN_SELFTEST)/spares_tied.log \
	  scripts/check_floorplan.tcl > /dev/null; \
	grep -qE '^spares: [0-9]+ groups' $(FLOORPLAN_SELFTEST)/spares_tied.log \
	  || { echo "FAIL floorplan check self-test: the spare rules did not run"; exit 1; }; \
	! grep -E '^FAIL .*spare' $(FLOORPLAN_SELFTEST)/spares_tied.log \
	  || { echo "FAIL floorplan check self-test: the spare cells as placed failed"; exit 1; }; \
	echo "PASS floorplan check self-test: the spare cells as placed passed"
	@$(foreach case,$(FLOORPLAN_CASES),$(call expect_floorplan_faults,$<,$(case));)

ci-check-floorplan-selftest: private LEFS += $(BUILD)/lane_partition/lane_partition.lef
ci-check-floorplan-selftest: private SLOW_LIBS += $(BUILD)/lane_partition/lane_partition_slow.lib
ci-check-floorplan-selftest: private FAST_LIBS += $(BUILD)/lane_partition/lane_partition_fast.lib

# cell account of every level and stage against the count targets, with the power of the last sign-off runs
ACCOUNT_OUT = $(BUILD)/account
ACCOUNT_STAGES := floorplan place cts route eco final
ACCOUNT_TARGETS_lane_partition := rebuffer=700
ACCOUNT_TARGETS_event_select := rebuffer=3000 hold=1200
ACCOUNT_POWER ?= $(BUILD)/signoff

define account_level
	@mkdir -p $(ACCOUNT_OUT)/$(1)
	@for stage in $(ACCOUNT_STAGES); do \
	  ACCOUNT_BUILD=$(BUILD) ACCOUNT_LEVEL=$(1) ACCOUNT_STAGE=$$stage ACCOUNT_OUT=$(ACCOUNT_OUT) \
	  ACCOUNT_TARGETS="$(ACCOUNT_TARGETS_$(1))" $(PNR_RUN) -log $(ACCOUNT_OUT)/$(1)/$$stage.log \
	  scripts/cell_account.tcl > /dev/null; status=$$?; \
	  grep -E '^(FAIL|PENDING|PASS)' $(ACCOUNT_OUT)/$(1)/$$stage.log; \
	  if [ $$status -ne 0 ]; then touch $(ACCOUNT_OUT)/failed; [ $$stage = final ] || exit 1; fi; \
	done

endef

.PHONY: account ci-account-selftest
account: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	@rm -f $(ACCOUNT_OUT)/failed
	$(foreach level,$(LEVELS),$(call account_level,$(level)))
	ACCOUNT_POWER_RUN=$(notdir $(ACCOUNT_POWER)) python3 scripts/cell_account.py $(ACCOUNT_OUT) \
	  $(foreach level,$(LEVELS),$(level)=$(ACCOUNT_POWER)/$(level))
	@! test -e $(ACCOUNT_OUT)/failed

# the account refuses low targets, a missing database, a cell that no rule knows, a repair cell on no net, spare
# cells that a stage after placement changed and a final account without its repair table
ACCOUNT_CASE := tests/cases/cell_account
ACCOUNT_SELFTEST = $(BUILD)/ci/account_selftest
account_case = ACCOUNT_LEVEL=lane_partition ACCOUNT_STAGE=final ACCOUNT_OUT=$(ACCOUNT_SELFTEST)/out \
	ACCOUNT_PENDING=$(ACCOUNT_SELFTEST)/no_pending $(2) \
	$(PNR_RUN) -log $(ACCOUNT_SELFTEST)/$(1).log scripts/cell_account.tcl > /dev/null \
	&& { echo "FAIL account self-test: $(1) passed"; exit 1; }; \
	while read -r pattern; do grep -qE "$$pattern" $(ACCOUNT_SELFTEST)/$(1).log \
	  || { echo "FAIL account self-test: $(1) lacks '$$pattern'"; exit 1; }; done < $(ACCOUNT_CASE)/$(1).expected

ci-account-selftest: $(BUILD)/lane_partition/final.odb
	@rm -rf $(ACCOUNT_SELFTEST) && mkdir -p $(ACCOUNT_SELFTEST)/out/lane_partition $(ACCOUNT_SELFTEST)/empty \
	  $(ACCOUNT_SELFTEST)/broken/lane_partition
	@: > $(ACCOUNT_SELFTEST)/no_pending
	@for stage in floorplan place cts route eco; do \
	  ACCOUNT_BUILD=$(BUILD) ACCOUNT_LEVEL=lane_partition ACCOUNT_STAGE=$$stage ACCOUNT_OUT=$(ACCOUNT_SELFTEST)/out \
	  ACCOUNT_PENDING=$(ACCOUNT_SELFTEST)/no_pending \
	  $(PNR_RUN) -log $(ACCOUNT_SELFTEST)/$$stage.log scripts/cell_account.tcl > /dev/null || exit 1; done
	@$(call account_case,low_targets,ACCOUNT_BUILD=$(BUILD) ACCOUNT_TARGETS="$$(cat $(ACCOUNT_CASE)/low_targets.txt)")
	@$(call account_case,missing_database,ACCOUNT_BUILD=$(ACCOUNT_SELFTEST)/empty)
	@ln -s $(abspath $(BUILD))/lane_partition/eco.odb $(ACCOUNT_SELFTEST)/broken/lane_partition/eco.odb
	@BREAK_SOURCE=$< BREAK_DB=$(ACCOUNT_SELFTEST)/broken/lane_partition/final.odb $(PNR_RUN) \
	  -log $(ACCOUNT_SELFTEST)/break.log $(ACCOUNT_CASE)/stray_cell.tcl > /dev/null
	@$(call account_case,stray_cell,ACCOUNT_BUILD=$(ACCOUNT_SELFTEST)/broken)
	@BREAK_SOURCE=$< BREAK_DB=$(ACCOUNT_SELFTEST)/broken/lane_partition/final.odb $(PNR_RUN) \
	  -log $(ACCOUNT_SELFTEST)/break_repair.log $(ACCOUNT_CASE)/floating_repair.tcl > /dev/null
	@$(call account_case,floating_repair,ACCOUNT_BUILD=$(ACCOUNT_SELFTEST)/broken)
	@BREAK_SOURCE=$< BREAK_DB=$(ACCOUNT_SELFTEST)/broken/lane_partition/final.odb $(PNR_RUN) \
	  -log $(ACCOUNT_SELFTEST)/break_spare.log $(ACCOUNT_CASE)/spare_moved.tcl > /dev/null
	@$(call account_case,spare_moved,ACCOUNT_BUILD=$(ACCOUNT_SELFTEST)/broken)
	@ACCOUNT_BUILD=$(BUILD) ACCOUNT_LEVEL=lane_partition ACCOUNT_STAGE=final ACCOUNT_OUT=$(ACCOUNT_SELFTEST)/out \
	  ACCOUNT_PENDING=$(ACCOUNT_SELFTEST)/no_pending \
	  $(PNR_RUN) -log $(ACCOUNT_SELFTEST)/final.log scripts/cell_account.tcl > /dev/null || exit 1
	@python3 scripts/cell_account.py $(ACCOUNT_SELFTEST)/out lane_partition > $(ACCOUNT_SELFTEST)/tables.log || exit 1
	@rm $(ACCOUNT_SELFTEST)/out/lane_partition/final_design_nets.tsv
	@python3 scripts/cell_account.py $(ACCOUNT_SELFTEST)/out lane_partition > $(ACCOUNT_SELFTEST)/no_repair_table.log \
	  && { echo "FAIL account self-test: no_repair_table passed"; exit 1; }; \
	  while read -r pattern; do grep -qE "$$pattern" $(ACCOUNT_SELFTEST)/no_repair_table.log \
	  || { echo "FAIL account self-test: no_repair_table lacks '$$pattern'"; exit 1; }; done \
	  < $(ACCOUNT_CASE)/no_repair_table.expected
	@echo "PASS account self-test: low targets, a missing database, a stray cell, a floating repair cell, changed" \
	  "spare cells and a missing repair table refused"

# hold slack of each level on the global routes before detailed routing and on the extracted wires of the eco
# stage's first round, compared endpoint by endpoint, for the hold margin of the stages before extraction
HOLD_CASE := tests/cases/hold_margin
.PHONY: hold-margin hold-margin-selftest
hold-margin:
	@for level in $(LEVELS); do echo "$$level"; python3 scripts/hold_margin.py $(BUILD)/$$level/reports/hold_estimated.txt \
	  $(BUILD)/$$level/reports/hold_extracted.txt || exit 1; done

hold-margin-selftest:
	@mkdir -p $(BUILD)/ci/hold_margin
	@for case in unparsed few; do \
	  if python3 scripts/hold_margin.py $(HOLD_CASE)/$$case.txt $(HOLD_CASE)/few.txt > $(BUILD)/ci/hold_margin/$$case.txt; then \
	    echo "FAIL hold margin self-test: $$case passed"; exit 1; fi; done
	@grep -q '^FAIL hold margin: .*unparsed slack' $(BUILD)/ci/hold_margin/unparsed.txt
	@grep -q '^FAIL hold margin: 2 endpoints' $(BUILD)/ci/hold_margin/few.txt
	@echo "PASS hold margin self-test: an unparsed slack and too few endpoints refused"

include tools/equiv.mk

# surviving mutants proved equal to the rtl, each in a miter of the smallest unit that holds what
# reads it, and two mutants that the same miters must find to differ
MUTANT_PROOFS := fall_frame_unreset seq_beats_valid_unreset
MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs:
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
		sh tests/cases/mutant_proofs/formal.sh $$proof $(MUTANT_PROOF_DIR)/$$proof || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL mutant proofs: $$failed of $(words $(MUTANT_PROOFS)) not proved"; exit 1; fi; \
	echo "PASS mutant proofs"

mutant-proofs-selftest:
	@for proof in fall_frame_stuck rise_frame_unreset; do \
		sh tests/cases/mutant_proofs/formal.sh $$proof $(MUTANT_PROOF_DIR)/$$proof || exit 1; \
	done

# continuous integration. every step leaves its log and result under build/ci, and a step whose inputs failed
# counts as failed without running. steps that do not feed each other run side by side.
CI := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 6

ci_needs_flow-lane_partition := flow-lane_partition-place
ci_needs_views-lane_partition := flow-lane_partition
ci_needs_flow-event_select-place := views-lane_partition flow-event_select-synth
ci_needs_flow-event_select := flow-event_select-place flow-lane_partition
ci_needs_check-route-selftest := flow-lane_partition
ci_needs_equiv-selftest := equiv-lane_partition
ci_needs_floorplan-selftest := flow-event_select-place
$(foreach level,$(LEVELS),$(eval ci_needs_check-route-$(level) := flow-$(level)))
$(foreach level,$(LEVELS),$(eval ci_needs_early-$(level) := flow-$(level)-place))
$(foreach level,$(LEVELS),$(eval ci_needs_floorplan-$(level) := flow-$(level)-place))
$(foreach level,$(LEVELS),$(eval ci_needs_equiv-$(level) := flow-$(level)))

# sub-makes are told which finished files to take as they are, so that no two steps rebuild the same stamp
PARTITION_PLACED := -o $(BUILD)/lane_partition/place.odb
$(foreach level,$(LEVELS),$(eval ci_command_function-$(level) = signoff run signoff/$(level).toml --only $$(CI_FUNCTION_CHECKS) --out $(CI)/$(level).function))
ci_command_flow-lane_partition-place = $(MAKE) --no-print-directory lane_partition-place
ci_command_flow-lane_partition = $(MAKE) --no-print-directory $(PARTITION_PLACED) lane_partition-$(call last_stage,lane_partition)
ci_command_views-lane_partition = $(MAKE) --no-print-directory $(PARTITION_PLACED) lane_partition-views
ci_command_flow-event_select-synth = $(MAKE) --no-print-directory event_select-synth
ci_command_flow-event_select-place = $(MAKE) --no-print-directory $(foreach view,$(PARTITION_VIEWS),-o $(view)) \
	-o $(BUILD)/synth/event_select/synth.v event_select-place
ci_command_flow-event_select = $(MAKE) --no-print-directory $(foreach view,$(PARTITION_VIEWS),-o $(view)) \
	-o $(BUILD)/event_select/place.odb event_select-$(call last_stage,event_select)
$(foreach level,$(LEVELS),$(eval ci_command_check-route-$(level) = $$(MAKE) --no-print-directory \
	-o $(BUILD)/$(level)/$(call last_stage,$(level)).odb ci-check-route-$(level)))
ci_command_check-route-selftest = $(MAKE) --no-print-directory -o $(BUILD)/lane_partition/$(call last_stage,lane_partition).odb \
	ci-check-route-selftest
$(foreach level,$(LEVELS),$(eval ci_command_early-$(level) = signoff run signoff/$(level).toml --early $(BUILD)/$(level)/place.def \
	--out $(CI)/$(level).early))
$(foreach level,$(LEVELS),$(eval ci_command_floorplan-$(level) = $$(MAKE) --no-print-directory -o $(BUILD)/$(level)/place.odb \
	$(level)-check-floorplan))
$(foreach level,$(LEVELS),$(eval ci_command_equiv-$(level) = $$(MAKE) --no-print-directory \
	-o $(BUILD)/$(level)/$(call last_stage,$(level)).odb equiv-$(level)))
ci_command_equiv-selftest = $(MAKE) --no-print-directory equiv-selftest
ci_command_floorplan-selftest = $(MAKE) --no-print-directory -o $(BUILD)/event_select/place.odb ci-check-floorplan-selftest
ci_command_antenna-selftest = $(MAKE) --no-print-directory antenna-strict-selftest
ci_command_lane-reset-selftest = $(MAKE) --no-print-directory CHECKS=$(BUILD)/checks check-lane-reset-selftest
ci_command_account-selftest = $(MAKE) --no-print-directory -o $(BUILD)/lane_partition/final.odb ci-account-selftest \
	hold-margin-selftest
ci_needs_account-selftest := flow-lane_partition
ci_needs_scan-selftest := flow-event_select
ci_command_scan-selftest = $(MAKE) --no-print-directory CHECKS=$(BUILD)/checks SCAN_TOP_NETLIST=$(BUILD)/event_select/final.v \
	SCAN_PARTITION_NETLIST=$(BUILD)/lane_partition/final.v SCAN_TOP_CHAINS=$(BUILD)/event_select/scan_chains.txt \
	SCAN_PARTITION_CHAINS=$(BUILD)/lane_partition/scan_chains.txt check-scan-spare-selftest

# sign-off from a clean build, one level at a time
$(foreach level,$(LEVELS),$(eval ci_command_build-$(level) = $$(MAKE) --no-print-directory $(level)-final))
ci_command_build-views = $(MAKE) --no-print-directory lane_partition-views
# SIGNOFF_FLAGS=--record writes the figures of a release candidate into runs/signoff.csv
SIGNOFF_FLAGS ?=
# steps of make signoff side by side: with 2, the top's build runs beside the partition's sign-off
SIGNOFF_JOBS ?= 1
$(foreach level,$(LEVELS),$(eval ci_command_signoff-$(level) = signoff run signoff/$(level).toml $$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(level)))
ci_command_checks = $(MAKE) --no-print-directory -k checks
ci_command_account = $(MAKE) --no-print-directory $(foreach level,$(LEVELS),-o $(BUILD)/$(level)/final.odb) account
ci_needs_account := signoff-lane_partition signoff-event_select
# the own checks read the sign-off runs' netlists and parasitics
ci_needs_checks := signoff-lane_partition signoff-event_select
ci_needs_build-views := build-lane_partition
ci_needs_build-event_select := build-views
$(foreach level,$(LEVELS),$(eval ci_needs_signoff-$(level) := build-$(level)))
# the top's sign-off reads the partition's judged layout from the partition's own run, so it starts after that run
ci_needs_signoff-event_select += signoff-lane_partition

define ci_step
.PHONY: ci-step-$(1)
ci-step-$(1): $(foreach need,$(ci_needs_$(1)),ci-step-$(need))
	@mkdir -p $(CI)/logs $(CI)/results
	@start=$$$$(date +%s); missing=""; \
	for need in $(ci_needs_$(1)); do grep -q '^pass' $(CI)/results/$$$$need 2>/dev/null || missing="$$$$missing $$$$need"; done; \
	if [ -n "$$$$missing" ]; then result=fail; note="not run, it needs$$$$missing"; echo "$$$$note" > $(CI)/logs/$(1).log; \
	elif ( $$(ci_command_$(1)) ) > $(CI)/logs/$(1).log 2>&1; then result=pass; note=""; \
	else result=fail; note="see $(CI)/logs/$(1).log"; fi; \
	echo "$$$$result $$$$(( $$$$(date +%s) - start )) $$$$note" > $(CI)/results/$(1); \
	echo "$$$$result $(1) $$$$note"
endef

CI_STEPS := function-lane_partition function-event_select \
	flow-lane_partition-place flow-lane_partition views-lane_partition \
	flow-event_select-synth flow-event_select-place flow-event_select \
	check-route-lane_partition check-route-event_select check-route-selftest \
	early-lane_partition early-event_select floorplan-lane_partition floorplan-event_select floorplan-selftest \
	equiv-lane_partition equiv-event_select equiv-selftest antenna-selftest account-selftest scan-selftest lane-reset-selftest
CI_FLOW_STEPS := flow-lane_partition-place flow-lane_partition views-lane_partition \
	flow-event_select-synth flow-event_select-place flow-event_select \
	check-route-lane_partition check-route-event_select
SIGNOFF_STEPS := build-lane_partition build-views build-event_select signoff-lane_partition signoff-event_select checks \
	account

$(foreach step,$(sort $(CI_STEPS) $(SIGNOFF_STEPS)),$(eval $(call ci_step,$(step))))

# results in the order of the list, the log's end for each failure, and the count
define ci_run
@mkdir -p $(CI)/results
@rm -f $(foreach step,$(1),$(CI)/results/$(step))
@$(MAKE) --no-print-directory -j $(2) $(foreach step,$(1),ci-step-$(step)) || echo "steps stopped early"
@passed=0; failed=0; \
for step in $(1); do \
  read -r result seconds note < $(CI)/results/$$step 2>/dev/null || { result=fail; seconds=0; note="no result"; }; \
  verdict=$$(grep -E '^(SIGNOFF|Verdict|PASS|FAIL) ' $(CI)/logs/$$step.log 2>/dev/null | tail -1 | cut -c1-120); \
  if [ "$$result" = pass ]; then passed=$$((passed + 1)); printf 'PASS %-28s %5ss  %s\n' $$step $$seconds "$$verdict"; \
  else failed=$$((failed + 1)); printf 'FAIL %-28s %5ss  %s\n' $$step $$seconds "$$note"; \
    tail -15 $(CI)/logs/$$step.log 2>/dev/null | sed 's/^/    /'; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: ci
ci:
	$(call ci_run,$(CI_STEPS),$(CI_JOBS))

ci-flow:
	$(call ci_run,$(CI_FLOW_STEPS),$(CI_JOBS))

signoff:
	rm -rf $(BUILD)/synth $(foreach level,$(LEVELS),$(BUILD)/$(level) $(BUILD)/signoff/$(level)) $(BUILD)/checks
	$(call ci_run,$(SIGNOFF_STEPS),$(SIGNOFF_JOBS))

ifneq ($(SIM_MK),)
include $(SIM_MK)
else
bench:
	@echo "bench: no testbench rules (tools/sim.mk) yet" >&2; exit 1
endif

# the stricter antenna deck on the top's merged GDS. it takes about 35 minutes on one thread, so it runs beside the
# sign-off and not in CI. its self-test runs both decks on a small case whose diode only Metal2 joins, and the
# report reader on a clean, a marked and a cut report.
ANTENNA_GDS ?= $(BUILD)/event_select/final.gds
ANTENNA_CASE := tests/cases/antenna
ANTENNA_SELFTEST := $(BUILD)/ci/antenna_selftest
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict:
	bash scripts/antenna_strict.sh $(ANTENNA_GDS) event_select $(BUILD)/antenna

antenna-strict-selftest:
	@mkdir -p $(ANTENNA_SELFTEST)
	python3 scripts/antenna_report.py $(ANTENNA_CASE)/clean.lyrdb
	! python3 scripts/antenna_report.py $(ANTENNA_CASE)/marker.lyrdb > $(ANTENNA_SELFTEST)/marker.txt
	grep -q '^FAIL antenna deck: 1 markers' $(ANTENNA_SELFTEST)/marker.txt
	! python3 scripts/antenna_report.py $(ANTENNA_CASE)/no_metal_rules.lyrdb > $(ANTENNA_SELFTEST)/cut.txt
	grep -q '^FAIL .* lacks the rules' $(ANTENNA_SELFTEST)/cut.txt
	python3 scripts/antenna_case.py $(PLATFORM)/gds/sg13g2_stdcell.gds $(ANTENNA_SELFTEST)/case.gds
	ANTENNA_KEEP_DIODES=1 bash scripts/antenna_strict.sh $(ANTENNA_SELFTEST)/case.gds antenna_case $(ANTENNA_SELFTEST)/kit
	! bash scripts/antenna_strict.sh $(ANTENNA_SELFTEST)/case.gds antenna_case $(ANTENNA_SELFTEST)/strict \
	  > $(ANTENNA_SELFTEST)/strict.txt
	grep -q '^antenna Ant.b_Metal1: ' $(ANTENNA_SELFTEST)/strict.txt
	@echo "PASS stricter antenna deck: the case passes the kit's deck and fails this one, and the reader fails a marked and a cut report"

# own checks: reset, scan shift, flat timing, clocks, lane capture
include tools/checks.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: no protocol models (model/model.mk) yet" >&2; exit 1
endif
