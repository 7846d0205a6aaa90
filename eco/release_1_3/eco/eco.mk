# release 1.3: the veto conditions, made as an eco on the routed top of release 1.2.1. the frozen sources stay as they
# are, so the base still builds; the change is a patch applied to a copy of rtl/ and tb/.
ECO_PATCH := eco/veto.patch
ECO_SRC := $(BUILD)/eco/src

$(BUILD)/eco/src.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(call list_sources,rtl/event_select.f) $(wildcard tb/*))

$(ECO_SRC)/rtl/event_select.f: $(BUILD)/eco/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)

.PHONY: eco-source
eco-source: $(ECO_SRC)/rtl/event_select.f

# the patched top, synthesized with the release's settings from inside the copy
$(BUILD)/synth/event_select_eco/synth.stamp: $(ECO_SRC)/rtl/event_select.f FORCE
	$(call stamp,$(SYNTH_SCRIPT) $(ECO_SRC)/rtl/event_select.f $(addprefix $(ECO_SRC)/,$(call list_sources,rtl/event_select.f)) \
	  $(call sdc_file,event_select,func))

$(BUILD)/synth/event_select_eco/synth.v: $(BUILD)/synth/event_select_eco/synth.stamp
	@mkdir -p $(abspath $(BUILD))/synth/event_select_eco/logs
	cd $(ECO_SRC) && SYNTH_TOP=event_select \
	SYNTH_FILE_LISTS="rtl/event_select.f rtl/lane_partition.f" \
	SYNTH_BLACKBOXES=lane_partition \
	SYNTH_SDC=$(abspath $(call sdc_file,event_select,func)) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(LEFS)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_OUT=$(abspath $(BUILD))/synth/event_select_eco \
	SYNTH_REPORTS=$(abspath $(BUILD))/synth/event_select_eco/reports \
	$(SYNTH) $(abspath $(SYNTH_SCRIPT)) > $(abspath $(BUILD))/synth/event_select_eco/logs/synth.log 2>&1
	@cat $(BUILD)/synth/event_select_eco/reports/synth_counts.txt

.PHONY: event_select_eco-synth
event_select_eco-synth: $(BUILD)/synth/event_select_eco/synth.v

# the read path's correction, synthesized on its own with the release's settings
ECO_CORRECTION := $(BUILD)/synth/veto_read_patch

$(ECO_CORRECTION)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_SCRIPT) eco/veto_read_patch.f eco/veto_read_patch.sv eco/veto_read_patch.sdc)

$(ECO_CORRECTION)/synth.v: $(ECO_CORRECTION)/synth.stamp
	@mkdir -p $(ECO_CORRECTION)/logs
	SYNTH_TOP=veto_read_patch \
	SYNTH_FILE_LISTS=eco/veto_read_patch.f \
	SYNTH_BLACKBOXES= \
	SYNTH_SDC=eco/veto_read_patch.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(LEFS)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_OUT=$(ECO_CORRECTION) \
	SYNTH_REPORTS=$(ECO_CORRECTION)/reports \
	$(SYNTH_RUN) > $(ECO_CORRECTION)/logs/synth.log 2>&1
	@cat $(ECO_CORRECTION)/reports/synth_counts.txt

# the eco stage on the routed top of the unchanged flow: a plan from the two synthesized netlists and the routed
# netlist, then the edit, placement, repair and routing of the new cells
ECO_BUILD := $(BUILD)/event_select_eco
ECO_CHANGED := eco/veto_changed.txt
ECO_PLAN_LIBS := $(SLOW_LIBS) $(BUILD)/lane_partition/lane_partition_slow.lib

$(ECO_BUILD)/plan.stamp: $(BUILD)/synth/event_select_eco/synth.v $(ECO_CORRECTION)/synth.v $(BUILD)/event_select/final.odb FORCE
	$(call stamp,scripts/eco_patch.py $(ECO_CHANGED) eco/veto_read_patch.bind $(BUILD)/synth/event_select_eco/synth.v \
	  $(ECO_CORRECTION)/synth.v $(BUILD)/event_select/final.v)

$(ECO_BUILD)/plan.txt: $(ECO_BUILD)/plan.stamp
	@mkdir -p $(ECO_BUILD)/logs
	python3 scripts/eco_patch.py $(BUILD)/synth/event_select_eco/synth.v $(BUILD)/event_select/final.v $(ECO_CHANGED) --correction $(ECO_CORRECTION)/synth.v eco/veto_read_patch.bind \
	  $(ECO_PLAN_LIBS) > $@.new 2> $(ECO_BUILD)/logs/plan.log \
	  || { cat $(ECO_BUILD)/logs/plan.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO_BUILD)/logs/plan.log

$(ECO_BUILD)/eco_veto.stamp: $(ECO_BUILD)/plan.txt FORCE
	$(call stamp,$(FLOW_COMMON) flow/event_select/setup.tcl flow/event_select/procs.tcl flow/event_select/eco_veto.tcl \
	  $(foreach mode,$(MODES),$(call sdc_file,event_select,$(mode))) $(PARTITION_CLOCKS) $(ECO_BUILD)/plan.txt \
	  $(BUILD)/event_select/final.odb $(BUILD)/event_select/scan_chains.txt $(BUILD)/lane_partition/final.gds)

$(ECO_BUILD)/eco_veto.odb: $(ECO_BUILD)/eco_veto.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call layout_env,event_select,eco_veto) FLOW_BUILD=$(ECO_BUILD) FLOW_ECO_BASE=$(BUILD)/event_select \
	  FLOW_ECO_PLAN=$(ECO_BUILD)/plan.txt $(PNR_RUN) -log $(ECO_BUILD)/logs/eco_veto.log flow/event_select/eco_veto.tcl > /dev/null

$(ECO_BUILD)/%: private LEFS += $(BUILD)/lane_partition/lane_partition.lef
$(ECO_BUILD)/%: private SLOW_LIBS += $(BUILD)/lane_partition/lane_partition_slow.lib
$(ECO_BUILD)/%: private FAST_LIBS += $(BUILD)/lane_partition/lane_partition_fast.lib

.PHONY: event_select-eco_veto
event_select-eco_veto: $(ECO_BUILD)/eco_veto.odb

$(ECO_BUILD)/final.v $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds: $(ECO_BUILD)/eco_veto.odb ;

# equivalence of the eco's netlist with the patched rtl
event_select_eco_TOP := event_select
event_select_eco_BLACKBOXES := lane_partition
event_select_eco_EQUIV_CLOCKS := $(event_select_EQUIV_CLOCKS)
event_select_eco_EQUIV_NETLIST := $(ECO_BUILD)/final.v
event_select_eco_EQUIV_SOURCES := $(addprefix $(ECO_SRC)/,$(call list_sources,rtl/event_select.f rtl/lane_partition.f))
event_select_eco_EQUIV_STAGES := $(BUILD)/synth/event_select_eco/stages
$(eval $(call equiv_level,event_select_eco))

# route check of the eco's database, as for the levels
.PHONY: ci-check-route-event_select_eco
ci-check-route-event_select_eco: $(ECO_BUILD)/eco_veto.odb
	@mkdir -p $(BUILD)/ci/check_route/event_select_eco
	@$(call layout_env,event_select,check) CHECK_DB=$< CHECK_DRC_REPORT=$(ECO_BUILD)/reports/eco_drc.rpt \
	  CHECK_NAME=event_select_eco CHECK_OUT=$(BUILD)/ci/check_route/event_select_eco $(PNR_RUN) -log $(BUILD)/ci/check_route/event_select_eco/check.log \
	  scripts/check_route.tcl > /dev/null \
	  || { grep -E '^(FAIL|PENDING)' $(BUILD)/ci/check_route/event_select_eco/check.log || tail -20 $(BUILD)/ci/check_route/event_select_eco/check.log; exit 1; }
	@grep -E '^(PENDING|PASS route check)' $(BUILD)/ci/check_route/event_select_eco/check.log

ci-check-route-event_select_eco: private LEFS += $(BUILD)/lane_partition/lane_partition.lef
ci-check-route-event_select_eco: private SLOW_LIBS += $(BUILD)/lane_partition/lane_partition_slow.lib
ci-check-route-event_select_eco: private FAST_LIBS += $(BUILD)/lane_partition/lane_partition_fast.lib

# ci: the eco configuration's function checks on the patched copy, the eco stage on the base that ci's flow built,
# its route check and the equivalence of its netlist with the patched rtl
ECO_BASE_BUILT := $(foreach view,$(PARTITION_VIEWS),-o $(view)) -o $(BUILD)/event_select/final.odb -o $(BUILD)/lane_partition/final.gds
ci_command_function-event_select_eco = $(MAKE) --no-print-directory eco-source && \
	signoff run signoff/event_select_eco.toml --only $(CI_FUNCTION_CHECKS) --out $(CI)/event_select_eco.function
ci_needs_flow-event_select_eco := flow-event_select
ci_command_flow-event_select_eco = $(MAKE) --no-print-directory $(ECO_BASE_BUILT) event_select-eco_veto
ci_needs_check-route-event_select_eco := flow-event_select_eco
ci_command_check-route-event_select_eco = $(MAKE) --no-print-directory $(ECO_BASE_BUILT) -o $(ECO_BUILD)/eco_veto.odb \
	ci-check-route-event_select_eco
ci_needs_equiv-event_select_eco := flow-event_select_eco
ci_command_equiv-event_select_eco = $(MAKE) --no-print-directory $(ECO_BASE_BUILT) -o $(ECO_BUILD)/eco_veto.odb \
	equiv-event_select_eco
ECO_CI_STEPS := function-event_select_eco flow-event_select_eco check-route-event_select_eco equiv-event_select_eco
CI_STEPS += $(ECO_CI_STEPS)

# sign-off: the eco stage after the base top, and its configuration after the partition's run, which its levels
# check reads
ci_needs_build-event_select_eco := build-event_select
ci_command_build-event_select_eco = $(MAKE) --no-print-directory event_select-eco_veto
ci_needs_signoff-event_select_eco := build-event_select_eco signoff-lane_partition
ci_command_signoff-event_select_eco = signoff run signoff/event_select_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/event_select_eco
ECO_SIGNOFF_STEPS := build-event_select_eco signoff-event_select_eco
SIGNOFF_STEPS := $(filter-out checks account,$(SIGNOFF_STEPS)) $(ECO_SIGNOFF_STEPS) checks account
ECO_CLEAN := $(BUILD)/eco $(BUILD)/synth/event_select_eco $(ECO_CORRECTION) $(ECO_BUILD) $(BUILD)/signoff/event_select_eco \
	$(BUILD)/checks_eco $(BUILD)/account_eco

$(foreach step,$(ECO_CI_STEPS) $(ECO_SIGNOFF_STEPS),$(eval $(call ci_step,$(step))))

# with the steps side by side (SIGNOFF_JOBS=2), each top's run waits for the partition's, which its levels check reads
ci-step-signoff-event_select: ci-step-signoff-lane_partition
ci-step-checks: ci-step-signoff-lane_partition ci-step-signoff-event_select

# the own checks on the eco's database: reset on the patched rtl and netlist, scan shift through every chain, flat
# timing, clocks and the capture table from its sign-off run
ECO_CHECKS := $(BUILD)/checks_eco
ECO_CHECK_VARIABLES := CHECKS=$(ECO_CHECKS) \
	RESET_X_TOP_SOURCES="$(addprefix $(ECO_SRC)/,$(call list_sources,rtl/event_select.f))" \
	RESET_X_TOP_NETLIST=$(BUILD)/synth/event_select_eco/synth.v \
	SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v SCAN_TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt \
	FLAT_TOP_NETLIST=$(BUILD)/signoff/event_select_eco/layout/final.v \
	FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/event_select_eco/parasitics

.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARIABLES) checks

ci_command_checks-eco = $(MAKE) --no-print-directory eco-checks
ci_needs_checks-eco := signoff-event_select_eco
SIGNOFF_STEPS += checks-eco
$(eval $(call ci_step,checks-eco))

# hand-off views of release 1.3: the partition's as built, the top's from the eco's database and sign-off run, read
# through a folder of links laid out as a build
ECO_VIEWS_FROM := $(BUILD)/eco/views_from

.PHONY: eco-views
eco-views: $(ECO_BUILD)/eco_veto.odb
	rm -rf $(ECO_VIEWS_FROM) && mkdir -p $(ECO_VIEWS_FROM)/event_select $(ECO_VIEWS_FROM)/signoff
	ln -s $(abspath $(BUILD))/lane_partition $(ECO_VIEWS_FROM)/lane_partition
	for file in final.def final.gds final.v scan_chains.txt reports; do \
	  ln -s $(abspath $(ECO_BUILD))/$$file $(ECO_VIEWS_FROM)/event_select/$$file; done
	ln -s $(abspath $(ECO_BUILD))/eco_veto.odb $(ECO_VIEWS_FROM)/event_select/final.odb
	ln -s $(abspath $(BUILD))/signoff/lane_partition $(ECO_VIEWS_FROM)/signoff/lane_partition
	ln -s $(abspath $(BUILD))/signoff/event_select_eco $(ECO_VIEWS_FROM)/signoff/event_select
	$(MAKE) --no-print-directory VIEWS_FROM=$(ECO_VIEWS_FROM) VIEWS_RUN_NAME=$(notdir $(abspath $(BUILD))) views

# cell account of the eco: the base's stages and the eco stage, read through a folder of links laid out as a build
ECO_ACCOUNT_BUILD := $(BUILD)/eco/account_build
ECO_ACCOUNT_OUT := $(BUILD)/account_eco
ECO_ACCOUNT_STAGES := $(ACCOUNT_STAGES) eco_veto

.PHONY: eco-account
eco-account: $(ECO_BUILD)/eco_veto.odb
	rm -rf $(ECO_ACCOUNT_BUILD) $(ECO_ACCOUNT_OUT) && mkdir -p $(ECO_ACCOUNT_BUILD)/event_select_eco \
	  $(ECO_ACCOUNT_BUILD)/synth/event_select_eco $(ECO_ACCOUNT_OUT)/event_select_eco
	for stage in $(ACCOUNT_STAGES); do ln -s $(abspath $(BUILD))/event_select/$$stage.odb $(ECO_ACCOUNT_BUILD)/event_select_eco/; done
	ln -s $(abspath $(ECO_BUILD))/eco_veto.odb $(ECO_ACCOUNT_BUILD)/event_select_eco/eco_veto.odb
	ln -s $(abspath $(BUILD))/synth/event_select/synth.v $(ECO_ACCOUNT_BUILD)/synth/event_select_eco/synth.v
	@for stage in $(ECO_ACCOUNT_STAGES); do \
	  ACCOUNT_BUILD=$(ECO_ACCOUNT_BUILD) ACCOUNT_LEVEL=event_select_eco ACCOUNT_STAGE=$$stage ACCOUNT_OUT=$(ECO_ACCOUNT_OUT) \
	  ACCOUNT_EXTRA_STAGES=eco_veto ACCOUNT_TARGET_STAGE=eco_veto ACCOUNT_TARGETS="$(ACCOUNT_TARGETS_event_select)" \
	  $(PNR_RUN) -log $(ECO_ACCOUNT_OUT)/event_select_eco/$$stage.log scripts/cell_account.tcl > /dev/null; status=$$?; \
	  grep -E '^(FAIL|PENDING|PASS)' $(ECO_ACCOUNT_OUT)/event_select_eco/$$stage.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	ACCOUNT_ECO_STAGES=event_select_eco:eco_veto ACCOUNT_POWER_RUN=$(notdir $(ACCOUNT_POWER)) python3 scripts/cell_account.py \
	  $(ECO_ACCOUNT_OUT) event_select_eco=$(ACCOUNT_POWER)/event_select_eco

ci_command_account-eco = $(MAKE) --no-print-directory -o $(ECO_BUILD)/eco_veto.odb eco-account
ci_needs_account-eco := signoff-event_select_eco
SIGNOFF_STEPS += account-eco
$(eval $(call ci_step,account-eco))
