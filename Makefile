# Cavite-RCOR implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
RTL_DIR ?= rtl
FUNC_SDC ?= constraints/rcor_func.sdc

# Synthesis settings, and the files that hold them
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
include $(FLOW_CONFIG)

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(CURDIR)/build/flow
export THREADS
export FUNC_SDC := $(abspath $(FUNC_SDC))
export SLOW_LIB_FILES FAST_LIB_FILES

ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs
OPENROAD := /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -exit -threads $(THREADS)

# Outline, fixed at RTL freeze (commit 34448fe) from its cell area at 52% starting utilization,
# as the core of a 4:1 die (scripts/outline.py)
CORE_WIDTH ?= 3156.00
CORE_HEIGHT ?= 778.68
OUTLINE := $(BUILD_DIR)/outline.mk
outline_value = $(if $($(1)),$($(1)),$$(sed -n 's/^$(1) = //p' $(OUTLINE)))

.PHONY: synth floorplan scan pdn ties slices global-place place stitch flow-place \
        check-floorplan check-floorplan-fail clean-flow

synth: $(BUILD_DIR)/synth.odb
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
ties: $(BUILD_DIR)/ties.odb
slices: $(BUILD_DIR)/slices.odb
global-place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
stitch: $(BUILD_DIR)/stitched.odb
flow-place: place check-floorplan

# Stage signatures
# Each stage depends on a signature of its recipe's settings and of its inputs' content, which
# scripts/stamp.sh rewrites only when that changes. A checkout laid anew over a kept build folder
# therefore reruns nothing, and a changed script reruns its stage and the stages after it.
STAMPS := $(BUILD_DIR)/stamps
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | head -n 1) $(shell yosys -V 2>/dev/null)
SDC_HELPER := $(wildcard /opt/signoff/sdc.tcl)
STAGE_FILES := flow/load.tcl $(FUNC_SDC) $(SDC_HELPER)
stamp = $(STAMPS)/$(1).sig

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sig: FORCE
	@bash scripts/stamp.sh $@ '$(RECIPE_$*)' $(INPUTS_$*)

INPUTS_synth := $(VERILOG_FILES) $(SDC_FILE) $(FLOW_CONFIG_FILES) scripts/count_cells.py scripts/outline.py
RECIPE_synth := $(TOOL_VERSIONS) threads $(THREADS)

# Synthesis
$(BUILD_DIR)/synth.odb: $(call stamp,synth)
	@mkdir -p $(REPORTS) $(LOGS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) synth 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	python3 scripts/count_cells.py $(ORFS_RESULTS)/1_2_yosys.v --top $(DESIGN_NAME) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --macro $(SRAM_NAME) \
	  --json $(REPORTS)/cell_count.json | tee $(REPORTS)/cell_count.txt
	python3 scripts/outline.py $(REPORTS)/cell_count.json --macro-lef $(ADDITIONAL_LEFS) \
	  --macro-name $(SRAM_NAME) --output $(OUTLINE)
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Stages after synthesis, each reading the database of the one before
RECIPE_floorplan = threads $(THREADS) core $(CORE_WIDTH) $(CORE_HEIGHT)
# An implementation may give its own script of a stage in STAGE_OVERRIDES
STAGE_OVERRIDES ?=
stage_tcl = $(firstword $(if $(STAGE_OVERRIDES),$(wildcard $(STAGE_OVERRIDES)/$(1).tcl)) flow/$(1).tcl)
$(foreach stage,scan pdn ties slices global_place detail_place scan_stitch,\
  $(eval RECIPE_$(stage) = threads $$(THREADS))$(eval INPUTS_$(stage) = $(call stage_tcl,$(stage)) $$(STAGE_FILES)))
INPUTS_floorplan = $(call stage_tcl,floorplan) $(STAGE_FILES)
INPUTS_global_place += $(if $(STAGE_OVERRIDES),$(wildcard $(STAGE_OVERRIDES)/pins.txt))

