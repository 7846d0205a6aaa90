# equivalence of each level's last netlist with its rtl, in functional mode
EQUIV_DIR := build/equiv
EQUIV_BUDGET_S := 1800
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CONSTANTS := {scan_enable: 0, scan_mode: 0}
lane_partition_EQUIV_CLOCKS := clk_core lclk scan_clk
event_select_EQUIV_CLOCKS := clk_core clk_cfg lclk0 lclk1 lclk2 lclk3 scan_clk

# sources once each, in file list order
equiv_unique = $(if $(1),$(firstword $(1)) $(call equiv_unique,$(filter-out $(firstword $(1)),$(1))))
equiv_quoted = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))
equiv_space := $(subst ,, )
equiv_comma := ,

# the netlist that the flow ends with, or one written from its last database
equiv_netlist = $(if $(filter final,$(call last_stage,$(1))),$(BUILD)/$(1)/final.v,$(EQUIV_DIR)/$(1)_written.v)

# the scan outputs become wires, since the rtl ties them and the layout stitches the chains
define EQUIV_REMOVE_PORTS
BEGIN {
  count = split(ports, list, " ")
  for (i = 1; i <= count; i++) {
    removed[list[i]] = 1
  }
}
function write_header(open_at, body, parts, kept, i) {
  open_at = index(header, "(")
  body = substr(header, open_at + 1)
  sub(/\);[ \t\n]*$$/, "", body)
  gsub(/[ \t\n]/, "", body)
  count = split(body, parts, ",")
  kept = ""
  for (i = 1; i <= count; i++) {
    if (!(parts[i] in removed)) {
      kept = kept (kept == "" ? "" : ",\n    ") parts[i]
    }
  }
  print substr(header, 1, open_at) kept ");"
}
state == 0 && /^module / {
  state = 1
}
state == 1 {
  header = header $$0 "\n"
  if ($$0 ~ /\);[ \t]*$$/) {
    write_header()
    state = 2
  }
  next
}
state == 2 && ($$1 == "output" || $$1 == "input") {
  name = $$NF
  sub(/;$$/, "", name)
  if (name in removed) {
    sub(/^ *(output|input)/, " wire")
  }
}
{
  print
}
endef
export EQUIV_REMOVE_PORTS

define equiv_level
$(EQUIV_DIR)/$(1)_written.v: $(BUILD)/$(1)/$(call last_stage,$(1)).odb
	@mkdir -p $$(@D)
	CHECK_DB=$$< CHECK_NETLIST=$$@ $(PNR) -no_init -no_splash -exit scripts/write_netlist.tcl > $(EQUIV_DIR)/$(1)_written.log 2>&1

$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb ;

.PHONY: equiv-$(1)
equiv-$(1): $(call equiv_netlist,$(1))
	@test -s $$< || { echo "FAIL equivalence $(1): no netlist $$<"; exit 1; }
	@set -e; work=$$$$(realpath -m $(EQUIV_DIR)/$(1)); \
	rm -rf $$$$work; mkdir -p $$$$work/in; \
	$(SYNTH) ref --top $($(1)_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --findings $$$$work/in/findings.txt -o $$$$work/in/reference.v \
	  $(call equiv_unique,$(call list_sources,$($(1)_FILE_LISTS))) > $$$$work/reference.log 2>&1 \
	  || { tail -5 $$$$work/reference.log; echo "FAIL equivalence $(1): no reference, see $$$$work/reference.log"; exit 1; }; \
	awk -v ports="$(EQUIV_REMOVED_PORTS)" "$$$$EQUIV_REMOVE_PORTS" $$< > $$$$work/in/netlist.v; \
	cp -rL $(BUILD)/synth/$(1)/stages $$$$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(call equiv_quoted,$(realpath $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call equiv_quoted,$($(1)_EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQUIV_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$$$work/job.yaml; \
	cd $$$$work; status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$$$?; \
	grep -m1 'Verdict:' run.log || tail -5 run.log; \
	if [ $$$$status -ne 0 ]; then echo "FAIL equivalence $(1): exit $$$$status, see $$$$work/run.log"; exit 1; fi; \
	echo "PASS equivalence $(1)"
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# self-test, in which one gate of the partition's netlist is changed and must be found
EQUIV_CASE := $(EQUIV_DIR)/selftest

.PHONY: equiv-selftest
equiv-selftest:
	@test -s $(EQUIV_DIR)/lane_partition/in/netlist.v || { echo "FAIL equivalence self-test: run equiv-lane_partition first"; exit 1; }
	@set -e; source=$$(realpath $(EQUIV_DIR)/lane_partition); work=$$(realpath -m $(EQUIV_CASE)); \
	rm -rf $$work; mkdir -p $$work; cp -r $$source/in $$work/in; \
	awk -f tests/cases/equiv/swap_gate.awk $$source/in/netlist.v > $$work/in/netlist.v; \
	cmp -s $$source/in/netlist.v $$work/in/netlist.v && { echo "FAIL equivalence self-test: no gate was changed"; exit 1; }; \
	sed 's/^budget_wall_s: .*/budget_wall_s: 600/' $$source/job.yaml > $$work/job.yaml; \
	cd $$work; status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -m1 'Verdict:' run.log || tail -5 run.log; \
	if [ $$status -ne 1 ]; then echo "FAIL equivalence self-test: exit $$status where 1 was expected"; exit 1; fi; \
	echo "PASS equivalence self-test: the changed gate was found"
