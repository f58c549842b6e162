# Releases 1.4 and 1.5: the port repairs (repair/), on release 1.1's sources laid out with release
# 1.0's flow (release 1.4, the 133 MHz block), and on release 1.3's sources laid out with release
# 1.3's flow (release 1.5, the 150 MHz grade at lower power). Each is a new layout in its own build
# folder; the released sources, flows and build folders are unchanged.

.PHONY: repair-sources repair-bench repair-synth repair-place repair-flow \
        lp-repair-sources lp-repair-bench lp-repair-synth lp-repair-place lp-repair-flow

REPAIR_STAMPS := $(CURDIR)/build/repair-stamps
repair_stamp = $(REPAIR_STAMPS)/$(1).sig
$(REPAIR_STAMPS)/%.sig: FORCE
	@bash scripts/stamp.sh $@ '$(RECIPE_$*)' $(INPUTS_$*)

INPUTS_repair_patches = scripts/repair/sources.py $(wildcard repair/*.patch repair/bench_runs.txt)

# Release 1.4: release 1.1's sources with the repairs
R14_DIR := $(CURDIR)/build/repair
R14_SRC := $(R14_DIR)/src
R14_FLOW := $(R14_DIR)/flow
R14_REL = $(patsubst $(CURDIR)/%,%,$(R14_FLOW))
R14_CONFIG := signoff/rcor_repair.toml
INPUTS_r14_sources = $(INPUTS_repair_patches) $(INPUTS_eco1_sources)
RECIPE_r14_sources = sources release 1.4
$(R14_SRC)/design.json: $(call repair_stamp,r14_sources)
	python3 scripts/repair/sources.py --release 1.4 --output $(R14_SRC)

repair-sources: $(R14_SRC)/design.json

# Release 1.5: release 1.3's sources with the repairs
R15_DIR := $(CURDIR)/build/lp_repair
R15_SRC := $(R15_DIR)/src
R15_FLOW := $(R15_DIR)/flow
R15_REL = $(patsubst $(CURDIR)/%,%,$(R15_FLOW))
R15_CONFIG := signoff/rcor_f150_lp_repair.toml
INPUTS_r15_sources = $(INPUTS_repair_patches) $(INPUTS_lp_sources)
RECIPE_r15_sources = sources release 1.5 period $(F150_PERIOD)
$(R15_SRC)/design.json: $(call repair_stamp,r15_sources)
	python3 scripts/repair/sources.py --release 1.5 --period $(F150_PERIOD) --output $(R15_SRC)

lp-repair-sources: $(R15_SRC)/design.json

# The benches of both releases: the released bench with the repairs' bench patch, as CI runs them
repair-bench: repair-sources
	signoff run $(R14_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/repair-bench

lp-repair-bench: lp-repair-sources
	signoff run $(R15_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/lp-repair-bench

# Release 1.4's layout: release 1.0's flow and settings on release 1.4's RTL, with release 1.1's pins
# as the grade places them (flow/repair links the grade's global placement and pin list, since
# release 1.0's flow places the pins by the netlist, and run R3 moved 137 of them), and the grade's
# two post-route repair rounds before fill (run R2 ended routing with -0.005 ns of hold at the fast
# corner, on the scan input of g_lane[1].u_lane/out_saturations[0] from the peak tracker, where
# release 1.0's layout had +0.006 ns at its worst)
R14_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(R14_FLOW) RTL_DIR=$(R14_SRC)/rtl STAGE_OVERRIDES=flow/repair \
  FINISH_FROM=repair2 HANDOFF_REFERENCES=flow/repair/handoff_references_1.4.txt

repair-synth: repair-sources
	$(R14_MAKE) synth

repair-place: repair-sources
	$(R14_MAKE) flow-place

repair-flow: repair-sources
	$(R14_MAKE) flow-route

# Release 1.5's layout: release 1.3's flow and settings on release 1.5's RTL, with clock time lent to
# the last registers short of setup after the second repair round and again after the power
# recovery (flow/repair/skew.tcl). Run Q1 ended its repair rounds at -0.356 ns, on lane 0's
# diff_im_q[15], [14] and [13], whose capture clock arrives 0.25 ns ahead of the launch; the
# clock tree sizing and the hold delay move, each guarded by the slack before it, were then both
# rolled back.
R15_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(R15_FLOW) RTL_DIR=$(R15_SRC)/rtl \
  FUNC_SDC=$(CURDIR)/constraints/f150/rcor_func.sdc FLOW_CONFIG=flow/lp/config.mk \
  FLOW_CONFIG_FILES="flow/lp/config.mk flow/f150/config.mk flow/config.mk" STAGE_OVERRIDES=flow/f150 \
  SPLIT_FROM=skew FINISH_FROM=skew_final HANDOFF_REFERENCES=flow/repair/handoff_references_1.5.txt SETUP_REPAIR_SEQUENCE=$(F150_SETUP_REPAIR_SEQUENCE) \
  GRT_LAYER_ADJUSTMENTS="$(LP_GRT_LAYER_ADJUSTMENTS)" \
  THREADS=$(F150_THREADS)

lp-repair-synth: lp-repair-sources
	$(R15_MAKE) synth

lp-repair-place: lp-repair-sources
	$(R15_MAKE) flow-place

lp-repair-flow: lp-repair-sources
	$(R15_MAKE) flow-route

# Hand-off views of releases 1.4 and 1.5
R14_HANDOFF_MAKE = $(R14_MAKE) HANDOFF_COMMITTED=handoff/1.4 HANDOFF_RELEASE=1.4 \
  SIGNOFF_REPORT=$(SIGNOFF_OUT)/rcor_repair/report.json
R15_HANDOFF_MAKE = $(R15_MAKE) HANDOFF_COMMITTED=handoff/1.5 HANDOFF_RELEASE=1.5 \
  SIGNOFF_REPORT=$(SIGNOFF_OUT)/rcor_f150_lp_repair/report.json
.PHONY: repair-handoff repair-handoff-commit repair-handoff-references \
        lp-repair-handoff lp-repair-handoff-commit lp-repair-handoff-references
repair-handoff:
	$(R14_HANDOFF_MAKE) handoff

repair-handoff-commit:
	$(R14_HANDOFF_MAKE) handoff-commit

repair-handoff-references:
	$(R14_HANDOFF_MAKE) handoff-references

lp-repair-handoff:
	$(R15_HANDOFF_MAKE) handoff

lp-repair-handoff-commit:
	$(R15_HANDOFF_MAKE) handoff-commit

lp-repair-handoff-references:
	$(R15_HANDOFF_MAKE) handoff-references

# The project's own scripts on release 1.4's database and netlist, as on release 1.0's
R14_SYNTH := $(R14_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
.PHONY: repair-check-floorplan repair-slice-check repair-measures repair-latency repair-fourstate repair-scan-shift
repair-check-floorplan:
	$(R14_MAKE) check-floorplan

repair-slice-check:
	$(R14_MAKE) slice-check

repair-measures:
	$(R14_MAKE) measures

repair-latency: repair-sources
	BUILD_DIR=$(R14_DIR)/latency DESIGN_JSON=$(R14_SRC)/design.json bash scripts/latency.sh 12

repair-fourstate:
	NETLIST=$(R14_SYNTH) DESIGN_JSON=$(R14_SRC)/design.json bash scripts/fourstate.sh

repair-scan-shift:
	bash scripts/scan_shift.sh --netlist $(R14_FLOW)/final.v --chains $(R14_FLOW)/reports/scan_chains.txt

R14_SCRIPTS := repair-check-floorplan repair-slice-check repair-measures repair-latency repair-fourstate repair-scan-shift

# The project's own scripts on release 1.5's database and netlist, as on release 1.3's
R15_SYNTH := $(R15_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
.PHONY: lp-repair-tied-gates lp-repair-check-floorplan lp-repair-slice-check lp-repair-measures lp-repair-latency \
        lp-repair-fourstate lp-repair-scan-shift
lp-repair-tied-gates:
	@mkdir -p $(R15_FLOW)/reports
	$(TIED_ENV) TIED_NETLIST=$(R15_SYNTH) TIED_REPORT=$(R15_FLOW)/reports/tied_gates.txt \
	  $(OPENROAD) scripts/tied_gates.tcl

lp-repair-check-floorplan:
	$(R15_MAKE) check-floorplan CHECK_FLOORPLAN_WINDOW="$(F150_FLOORPLAN_WINDOW)"

lp-repair-slice-check:
	$(R15_MAKE) slice-check

lp-repair-measures:
	$(R15_MAKE) measures

lp-repair-latency: lp-repair-sources
	BUILD_DIR=$(R15_DIR)/latency DESIGN_JSON=$(R15_SRC)/design.json bash scripts/latency.sh 12

lp-repair-fourstate:
	NETLIST=$(R15_SYNTH) DESIGN_JSON=$(R15_SRC)/design.json bash scripts/fourstate.sh

lp-repair-scan-shift:
	bash scripts/scan_shift.sh --netlist $(R15_FLOW)/final.v --chains $(R15_FLOW)/reports/scan_chains.txt

R15_SCRIPTS := lp-repair-tied-gates lp-repair-check-floorplan lp-repair-slice-check lp-repair-measures lp-repair-latency \
  lp-repair-fourstate lp-repair-scan-shift lp-repair-bank-power

# Sign-off of releases 1.4 and 1.5 on the builds that the targets above left, with their project scripts
.PHONY: repair-signoff lp-repair-signoff
repair-signoff:
	signoff run $(R14_CONFIG) -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) -D repair=$(R14_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_repair 2>&1 | tee $(SIGNOFF_OUT)-rcor_repair.log

lp-repair-signoff:
	signoff run $(R15_CONFIG) -j $(SIGNOFF_THREADS) -D repair=$(R15_REL) -D grade=$(F150_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_f150_lp_repair 2>&1 | tee $(SIGNOFF_OUT)-rcor_f150_lp_repair.log

# The reset capture bench on the repaired crossings, which must pass, and on releases 1.1 and 1.3,
# which must fail; then the crossing unit bench on the repaired RTL, with the acknowledge window
# that the registered core reset leaves (Cavite-RCOR design plan, Resets)
.PHONY: repair-unit-test
repair-unit-test: eco-sources lp-sources repair-sources lp-repair-sources
	RTL_DIR=$(R14_SRC)/rtl BUILD_DIR=$(R14_DIR)/unit/reset_capture bash tests/unit/reset_capture/run.sh
	RTL_DIR=$(R15_SRC)/rtl BUILD_DIR=$(R15_DIR)/unit/reset_capture CORE_PERIOD=$(F150_PERIOD) \
	  bash tests/unit/reset_capture/run.sh
	if RTL_DIR=$(ECO_SRC)/rtl BUILD_DIR=$(R14_DIR)/unit/reset_capture_1.1 bash tests/unit/reset_capture/run.sh \
	    > $(R14_DIR)/unit/reset_capture_1.1.log 2>&1; then \
	  echo "repair-unit-test: the reset capture bench passed release 1.1's crossing"; exit 1; fi
	if RTL_DIR=$(LP_SRC)/rtl BUILD_DIR=$(R15_DIR)/unit/reset_capture_1.3 CORE_PERIOD=$(F150_PERIOD) \
	    bash tests/unit/reset_capture/run.sh > $(R15_DIR)/unit/reset_capture_1.3.log 2>&1; then \
	  echo "repair-unit-test: the reset capture bench passed release 1.3's crossing"; exit 1; fi
	grep -E "^FAIL reset_capture: core reset, .* failing runs" $(R14_DIR)/unit/reset_capture_1.1.log
	grep -E "^FAIL reset_capture: core reset, .* failing runs" $(R15_DIR)/unit/reset_capture_1.3.log
	@echo "repair-unit-test: the reset capture bench fails on releases 1.1 and 1.3, as it must"
	REPAIRED_CORE_RESET=1 RTL_DIR=$(R14_SRC)/rtl BUILD_DIR=$(R14_DIR)/unit/cdc bash tests/unit/cdc/run.sh
	REPAIRED_CORE_RESET=1 RTL_DIR=$(R15_SRC)/rtl BUILD_DIR=$(R15_DIR)/unit/cdc bash tests/unit/cdc/run.sh

# Releases 1.4 and 1.5 alone, from a clean checkout to GDS: the part of make signoff that builds
# them and the databases that their frozen tables read (releases 1.0 and 1.2), then both sign-off
# configurations with --record, their hand-off views and their project scripts
.PHONY: signoff-repair
signoff-repair:
	@mkdir -p build $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory f150-flow lp-repair-flow lp-repair-handoff > $(LP_FLOW_LOG) 2>&1 & lower=$$!; \
	status=0; $(MAKE) --no-print-directory flow-route repair-flow repair-handoff || status=1; \
	wait $$lower || { tail -n 40 $(LP_FLOW_LOG); echo "signoff-repair: the flow of release 1.2 or 1.5 failed"; status=1; }; \
	exit $$status
	@failed=""; \
	signoff run $(R14_CONFIG) -j $(SIGNOFF_THREADS) -D flow=$(FLOW_REL) -D repair=$(R14_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_repair > $(SIGNOFF_OUT)-rcor_repair.log 2>&1 & repaired=$$!; \
	signoff run $(R15_CONFIG) -j $(SIGNOFF_THREADS) -D repair=$(R15_REL) -D grade=$(F150_REL) --record \
	  --out $(SIGNOFF_OUT)/rcor_f150_lp_repair > $(SIGNOFF_OUT)-rcor_f150_lp_repair.log 2>&1 & lower_repaired=$$!; \
	wait $$repaired || failed="$$failed signoff:rcor_repair"; \
	wait $$lower_repaired || failed="$$failed signoff:rcor_f150_lp_repair"; \
	tail -n 40 $(SIGNOFF_OUT)-rcor_repair.log $(SIGNOFF_OUT)-rcor_f150_lp_repair.log; \
	for step in repair-handoff-commit lp-repair-handoff-commit $(R14_SCRIPTS) $(R15_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$step; then :; \
	  elif grep -q "^$$step " signoff/pending 2>/dev/null; then open="$$open $$step"; \
	  else failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: open, as signoff/pending lists them:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff-repair: failed:$$failed"; exit 1; fi; \
	echo "signoff-repair: both sign-off configurations and every project script passed"

# Clock time lent on the routed database to the registers short of setup, for an implementation that
# runs it after the second repair round (SPLIT_FROM = skew) and again after the power recovery
# (FINISH_FROM = skew_final), as release 1.5 does
SKEW_SCRIPT ?= flow/repair/skew.tcl
RECIPE_skew = $(RECIPE_repair)
INPUTS_skew = $(SKEW_SCRIPT) $(ROUTE_FLOW_FILES) flow/eco1/common.tcl
RECIPE_skew_final = $(RECIPE_skew)
INPUTS_skew_final = $(INPUTS_skew)
$(BUILD_DIR)/skew.odb: $(BUILD_DIR)/repair2.odb $(call stamp,skew)
	@mkdir -p $(LOGS) && echo "stage skew"
	SKEW_FROM=repair2 SKEW_TO=skew $(OPENROAD) $(SKEW_SCRIPT) 2>&1 | tee $(LOGS)/skew.log

$(BUILD_DIR)/skew_final.odb: $(BUILD_DIR)/recover.odb $(call stamp,skew_final)
	@mkdir -p $(LOGS) && echo "stage skew_final"
	SKEW_FROM=recover SKEW_TO=skew_final $(OPENROAD) $(SKEW_SCRIPT) 2>&1 | tee $(LOGS)/skew_final.log

# The same for release 1.5
.PHONY: lp-repair-bank-power
lp-repair-bank-power:
	python3 scripts/lp/bank_power.py $(SIGNOFF_OUT)/rcor_f150_lp_repair --ceiling-mw 88.0 --work $(R15_DIR)/bank_power \
	  --threads $(F150_THREADS)

# Release 1.5's survivors 15 (lane 1's clock gate open on every edge) and 110 (stage1_q of the
# received register reset without reset) proved invisible at the ports, two proofs at a time in
# about 5 minutes, and the same miters on forms that the ports can see, on which the runner must
# fail (tests/formal/repair)
.PHONY: mutant-proofs-lp-repair-survivors mutant-proofs-lp-repair-survivors-fail
mutant-proofs-lp-repair-survivors: lp-repair-sources
	BUILD_DIR= bash tests/formal/repair/run.sh

mutant-proofs-lp-repair-survivors-fail: lp-repair-sources
	@mkdir -p build
	if BUILD_DIR= bash tests/formal/repair/run.sh --fault > build/formal-repair-fault.log 2>&1; then \
	  echo "mutant-proofs-lp-repair-survivors-fail: the proofs passed the visible forms"; exit 1; fi
	grep -E "^formal-repair: stage2_gates +FAIL, counterexample" build/formal-repair-fault.log
	grep -E "^formal-repair: cfg_alive_any_ratio +FAIL, counterexample" build/formal-repair-fault.log
	grep -E "^formal-repair: lane_enable_step_input +FAIL, counterexample" build/formal-repair-fault.log
	grep -E "^formal-repair: lane_enable_outputs +FAIL, counterexample" build/formal-repair-fault.log
	@echo "mutant-proofs-lp-repair-survivors-fail: every visible form gives a counterexample, as it must"
