# Release 1.3: the 150 MHz grade at lower power, release 1.2's function and footprint with its own
# RTL changes (lp/rtl.patch) and release 1.2's flow, with a power recovery stage after the repair

.PHONY: lp-sources lp-bench lp-unit-test

LP_DIR := $(CURDIR)/build/lp
LP_SRC := $(LP_DIR)/src
LP_CONFIG := signoff/rcor_f150_lp.toml
LP_STAMPS := $(LP_DIR)/stamps
lp_stamp = $(LP_STAMPS)/$(1).sig
$(LP_STAMPS)/%.sig: FORCE
	@bash scripts/stamp.sh $@ '$(RECIPE_$*)' $(INPUTS_$*)

lp-sources: $(LP_SRC)/design.json

# Release 1.2's sources with release 1.3's RTL patch, in the build folder
INPUTS_lp_sources = scripts/lp/sources.py $(INPUTS_f150_sources) $(wildcard lp/*.patch)
RECIPE_lp_sources = sources period $(F150_PERIOD)
$(LP_SRC)/design.json: $(call lp_stamp,lp_sources)
	python3 scripts/lp/sources.py --period $(F150_PERIOD) --output $(LP_SRC)

# Release 1.3's bench (release 1.2's, unchanged), as CI runs it
lp-bench: lp-sources
	signoff run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/lp-bench

# The unit benches of the units that release 1.3 changes, on its RTL: the lane (whose output comes
# at release 1.2's edge) and the crossing, each with the gate wrapper and the cell model
LP_GATE_FILES = tests/unit/models/sg13g2_slgcp_1.sv $(LP_SRC)/rtl/rcor_clock_gate.sv
lp-unit-test: lp-sources f150-sources
	BUILD_DIR=$(LP_DIR)/unit/lane RTL_DIR=$(LP_SRC)/rtl LANE_LATENCY=6 LANE_EXTRA_FILES="$(LP_GATE_FILES)" \
	  bash tests/unit/lane/run.sh
	BUILD_DIR=$(LP_DIR)/unit/cdc RTL_DIR=$(LP_SRC)/rtl bash tests/unit/cdc/run.sh
	BUILD_DIR=$(LP_DIR)/unit/equiv bash tests/unit/lp/run.sh

# Equivalence of each unit that release 1.3 changes with its release 1.2 form, and the failing
# demonstrations on forms with one enable term removed (about 90 s at three jobs)
.PHONY: lp-proofs
lp-proofs: lp-sources f150-sources
	BUILD_DIR=$(LP_DIR)/formal bash tests/formal/lp/run.sh

# The implementation: release 1.2's make settings, on release 1.3's sources, in its own build folder,
# with four stages between the second repair round and fill: split, clock_size and hold_move (the
# clock tree power recovery and the hold delays moved off setup-critical paths), and recover
# Global-route capacity: release 1.2's, with a twentieth more of Metal3 and Metal5. With release
# 1.2's capacity, release 1.3's first global route (run B1) ended at an overflow of 40 (35 on Metal5,
# 4 on Metal3, at most 1 over a capacity of 22), every overflowing cell on the vertical cut at
# x = 1,870 to 1,930 um that the grade's run A2 found, among lane 1's join nets; its wire length
# was 7% above release 1.2's (4.77 against 4.46 m).
LP_GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.35 Metal4 0.1 Metal5 0.05 TopMetal1 0.1
LP_FLOW := $(LP_DIR)/flow
LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_FLOW) RTL_DIR=$(LP_SRC)/rtl \
  FUNC_SDC=$(CURDIR)/constraints/f150/rcor_func.sdc FLOW_CONFIG=flow/lp/config.mk \
  FLOW_CONFIG_FILES="flow/lp/config.mk flow/f150/config.mk flow/config.mk" STAGE_OVERRIDES=flow/f150 FINISH_FROM=recover \
  HANDOFF_REFERENCES=flow/lp/handoff_references.txt SETUP_REPAIR_SEQUENCE=$(F150_SETUP_REPAIR_SEQUENCE) \
  GRT_LAYER_ADJUSTMENTS="$(LP_GRT_LAYER_ADJUSTMENTS)" \
  THREADS=$(F150_THREADS)

.PHONY: lp-synth lp-place lp-route lp-flow
lp-synth: lp-sources
	$(LP_MAKE) synth

lp-place: lp-sources
	$(LP_MAKE) flow-place

lp-route: lp-sources
	$(LP_MAKE) route

lp-flow: lp-sources
	$(LP_MAKE) flow-route

# Hand-off views of release 1.3
LP_REL = $(patsubst $(CURDIR)/%,%,$(LP_FLOW))
LP_HANDOFF_MAKE = $(LP_MAKE) HANDOFF_COMMITTED=handoff/1.3 HANDOFF_RELEASE=1.3 \
  SIGNOFF_REPORT=$(SIGNOFF_OUT)/rcor_f150_lp/report.json
.PHONY: lp-handoff lp-handoff-commit lp-handoff-references
lp-handoff:
	$(LP_HANDOFF_MAKE) handoff

lp-handoff-commit:
	$(LP_HANDOFF_MAKE) handoff-commit

lp-handoff-references:
	$(LP_HANDOFF_MAKE) handoff-references

# The project's own scripts on release 1.3's database and netlist
LP_SYNTH := $(LP_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
.PHONY: lp-tied-gates lp-check-floorplan lp-slice-check lp-measures lp-latency lp-fourstate lp-scan-shift
lp-tied-gates:
	@mkdir -p $(LP_FLOW)/reports
	$(TIED_ENV) TIED_NETLIST=$(LP_SYNTH) TIED_REPORT=$(LP_FLOW)/reports/tied_gates.txt \
	  $(OPENROAD) scripts/tied_gates.tcl

lp-check-floorplan:
	$(LP_MAKE) check-floorplan CHECK_FLOORPLAN_WINDOW="$(F150_FLOORPLAN_WINDOW)"

lp-slice-check:
	$(LP_MAKE) slice-check

lp-measures:
	$(LP_MAKE) measures

lp-latency: lp-sources
	BUILD_DIR=$(LP_DIR)/latency DESIGN_JSON=$(LP_SRC)/design.json bash scripts/latency.sh 12

lp-fourstate:
	NETLIST=$(LP_SYNTH) DESIGN_JSON=$(LP_SRC)/design.json bash scripts/fourstate.sh

lp-scan-shift:
	bash scripts/scan_shift.sh --netlist $(LP_FLOW)/final.v --chains $(LP_FLOW)/reports/scan_chains.txt

LP_SCRIPTS := lp-tied-gates lp-check-floorplan lp-slice-check lp-measures lp-latency lp-fourstate lp-scan-shift \
  lp-bank-power

# The workload power of release 1.3's sign-off run with each bank port's enables taken as the one
# net they are, against the grade's ceiling of 88.0 mW (Cavite-RCOR 150 MHz grade at lower power,
# Power groups and power per MHz); it needs the power check's folder of a sign-off run
.PHONY: lp-bank-power
lp-bank-power:
	python3 scripts/lp/bank_power.py $(SIGNOFF_OUT)/rcor_f150_lp --ceiling-mw 88.0 --work $(LP_DIR)/bank_power \
	  --threads $(F150_THREADS)
