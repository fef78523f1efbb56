# OWN CHECKS
CHECK_DIR = $(BUILD)/checks
CHECK_CORNERS = SS TT FF
CHECK_MODES = func shift

.PHONY: checks check-clock-tree check-vt check-pins scan-flush check-spares
checks: check-clock-tree check-vt check-pins scan-flush check-spares

check-clock-tree: $(BUILD)/6_final.odb
	@mkdir -p $(CHECK_DIR); status=0; \
	for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  log=$(CHECK_DIR)/clock_tree_$${mode}_$$corner.log; \
	  CHECK_DB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef CHECK_CORNER=$$corner \
	  CHECK_SDC=constraints/$$mode.sdc CHECK_DIR=$(CHECK_DIR) \
	  $(PNR) -no_splash -no_init -threads 2 -exit scripts/check_clock_tree.tcl > $$log 2>&1 || { status=1; tail -n 3 $$log; }; \
	  sed -n '/^clock tree/,$$p' $$log; \
	done; done; exit $$status

check-vt: $(BUILD)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$< $(PNR) -no_splash -no_init -threads 2 -exit scripts/check_vt.tcl | tee $(CHECK_DIR)/vt.log

check-pins: $(BUILD)/6_final.def
	$(PYTHON_EXE) scripts/check_pins.py $<

# Every spare as placed, untouched by the later stages.
check-spares: $(BUILD)/6_final.odb
	CHECK_DB=$< CHECK_SPARES=$$(cat $(BUILD)/reports/3_place_spares.rpt) CHECK_MAP=$(ECO_MAP) \
	  $(PNR) -no_splash -no_init -exit scripts/check_spares.tcl

scan-flush: $(BUILD)/6_final.odb
	SCAN_DIR=$(CHECK_DIR)/scan_flush $(PYTHON_EXE) scripts/scan_flush.py $(BUILD)/6_final.v

# GATE-LEVEL STOP BENCH
# The error stop bench of the configuration on a routed netlist, so that a
# metal-only ECO is judged at its ports. The default netlist comes with the
# final layout.
GATE_STOP_NETLIST ?= $(BUILD)/6_final.v
GATE_STOP_CONFIG ?= $(STOP_CONFIG)
GATE_STOP_DIR ?= $(CHECK_DIR)/gate_stop_bench

.PHONY: gate-stop-bench
gate-stop-bench: $(if $(filter $(BUILD)/6_final.v,$(GATE_STOP_NETLIST)),$(BUILD)/6_final.odb)
	python3 scripts/gate_bench.py $(GATE_STOP_NETLIST) --config $(GATE_STOP_CONFIG) --top $(STOP_TOP) --work $(GATE_STOP_DIR)

# POWER REPORT
# Power by unit and by class at the workload's activity, from a gate-level run
# of the workload on the stage's netlist. POWER_STAGE is 3_place, 4_cts or
# 6_final.
POWER_STAGE ?= 6_final
.PHONY: power-report
power-report: $(BUILD)/$(POWER_STAGE).odb
	POWER_DIR=$(CHECK_DIR)/power_$(POWER_STAGE) python3 scripts/power_report.py $(BUILD) $(POWER_STAGE)

# BAD INPUTS
# Every own check runs on its bad inputs in tests/cases/checks and must fail on
# each for the reason that the input was made for. The view checks take theirs
# from the views, which the VIEW CHECKS section adds as prerequisites.
NEGATIVE_DIR ?= $(CHECK_DIR)/negatives

.PHONY: check-negatives release-record
check-negatives: $(BUILD)/6_final.odb $(BUILD)/3_place.odb
	NEGATIVE_DIR=$(NEGATIVE_DIR) PNR="$(PNR)" STA="$(STA)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" RTL_FILES="$(RTL_FILES)" \
	  STOP_CONFIG=$(STOP_CONFIG) ECO_MAP=$(ECO_MAP) bash scripts/check_negatives.sh

# RELEASE RECORD
# The record takes the views as they stand, and fails on a missing one. With
# RELEASE_FIGURES set it also writes the build's figures, from the flow's
# reports and the output of check-vt, power-report and check-array, with power
# by unit against POWER_REFERENCE (the units.tsv of another macro's report).
RELEASE_TABLE ?= $(VIEWS)/release_views.rst
RELEASE_FIGURES ?=
POWER_REFERENCE ?=
release_figures = --figures $(RELEASE_FIGURES) --build $(BUILD) --checks $(CHECK_DIR) --design $(DESIGN) \
  --reference-power $(POWER_REFERENCE)
release-record:
	python3 scripts/release_record.py --output $(RELEASE_TABLE) $(if $(RELEASE_FIGURES),$(release_figures)) \
	  $(VIEWS) $(notdir $(VIEW_FILES))

# PATH TABLE
# The worst setup path of each stage and interface at SS on the final layout.
.PHONY: path-table
path-table: $(BUILD)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	PATH_NETLIST=$(BUILD)/6_final.v PATH_SPEF=$(BUILD)/6_final.spef PATH_TABLE=$(CHECK_DIR)/path_table.txt \
	  $(STA) -no_splash -threads $(THREADS) -exit scripts/path_table.tcl > $(CHECK_DIR)/path_table.log 2>&1 || \
	  { tail -5 $(CHECK_DIR)/path_table.log; exit 1; }
	@sed -n '1,/^$$/p' $(CHECK_DIR)/path_table.txt

# ECO PATHS
# The worst setup path at SS and hold path at FF through each cell of the ECO
# map, and the worst paths of each clock, on the ECO layout and on its base.
.PHONY: eco-paths
eco-paths: $(BUILD)/6_final.odb
	@mkdir -p $(CHECK_DIR)/eco_paths
	@for corner in SS FF; do \
	  for side in eco base; do \
	    if [ $$side = eco ]; then dir=$(BUILD); map=$(ECO_MAP); else dir=$(ECO_BASE_BUILD); map=; fi; \
	    ECO_NETLIST=$$dir/6_final.v ECO_SPEF=$$dir/6_final.spef ECO_CORNER=$$corner ECO_MAP=$$map \
	    ECO_TABLE=$(CHECK_DIR)/eco_paths/$${side}_$$corner.tsv \
	      $(STA) -no_splash -threads $(THREADS) -exit scripts/eco_paths.tcl > $(CHECK_DIR)/eco_paths/$${side}_$$corner.log 2>&1 || \
	      { tail -5 $(CHECK_DIR)/eco_paths/$${side}_$$corner.log; exit 1; }; \
	    echo "$$side at $$corner:"; column -t -s "$$(printf '\t')" $(CHECK_DIR)/eco_paths/$${side}_$$corner.tsv; \
	  done; \
	done
	python3 scripts/eco_reach.py $(ECO_MAP) $(BUILD)/6_final.v $(BUILD)/6_final.def \
	  $(CHECK_DIR)/eco_paths/eco_SS.tsv $(CHECK_DIR)/eco_paths/eco_FF.tsv $(CHECK_DIR)/eco_paths/reach.tsv
	@column -t -s "$$(printf '\t')" $(CHECK_DIR)/eco_paths/reach.tsv
