# hand-off views of both levels, each from its level's final database. VIEWS_FROM names another build's
# databases, which are then read as they are and never rebuilt.
VIEWS_FROM ?= $(BUILD)
VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_MODES := func scan_shift scan_capture
VIEW_CORNERS := slow typ fast
VIEWS_RUN_NAME ?= $(notdir $(abspath $(VIEWS_FROM)))

# the sign-off's timing of each level, whose reference arrivals the shipped constraints take when it is newer than
# the database
view_signoff = $(or $(VIEWS_SIGNOFF_$(1)),$(VIEWS_FROM)/signoff/$(1))
view_signoff_corner_slow := slow_1p08V_125C
view_signoff_corner_typ := typ_1p20V_25C
view_signoff_corner_fast := fast_1p32V_m40C

view_libs_slow := $(SLOW_LIBS)
view_libs_typ := $(TYP_LIBS)
view_libs_fast := $(FAST_LIBS)

# kit libraries of a corner, and for the top the partition's model of the same mode and corner
view_libs = $(view_libs_$(3)) $(if $(filter event_select,$(1)),$(VIEWS)/lane_partition/lane_partition_$(2)_$(3).lib)
view_partition_lef = $(if $(filter event_select,$(1)),$(VIEWS)/lane_partition/lane_partition.lef)

view_env = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(THREADS) VIEW_LEVEL=$(1) VIEW_DB=$(VIEWS_FROM)/$(1)/final.odb \
	VIEW_WORK=$(VIEW_WORK)

view_files = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_pg.v \
	$(VIEWS)/$(1)/$(1)_scan_chains.txt $(VIEWS)/$(1)/$(1)_spares.tsv \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(mode)_$(corner).lib \
	$(VIEWS)/$(1)/$(1)_$(mode)_$(corner).sdc))

define view_layout
# netlists and, for the top, the abstract with its supply straps as pins, from the database
$(VIEW_WORK)/$(1).netlist.done: $(VIEWS_FROM)/$(1)/final.odb scripts/views_layout.tcl scripts/views_lef.py
	@mkdir -p $(VIEWS)/logs $(VIEWS)/$(1) $$(@D)
	$$(call view_env,$(1)) VIEW_OUT=$(VIEWS)/$(1) $(if $(filter event_select,$(1)),VIEW_LEF=1) \
	  $$(PNR_RUN) -log $(VIEWS)/logs/layout_$(1).log scripts/views_layout.tcl > /dev/null
	@touch $$@

# parasitics from the routed DEF
$(VIEW_WORK)/$(1).spef.done: $(VIEWS_FROM)/$(1)/final.odb scripts/views_spef.tcl scripts/scale_spef.py \
	$(call view_partition_lef,$(1))
	@mkdir -p $(VIEWS)/logs $(VIEWS)/$(1) $$(@D)
	$$(call view_env,$(1)) VIEW_OUT=$(VIEWS)/$(1) VIEW_DEF=$(VIEWS_FROM)/$(1)/final.def \
	  VIEW_LEFS="$(LEFS) $(call view_partition_lef,$(1))" \
	  $$(VIEW_RUN) scripts/views_spef.tcl > $(VIEWS)/logs/spef_$(1).log 2>&1 \
	  || { tail -5 $(VIEWS)/logs/spef_$(1).log; exit 1; }
	@touch $$@

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_pg.v: $(VIEW_WORK)/$(1).netlist.done ;
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef): $(VIEW_WORK)/$(1).spef.done ;

# the final stage writes the GDS beside its database, the top's with the partitions merged
$(VIEWS)/$(1)/$(1).gds: $(VIEWS_FROM)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(VIEWS_FROM)/$(1)/final.gds $$@

# the order of each scan chain, as placement stitched it
$(VIEWS)/$(1)/$(1)_scan_chains.txt: $(VIEWS_FROM)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(VIEWS_FROM)/$(1)/scan_chains.txt $$@