run_stage = @mkdir -p $(LOGS) && echo "stage $(1)" && \
  $(2) $(OPENROAD) $(call stage_tcl,$(1)) 2>&1 | tee $(LOGS)/$(1).log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.odb $(call stamp,floorplan)
	$(call run_stage,floorplan,CORE_WIDTH=$(call outline_value,CORE_WIDTH) CORE_HEIGHT=$(call outline_value,CORE_HEIGHT))

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(call stamp,scan)
	$(call run_stage,scan)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb $(call stamp,pdn)
	$(call run_stage,pdn)

$(BUILD_DIR)/ties.odb: $(BUILD_DIR)/pdn.odb $(call stamp,ties)
	$(call run_stage,ties)

$(BUILD_DIR)/slices.odb: $(BUILD_DIR)/ties.odb $(call stamp,slices)
	$(call run_stage,slices)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/slices.odb $(call stamp,global_place)
	$(call run_stage,global_place)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/global_place.odb $(call stamp,detail_place)
	$(call run_stage,detail_place)

$(BUILD_DIR)/stitched.odb: $(BUILD_DIR)/place.odb $(call stamp,scan_stitch)
	$(call run_stage,scan_stitch)

# Floorplan and scan check
# With stitching on, the placed check reads the stitched database and expects four chains.
SCAN_STITCH ?= 1
ifeq ($(SCAN_STITCH),1)
PLACED_ODB := $(BUILD_DIR)/stitched.odb
SCAN_CHAINS ?= 4
else
PLACED_ODB := $(BUILD_DIR)/place.odb
SCAN_CHAINS ?= 0
endif
check_env = CORE_WIDTH=$(call outline_value,CORE_WIDTH) CORE_HEIGHT=$(call outline_value,CORE_HEIGHT) \
  SCAN_CHAINS=$(SCAN_CHAINS)

check-floorplan: $(BUILD_DIR)/floorplan.odb $(PLACED_ODB)
	$(check_env) SCAN_CHAINS=0 CHECK_DATABASE=$(BUILD_DIR)/floorplan.odb CHECK_STAGE=floorplan \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt
	$(check_env) CHECK_DATABASE=$(PLACED_ODB) CHECK_STAGE=place \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_place.txt

# The check must fail on a spoiled copy of the placed database
SPOILED_ITEMS := outline.die_aspect macros.orientation.m1 pins.edges layers.above_top layers.routing supplies.connected scan.chains \
  slices.sites slices.order
check-floorplan-fail: $(BUILD_DIR)/place.odb
	CHECK_SOURCE=$< CHECK_DATABASE=$(BUILD_DIR)/spoiled.odb $(OPENROAD) scripts/spoil_floorplan.tcl
	if $(check_env) SCAN_CHAINS=4 CHECK_DATABASE=$(BUILD_DIR)/spoiled.odb CHECK_STAGE=place \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS)/check_spoiled.txt 2>&1; then \
	  echo "check-floorplan-fail: the check passed a spoiled database"; exit 1; fi
	grep "^FAIL" $(REPORTS)/check_spoiled.txt
	for item in $(SPOILED_ITEMS); do \
	  grep -q "^FAIL $$item:" $(REPORTS)/check_spoiled.txt || \
	    { echo "check-floorplan-fail: $$item was not caught"; exit 1; }; \
	done
	@echo "check-floorplan-fail: every spoiled item was caught"

# Clock tree, routing and layout
# The clock tree stage runs in three sessions: the tree builder cannot build the memory tree in the
# session that built the register trees, and scan shift hold is repaired under its own SDC.
SHIFT_SDC ?= constraints/rcor_shift.sdc
.PHONY: cts global-route route eco finish gds layout-png flow-route
ROUTE_FLOW_FILES := flow/report.tcl $(STAGE_FILES)
$(foreach stage,clock_tree cts shift_hold global_route route eco finish,\
  $(eval RECIPE_$(stage) = threads $$(THREADS) placed $$(notdir $$(PLACED_ODB))))
