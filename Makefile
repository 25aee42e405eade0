SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS ?= 8
FLOW_BLOCK ?= orc
FLOW_BUILD ?= build/$(FLOW_BLOCK)
FLOW_THREADS := $(THREADS)
FINISH_FROM ?= 5_eco_swap
export FLOW_BLOCK FLOW_BUILD FLOW_THREADS FINISH_FROM
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF_CONFIG := signoff/$(FLOW_BLOCK).toml
LOGS := $(FLOW_BUILD)/logs
STAMPS := $(FLOW_BUILD)/stamps

design_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
rtl_files := $(call design_field,["files"])
bench_top := $(call design_field,["bench"]["top"])
bench_files := $(call design_field,["bench"]["files"])
bench_plusargs := $(call design_field,["bench"]["plusargs"])

# INPUT HASHES
# The checkout is laid anew in later sessions while build/ stays, so a stage follows
# the content of its inputs, not their dates. Each stamp is rewritten, and so made
# newer than the stage's output, only when the hash of the files and settings changes.
content_hash = $(shell (echo $(1); cat $(sort $(wildcard $(1))) /dev/null) | sha256sum | cut -c1-32)

synth_hash := $(call content_hash,design.json $(rtl_files) flow/lib/platform.tcl flow/lib/abc_delay.script flow/stages/synth.tcl) \
  depth=$(ORC_WINDOW_DEPTH) $(shell yosys -V)
