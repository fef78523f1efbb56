DESIGN ?= cisticola_attn
BUILD ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILES ?= constraints/func.sdc
SDC_SOURCES ?= constraints/common.sdc
NETLIST ?= $(BUILD)/synth.v
TOOLS_MK ?= tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Tool commands and the synthesis recipe.
include $(TOOLS_MK)

CLOCK_VT ?= SL
export DESIGN BUILD THREADS VT_LIST CLOCK_VT PLATFORM_DIR SDC_FILES NETLIST
export FLOW_DIR = flow

STAMPS = $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

.PHONY: all synth floorplan grid place cts route finish gds check-floorplan pictures clean FORCE
all: gds
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes, so a stage
# reruns on new content and never on a new date alone.
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# STAGES
setup_files = flow/setup.tcl $(SDC_FILES) $(SDC_SOURCES)

define run_stage
	@mkdir -p $(BUILD)/logs
	$(PNR) -no_splash -no_init -threads $(THREADS) -exit $(1) 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $(1))).log
endef

$(BUILD)/1_floorplan.odb: $(call stamp,$(NETLIST) $(setup_files) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl)
	$(call run_stage,flow/floorplan.tcl)

$(BUILD)/2_grid.odb: $(call stamp,$(BUILD)/1_floorplan.odb $(setup_files) flow/scan_swap.tcl flow/pdn.tcl flow/grid.tcl)
	$(call run_stage,flow/grid.tcl)

$(BUILD)/3_place.odb: $(call stamp,$(BUILD)/2_grid.odb $(setup_files) flow/place.tcl flow/scan_stitch.tcl)
	$(call run_stage,flow/place.tcl)

$(BUILD)/4_cts.odb: $(call stamp,$(BUILD)/3_place.odb $(setup_files) flow/cts.tcl)
	$(call run_stage,flow/cts.tcl)

$(BUILD)/5_route.odb: $(call stamp,$(BUILD)/4_cts.odb $(setup_files) flow/route.tcl)
	$(call run_stage,flow/route.tcl)

$(BUILD)/6_final.odb: $(call stamp,$(BUILD)/5_route.odb $(setup_files) flow/finish.tcl)
	$(call run_stage,flow/finish.tcl)

# The GDS merge replaces each cell's abstract by its layout from the kit.
$(BUILD)/6_final.gds: $(call stamp,$(BUILD)/6_final.odb flow/merge_gds.py)
	MERGE_DEF=$(BUILD)/6_final.def MERGE_GDS=$@ klayout -zz -r flow/merge_gds.py

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
grid: $(BUILD)/2_grid.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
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