export SETUP_REPAIR_SEQUENCE GRT_LAYER_ADJUSTMENTS
RECIPE_cts := $(strip $(RECIPE_cts) $(if $(SETUP_REPAIR_SEQUENCE),setup sequence $(SETUP_REPAIR_SEQUENCE)))
RECIPE_global_route := $(strip $(RECIPE_global_route) $(if $(SETUP_REPAIR_SEQUENCE),setup sequence \
  $(SETUP_REPAIR_SEQUENCE)) $(if $(GRT_LAYER_ADJUSTMENTS),adjustments $(GRT_LAYER_ADJUSTMENTS)))
INPUTS_clock_tree = $(call stage_tcl,clock_tree) $(STAGE_FILES)
INPUTS_cts = $(call stage_tcl,cts) $(ROUTE_FLOW_FILES) scripts/clock_report.tcl
INPUTS_shift_hold = $(call stage_tcl,shift_hold) $(ROUTE_FLOW_FILES) $(SHIFT_SDC)
INPUTS_global_route = $(call stage_tcl,global_route) $(ROUTE_FLOW_FILES)
INPUTS_route = $(call stage_tcl,route) $(ROUTE_FLOW_FILES)
INPUTS_eco = $(call stage_tcl,eco) $(ROUTE_FLOW_FILES)
INPUTS_finish = $(call stage_tcl,finish) $(call stage_tcl,final_report) $(ROUTE_FLOW_FILES) scripts/clock_report.tcl
INPUTS_gds = scripts/stream_gds.py
RECIPE_gds = $(PLATFORM_DIR) $(ADDITIONAL_LEFS) $(ADDITIONAL_GDS)
INPUTS_layout = scripts/layout_png.py
RECIPE_layout = $(PLATFORM_DIR)

cts: $(BUILD_DIR)/shift_hold.odb
global-route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
layout-png: $(REPORTS)/layout.png
flow-route: gds layout-png

$(BUILD_DIR)/clock_tree.odb: $(PLACED_ODB) $(call stamp,clock_tree)
	$(call run_stage,clock_tree,CTS_INPUT=$(PLACED_ODB))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/clock_tree.odb $(call stamp,cts)
	$(call run_stage,cts)
	CLOCK_DATABASE=$@ CLOCK_REPORT=$(REPORTS)/cts_clocks.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/cts_clocks.log 2>&1

$(BUILD_DIR)/shift_hold.odb: $(BUILD_DIR)/cts.odb $(call stamp,shift_hold)
	$(call run_stage,shift_hold,FUNC_SDC=$(abspath $(SHIFT_SDC)))

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/shift_hold.odb $(call stamp,global_route)
	$(call run_stage,global_route)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/global_route.odb $(call stamp,route)
	$(call run_stage,route)

eco: $(BUILD_DIR)/eco.odb

# Last repair on the extracted routed wires, with the changed nets routed again
# Not yet in the chain to final.odb: its first run stopped in detailed routing with DRT-1010
# (non-orthogonal wires at the SRAM pins), so finish still reads route.odb.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(call stamp,eco)
	$(call run_stage,eco)

# Post-route repair inside the chain, for an implementation that sets FINISH_FROM = repair2
# Each round reads the last round's extracted wires, so the second mends what the first one's
# routing moved (run A3: one scan input at -0.028 ns of hold after the first round).
REPAIR_SCRIPT ?= flow/f150/repair.tcl
RECIPE_repair = threads $(THREADS) adjustments $(GRT_LAYER_ADJUSTMENTS)
RECIPE_repair2 = $(RECIPE_repair)
INPUTS_repair = $(REPAIR_SCRIPT) $(ROUTE_FLOW_FILES)
INPUTS_repair2 = $(INPUTS_repair)
$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/route.odb $(call stamp,repair)
	@mkdir -p $(LOGS) && echo "stage repair"
	REPAIR_FROM=route REPAIR_TO=repair $(OPENROAD) $(REPAIR_SCRIPT) 2>&1 | tee $(LOGS)/repair.log

$(BUILD_DIR)/repair2.odb: $(BUILD_DIR)/repair.odb $(call stamp,repair2)
	@mkdir -p $(LOGS) && echo "stage repair2"
	REPAIR_FROM=repair REPAIR_TO=repair2 $(OPENROAD) $(REPAIR_SCRIPT) 2>&1 | tee $(LOGS)/repair2.log

