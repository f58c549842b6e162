# Release 1.2: the 150 MHz grade, a full implementation of release 1.1's function with its own RTL changes

.PHONY: f150-sources f150-bench f150-unit-test

F150_DIR := $(CURDIR)/build/f150
F150_SRC := $(F150_DIR)/src
F150_PERIOD := 6.666
F150_CONFIG := signoff/rcor_f150.toml
F150_STAMPS := $(F150_DIR)/stamps
f150_stamp = $(F150_STAMPS)/$(1).sig
$(F150_STAMPS)/%.sig: FORCE
	@bash scripts/stamp.sh $@ '$(RECIPE_$*)' $(INPUTS_$*)

f150-sources: $(F150_SRC)/design.json

# Release 1.1's sources with the grade's patches, in the build folder
INPUTS_f150_sources = scripts/f150/sources.py $(INPUTS_eco1_sources) $(wildcard f150/*.patch f150/bench_runs.txt)
RECIPE_f150_sources = sources period $(F150_PERIOD)
$(F150_SRC)/design.json: $(call f150_stamp,f150_sources)
	python3 scripts/f150/sources.py --period $(F150_PERIOD) --output $(F150_SRC)

# The grade's bench, as CI runs it
f150-bench: f150-sources
	signoff run $(F150_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/f150-bench

# The lane and peak unit benches on the grade's RTL, whose lane output comes one edge later
f150-unit-test: f150-sources
	BUILD_DIR=$(F150_DIR)/unit/lane RTL_DIR=$(F150_SRC)/rtl LANE_LATENCY=6 bash tests/unit/lane/run.sh
	BUILD_DIR=$(F150_DIR)/unit/peak RTL_DIR=$(F150_SRC)/rtl RESULT_CLEAR_RULE=1 bash tests/unit/peak/run.sh

# The grade's implementation: release 1.0's stages with the grade's sources, clock and synthesis
# settings, and a post-route repair stage between routing and fill
F150_THREADS ?= 6
# Setup repair after the clock tree and at global route without the buffer move, which strung
# chains of up to 40 buffers on side paths at this period (run A1)
F150_SETUP_REPAIR_SEQUENCE := unbuffer,sizeup,swap,clone,split
# Global-route capacity a tenth above release 1.0's on Metal3 and a twentieth above on Metal4 to
# TopMetal1: in run A2 every overflowing cell (42 in all, at most 1 over a capacity of 20, 29 of them
# on Metal5) stood on the vertical cut at x = 1836 um, which the lane's pipeline and the traffic
# to the east banks cross together
F150_GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.4 Metal4-TopMetal1 0.1
F150_FLOW := $(F150_DIR)/flow
F150_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(F150_FLOW) RTL_DIR=$(F150_SRC)/rtl \
  FUNC_SDC=$(CURDIR)/constraints/f150/rcor_func.sdc FLOW_CONFIG=flow/f150/config.mk \
  FLOW_CONFIG_FILES="flow/f150/config.mk flow/config.mk" STAGE_OVERRIDES=flow/f150 FINISH_FROM=repair2 \
  HANDOFF_REFERENCES=flow/f150/handoff_references.txt SETUP_REPAIR_SEQUENCE=$(F150_SETUP_REPAIR_SEQUENCE) \
  GRT_LAYER_ADJUSTMENTS="$(F150_GRT_LAYER_ADJUSTMENTS)" \
  THREADS=$(F150_THREADS)

.PHONY: f150-synth f150-place f150-route f150-flow
f150-synth: f150-sources
	$(F150_MAKE) synth

f150-place: f150-sources
	$(F150_MAKE) flow-place

f150-route: f150-sources
	$(F150_MAKE) route

f150-flow: f150-sources
	$(F150_MAKE) flow-route

# Gates with tied inputs in the grade's netlist; the check must fail on release 1.0's netlist,
# whose hierarchical synthesis left such gates
F150_SYNTH := $(F150_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
TIED_ENV = TIED_LEF="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
  TIED_LIBERTY="$(TYP_LIB_FILES)"
.PHONY: f150-tied-gates f150-tied-gates-fail
f150-tied-gates:
	@mkdir -p $(F150_FLOW)/reports
	$(TIED_ENV) TIED_NETLIST=$(F150_SYNTH) TIED_REPORT=$(F150_FLOW)/reports/tied_gates.txt \
	  $(OPENROAD) scripts/tied_gates.tcl

f150-tied-gates-fail: $(BUILD_DIR)/synth.odb
	@mkdir -p $(F150_FLOW)/reports
	if $(TIED_ENV) TIED_NETLIST=$(ORFS_RESULTS)/1_2_yosys.v TIED_REPORT=$(F150_FLOW)/reports/tied_gates_1.0.txt \
	    $(OPENROAD) scripts/tied_gates.tcl; then \
	  echo "f150-tied-gates-fail: the check passed release 1.0's netlist"; exit 1; fi
	@echo "f150-tied-gates-fail: release 1.0's netlist fails the check, as it must"

# Pins of release 1.1, which the grade keeps
.PHONY: f150-pins
f150-pins: $(ECO_DIR)/final.odb
	PINS_DATABASE=$(ECO_REL)/final.odb PINS_OUTPUT=flow/f150/pins.txt $(OPENROAD) scripts/f150/write_pins.tcl

# Hand-off views of release 1.2, made from the grade's database as release 1.0's are from its flow
F150_REL = $(patsubst $(CURDIR)/%,%,$(F150_FLOW))
F150_HANDOFF_MAKE = $(F150_MAKE) HANDOFF_COMMITTED=handoff/1.2 HANDOFF_RELEASE=1.2 \
  SIGNOFF_REPORT=$(SIGNOFF_OUT)/rcor_f150/report.json
.PHONY: f150-handoff f150-handoff-commit f150-handoff-references
f150-handoff:
	$(F150_HANDOFF_MAKE) handoff

f150-handoff-commit:
	$(F150_HANDOFF_MAKE) handoff-commit

f150-handoff-references:
	$(F150_HANDOFF_MAKE) handoff-references

# The project's own scripts on the grade's database and netlist
# The grade keeps the 133 MHz die, so its start is set by its logic (54.4% in run A1), not by the
# 52% rule that fixed that die. Its floorplan window keeps the 0.04 width of the 133 MHz one.
.PHONY: f150-check-floorplan f150-slice-check f150-measures f150-latency f150-fourstate f150-scan-shift
F150_FLOORPLAN_WINDOW := 0.52 0.56
f150-check-floorplan:
	$(F150_MAKE) check-floorplan CHECK_FLOORPLAN_WINDOW="$(F150_FLOORPLAN_WINDOW)"

f150-slice-check:
	$(F150_MAKE) slice-check

f150-measures:
	$(F150_MAKE) measures

f150-latency: f150-sources
	BUILD_DIR=$(F150_DIR)/latency DESIGN_JSON=$(F150_SRC)/design.json bash scripts/latency.sh 12

f150-fourstate:
	NETLIST=$(F150_SYNTH) DESIGN_JSON=$(F150_SRC)/design.json bash scripts/fourstate.sh

f150-scan-shift:
	bash scripts/scan_shift.sh --netlist $(F150_FLOW)/final.v --chains $(F150_FLOW)/reports/scan_chains.txt

F150_SCRIPTS := f150-tied-gates f150-tied-gates-fail f150-check-floorplan f150-slice-check f150-measures f150-latency f150-fourstate \
  f150-scan-shift
