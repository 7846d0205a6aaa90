# own checks: four-state reset and scan shift simulations, flat timing, clock report and capture table
CHECKS := build/checks
CHECK_THREADS := 2
CHECK_PNR = $(PNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECK_SIM = $(SIM) sim -nospecify -DFUNCTIONAL --threads $(CHECK_THREADS)
CHECK_PYTHON := python3

# the route check times every mode and corner in sessions of the sign-off's timer, one thread and about 3 GB each
# at the top, four side by side
ROUTE_TIMER = openroad -threads 1 -no_init -no_splash -exit
ROUTE_TIMER_JOBS := 4

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/$(SRAM).v

# every named input must exist and hold something
require = @for file in $(1); do test -s $$file || { echo "FAIL missing or empty input $$file" >&2; exit 1; }; done

# a run passes on exit 0 and its own PASS line; the log is kept either way
define run_check
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1 && grep -q '^PASS' $(2); then grep '^PASS' $(2); \
	else tail -25 $(2); echo "FAIL see $(2)" >&2; exit 1; fi
endef

# a self-test passes only where the check refuses the bad input with the expected message
define expect_failure
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1; then echo "FAIL self-test: $(2) passed a bad input" >&2; exit 1; fi
@grep -q '$(3)' $(2) || { tail -25 $(2); echo "FAIL self-test: $(2) failed without '$(3)'" >&2; exit 1; }
@echo "PASS self-test $(notdir $(basename $(2))): refused as expected"
endef

.PHONY: checks check-selftest check-reset-x check-reset-x-rtl check-reset-x-netlist check-scan-shift
.PHONY: check-scan-shift-partition check-scan-shift-block check-scan-shift-selftest check-scan-spare-selftest
.PHONY: check-flat-timing check-flat-timing-estimate check-clock-report check-capture-table check-lane-reset-timing

checks: check-reset-x check-scan-shift check-flat-timing check-lane-reset-timing check-clock-report check-capture-table

# four-state reset, on the rtl and on the netlists
RESET_X_PARTITION_NETLIST ?= build/synth/lane_partition/synth.v
RESET_X_TOP_NETLIST ?= build/synth/event_select/synth.v

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(call require,rtl/lane_partition.f rtl/event_select.f)
	$(call run_check,$(CHECK_SIM) $(CELL_MODELS) $(SRAM_MODELS) -f rtl/lane_partition.f \
		tests/reset_x/reset_x_partition_tb.sv --top reset_x_partition_tb,$(CHECKS)/reset_x/partition_rtl.log)
	$(call run_check,$(CHECK_SIM) $(CELL_MODELS) $(SRAM_MODELS) -f rtl/event_select.f \
		tests/reset_x/reset_x_top_tb.sv --top reset_x_top_tb,$(CHECKS)/reset_x/top_rtl.log)

check-reset-x-netlist:
	$(call require,$(RESET_X_PARTITION_NETLIST) $(RESET_X_TOP_NETLIST))
	$(call run_check,$(CHECK_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(RESET_X_PARTITION_NETLIST) \
		tests/reset_x/reset_x_partition_tb.sv --top reset_x_partition_tb,$(CHECKS)/reset_x/partition_netlist.log)
	$(call run_check,$(CHECK_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(RESET_X_TOP_NETLIST) $(RESET_X_PARTITION_NETLIST) \
		tests/reset_x/reset_x_top_tb.sv --top reset_x_top_tb,$(CHECKS)/reset_x/top_netlist.log)

check-scan-shift: check-scan-shift-partition check-scan-shift-block

# scan shift through the partition's stitched chains, from its latest database
SCAN_DB ?= $(lastword $(wildcard build/lane_partition/place.odb build/lane_partition/cts.odb build/lane_partition/route.odb))
SCAN_CHAINS ?= build/lane_partition/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS)/scan_shift/lane_partition.v
SCAN_BENCH = $(CHECK_SIM) +incdir+$(CHECKS)/scan_shift $(CELL_MODELS) $(SRAM_MODELS)

$(CHECKS)/scan_shift/lane_partition.v: FORCE
	$(call require,$(or $(SCAN_DB),build/lane_partition/route.odb))
	@mkdir -p $(@D)
	CHECK_DB=$(SCAN_DB) CHECK_NETLIST=$@ $(CHECK_PNR) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

check-scan-shift-partition: $(SCAN_NETLIST)
	$(call require,$(SCAN_CHAINS) $(SCAN_NETLIST))
	$(CHECK_PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(CHECKS)/scan_shift/scan_chains.svh \
		> $(CHECKS)/scan_shift/scan_chains.log
	@tail -1 $(CHECKS)/scan_shift/scan_chains.log
	$(call run_check,$(SCAN_BENCH) $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb,$(CHECKS)/scan_shift/shift.log)

# scan shift through all chains of the block, on the routed netlists of both levels together
SCAN_TOP_NETLIST ?= build/event_select/final.v
SCAN_PARTITION_NETLIST ?= build/lane_partition/final.v
SCAN_TOP_CHAINS ?= build/event_select/scan_chains.txt
SCAN_PARTITION_CHAINS ?= $(SCAN_CHAINS)
SCAN_SEED ?= 1
SCAN_BLOCK := $(CHECKS)/scan_block

# a chain list given as none leaves that level to the trace alone
scan_lists = $(filter-out none,$(SCAN_TOP_CHAINS) $(SCAN_PARTITION_CHAINS))
scan_list_options = $(if $(filter-out none,$(SCAN_TOP_CHAINS)),--chain-list event_select=$(SCAN_TOP_CHAINS)) \
	$(if $(filter-out none,$(SCAN_PARTITION_CHAINS)),--chain-list lane_partition=$(SCAN_PARTITION_CHAINS))
scan_trace = $(CHECK_PYTHON) scripts/scan_trace.py --top event_select --netlist $(1) --netlist $(2) \
	$(addprefix --models ,$(CELL_MODELS) $(SRAM_MODELS)) $(scan_list_options) --output $(3)
scan_block_sim = $(CHECK_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(1) $(2) $(3) --top scan_block_tb

# chains traced through both netlists, then the bench and its vectors written from them
$(SCAN_BLOCK)/chains.json: FORCE
	$(call require,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(scan_lists))
	@mkdir -p $(@D)
	@$(call scan_trace,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),$@) > $(@D)/trace.log 2>&1 \
		|| { tail -5 $(@D)/trace.log; echo "FAIL see $(@D)/trace.log" >&2; exit 1; }
	@grep -v '^chain scan_in' $(@D)/trace.log
	@$(CHECK_PYTHON) scripts/scan_bench.py $@ --seed $(SCAN_SEED) --vectors $(@D)/vectors.hex --bench $(@D)/scan_block_tb.sv

check-scan-shift-block: $(SCAN_BLOCK)/chains.json
	$(call run_check,$(call scan_block_sim,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),$(SCAN_BLOCK)/scan_block_tb.sv),$(SCAN_BLOCK)/shift.log)

# one chain cut in a copy of each netlist: the trace loses it and the shift sees it, as a wrong bit or an unknown
check-scan-shift-selftest: $(SCAN_BLOCK)/chains.json check-scan-spare-selftest
	@mkdir -p $(SELFTEST)
	$(CHECK_PYTHON) tests/cases/scan_block/break_chain.py top $< $(SCAN_TOP_NETLIST) $(SELFTEST)/scan_block_top.v
	$(call expect_failure,$(call scan_trace,$(SELFTEST)/scan_block_top.v,$(SCAN_PARTITION_NETLIST),$(SELFTEST)/scan_block_top.json),$(SELFTEST)/scan_block_top_trace.log,is lost after)
	$(call expect_failure,$(call scan_block_sim,$(SELFTEST)/scan_block_top.v,$(SCAN_PARTITION_NETLIST),$(SCAN_BLOCK)/scan_block_tb.sv),$(SELFTEST)/scan_block_top_shift.log,came out as 0)
	$(CHECK_PYTHON) tests/cases/scan_block/break_chain.py partition $< $(SCAN_PARTITION_NETLIST) $(SELFTEST)/scan_block_partition.v
	$(call expect_failure,$(call scan_trace,$(SCAN_TOP_NETLIST),$(SELFTEST)/scan_block_partition.v,$(SELFTEST)/scan_block_partition.json),$(SELFTEST)/scan_block_partition_trace.log,is lost after)
	$(call expect_failure,$(call scan_block_sim,$(SCAN_TOP_NETLIST),$(SELFTEST)/scan_block_partition.v,$(SCAN_BLOCK)/scan_block_tb.sv),$(SELFTEST)/scan_block_partition_shift.log,came out as x)

# a spare flop and clock gate added to a copy of the top's netlist: left out while tied with open outputs, and on no
# chain once the flop's output drives a net or its clock pin is on a clock
check-scan-spare-selftest:
	$(call require,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(scan_lists))
	@mkdir -p $(SELFTEST)
	@for wiring in tied driven clocked; do $(CHECK_PYTHON) tests/cases/scan_block/add_spare.py $$wiring event_select \
	  $(SCAN_TOP_NETLIST) $(SELFTEST)/scan_spare_$$wiring.v || exit 1; done
	$(call run_check,$(call scan_trace,$(SELFTEST)/scan_spare_tied.v,$(SCAN_PARTITION_NETLIST),$(SELFTEST)/scan_spare_tied.json),$(SELFTEST)/scan_spare_tied.log)
	@grep -q '^spare flop left out: spare_g900_flop_0$$' $(SELFTEST)/scan_spare_tied.log \
	  || { echo "FAIL self-test: $(SELFTEST)/scan_spare_tied.log does not leave out spare_g900_flop_0" >&2; exit 1; }
	$(call expect_failure,$(call scan_trace,$(SELFTEST)/scan_spare_driven.v,$(SCAN_PARTITION_NETLIST),$(SELFTEST)/scan_spare_driven.json),$(SELFTEST)/scan_spare_driven.log,on no chain.*first spare_g900_flop_0)
	$(call expect_failure,$(call scan_trace,$(SELFTEST)/scan_spare_clocked.v,$(SCAN_PARTITION_NETLIST),$(SELFTEST)/scan_spare_clocked.json),$(SELFTEST)/scan_spare_clocked.log,on no chain.*first spare_g900_flop_0)

# flat timing over both levels, one session for each mode and corner
FLAT_TOP_NETLIST ?= build/signoff/event_select/layout/final.v
FLAT_PART_NETLIST ?= build/signoff/lane_partition/layout/final.v
FLAT_TOP_SPEF_DIR ?= build/signoff/event_select/parasitics
FLAT_PART_SPEF_DIR ?= build/signoff/lane_partition/parasitics
CHECK_MODES := func scan_shift scan_capture
CHECK_CORNERS := slow fast
slow_CHECK_LIBS = $(SLOW_LIBS)
# the sign-off writes one spef a corner under the corner's full name
slow_SPEF_CORNER = slow_1p08V_125C
fast_SPEF_CORNER = fast_1p32V_m40C
fast_CHECK_LIBS = $(FAST_LIBS)

flat_env = FLAT_TOP=event_select FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$($(2)_CHECK_LIBS)" \
	FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)" \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$($(2)_SPEF_CORNER).spef FLAT_PART_SPEF=$(FLAT_PART_SPEF_DIR)/$($(2)_SPEF_CORNER).spef \
	FLAT_SDC=$(or $(wildcard constraints/flat/event_select_$(1).sdc),constraints/event_select/$(1).sdc) FLAT_PENDING=signoff/pending

define flat_session
.PHONY: check-flat-timing-$(1)-$(2) check-flat-timing-estimate-$(1)-$(2) check-clock-report-$(1)-$(2)
check-flat-timing-$(1)-$(2):
	$$(call run_check,$$(call flat_env,$(1),$(2)) FLAT_REPORT=$(CHECKS)/flat_timing/$(1)_$(2).txt \
		$$(CHECK_PNR) scripts/flat_timing.tcl,$(CHECKS)/flat_timing/$(1)_$(2).log)

check-flat-timing-estimate-$(1)-$(2):
	$$(call require,build/synth/event_select/synth.v build/synth/lane_partition/synth.v)
	$$(call run_check,$$(call flat_env,$(1),$(2)) FLAT_ESTIMATE=1 FLAT_TOP_SPEF=none FLAT_PART_SPEF=none \
		FLAT_NETLISTS="build/synth/event_select/synth.v build/synth/lane_partition/synth.v" \
		FLAT_REPORT=$(CHECKS)/flat_timing_estimate/$(1)_$(2).txt \
		$$(CHECK_PNR) scripts/flat_timing.tcl,$(CHECKS)/flat_timing_estimate/$(1)_$(2).log)

check-clock-report-$(1)-$(2):
	$$(call run_check,$$(call flat_env,$(1),$(2)) FLAT_REPORT=$(CHECKS)/clock_report/$(1)_$(2).txt \
		$$(CHECK_PNR) scripts/clock_report.tcl,$(CHECKS)/clock_report/$(1)_$(2).log)

check-flat-timing: check-flat-timing-$(1)-$(2)
check-flat-timing-estimate: check-flat-timing-estimate-$(1)-$(2)
check-clock-report: check-clock-report-$(1)-$(2)
endef

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# lane resets: no core-clock register cleared from a clock, in the functional mode at both corners
define lane_reset_session
.PHONY: check-lane-reset-timing-$(1)
check-lane-reset-timing-$(1):
	$$(call run_check,$$(call flat_env,func,$(1)) FLAT_TOOL_OPTIONS=$(PNR_OPTIONS) FLAT_REPORT=$(CHECKS)/lane_reset_timing/$(1).txt \
		$$(CHECK_PNR) scripts/lane_reset_timing.tcl,$(CHECKS)/lane_reset_timing/$(1).log)

check-lane-reset-timing: check-lane-reset-timing-$(1)
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call lane_reset_session,$(corner))))