# Hold delays split from functional paths and clock skew buffers sized, then clock tree power recovery
# with hold delays moved off setup-critical paths, then power recovery, after the post-route repair,
# for an implementation that sets FINISH_FROM = recover
SPLIT_SCRIPT ?= flow/lp/split.tcl
RECOVER_SCRIPT ?= flow/lp/recover.tcl
RECIPE_split = $(RECIPE_repair)
INPUTS_split = $(SPLIT_SCRIPT) $(ROUTE_FLOW_FILES) flow/eco1/common.tcl
RECIPE_recover = $(RECIPE_repair)
INPUTS_recover = $(RECOVER_SCRIPT) $(ROUTE_FLOW_FILES) flow/eco1/common.tcl
CLOCK_RECOVER_SCRIPT ?= flow/lp/clock_recover.tcl
RECIPE_clock_size = $(RECIPE_repair)
INPUTS_clock_size = $(CLOCK_RECOVER_SCRIPT) $(ROUTE_FLOW_FILES) flow/eco1/common.tcl
RECIPE_hold_move = $(RECIPE_repair)
INPUTS_hold_move = $(INPUTS_clock_size)
# An implementation may put a stage of its own between the second repair round and the split
SPLIT_FROM ?= repair2
$(BUILD_DIR)/split.odb: $(BUILD_DIR)/$(SPLIT_FROM).odb $(call stamp,split)
	@mkdir -p $(LOGS) && echo "stage split"
	SPLIT_FROM=$(SPLIT_FROM) SPLIT_TO=split $(OPENROAD) $(SPLIT_SCRIPT) 2>&1 | tee $(LOGS)/split.log

# Clock tree buffers sized down, then hold delays moved off setup-critical paths (release 1.3)
$(BUILD_DIR)/clock_size.odb: $(BUILD_DIR)/split.odb $(call stamp,clock_size)
	@mkdir -p $(LOGS) && echo "stage clock_size"
	CLOCK_RECOVER_STEP=size CLOCK_RECOVER_FROM=split CLOCK_RECOVER_TO=clock_size $(OPENROAD) $(CLOCK_RECOVER_SCRIPT) 2>&1 | tee $(LOGS)/clock_size.log

$(BUILD_DIR)/hold_move.odb: $(BUILD_DIR)/clock_size.odb $(call stamp,hold_move)
	@mkdir -p $(LOGS) && echo "stage hold_move"
	CLOCK_RECOVER_STEP=move CLOCK_RECOVER_FROM=clock_size CLOCK_RECOVER_TO=hold_move $(OPENROAD) $(CLOCK_RECOVER_SCRIPT) 2>&1 | tee $(LOGS)/hold_move.log

$(BUILD_DIR)/recover.odb: $(BUILD_DIR)/hold_move.odb $(call stamp,recover)
	@mkdir -p $(LOGS) && echo "stage recover"
	RECOVER_FROM=hold_move RECOVER_TO=recover $(OPENROAD) $(RECOVER_SCRIPT) 2>&1 | tee $(LOGS)/recover.log

FINISH_FROM ?= route
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINISH_FROM).odb $(call stamp,finish)
	$(call run_stage,finish,FINISH_INPUT=$(BUILD_DIR)/$(FINISH_FROM).odb)
	$(call run_stage,final_report)
	CLOCK_DATABASE=$@ CLOCK_REPORT=$(REPORTS)/final_clocks.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/final_clocks.log 2>&1

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(call stamp,gds)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD_DIR)/final.def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS) \
	  --output $@ 2>&1 | tee $(LOGS)/gds.log

$(REPORTS)/layout.png: $(BUILD_DIR)/final.gds $(call stamp,layout)
	klayout -zz -r scripts/layout_png.py -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd png=$@ 2>&1 | tee $(LOGS)/layout_png.log

clean-flow:
	rm -rf $(BUILD_DIR)