# every spare group with its place and cells, for a later fix in the metal layers
$(VIEWS)/$(1)/$(1)_spares.tsv: $(VIEWS_FROM)/$(1)/final.odb scripts/views_spares.tcl
	@mkdir -p $(VIEWS)/logs $$(@D)
	$$(call view_env,$(1)) VIEW_OUT=$$@ $$(PNR_RUN) -log $(VIEWS)/logs/spares_$(1).log scripts/views_spares.tcl > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call view_layout,$(level))))

# the final stage writes each level's GDS with its database, and the top's final stage reads the partition's
$(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds): $(BUILD)/%/final.gds: $(BUILD)/%/final.odb ;

$(VIEWS)/event_select/event_select.lef: $(VIEW_WORK)/event_select.netlist.done ;

$(VIEWS)/lane_partition/lane_partition.lef: $(VIEWS_FROM)/lane_partition/lane_partition.lef
	@mkdir -p $(@D)
	cp $< $@

# a timing model and the shipped constraints for each mode and corner, each in a session of its own
define view_mode_corner
$(VIEWS)/$(1)/$(1)_$(2)_$(3).lib: $(VIEW_WORK)/$(1).spef.done $(call sdc_file,$(1),$(2)) scripts/views_model.tcl \
	$(filter $(VIEWS)/%,$(call view_libs,$(1),$(2),$(3)))
	$$(call view_env,$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(call view_libs,$(1),$(2),$(3))" \
	  VIEW_SDC=$(call sdc_file,$(1),$(2)) VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$(3).spef VIEW_OUT=$$@ \
	  $$(PNR_RUN) -log $(VIEWS)/logs/model_$(1)_$(2)_$(3).log scripts/views_model.tcl > /dev/null

$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc: $(VIEW_WORK)/$(1).spef.done $(call sdc_file,$(1),$(2)) scripts/views_sdc.tcl \
	$(filter $(VIEWS)/%,$(call view_libs,$(1),$(2),$(3)))
	$$(call view_env,$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(call view_libs,$(1),$(2),$(3))" \
	  VIEW_SDC=$(call sdc_file,$(1),$(2)) VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$(3).spef VIEW_OUT=$$@ \
	  VIEW_FIGURES=$(VIEW_WORK)/arrival_$(1)_$(2)_$(3).txt \
	  VIEW_SIGNOFF_TABLE=$(call view_signoff,$(1))/timing/$(2)/$(view_signoff_corner_$(3))/sta.tsv \
	  $$(PNR_RUN) -log $(VIEWS)/logs/sdc_$(1)_$(2)_$(3).log scripts/views_sdc.tcl > /dev/null
endef

$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(eval $(call view_mode_corner,$(level),$(mode),$(corner))))))

VIEW_FILES := $(foreach level,$(LEVELS),$(call view_files,$(level)))

# every view present and not empty, the shipped constraints free of the sign-off's helper, and a list of what
# was built from which run
.PHONY: views
views: $(VIEW_FILES)
	@VIEWS_RUN_NAME=$(VIEWS_RUN_NAME) VIEWS_FROM=$(VIEWS_FROM) bash scripts/views_check.sh $(VIEWS) $(VIEW_FILES)

# the partition's model against its flat timing from netlist and parasitics, functional mode, slow and fast
MODEL_COMPARE_LIMIT := 0.1
MODEL_COMPARE_CORNERS := slow fast

compare_env = COMPARE_TOP=lane_partition COMPARE_NETLIST=$(VIEWS)/lane_partition/lane_partition.v \
	COMPARE_SDC=$(VIEWS)/lane_partition/lane_partition_func_$(1).sdc \
	COMPARE_SPEF=$(VIEWS)/lane_partition/lane_partition_$(1).spef COMPARE_SHELL=$(VIEW_WORK)/lane_partition_shell.v