# capture table, functional mode at both corners
define capture_session
$(CHECKS)/capture_table/$(1).rows: FORCE
	$$(call run_check,$$(call flat_env,func,$(1)) FLAT_REPORT=$$@ \
		$$(CHECK_PNR) scripts/capture_table.tcl,$(CHECKS)/capture_table/$(1).log)
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call capture_session,$(corner))))

CAPTURE_RULE := ====== ====== ====== ========= ========= ========= ========= ========= ========= =========  ==================

# rows of a corner are written only where its session ran, so a missing corner stops the table
check-capture-table: $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/capture_table/$(corner).rows)
	@{ echo "Capture table"; echo "============="; echo; \
	  echo "Data arrival at each capture flop against the lane clock at the same flop, in ns, late paths."; echo; \
	  echo "$(CAPTURE_RULE)"; \
	  printf '%-6s %-6s %6s %9s %9s %9s %9s %9s %9s %9s  %s\n' lane corner flops "data min" "data max" \
	    "clock min" "clock max" "skew min" "skew max" spread verdict; \
	  echo "$(CAPTURE_RULE)"; cat $^; echo "$(CAPTURE_RULE)"; } > $(CHECKS)/capture_table.rst
	@echo "wrote $(CHECKS)/capture_table.rst"

# self-tests: each check refuses its bad input under tests/cases
CASE := tests/cases/flat_timing
case_env = FLAT_TOP=case_top FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(slow_CHECK_LIBS)" \
	FLAT_NETLISTS="$(CASE)/case_part.v $(CASE)/case_top.v" FLAT_TOP_SPEF=$(CASE)/top.spef \
	FLAT_PART_SPEF=$(CASE)/$(1).spef FLAT_SDC="$(CASE)/case_func.sdc $(2)" FLAT_PENDING=$(CASE)/$(3) \
	CLOCK_PORTS="din dout" CAPTURE_DATA_PORTS="lane%d_d"