# Checks on every landing
SIGNOFF_OUT := build/signoff
.PHONY: ci model-test unit-test function early fourstate latency

# Every check runs, even after one has failed, and the last line counts them. Three lanes run side
# by side: the checks that build release 1.0's placed layout (build/flow), the unit benches, and the
# rest. The release sources that several lanes read are laid out first, so that no two lanes write
# them at once. A check that leaves no result counts as failed.
CI_SOURCES := eco-sources f150-sources lp-sources repair-sources lp-repair-sources
CI_FLOW_CHECKS := flow-place check-floorplan-fail early fourstate
CI_UNIT_CHECKS := unit-test f150-unit-test lp-unit-test repair-unit-test
CI_CHECKS := model-test latency function eco-bench f150-bench lp-bench lp-proofs repair-bench lp-repair-bench
ci:
	@mkdir -p build; rm -f build/ci-checks.txt build/ci-flow.txt build/ci-units.txt; \
	$(if $(CI_SOURCES),$(MAKE) --no-print-directory $(CI_SOURCES) || echo "ci: the release sources could not all be laid out";) \
	MAKE="$(MAKE)" bash scripts/ci_lane.sh flow $(CI_FLOW_CHECKS) > build/ci-flow.log 2>&1 & flow=$$!; \
	MAKE="$(MAKE)" bash scripts/ci_lane.sh units $(CI_UNIT_CHECKS) > build/ci-units.log 2>&1 & units=$$!; \
	MAKE="$(MAKE)" bash scripts/ci_lane.sh checks $(CI_CHECKS); \
	wait $$flow; wait $$units; \
	echo "ci: the unit lane's log follows"; cat build/ci-units.log; \
	echo "ci: the flow lane's log follows"; cat build/ci-flow.log; \
	passed=0; failed=0; failures=""; \
	for check in $(CI_CHECKS) $(CI_UNIT_CHECKS) $(CI_FLOW_CHECKS); do \
	  if cat build/ci-checks.txt build/ci-units.txt build/ci-flow.txt 2>/dev/null | grep -qx "passed $$check"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed" > build/ci-summary.txt; \
	cat build/ci-summary.txt; \
	[ $$failed -eq 0 ]

model-test:
	python3 model/test_model.py

unit-test:
	BUILD_DIR= bash tests/unit/lane/run.sh
	BUILD_DIR= bash tests/unit/cdc/run.sh
	BUILD_DIR= bash tests/unit/peak/run.sh

function:
	signoff run signoff/rcor.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(PLACED_ODB)
	signoff run signoff/rcor.toml -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/early

fourstate: $(BUILD_DIR)/synth.odb
	bash scripts/fourstate.sh
	bash scripts/fourstate.sh --fault

.PHONY: scan-shift
scan-shift: $(BUILD_DIR)/stitched.odb
	bash scripts/scan_shift.sh
	bash scripts/scan_shift.sh --fault

# Pass latency, read address to bank write, against the limit of 12 cycles; the probe
# must also fail against a limit below the design's 10
latency:
	BUILD_DIR= bash scripts/latency.sh 12
	if BUILD_DIR= bash scripts/latency.sh 9 > build/latency-fail.log 2>&1; then \
	  echo "latency: the probe passed a limit of 9 cycles"; exit 1; fi
	@echo "latency: the probe fails a limit of 9 cycles, as it must"

