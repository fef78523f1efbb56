# SPEED GRADES
# GRADE names a grade's sign-off configuration and build folder. The 1.4 GHz
# grade is cisticola_attn, and the 1.6 GHz grade cisticola_attn_1g6, whose
# settings file grades/$(GRADE).tcl the constraints and every stage of the
# flow read through GRADE_FILE. Both grades are the macro cisticola_attn.
GRADE ?= cisticola_attn
GRADE_FILE = $(wildcard grades/$(GRADE).tcl)
# The design file gives the top, so that a sub-make for another grade never
# takes the exported name of its parent's.
DESIGN_JSON = $(firstword $(wildcard designs/$(GRADE).json) design.json)
DESIGN = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
BUILD ?= build/$(GRADE)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILES ?= constraints/func.sdc
SDC_SOURCES ?= constraints/common.sdc
NETLIST ?= $(BUILD)/synth.v
TOOLS_MK ?= tools/tools.mk
STOP_CONFIG = signoff/$(GRADE).toml

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Tool commands and the synthesis recipe.
include $(TOOLS_MK)

CLOCK_VT ?= SL
LAYOUT_HOOK ?= tools/layout_hook.tcl
export DESIGN_JSON DESIGN BUILD THREADS VT_LIST CLOCK_VT PLATFORM_DIR SDC_FILES NETLIST LAYOUT_HOOK GRADE_FILE
export FLOW_DIR = flow

# Every grade runs the whole flow from the RTL. ECO_BASE names a commit whose
# routed layout a metal-only ECO starts from instead, as in the trial below.
RELEASE_1_2 = 6ae82b85d12e9aa00c68455f5bd1f2031ce8d11b

# SPARE PLAN TRIAL
# The trial patches the error stop in the same way into the 1.6 GHz grade's own
# layout of RTL freeze 1.1. That base is built from this commit's tree with the
# RTL of release 1.2, and the patch's gates join this base's nets.
ifeq ($(GRADE),cisticola_attn_1g6_trial)
ECO_BASE = $(RELEASE_1_2)
ECO_BASE_GRADE = cisticola_attn_1g6
ECO_PATCH = flow/error_stop_patch_1g6.txt
ECO_MAP = flow/error_stop_map_1g6.tsv
endif
ECO_BASE ?=

# A grade without an ECO has no map, so the spare check and the bad inputs
# treat every spare as unused.
ECO_PATCH ?= $(if $(ECO_BASE),flow/error_stop_patch.txt)
ECO_MAP ?= $(if $(ECO_BASE),flow/error_stop_map.tsv)

# The trial is judged by the sign-off command's timing and frozen checks, the
# ECO netlist proved equal to RTL freeze 1.3, the error stop bench on that
# netlist and the paths through the ECO cells beside the base's.
.PHONY: trial
trial: $(BUILD)/6_final.gds $(NETLIST)
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --only timing,frozen --out build/signoff/$(GRADE) \
	  2>&1 | tee build/signoff/$(GRADE).log || status=1; \
	$(MAKE) --no-print-directory -k check-eco-map equiv gate-stop-bench eco-paths \
	  EQ_NETLIST=$(BUILD)/6_final.v EQ_SCAN=1 EQ_ECO_MAP=$(ECO_MAP) VT_LIST="$(sort $(VT_LIST) $(CLOCK_VT))" || status=1; \
	exit $$status

STAMPS = $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

.PHONY: all synth floorplan grid place cts route eco finish gds check-floorplan pictures clean FORCE
all: gds
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes, so a stage
# reruns on new content and never on a new date alone.
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# STAGES
setup_files = flow/setup.tcl $(LAYOUT_HOOK) $(SDC_FILES) $(SDC_SOURCES) $(GRADE_FILE) flow/vt_swap.tcl

define run_stage
	@mkdir -p $(BUILD)/logs
	$(PNR) -no_splash -no_init -threads $(THREADS) -exit $(1) 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $(1))).log
endef

ifeq ($(ECO_BASE),)
$(BUILD)/1_floorplan.odb: $(call stamp,$(NETLIST) $(setup_files) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl)
	$(call run_stage,flow/floorplan.tcl)

$(BUILD)/2_grid.odb: $(call stamp,$(BUILD)/1_floorplan.odb $(setup_files) flow/scan_swap.tcl flow/pdn.tcl flow/grid.tcl)
	$(call run_stage,flow/grid.tcl)

$(BUILD)/3_place.odb: $(call stamp,$(BUILD)/2_grid.odb $(setup_files) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tcl flow/spare_check.tcl)
	$(call run_stage,flow/place.tcl)