SELFTEST := $(CHECKS)/selftest
LANE_RESET_CASE := tests/cases/lane_reset
lane_reset_case_env = FLAT_TOP=case_top FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(slow_CHECK_LIBS)" FLAT_INSTANCES=u_lane0 \
	FLAT_NETLISTS="$(LANE_RESET_CASE)/case_part_$(1).v $(LANE_RESET_CASE)/case_top.v" FLAT_ESTIMATE=1 FLAT_TOP_SPEF=none \
	FLAT_PART_SPEF=none FLAT_SDC=$(LANE_RESET_CASE)/case_func.sdc FLAT_TOOL_OPTIONS=$(PNR_OPTIONS)

# the lane reset check passes a partition whose lane clear acts on a clock edge and refuses one that clears through
# clear pins
.PHONY: check-lane-reset-selftest
check-lane-reset-selftest:
	$(call run_check,$(call lane_reset_case_env,timed) FLAT_REPORT=$(SELFTEST)/lane_reset_timed.txt \
		$(CHECK_PNR) scripts/lane_reset_timing.tcl,$(SELFTEST)/lane_reset_timed.log)
	$(call expect_failure,$(call lane_reset_case_env,cleared) FLAT_REPORT=$(SELFTEST)/lane_reset_cleared.txt \
		$(CHECK_PNR) scripts/lane_reset_timing.tcl,$(SELFTEST)/lane_reset_cleared.log,clear pins of core-clock registers follow .* fail)