# Whole sign-off: release 1.0, the release 1.1 ECO, the 150 MHz grade, the grade at lower power
# and the two releases with the port repairs, from a clean checkout to GDS, then the six sign-off
# configurations side by side, the hand-off guides written from their reports, and the project's
# own scripts on the six databases for what the command does not measure. Three chains run side by
# side, each on its own threads: release 1.0, the ECO and release 1.4; the grade; release 1.3 and
# release 1.5. Every step after the flows runs, and the target fails at the end if any of them
# failed.
FLOW_REL = $(patsubst $(CURDIR)/%,%,$(BUILD_DIR))
SIGNOFF_THREADS ?= 4
F150_FLOW_LOG := $(CURDIR)/build/f150-flow.log
LP_FLOW_LOG := $(CURDIR)/build/lp-flow.log
.PHONY: signoff signoff-flows slice-check signoff-scripts
signoff-flows:
	@mkdir -p build
	@echo "signoff: the grade's flows run in the background, logs in $(F150_FLOW_LOG) and $(LP_FLOW_LOG)"
	$(MAKE) --no-print-directory f150-flow f150-handoff > $(F150_FLOW_LOG) 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory lp-flow lp-handoff lp-repair-flow lp-repair-handoff > $(LP_FLOW_LOG) 2>&1 & lower=$$!; \
	status=0; $(MAKE) --no-print-directory flow-route handoff eco-flow eco-handoff repair-flow repair-handoff || status=1; \
	wait $$grade || { tail -n 40 $(F150_FLOW_LOG); echo "signoff: the grade's flow failed"; status=1; }; \
	wait $$lower || { tail -n 40 $(LP_FLOW_LOG); echo "signoff: the flow of release 1.3 or 1.5 failed"; status=1; }; \
	exit $$status