floorplan_hash := $(call content_hash,flow/lib/openroad.tcl flow/lib/platform.tcl flow/stages/floorplan.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl blocks/$(FLOW_BLOCK)/floorplan.tcl constraints/*.sdc) $(shell openroad -version)
global_place_hash := $(call content_hash,flow/lib/openroad.tcl flow/lib/platform.tcl flow/lib/scan.tcl flow/stages/global_place.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl constraints/*.sdc) $(shell openroad -version)
place_hash := $(call content_hash,flow/lib/openroad.tcl flow/lib/platform.tcl flow/stages/place.tcl \
  blocks/$(FLOW_BLOCK)/repair.tcl \
  blocks/$(FLOW_BLOCK)/setup.tcl constraints/*.sdc) $(shell openroad -version)

define stamp_rule
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef
$(eval $(call stamp_rule,synth,$(synth_hash)))
$(eval $(call stamp_rule,floorplan,$(floorplan_hash)))
$(eval $(call stamp_rule,global_place,$(global_place_hash)))
$(eval $(call stamp_rule,place,$(place_hash)))
include flow/stages.mk

.PHONY: FORCE synth floorplan floorplan-trial global-place place ci-place check-placed check-floorplan early model sim signoff-bench hash-check ci clean

# FLOW STAGES
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
global-place: $(FLOW_BUILD)/3_1_global_place.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/stages/synth.tcl || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(STAMPS)/floorplan.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/stages/floorplan.tcl

# PLACEMENT
# CI stops at global placement with the scan chains stitched, and the rest of
# placement starts from that database.
# A trial placement and global route of the floorplan, outside CI, for the
# overflow over the macros before the design is placed for real.
floorplan-trial: $(FLOW_BUILD)/2_floorplan.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_floorplan_trial.log flow/stages/floorplan_trial.tcl

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(STAMPS)/global_place.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/stages/global_place.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global_place.odb $(STAMPS)/place.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_place.log flow/stages/place.tcl

# PLACEMENT CHECKS
# Macros and supplies once, then the names and endpoints of every mode's constraints.
# The flow's own constraints leave the scan enable untimed, so only their names are checked.
# CHECK_STAGE names the database that these checks and signoff --early read. Cells
# are on rows only after detailed placement, so the power grid is checked there alone.
CHECK_STAGE ?= 3_place
check_database := $(FLOW_BUILD)/$(CHECK_STAGE).odb
check_grid := $(if $(filter 3_1_global_place,$(CHECK_STAGE)),0,1)

check-placed: $(check_database)
	@mkdir -p $(LOGS)
	export CHECK_DATABASE=$(check_database); \
	status=0; \
	CHECK_GRID=$(check_grid) $(OPENROAD) -log $(LOGS)/check_placed.log scripts/check_placed.tcl || status=1; \
	for mode in func shift capture; do \
	  CHECK_SDC=constraints/orc_$$mode.sdc $(OPENROAD) -log $(LOGS)/check_placed_$$mode.log scripts/check_placed.tcl || status=1; \
	done; \
	CHECK_SDC=constraints/orc_flow.sdc CHECK_ENDPOINTS=0 $(OPENROAD) -log $(LOGS)/check_placed_flow.log scripts/check_placed.tcl || status=1; \
	exit $$status

check-floorplan: $(check_database)
	@mkdir -p $(LOGS)
	CHECK_DATABASE=$(check_database) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

ci-place: check-placed

early: $(check_database)
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --early $(check_database) --out $(FLOW_BUILD)/signoff/early -j $(THREADS)

# MODEL, SIMULATION AND BENCH
model:
	$(MAKE) -C model model

# The bench's test program compiles to a single coroutine of some 300,000 lines,
# which gcc takes over half an hour to optimize, so the simulator is built at -O0.
sim:
	@mkdir -p $(FLOW_BUILD)/sim
	verilator --binary -j $(THREADS) -Wno-fatal --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O0 \
	  --top-module $(bench_top) -Mdir $(FLOW_BUILD)/sim/obj -o bench $(rtl_files) rtl/macros/*.sv tb/models/*.sv $(bench_files)
	$(FLOW_BUILD)/sim/obj/bench $(bench_plusargs) | tee $(FLOW_BUILD)/sim/bench.log

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(FLOW_BUILD)/signoff/bench -j $(THREADS)

# SIGN-OFF
# Every stage to GDS and the hand-off views, then every check of every mode and the
# project's own scripts. Every part runs even when an earlier one fails.
.PHONY: signoff
signoff: finish views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --out $(FLOW_BUILD)/signoff/full -j $(THREADS) || status=1; \
	$(MAKE) four-state-reset final-checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every part runs even when an earlier one fails, so that one landing shows all misses.
# The bench, mutants and coverage share no file with the flow, so they run beside it.
# The flow stops at global placement, whose database the three checks then read side
# by side (about 3, 8 and 0.5 minutes).
hash-check:
	python3 scripts/posted_hash_aliases.py

ci_checks := ci-place early check-floorplan
ci:
	@mkdir -p $(LOGS)
	status=0; \
	$(MAKE) hash-check || status=1; \
	$(MAKE) signoff-bench > $(LOGS)/ci_signoff_bench.log 2>&1 & bench=$$!; \
	jobs=""; \
	if $(MAKE) $(FLOW_BUILD)/3_1_global_place.odb; then \
	  for check in $(ci_checks); do \
	    $(MAKE) $$check CHECK_STAGE=3_1_global_place > $(LOGS)/ci_$$check.log 2>&1 & jobs="$$jobs $$!"; \
	  done; \
	else \
	  echo "global placement failed, so its checks did not run"; status=1; \
	fi; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for check in $(ci_checks); do [[ -f $(LOGS)/ci_$$check.log ]] && cat $(LOGS)/ci_$$check.log; done; \
	wait $$bench || status=1; \
	cat $(LOGS)/ci_signoff_bench.log; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD)

# OWN CHECKS
# Targets that signoff does not measure. They read the placed database until the final one exists.
.PHONY: four-state-reset scan-shift idle-ratio functional-ir shift-ir bist-netlist design-figures
four-state-reset: $(FLOW_BUILD)/1_synth.v
	scripts/four_state_reset.sh

scan-shift: $(FLOW_BUILD)/3_place.odb
	scripts/scan_shift.sh

idle-ratio: $(FLOW_BUILD)/3_place.odb
	scripts/idle_ratio.sh

functional-ir: $(FLOW_BUILD)/3_place.odb
	scripts/functional_ir.sh

bist-netlist: $(FLOW_BUILD)/3_place.odb
	scripts/bist_netlist.sh

shift-ir: $(FLOW_BUILD)/3_place.odb
	scripts/shift_ir.sh

design-figures: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/design_figures.log scripts/design_figures.tcl

# OWN CHECKS ON THE FINAL DATABASE
# The same scripts on the routed design, with the extracted parasitics for the clock
# report. The idle ratio and the functional IR share the workload's SAIF dumps, and
# the memory test runs on good macros and with a stuck bit. The IR verdicts are the
# exit status of the scripts that wrote the IR views. Every part runs even when an
# earlier one misses.
.PHONY: final-checks
final-checks: $(FLOW_BUILD)/6_final.gds $(VIEWS)/$(FLOW_BLOCK).spef \
  $(VIEWS)/$(FLOW_BLOCK)_func_ir.rpt $(VIEWS)/$(FLOW_BLOCK)_shift_ir.rpt
	@mkdir -p $(LOGS)
	status=0; \
	SCAN_STAGE=6_final scripts/scan_shift.sh || status=1; \
	for mode in shift func; do \
	  grep FIGURE $(LOGS)/6_final_$${mode}_ir.log || echo "no IR figure in $(LOGS)/6_final_$${mode}_ir.log"; \
	  [[ $$(cat $(VIEWS)/$(FLOW_BLOCK)_$${mode}_ir.status 2>/dev/null) == 0 ]] || { echo "$$mode IR missed or did not run"; status=1; }; \
	done; \
	POWER_STAGE=6_final scripts/idle_ratio.sh || status=1; \
	BIST_STAGE=6_final scripts/bist_netlist.sh || status=1; \
	FIGURES_STAGE=6_final $(OPENROAD) -log $(LOGS)/design_figures_final.log scripts/design_figures.tcl || status=1; \
	for corner in ss ff; do \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SPEF=$(VIEWS)/$(FLOW_BLOCK).spef \
	    $(OPENROAD) -log $(LOGS)/6_final_clock_$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status
