SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 4
VT_LIST ?= L R
NETLIST ?= build/syn/synth.v
SYN_DIR = $(patsubst %/,%,$(dir $(NETLIST)))
SYN_SDC ?= constraints/func.sdc
SYN_EFFORT ?= medium
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOP ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')

.PHONY: synth-report equiv bench xcheck

comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
# The RTL is copied first, so that the netlist and the equivalence reference come from the same text even
# while the sources are being edited.
SYN_RTL = $(addprefix $(SYN_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(NETLIST): tools/synth.tcl $(RTL_FILES) $(SYN_SDC) constraints/common.sdc $(GRADE_FILE)
	rm -rf $(SYN_DIR)/rtl
	mkdir -p $(SYN_DIR)/rtl
	cp $(RTL_FILES) $(SYN_DIR)/rtl/
	SYN_TOP=$(TOP) SYN_OUT=$(SYN_DIR) SYN_THREADS=$(THREADS) SYN_EFFORT=$(SYN_EFFORT) VT_LIST="$(VT_LIST)" \
	SYN_SDC=$(SYN_SDC) SYN_FILES="$(SYN_RTL)" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYN_DIR)/synth.log

synth-report: $(NETLIST)
	@cat $(SYN_DIR)/synth_counts.txt $(SYN_DIR)/synth_results.txt

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so it runs in the real build
# folder with its inputs one level below. With EQ_SCAN=1 (a netlist with stitched chains) scan_en is held
# at 0 and scan_out is taken off both designs, since the chains are not in the RTL.
EQ_NETLIST ?= $(NETLIST)
EQ_SCAN ?= 0
EQ_DIR = $(or $(realpath $(SYN_DIR)),$(error $(SYN_DIR) does not exist))/equiv
EQ_INPUTS = $(EQ_DIR)/inputs
EQ_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
EQ_REMOVED = $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)
# With EQ_ECO_MAP set (a netlist after the error stop ECO), the ECO's spare flip-flops take their RTL
# register names in the checker's copy of the netlist, as tools/eqcheck/registers.tsv explains.
EQ_ECO_MAP ?=

equiv: $(NETLIST) $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_INPUTS)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_REMOVED) \
	  --findings $(EQ_INPUTS)/ref.findings -o $(EQ_INPUTS)/ref.v $(abspath $(SYN_RTL)) 2>&1 | tee $(EQ_DIR)/ref.log
	$(if $(filter 1,$(EQ_SCAN)),python3 tools/eqcheck/drop_port.py $(EQ_NETLIST) $(EQ_INPUTS)/synth.v $(TOP) scan_out,cp $(EQ_NETLIST) $(EQ_INPUTS)/synth.v)
	$(if $(EQ_ECO_MAP),python3 tools/eqcheck/rename_registers.py $(EQ_INPUTS)/synth.v $(EQ_ECO_MAP) tools/eqcheck/registers.tsv $(EQ_INPUTS)/renamed.v && mv $(EQ_INPUTS)/renamed.v $(EQ_INPUTS)/synth.v)
	cp -r $(SYN_DIR)/stages $(EQ_INPUTS)/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" -e "s|@TOP@|$(TOP)|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	$(if $(filter 1,$(EQ_SCAN)),echo 'constants: {scan_en: 0}' >> $(EQ_DIR)/job.yaml)
	cd $(EQ_DIR) && /usr/bin/time -f 'wall %e s, peak %M kB' $(EQUIV) --config job.yaml 2>&1 | tee $(EQ_DIR)/equiv.log

# SIMULATION
# Each grade simulates in its own build folder, so that grades can run side by side in one checkout.
SIM_DIR ?= $(or $(BUILD),build)/sim
CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_DEFINES = $(shell python3 -c 'import json; print(" ".join(f"-D {k}={v}" for k, v in (json.load(open("$(DESIGN_JSON)"))["bench"].get("defines") or {}).items()))')
FOUR_STATE_SIM ?= $(SIM) sim --top xcheck_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS)

# Each run of the testbench takes one entry of the design's plusargs, and passes on its last line alone.
bench:
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_FILES) $(RTL_FILES) $(CELL_MODELS) > $(SIM_DIR)/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' | { \
	  failed=0; \
	  while read -r arguments; do \
	    log=$(SIM_DIR)/$$(echo $$arguments | tr -c 'a-zA-Z0-9\n' _).log; \
	    $(SIM) sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --seed 1 --threads $(THREADS) --build-threads $(THREADS) $$arguments < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    printf '%-28s %s (exit %d)\n' "$$arguments" "$$(tail -n 1 $$log)" $$status; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -qx 'BENCH PASS'; then failed=1; fi; \
	  done; \
	  exit $$failed; }