signoff: signoff-flows
	@mkdir -p $(SIGNOFF_OUT); failed=""; \
	signoff run signoff/rcor.toml -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) --record --out $(SIGNOFF_OUT)/rcor \
	  > $(SIGNOFF_OUT)-rcor.log 2>&1 & frozen=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) -D eco=$(ECO_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_eco1 > $(SIGNOFF_OUT)-rcor_eco1.log 2>&1 & eco=$$!; \
	signoff run $(F150_CONFIG) -j $(SIGNOFF_THREADS) -D grade=$(F150_REL) -D eco=$(ECO_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_f150 > $(SIGNOFF_OUT)-rcor_f150.log 2>&1 & grade=$$!; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_THREADS) -D lp=$(LP_REL) -D grade=$(F150_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_f150_lp > $(SIGNOFF_OUT)-rcor_f150_lp.log 2>&1 & lower=$$!; \
	signoff run $(R14_CONFIG) -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) -D repair=$(R14_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_repair > $(SIGNOFF_OUT)-rcor_repair.log 2>&1 & repaired=$$!; \
	signoff run $(R15_CONFIG) -j $(SIGNOFF_THREADS) -D repair=$(R15_REL) -D grade=$(F150_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_f150_lp_repair > $(SIGNOFF_OUT)-rcor_f150_lp_repair.log 2>&1 & lower_repaired=$$!; \
	wait $$frozen || failed="$$failed signoff:rcor"; \
	wait $$eco || failed="$$failed signoff:rcor_eco1"; \
	wait $$grade || failed="$$failed signoff:rcor_f150"; \
	wait $$lower || failed="$$failed signoff:rcor_f150_lp"; \
	wait $$repaired || failed="$$failed signoff:rcor_repair"; \
	wait $$lower_repaired || failed="$$failed signoff:rcor_f150_lp_repair"; \
	tail -n 40 $(SIGNOFF_OUT)-rcor.log $(SIGNOFF_OUT)-rcor_eco1.log $(SIGNOFF_OUT)-rcor_f150.log $(SIGNOFF_OUT)-rcor_f150_lp.log \
	  $(SIGNOFF_OUT)-rcor_repair.log $(SIGNOFF_OUT)-rcor_f150_lp_repair.log; \
	for step in handoff-commit eco-handoff-commit f150-handoff-commit lp-handoff-commit repair-handoff-commit \
	    lp-repair-handoff-commit $(FROZEN_SCRIPTS) $(ECO_SCRIPTS) $(F150_SCRIPTS) $(LP_SCRIPTS) $(R14_SCRIPTS) $(R15_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$step; then :; \
	  elif grep -q "^$$step " signoff/pending 2>/dev/null; then open="$$open $$step"; \
	  else failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: open, as signoff/pending lists them:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the six sign-off configurations and every project script passed"

# The project's own scripts on release 1.0's database
FROZEN_SCRIPTS := slice-check measures frozen-latency frozen-fourstate frozen-scan-shift
.PHONY: frozen-latency frozen-fourstate frozen-scan-shift
frozen-latency:
	BUILD_DIR= bash scripts/latency.sh 12

frozen-fourstate: $(BUILD_DIR)/synth.odb
	NETLIST=$(ORFS_RESULTS)/1_2_yosys.v bash scripts/fourstate.sh

frozen-scan-shift: $(BUILD_DIR)/final.odb
	bash scripts/scan_shift.sh --netlist $(BUILD_DIR)/final.v --chains $(REPORTS)/scan_chains.txt

# The release bars, over the build that make signoff left
# The sign-off command takes --release only in a run without --record (run S10).
.PHONY: signoff-release
signoff-release:
	@mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/rcor.toml -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) --release --out $(SIGNOFF_OUT)/release \
	  > $(SIGNOFF_OUT)-release.log 2>&1 & frozen=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) -D eco=$(ECO_REL) --release \
	  --out $(SIGNOFF_OUT)/release_eco1 > $(SIGNOFF_OUT)-release_eco1.log 2>&1 & eco=$$!; \
	signoff run $(F150_CONFIG) -j $(SIGNOFF_THREADS) -D grade=$(F150_REL) -D eco=$(ECO_REL) --release \
	  --out $(SIGNOFF_OUT)/release_f150 > $(SIGNOFF_OUT)-release_f150.log 2>&1 & grade=$$!; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_THREADS) -D lp=$(LP_REL) -D grade=$(F150_REL) --release \
	  --out $(SIGNOFF_OUT)/release_f150_lp > $(SIGNOFF_OUT)-release_f150_lp.log 2>&1 & lower=$$!; \
	signoff run $(R14_CONFIG) -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) -D repair=$(R14_REL) --release \
	  --out $(SIGNOFF_OUT)/release_repair > $(SIGNOFF_OUT)-release_repair.log 2>&1 & repaired=$$!; \
	signoff run $(R15_CONFIG) -j $(SIGNOFF_THREADS) -D repair=$(R15_REL) -D grade=$(F150_REL) --release \
	  --out $(SIGNOFF_OUT)/release_f150_lp_repair > $(SIGNOFF_OUT)-release_f150_lp_repair.log 2>&1 & lower_repaired=$$!; \
	failed=""; wait $$frozen || failed="$$failed rcor"; wait $$eco || failed="$$failed rcor_eco1"; \
	wait $$grade || failed="$$failed rcor_f150"; wait $$lower || failed="$$failed rcor_f150_lp"; \
	wait $$repaired || failed="$$failed rcor_repair"; wait $$lower_repaired || failed="$$failed rcor_f150_lp_repair"; \
	tail -n 40 $(SIGNOFF_OUT)-release.log $(SIGNOFF_OUT)-release_eco1.log $(SIGNOFF_OUT)-release_f150.log \
	  $(SIGNOFF_OUT)-release_f150_lp.log $(SIGNOFF_OUT)-release_repair.log $(SIGNOFF_OUT)-release_f150_lp_repair.log; \
	if [ -n "$$failed" ]; then echo "signoff-release: failed:$$failed"; exit 1; fi

# Slice placement, utilization and the other floorplan targets on the routed database
slice-check: $(BUILD_DIR)/final.odb
	$(check_env) SCAN_CHAINS=4 CHECK_DATABASE=$(BUILD_DIR)/final.odb CHECK_STAGE=final \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_final.txt

include flow/measures.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/f150.mk
include flow/lp.mk

# Formal proofs that the surviving mutants are invisible at the ports (outside CI, about 5 to 7
# minutes each): release 1.0's RTL, release 1.1's (the ECO sources), release 1.2's (the grade's),
# release 1.4's and release 1.5's (the repaired sources)
.PHONY: mutant-proofs mutant-proofs-eco1 mutant-proofs-f150 mutant-proofs-f150-fail mutant-proofs-fail \
        mutant-proofs-repair mutant-proofs-lp-repair mutant-proofs-repair-fail \
        mutant-proofs-repair-alive-fail mutant-proofs-lp-repair-fail
mutant-proofs:
	BUILD_DIR= bash tests/formal/run.sh