$(BUILD)/4_cts.odb: $(call stamp,$(BUILD)/3_place.odb $(setup_files) flow/cts.tcl)
	$(call run_stage,flow/cts.tcl)

$(BUILD)/5_route.odb: $(call stamp,$(BUILD)/4_cts.odb $(setup_files) flow/route.tcl)
	$(call run_stage,flow/route.tcl)

$(BUILD)/5_2_eco.odb: $(call stamp,$(BUILD)/5_route.odb $(setup_files) flow/eco.tcl)
	$(call run_stage,flow/eco.tcl)

$(BUILD)/6_final.odb: $(call stamp,$(BUILD)/5_2_eco.odb $(setup_files) flow/finish.tcl flow/spare_plan.tcl flow/spare_check.tcl)
	$(call run_stage,flow/finish.tcl)

else
# METAL-ONLY ECO
# The layout is that of the commit ECO_BASE, rebuilt in a folder of its own,
# with the error stop patched into its spare cells. The stages up to placement
# are the base's, and the own checks read them from there.
ECO_BASE_DIR = $(BUILD)/base
ECO_BASE_BUILD = $(ECO_BASE_DIR)/build/$(DESIGN)

$(ECO_BASE_BUILD)/6_final.odb:
	rm -rf $(ECO_BASE_DIR)
	mkdir -p $(ECO_BASE_DIR)
ifeq ($(ECO_BASE_GRADE),)
	git archive $(ECO_BASE) | tar -x -C $(ECO_BASE_DIR)
else
	git archive HEAD | tar -x -C $(ECO_BASE_DIR)
	git archive $(ECO_BASE) rtl | tar -x -C $(ECO_BASE_DIR)
endif
	$(MAKE) -C $(ECO_BASE_DIR) --no-print-directory gds $(if $(ECO_BASE_GRADE),GRADE=$(ECO_BASE_GRADE)) \
	  BUILD=build/$(DESIGN) NETLIST=build/$(DESIGN)/synth.v THREADS=$(THREADS)

