# testbench runs: verilator (two-state, random start) and poppy (four-state)
BENCH_DIR := build/tb
BENCH_TOP := event_select_tb
BENCH_FILES := tb/es_tb_pkg.sv tb/es_port_checker.sv tb/event_select_tb.sv
BENCH_RUNS := workload resets reset_min align backpressure config numbers dead_lane cfg_reset rules reset_edges corner_cases
BENCH_SEED := 1
BENCH_THREADS := 2

# kit cells and the SRAM macro behind the wrappers, as libraries
BENCH_PDK := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BENCH_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

BENCH_LIST := $(BENCH_DIR)/bench.f
BENCH_BIN := $(BENCH_DIR)/verilator/bench

.PHONY: bench bench-four-state

$(BENCH_LIST): rtl/event_select.f $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(BENCH_DIR)
	@{ for file in $(BENCH_MODELS); do echo "-v $$file"; done; cat rtl/event_select.f; \
		for file in $(BENCH_FILES); do echo $$file; done; } > $@

$(BENCH_BIN): $(BENCH_LIST) $(shell cat rtl/event_select.f 2>/dev/null) $(wildcard tb/*.svh)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
		--output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 -j $(BENCH_THREADS) -Itb -f $(BENCH_LIST) --top $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o bench \
		> $(BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

# a run passes when it exits 0 and its last bench line is BENCH PASS
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		if $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) > $$log 2>&1 \
			&& [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS $$run"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$run (see $$log)"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

bench-four-state: $(BENCH_LIST)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.four_state.log; \
		if poppy sim -nospecify -DFUNCTIONAL -f $(BENCH_LIST) -Itb --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
			--cache $(BENCH_DIR)/poppy +test=$$run +seed=$(BENCH_SEED) > $$log 2>&1 \
			&& [ "$$(grep 'BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS $$run"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$run (see $$log)"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