define model_compare_corner
$(VIEWS)/model_compare_$(1).txt: $(filter $(VIEWS)/lane_partition/%,$(VIEW_FILES)) scripts/model_compare.tcl \
	scripts/model_compare.py
	@mkdir -p $(VIEW_WORK)
	$$(call compare_env,$(1)) COMPARE_SIDE=flat COMPARE_LIBS="$(view_libs_$(1))" \
	  COMPARE_FIGURES=$(VIEW_WORK)/compare_flat_$(1).txt \
	  $$(PNR_RUN) -log $(VIEWS)/logs/compare_flat_$(1).log scripts/model_compare.tcl > /dev/null
	$$(call compare_env,$(1)) COMPARE_SIDE=model \
	  COMPARE_LIBS="$(view_libs_$(1)) $(VIEWS)/lane_partition/lane_partition_func_$(1).lib" \
	  COMPARE_FIGURES=$(VIEW_WORK)/compare_model_$(1).txt \
	  $$(PNR_RUN) -log $(VIEWS)/logs/compare_model_$(1).log scripts/model_compare.tcl > /dev/null
	python3 scripts/model_compare.py $(VIEW_WORK)/compare_flat_$(1).txt $(VIEW_WORK)/compare_model_$(1).txt \
	  $(VIEWS)/lane_partition/lane_partition_func_$(1).lib $(MODEL_COMPARE_LIMIT) $(1) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach corner,$(MODEL_COMPARE_CORNERS),$(eval $(call model_compare_corner,$(corner))))

.PHONY: model-compare
model-compare: $(foreach corner,$(MODEL_COMPARE_CORNERS),$(VIEWS)/model_compare_$(corner).txt)
	@cat $^

# lane capture table, flat from the views' netlists and parasitics, written into the documents
CAPTURE_CORNERS := slow fast
flat_views_env = FLAT_TOP=event_select FLAT_MODE=func FLAT_CORNER=$(1) FLAT_LIBS="$(view_libs_$(1))" \
	FLAT_NETLISTS="$(VIEWS)/event_select/event_select.v $(VIEWS)/lane_partition/lane_partition.v" \
	FLAT_TOP_SPEF=$(VIEWS)/event_select/event_select_$(1).spef \
	FLAT_PART_SPEF=$(VIEWS)/lane_partition/lane_partition_$(1).spef \
	FLAT_SDC=$(or $(wildcard constraints/flat/event_select_func.sdc),constraints/event_select/func.sdc) \
	FLAT_PENDING=signoff/pending
views_source = "$$(bash scripts/views_provenance.sh $(VIEWS_FROM) $(VIEWS_RUN_NAME))"

# a corner whose lanes miss a limit still gets its rows into the table, and the target fails after writing it
.PHONY: capture-table
capture-table: $(VIEW_FILES)
	@mkdir -p $(VIEW_WORK)
	@status=0; \
	$(foreach corner,$(CAPTURE_CORNERS),rm -f $(VIEW_WORK)/capture_$(corner).detail; \
	  $(call flat_views_env,$(corner)) FLAT_REPORT=$(VIEW_WORK)/capture_$(corner).rows \
	  CAPTURE_DETAIL=$(VIEW_WORK)/capture_$(corner).detail \
	  $(PNR_RUN) -log $(VIEWS)/logs/capture_$(corner).log scripts/capture_table.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL)' $(VIEWS)/logs/capture_$(corner).log;) \
	python3 scripts/views_capture_table.py $(views_source) \
	  $(foreach corner,$(CAPTURE_CORNERS),$(VIEW_WORK)/capture_$(corner).detail) > doc/capture_table.rst.new \
	  && mv doc/capture_table.rst.new doc/capture_table.rst && echo "wrote doc/capture_table.rst"; \
	exit $$status