check-selftest: $(SCAN_NETLIST) check-scan-shift-selftest check-lane-reset-selftest
	$(call expect_failure,$(CHECK_SIM) tests/cases/reset_x/lane_partition_unreset_valid.sv \
		tests/reset_x/reset_x_partition_tb.sv --top reset_x_partition_tb,$(SELFTEST)/reset_x.log,unknown values)
	$(call require,$(SCAN_CHAINS) $(SCAN_NETLIST))
	$(CHECK_PYTHON) tests/cases/scan_shift/break_link.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SELFTEST)/scan_broken.v
	$(CHECK_PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) $(SELFTEST)/scan_broken.v $(CHECKS)/scan_shift/scan_chains.svh > /dev/null
	$(call expect_failure,$(SCAN_BENCH) $(SELFTEST)/scan_broken.v tests/scan_shift/scan_shift_tb.sv \
		--top scan_shift_tb,$(SELFTEST)/scan_shift.log,came out wrong)
	$(call run_check,$(call case_env,part,,none) FLAT_REPORT=$(SELFTEST)/flat_good.txt \
		$(CHECK_PNR) scripts/flat_timing.tcl,$(SELFTEST)/flat_good.log)
	$(call expect_failure,$(call case_env,part_skewed,,none) FLAT_REPORT=$(SELFTEST)/flat_skewed.txt \
		$(CHECK_PNR) scripts/flat_timing.tcl,$(SELFTEST)/flat_skewed.log,wns -[0-9.]* tns -[0-9.]* fail)
	$(call run_check,$(call case_env,part_skewed,,pending) FLAT_REPORT=$(SELFTEST)/flat_pending.txt \
		$(CHECK_PNR) scripts/flat_timing.tcl,$(SELFTEST)/flat_pending.log)
	$(call run_check,$(call case_env,part,,none) FLAT_REPORT=$(SELFTEST)/clock_good.txt \
		$(CHECK_PNR) scripts/clock_report.tcl,$(SELFTEST)/clock_good.log)
	$(call expect_failure,$(call case_env,part_skewed,,none) FLAT_REPORT=$(SELFTEST)/clock_skewed.txt \
		$(CHECK_PNR) scripts/clock_report.tcl,$(SELFTEST)/clock_skewed.log,clk_core_skew/func/slow .* fail)
	$(call expect_failure,$(call case_env,part,$(CASE)/clock_slew_limit.sdc,none) FLAT_REPORT=$(SELFTEST)/clock_slew.txt \
		$(CHECK_PNR) scripts/clock_report.tcl,$(SELFTEST)/clock_slew.log,clock_slew/func/slow .* fail)
	$(call run_check,$(call case_env,part,,none) FLAT_REPORT=$(SELFTEST)/capture_good.rows \
		$(CHECK_PNR) scripts/capture_table.tcl,$(SELFTEST)/capture_good.log)
	$(call expect_failure,$(call case_env,part_skewed,,none) FLAT_REPORT=$(SELFTEST)/capture_skewed.rows \
		$(CHECK_PNR) scripts/capture_table.tcl,$(SELFTEST)/capture_skewed.log,capture_table/lane0/slow .* fail)