$(BUILD)/1_floorplan.odb $(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/reports/3_place_spares.rpt &: $(ECO_BASE_BUILD)/6_final.odb
	mkdir -p $(BUILD)/reports
	cp $(ECO_BASE_BUILD)/1_floorplan.odb $(ECO_BASE_BUILD)/3_place.odb $(ECO_BASE_BUILD)/3_place.def $(BUILD)/
	cp $(ECO_BASE_BUILD)/reports/3_place_spares.rpt $(BUILD)/reports/

$(BUILD)/6_final.odb: $(BUILD)/reports/3_place_spares.rpt \
  $(call stamp,$(ECO_BASE_BUILD)/6_final.odb $(setup_files) flow/error_stop_eco.tcl flow/spare_plan.tcl flow/spare_check.tcl $(ECO_MAP))
	@mkdir -p $(BUILD)/logs
	ECO_START=$(ECO_BASE_BUILD)/6_final.odb ECO_MAP=$(ECO_MAP) ECO_SPARES=$$(cat $(BUILD)/reports/3_place_spares.rpt) \
	  $(PNR) -no_splash -no_init -threads $(THREADS) -exit flow/error_stop_eco.tcl 2>&1 | tee $(BUILD)/logs/error_stop_eco.log

# The map is generated from the patch and the start layout, and committed.
# check-eco-map makes it again and compares.
.PHONY: eco-map check-eco-map
eco-map: $(ECO_BASE_BUILD)/6_final.odb $(ECO_PATCH)
	python3 scripts/eco_map.py $(ECO_PATCH) $(ECO_BASE_BUILD)/6_final.def $(ECO_MAP)

check-eco-map: $(ECO_BASE_BUILD)/6_final.odb $(ECO_PATCH)
	python3 scripts/eco_map.py $(ECO_PATCH) $(ECO_BASE_BUILD)/6_final.def $(BUILD)/error_stop_map.tsv
	diff $(ECO_MAP) $(BUILD)/error_stop_map.tsv

# The masks that the change needs: the base's GDS against this one, layer by
# layer.
.PHONY: mask-list
mask-list: $(BUILD)/6_final.gds $(ECO_BASE_BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/mask_diff.py $(ECO_BASE_BUILD)/6_final.gds $(BUILD)/6_final.gds | tee $(BUILD)/reports/mask_list.txt
endif

# The GDS merge replaces each cell's abstract by its layout from the kit.
$(BUILD)/6_final.gds: $(call stamp,$(BUILD)/6_final.odb flow/merge_gds.py)
	MERGE_DEF=$(BUILD)/6_final.def MERGE_GDS=$@ klayout -zz -r flow/merge_gds.py

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
grid: $(BUILD)/2_grid.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# CHECKS AND PICTURES
check-floorplan: $(BUILD)/1_floorplan.odb $(BUILD)/3_place.odb
	START_UTILIZATION=63 CHECK_DB=$(BUILD)/1_floorplan.odb $(PNR) -no_splash -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/3_place.odb $(PNR) -no_splash -no_init -exit scripts/check_floorplan.tcl

pictures: $(BUILD)/3_place.odb $(BUILD)/6_final.odb
	scripts/layout_picture.sh $(BUILD)/3_place.def $(BUILD)/3_place.png M9
	scripts/layout_picture.sh $(BUILD)/6_final.def $(BUILD)/6_final.png "M4 M6"

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# Every step runs even where another has failed, so that one run shows all
# faults, and the target fails at the end if any step did.
CI_BUILD ?= build/ci/run
CI_CONFIG = signoff/$(GRADE).toml
CI_CORES ?= $(THREADS)
CI_STEPS = function gates flow early floorplan equivalence
# The netlist path is exported, so each stage call names it with the build folder.
CI_MAKE = $(MAKE) --no-print-directory BUILD=$(CI_BUILD) NETLIST=$(CI_BUILD)/synth.v

.PHONY: ci ci-report ci-grade ci-derivative $(addprefix ci-,$(CI_STEPS))

# The 1.6 GHz grade's steps and the one-pipe derivative's, which has its own
# RTL top and bench, run beside the 1.4 GHz grade's from the start, each at the
# same thread count, and their logs follow.
CI_DERIVATIVE = cisticola_attn_p1
CI_DERIVATIVE_STEPS = function gates flow early floorplan equivalence

ci:
	@mkdir -p build/ci; \
	start=$$(date +%s); \
	{ $(MAKE) --no-print-directory ci-derivative > build/ci/$(CI_DERIVATIVE).log 2>&1; \
	  echo "CI derivative: $$(( $$(date +%s) - start )) s" >> build/ci/$(CI_DERIVATIVE).log; } & derivative=$$!; \
	{ $(MAKE) --no-print-directory ci-grade > build/ci/$(CI_GRADE).log 2>&1; \
	  echo "CI grade: $$(( $$(date +%s) - start )) s" >> build/ci/$(CI_GRADE).log; } & grade=$$!; \
	failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-$$step CI_BUILD=$(CI_BUILD) || failed="$$failed $$step"; \
	  echo "CI $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	wait $$derivative || true; \
	wait $$grade || true; \
	cat build/ci/$(CI_GRADE).log build/ci/$(CI_DERIVATIVE).log; \
	grep -q '^CI grade $(CI_GRADE) PASS$$' build/ci/$(CI_GRADE).log || failed="$$failed grade"; \
	grep -q '^CI derivative $(CI_DERIVATIVE) PASS$$' build/ci/$(CI_DERIVATIVE).log || failed="$$failed derivative"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

ci-derivative:
	@failed=""; \
	for step in $(CI_DERIVATIVE_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-$$step GRADE=$(CI_DERIVATIVE) CI_BUILD=build/ci/$(CI_DERIVATIVE) || failed="$$failed $$step"; \
	  echo "CI derivative $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI derivative $(CI_DERIVATIVE) FAIL:$$failed"; exit 1; fi; \
	echo "CI derivative $(CI_DERIVATIVE) PASS"

# A verdict other than PASS, OPEN or PARTIAL fails, and so does a run that ends without one.
signoff_verdict = grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' $(1)

ci-function:
	@mkdir -p build/signoff
	signoff run $(CI_CONFIG) -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-$(GRADE) \
	  2>&1 | tee build/signoff/ci-function-$(GRADE).log
	@$(call signoff_verdict,build/signoff/ci-function-$(GRADE).log)

ci-gates:
	$(MAKE) --no-print-directory gate-mutants SIM_DIR=$(CI_BUILD)/sim

# The 1.6 GHz grade shares the RTL and the function checks with the 1.4 GHz
# grade, and adds its own flow, early check, floorplan check and equivalence.
CI_GRADE = cisticola_attn_1g6
ci-grade:
	@failed=""; \
	for step in flow early floorplan equivalence; do \
	  $(MAKE) --no-print-directory ci-$$step GRADE=$(CI_GRADE) CI_BUILD=build/ci/$(CI_GRADE) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI grade $(CI_GRADE) FAIL:$$failed"; exit 1; fi; \
	echo "CI grade $(CI_GRADE) PASS"

# The flow step builds to the routed layout before fill, or in an ECO to the
# patched layout.
CI_STAGE = $(if $(ECO_BASE),6_final,5_2_eco)
CI_DRC = $(if $(ECO_BASE),error_stop_drc,5_2_eco_drc)

ci-flow:
	$(CI_MAKE) $(CI_BUILD)/$(CI_STAGE).odb
	$(CI_MAKE) ci-report
	python3 scripts/ci_gate.py $(CI_BUILD)/reports/ci_gate.txt signoff/pending

$(BUILD)/reports/ci_gate.txt $(BUILD)/ci.v &: $(BUILD)/$(CI_STAGE).odb $(setup_files) flow/ci_report.tcl constraints/shift.sdc
	@mkdir -p $(BUILD)/logs
	CI_STAGE=$(CI_STAGE) CI_DRC=$(CI_DRC) $(PNR) -no_splash -no_init -threads $(THREADS) -exit flow/ci_report.tcl 2>&1 | tee $(BUILD)/logs/ci_report.log

ci-report: $(BUILD)/reports/ci_gate.txt

ci-early:
	@mkdir -p build/signoff
	signoff run $(CI_CONFIG) -j $(CI_CORES) -D build=$(CI_BUILD) --early $(CI_BUILD)/3_place.def --out build/signoff/ci-early-$(GRADE) \
	  2>&1 | tee build/signoff/ci-early-$(GRADE).log
	@$(call signoff_verdict,build/signoff/ci-early-$(GRADE).log)

ci-floorplan:
	$(CI_MAKE) check-floorplan

# The clock tree's cells have a threshold of their own, so their libraries join the check. After the
# ECO, the spare flip-flops that hold ERROR_STOP take their RTL names in the check's copy of the netlist.
ci-equivalence:
	$(CI_MAKE) equiv EQ_NETLIST=$(CI_BUILD)/ci.v EQ_SCAN=1 VT_LIST="$(sort $(VT_LIST) $(CLOCK_VT))" $(if $(ECO_BASE),EQ_ECO_MAP=$(ECO_MAP))
include scripts/checks.mk

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session with that corner alone.
VIEWS ?= $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_HOOK ?= tools/views_hook.tcl
STA ?= sta
export VIEWS VIEW_HOOK
view_inputs = $(call stamp,$(BUILD)/6_final.odb $(SDC_FILES) $(SDC_SOURCES) $(GRADE_FILE))
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views check-abstract check-liberty check-array
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).arrival) \
  $(call stamp,$(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc))

$(VIEWS)/$(DESIGN)_%.lib: $(view_inputs) $(call stamp,flow/timing_view.tcl $(VIEW_HOOK))
	@mkdir -p $(VIEWS)/logs
	VIEW_CORNER=$* $(PNR) -no_splash -no_init -threads $(THREADS) -exit flow/timing_view.tcl 2>&1 | tee $(VIEWS)/logs/timing_view_$*.log

$(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_%.arrival: $(VIEWS)/$(DESIGN)_%.lib ;

$(VIEWS)/$(DESIGN).lef: $(call stamp,$(BUILD)/6_final.odb flow/abstract_view.tcl)
	@mkdir -p $(VIEWS)/logs
	$(PNR) -no_splash -no_init -threads $(THREADS) -exit flow/abstract_view.tcl 2>&1 | tee $(VIEWS)/logs/abstract_view.log

$(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN).lef ;

# Each mode's constraints are written at SS with the SS parasitics, where the
# port budgets pick their reference registers.
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_SS.lib $(call stamp,constraints/%.sdc $(SDC_SOURCES) flow/constraints_view.tcl)
	@mkdir -p $(VIEWS)/logs
	VIEW_MODE=$* $(PNR) -no_splash -no_init -threads $(THREADS) -exit flow/constraints_view.tcl 2>&1 | tee $(VIEWS)/logs/constraints_view_$*.log

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)

# VIEW CHECKS
check-abstract: $(VIEWS)/$(DESIGN).lef
	python3 scripts/check_pins.py $<

# Every grade has release 1.3's pins: the same shapes, layers, places and order.
PINS_TABLE ?= tests/cases/pins/release_1_3_pins.tsv
.PHONY: check-pins-release
check-pins-release: $(VIEWS)/$(DESIGN).lef
	python3 scripts/compare_pins.py compare $(PINS_TABLE) $<

# Each corner is timed twice in OpenSTA, as sign-off times: the routed netlist
# with its parasitics, then the model alone, which is compared with the first.
check-liberty: $(VIEWS)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  table=$(VIEWS)/liberty_$$corner.txt; \
	  rm -f $$table; \
	  CHECK_CORNER=$$corner CHECK_SIDE=layout CHECK_TABLE=$$table CHECK_NETLIST=$(VIEWS)/$(DESIGN).v \
	  CHECK_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    $(STA) -no_splash -threads $(THREADS) -exit scripts/check_liberty.tcl > $(VIEWS)/logs/check_liberty_layout_$$corner.log 2>&1 || failed=1; \
	  CHECK_CORNER=$$corner CHECK_SIDE=model CHECK_TABLE=$$table CHECK_LIBERTY=$(VIEWS)/$(DESIGN)_$$corner.lib \
	    $(STA) -no_splash -threads $(THREADS) -exit scripts/check_liberty.tcl 2>&1 | tee $(VIEWS)/logs/check_liberty_model_$$corner.log || failed=1; \
	done; \
	exit $$failed

# The test top takes its pitch from the routed database's DEF, which the
# abstract's width must equal.
check-array: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib
	@failed=0; \
	for corner in SS FF; do \
	  ARRAY_CORNER=$$corner ARRAY_LIBERTY=$(VIEWS)/$(DESIGN)_$$corner.lib ARRAY_ARRIVAL=$(VIEWS)/$(DESIGN)_$$corner.arrival \
	  ARRAY_LEF=$(VIEWS)/$(DESIGN).lef ARRAY_DIE_DEF=$(BUILD)/6_final.def ARRAY_DIR=$(VIEWS)/array \
	    $(STA) -no_splash -threads $(THREADS) -exit scripts/array_check.tcl 2>&1 | tee $(VIEWS)/logs/array_check_$$corner.log || failed=1; \
	done; \
	exit $$failed

# The same row timed flat, every instance the routed netlist with its own copy
# of the corner's parasitics, in one session for each corner. The views are
# read as they stand, so the check runs on any views folder and fails on a
# missing one rather than building it.
FLAT_DIR ?= $(VIEWS)/flat
.PHONY: check-flat-array
check-flat-array:
	@mkdir -p $(FLAT_DIR); \
	failed=0; \
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_NETLIST=$(VIEWS)/$(DESIGN).v FLAT_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	  FLAT_ARRIVAL=$(VIEWS)/$(DESIGN)_$$corner.arrival FLAT_DIR=$(FLAT_DIR) \
	    /usr/bin/time -f "flat_array $$corner: wall %e s, peak %M KB, $(THREADS) threads" \
	    $(STA) -no_splash -threads $(THREADS) -exit scripts/flat_array.tcl 2>&1 | tee $(FLAT_DIR)/flat_array_$$corner.log || failed=1; \
	done; \
	exit $$failed

# The bad inputs of the view checks are derived from these views.
check-negatives: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_SS.lib

# DOCUMENT PICTURE
# The small picture in the README is generated from the final layout picture.
doc/layout.png: $(BUILD)/6_final.png
	convert $< -resize 320x $@

# The derivative's picture, at the scale of the two-pipe one (139.212 of
# 194.076 um across).
doc/layout_p1.png: build/cisticola_attn_p1/6_final.png
	convert $< -resize 230x $@

# REFERENCE MODEL
.PHONY: cases model-test signoff
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# MUTANT PROOFS
# Sequential proofs that the mutants which survive the sign-off check change no
# output in functional mode.
FORMAL_PROOFS = read_schedule normalizer

.PHONY: formal
formal:
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  FORMAL_WORK=$(abspath $(BUILD))/formal/$$proof tb/formal/$$proof/run.sh || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: FAIL:$$failed"; exit 1; fi; \
	echo "formal: PASS"

# SIGN-OFF
# A clean rebuild of the block to GDS and views, the sign-off command, then the
# project's own checks of what the command does not measure. The command's
# figures of this run go to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
signoff:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory synth gds views
	status=0; \
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --record || status=1; \
	$(MAKE) --no-print-directory -k model-test xcheck gate-mutants stop-mutants check-floorplan checks check-abstract check-liberty \
	  check-array check-flat-array $(if $(filter cisticola_attn,$(DESIGN)),check-pins-release) path-table gate-stop-bench check-negatives formal \
	  $(if $(ECO_BASE),check-eco-map mask-list) || status=1; \
	exit $$status

# RELEASE
# The release is the signed-off clean rebuild, with the table of its views.
.PHONY: release
release: signoff
	$(MAKE) --no-print-directory release-record RELEASE_TABLE=runs/release_views.rst