# generated tables of the integration notes: outline, pins and straps from the top's database and abstract, clock
# arrivals from the shipped constraints and a flat clock report, and the scan chains. a clock report that misses a
# limit still gives its figures.
.PHONY: integration-tables
integration-tables: $(VIEW_FILES)
	@mkdir -p $(VIEW_WORK)
	PIN_DB=$(VIEWS_FROM)/event_select/final.odb PIN_OUT=$(VIEW_WORK)/pins.txt \
	  $(PNR_RUN) -log $(VIEWS)/logs/pin_table.log scripts/pin_table.tcl > /dev/null
	$(foreach corner,$(CAPTURE_CORNERS),$(call flat_views_env,$(corner)) FLAT_REPORT=$(VIEW_WORK)/clock_report_$(corner).txt \
	  $(PNR_RUN) -log $(VIEWS)/logs/clock_report_$(corner).log scripts/clock_report.tcl > /dev/null \
	  || grep '^FAIL' $(VIEWS)/logs/clock_report_$(corner).log;)
	python3 scripts/pin_table.py $(VIEW_WORK)/pins.txt $(VIEWS)/event_select/event_select.lef doc/integration.rst \
	  $(views_source)
	python3 scripts/views_tables.py $(VIEW_WORK) $(VIEWS) doc/integration.rst.new $(views_source)
	@mv doc/integration.rst.new.new doc/integration.rst && rm doc/integration.rst.new
	@echo "wrote doc/integration.rst"

# self-test: the view check refuses an empty view and constraints that source the helper, the comparison refuses a
# model of the other corner, and the capture table refuses a lane clock later than its limit
VIEWS_SELFTEST := $(VIEW_WORK)/selftest

.PHONY: views-selftest
views-selftest: $(VIEWS)/model_compare_slow.txt $(VIEWS)/model_compare_fast.txt
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	@: > $(VIEWS_SELFTEST)/empty.lib
	@printf 'source /opt/signoff/sdc.tcl\nset core_clock [at_mean_arrival clk_core]\n' > $(VIEWS_SELFTEST)/helper.sdc
	@if VIEWS_FROM=$(VIEWS_FROM) bash scripts/views_check.sh $(VIEWS_SELFTEST) $(VIEWS_SELFTEST)/empty.lib \
	  $(VIEWS_SELFTEST)/helper.sdc > $(VIEWS_SELFTEST)/check.log; then \
	  echo "FAIL views self-test: the view check passed bad views"; exit 1; fi
	@grep -q 'empty.lib is missing or empty' $(VIEWS_SELFTEST)/check.log \
	  && grep -q 'helper.sdc: 1:source' $(VIEWS_SELFTEST)/check.log \
	  || { cat $(VIEWS_SELFTEST)/check.log; echo "FAIL views self-test: the view check missed a fault"; exit 1; }
	@echo "PASS views self-test: the view check refused an empty view and a helper in the constraints"
	@if python3 scripts/model_compare.py $(VIEW_WORK)/compare_flat_slow.txt $(VIEW_WORK)/compare_model_fast.txt \
	  $(VIEWS)/lane_partition/lane_partition_func_fast.lib $(MODEL_COMPARE_LIMIT) slow > $(VIEWS_SELFTEST)/compare.log; then \
	  echo "FAIL views self-test: the comparison passed the fast model against slow flat timing"; exit 1; fi
	@grep -q '^FAIL model compare slow' $(VIEWS_SELFTEST)/compare.log \
	  || { cat $(VIEWS_SELFTEST)/compare.log; echo "FAIL views self-test: the comparison failed without its verdict"; exit 1; }
	@echo "PASS views self-test: the comparison refused the fast model against slow flat timing"
	@if $(call case_env,part,,none) CAPTURE_INSERTION_MAX=0.01 FLAT_REPORT=$(VIEWS_SELFTEST)/capture.rows \
	  $(PNR_RUN) -log $(VIEWS_SELFTEST)/capture.log scripts/capture_table.tcl > /dev/null; then \
	  echo "FAIL views self-test: the capture table passed a lane clock over its limit"; exit 1; fi
	@grep -q 'capture_table/lane0/slow .* insertion .* fail' $(VIEWS_SELFTEST)/capture.log \
	  || { tail -5 $(VIEWS_SELFTEST)/capture.log; echo "FAIL views self-test: the capture table failed for another reason"; exit 1; }
	@echo "PASS views self-test: the capture table refused a lane clock over its limit"