# The bench defines pick the design's top in the four-state bench too.
xcheck:
	XCHECK_DIR=$(SIM_DIR)/xcheck FOUR_STATE_SIM="$(FOUR_STATE_SIM) $(BENCH_DEFINES)" RTL_FILES="$(RTL_FILES)" bash tests/xcheck.sh

# GATE CHECKS
# The testbench with the clock gate checks bound in: clean over every plusargs
# entry of the design, then on a copy of the RTL for each gate mutant, which
# must fail on a message of the checks. Each run takes one thread, so THREADS
# runs go at once.
GATE_DIR ?= $(SIM_DIR)/gate_checks
GATE_FILES = $(filter-out tb/gate_checks.sv,$(BENCH_FILES)) tb/gate_checks.sv
GATE_SIM ?= $(SIM) sim -f {files} --top $(BENCH_TOP) --seed 1 --threads 1 --build-threads 1

.PHONY: gate-checks gate-mutants

gate-checks:
	@mkdir -p $(GATE_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(GATE_FILES) $(RTL_FILES) $(CELL_MODELS) > $(GATE_DIR)/bench.f
	SIM_COMMAND="$(GATE_SIM)" BENCH_LIST=$(GATE_DIR)/bench.f GATE_WORK=$(GATE_DIR) \
	  python3 scripts/gate_mutants.py --clean --jobs $(THREADS)

gate-mutants: gate-checks
	SIM_COMMAND="$(GATE_SIM)" BENCH_LIST=$(GATE_DIR)/bench.f GATE_WORK=$(GATE_DIR)/mutants \
	  python3 scripts/gate_mutants.py --stuck-at-zero --jobs $(THREADS)

# ERROR STOP BENCH
# The runs and defines are those of the sign-off configuration's extra bench.
# The mutants edit a copy of the RTL's stop logic, and each must fail a run.
STOP_DIR ?= $(SIM_DIR)/error_stop
STOP_TOP = error_stop_tb
STOP_CONFIG ?= signoff/cisticola_attn.toml
STOP_FILES = $(shell python3 -c 'import tomllib; print(" ".join(next(b for b in tomllib.load(open("$(STOP_CONFIG)", "rb"))["extra_bench"] if b["top"] == "$(STOP_TOP)")["files"]))')
STOP_RUNS = $(shell python3 -c 'import tomllib; print(" ".join(next(b for b in tomllib.load(open("$(STOP_CONFIG)", "rb"))["extra_bench"] if b["top"] == "$(STOP_TOP)")["plusargs"]))')
STOP_DEFINES = $(shell python3 -c 'import tomllib; print(" ".join(f"-D {k}={v}" for k, v in (next(b for b in tomllib.load(open("$(STOP_CONFIG)", "rb"))["extra_bench"] if b["top"] == "$(STOP_TOP)").get("defines") or {}).items()))')
STOP_SIM ?= $(SIM) sim -f {files} --top $(STOP_TOP) --seed 1 --threads 1 --build-threads 1

.PHONY: stop-bench stop-mutants

stop-bench:
	@mkdir -p $(STOP_DIR)
	printf '%s\n' $(STOP_DEFINES) $(STOP_FILES) $(RTL_FILES) $(CELL_MODELS) > $(STOP_DIR)/bench.f
	@failed=0; \
	for arguments in $(STOP_RUNS); do \
	  log=$(STOP_DIR)/$$(echo $$arguments | tr -c 'a-zA-Z0-9\n' _).log; \
	  $(SIM) sim -f $(STOP_DIR)/bench.f --top $(STOP_TOP) --seed 1 --threads $(THREADS) --build-threads $(THREADS) $$arguments < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  printf '%-28s %s (exit %d)\n' "$$arguments" "$$(tail -n 1 $$log)" $$status; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -qx 'BENCH PASS'; then failed=1; fi; \
	done; \
	exit $$failed

stop-mutants: stop-bench
	SIM_COMMAND="$(STOP_SIM)" BENCH_LIST=$(STOP_DIR)/bench.f STOP_WORK=$(STOP_DIR)/mutants \
	  python3 scripts/stop_mutants.py --jobs $(THREADS)