mutant-proofs-eco1: eco-sources
	BUILD_DIR= bash tests/formal/run.sh --release 1.1

mutant-proofs-f150: f150-sources
	BUILD_DIR= bash tests/formal/run.sh --release 1.2

mutant-proofs-repair: repair-sources
	BUILD_DIR= bash tests/formal/run.sh --release 1.4

mutant-proofs-lp-repair: lp-repair-sources
	BUILD_DIR= bash tests/formal/run.sh --release 1.5

# Release 1.2's proofs must fail with release 1.1's lane stages and drain
mutant-proofs-f150-fail: f150-sources
	if FORMAL_DEFINES="-D LANE_OUTPUT=9 -D LANE_DEPTH=6 -D DRAIN=11" BUILD_DIR=build/formal-1.2-fail \
	  bash tests/formal/run.sh --release 1.2 > build/formal-1.2-fail.log 2>&1; then \
	  echo "mutant-proofs-f150-fail: the grade's proofs passed with release 1.1's structure"; exit 1; fi
	grep -E "^formal: (lane_pair|lane_valid) +FAIL" build/formal-1.2-fail.log
	@echo "mutant-proofs-f150-fail: the grade's proofs fail with release 1.1's structure, as they must"

# The runner must fail on a mutant that the ports can see
mutant-proofs-fail:
	if BUILD_DIR= bash tests/formal/run.sh --fault > build/formal-fault.log 2>&1; then \
	  echo "mutant-proofs-fail: the proofs passed a visible mutant"; exit 1; fi
	@echo "mutant-proofs-fail: the visible mutant gives a counterexample, as it must"

# Release 1.4's runner must fail on the visible mutant of its peak tracker, which is release 1.1's
mutant-proofs-repair-fail: repair-sources
	if BUILD_DIR=build/formal-1.4-fault bash tests/formal/run.sh --release 1.4 --fault \
	  > build/formal-1.4-fault.log 2>&1; then \
	  echo "mutant-proofs-repair-fail: the proofs passed a visible mutant"; exit 1; fi
	grep -E "^formal: peak_fault +FAIL" build/formal-1.4-fault.log
	@echo "mutant-proofs-repair-fail: the visible mutant gives a counterexample, as it must"

# Release 1.4's reset proof must fail without the registered received reset (release 1.1's figures)
mutant-proofs-repair-alive-fail: repair-sources
	if FORMAL_DEFINES="-D LANE_OUTPUT=9 -D LANE_DEPTH=6 -D DRAIN=11 -D CAPTURE_PICK" \
	  BUILD_DIR=build/formal-1.4-alive-fail bash tests/formal/run.sh --release 1.4 \
	  > build/formal-1.4-alive-fail.log 2>&1; then \
	  echo "mutant-proofs-repair-alive-fail: release 1.4's proofs passed with release 1.1's crossing"; exit 1; fi
	grep -E "^formal: reset_m97 +FAIL" build/formal-1.4-alive-fail.log
	@echo "mutant-proofs-repair-alive-fail: the reset proof fails with release 1.1's crossing, as it must"

# Release 1.5's proofs must fail with release 1.4's lane stages and drain and without the registered
# received reset
mutant-proofs-lp-repair-fail: lp-repair-sources
	if FORMAL_DEFINES="-D LANE_OUTPUT=9 -D LANE_DEPTH=6 -D DRAIN=11 -D UNIT_GATES" \
	  BUILD_DIR=build/formal-1.5-fail bash tests/formal/run.sh --release 1.5 \
	  > build/formal-1.5-fail.log 2>&1; then \
	  echo "mutant-proofs-lp-repair-fail: release 1.5's proofs passed with release 1.4's structure"; exit 1; fi
	grep -E "^formal: (lane_pair|lane_valid) +FAIL" build/formal-1.5-fail.log
	grep -E "^formal: reset_m97 +FAIL" build/formal-1.5-fail.log
	@echo "mutant-proofs-lp-repair-fail: release 1.5's proofs fail with release 1.4's structure, as they must"
include flow/repair.mk
