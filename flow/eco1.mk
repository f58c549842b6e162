# Release 1.1: functional ECO on release 1.0's routed database

.PHONY: eco-sources eco-synth eco-cones eco-route eco-finish eco-gds eco-flow eco-handoff eco-handoff-commit \
        eco-signoff eco-signoff-release eco-bench eco-scan-shift eco-fourstate eco-slice-check eco-measures

ECO_DIR := $(CURDIR)/build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_ORFS := $(ECO_DIR)/orfs
ECO_SYNTH := $(ECO_ORFS)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_REL = $(patsubst $(CURDIR)/%,%,$(ECO_DIR))
ECO_CONFIG := signoff/rcor_eco1.toml
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
# Stage signatures of the ECO, kept in its own build folder
ECO_STAMPS := $(ECO_DIR)/stamps
eco_stamp = $(ECO_STAMPS)/$(1).sig
$(ECO_STAMPS)/%.sig: FORCE
	@bash scripts/stamp.sh $@ '$(RECIPE_$*)' $(INPUTS_$*)

eco_stage = @mkdir -p $(ECO_LOGS) && echo "eco stage $(1)" && \
  BUILD_DIR=$(3) FROZEN_DIR=$(BUILD_DIR) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_PATCHED_DIR=$(ECO_PATCHED) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(OPENROAD) $(2) 2>&1 | tee $(ECO_LOGS)/$(1).log

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)
eco-cones: $(ECO_DIR)/cones.tcl
eco-route: $(ECO_DIR)/route.odb
eco-finish: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds
eco-flow: eco-gds $(ECO_REPORTS)/layout.png $(ECO_REPORTS)/scan_chains.txt

# Frozen sources with the ECO's patches, in the build folder
INPUTS_eco1_sources = scripts/eco/sources.py $(wildcard eco/*.patch eco/bench_runs.txt eco/generate.sh) design.json \
  $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
RECIPE_eco1_sources = sources
$(ECO_SRC)/design.json: $(call eco_stamp,eco1_sources)
	python3 scripts/eco/sources.py --output $(ECO_SRC)

# Synthesis of the patched RTL, with the frozen settings
INPUTS_eco1_synth = flow/synth.sdc flow/config.mk eco/rtl.patch $(wildcard rtl/*.sv)
RECIPE_eco1_synth = $(TOOL_VERSIONS) threads $(THREADS)
$(ECO_SYNTH): $(call eco_stamp,eco1_synth) | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk RTL_DIR=$(ECO_SRC)/rtl \
	  WORK_HOME=$(ECO_ORFS) NUM_CORES=$(THREADS) synth 2>&1 | tee $(ECO_LOGS)/synth.log

# Fan-in cones of the changed registers, copied from the new netlist
INPUTS_eco1_cones = scripts/eco/cone_patch.py eco/registers.txt eco/renamed.txt
RECIPE_eco1_cones = cones
$(ECO_DIR)/cones.tcl: $(ECO_SYNTH) $(BUILD_DIR)/synth.odb $(call eco_stamp,eco1_cones)
	python3 scripts/eco/cone_patch.py --netlist $(ECO_SYNTH) --frozen-netlist $(ORFS_RESULTS)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --targets eco/registers.txt --renamed eco/renamed.txt --output $@ \
	  2>&1 | tee $(ECO_LOGS)/cones.log

# The patch on the frozen final database, placed and routed incrementally, then filled and extracted
ECO_PATCHED := $(ECO_DIR)/patch
INPUTS_eco1_patch = flow/eco1/patch.tcl flow/eco1/common.tcl $(ROUTE_FLOW_FILES)
RECIPE_eco1_patch = threads $(THREADS)
$(ECO_PATCHED)/route.odb: $(BUILD_DIR)/final.odb $(ECO_DIR)/cones.tcl $(call eco_stamp,eco1_patch)
	$(call eco_stage,patch,flow/eco1/patch.tcl,$(ECO_PATCHED))

INPUTS_eco1_patch_finish = flow/finish.tcl $(ROUTE_FLOW_FILES)
RECIPE_eco1_patch_finish = threads $(THREADS)
$(ECO_PATCHED)/final.odb: $(ECO_PATCHED)/route.odb $(call eco_stamp,eco1_patch_finish)
	$(call eco_stage,patch_finish,flow/finish.tcl,$(ECO_PATCHED))

# Hold repair on the extracted patch, to a margin over release 1.0's worst hold (0.006 ns fast, 0.067
# ns slow), so that the few paths near it gain a buffer each and the worst hold of every corner
# stays above release 1.0's after the router has moved neighbouring wires (run E1)
ECO_HOLD_MARGIN ?= 0.025
INPUTS_eco1_repair = flow/eco1/repair.tcl flow/eco1/common.tcl $(ROUTE_FLOW_FILES)
RECIPE_eco1_repair = threads $(THREADS) margin $(ECO_HOLD_MARGIN)
$(ECO_DIR)/route.odb: $(ECO_PATCHED)/final.odb $(call eco_stamp,eco1_repair)
	$(call eco_stage,repair,flow/eco1/repair.tcl,$(ECO_DIR))

# Fill, views and extraction with the frozen stage scripts
INPUTS_eco1_finish = $(INPUTS_finish)
RECIPE_eco1_finish = threads $(THREADS)
$(ECO_DIR)/final.odb: $(ECO_DIR)/route.odb $(call eco_stamp,eco1_finish)
	$(call eco_stage,finish,flow/finish.tcl,$(ECO_DIR))
	$(call eco_stage,final_report,flow/final_report.tcl,$(ECO_DIR))
	CLOCK_DATABASE=$@ CLOCK_REPORT=$(ECO_REPORTS)/final_clocks.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(ECO_LOGS)/final_clocks.log 2>&1

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(call eco_stamp,gds)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_DIR)/final.def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS) \
	  --output $@ 2>&1 | tee $(ECO_LOGS)/gds.log

$(ECO_REPORTS)/layout.png: $(ECO_DIR)/final.gds $(call eco_stamp,layout)
	klayout -zz -r scripts/layout_png.py -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd png=$@ 2>&1 | tee $(ECO_LOGS)/layout_png.log

# Chain list without the registers that the ECO removed
$(ECO_REPORTS)/scan_chains.txt: $(BUILD_DIR)/stitched.odb $(ECO_DIR)/cones.tcl scripts/eco/scan_chains.py
	python3 scripts/eco/scan_chains.py --chains $(REPORTS)/scan_chains.txt --cones $(ECO_DIR)/cones.tcl --output $@

# Hand-off views of release 1.1, made from the ECO's database as release 1.0's are from the flow's
ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) HANDOFF_COMMITTED=handoff/1.1 HANDOFF_RELEASE=1.1 \
  SIGNOFF_REPORT=$(SIGNOFF_OUT)/rcor_eco1/report.json
eco-handoff: eco-flow
	$(ECO_HANDOFF_MAKE) handoff

eco-handoff-commit: eco-flow
	$(ECO_HANDOFF_MAKE) handoff-commit

# The bench of release 1.1, as CI runs it
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-bench

# The project's own scripts on the ECO's database and netlist
eco-slice-check: $(ECO_DIR)/final.odb
	$(check_env) SCAN_CHAINS=4 CHECK_DATABASE=$(ECO_DIR)/final.odb CHECK_STAGE=final \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_REPORTS)/check_final.txt

eco-measures: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory measures BUILD_DIR=$(ECO_DIR)

eco-latency: eco-sources
	BUILD_DIR=$(ECO_DIR)/latency DESIGN_JSON=$(ECO_SRC)/design.json bash scripts/latency.sh 12

eco-fourstate: $(ECO_SYNTH)
	NETLIST=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SRC)/design.json bash scripts/fourstate.sh

eco-scan-shift: $(ECO_DIR)/final.odb $(ECO_REPORTS)/scan_chains.txt
	bash scripts/scan_shift.sh --netlist $(ECO_DIR)/final.v --chains $(ECO_REPORTS)/scan_chains.txt

ECO_SCRIPTS := eco-slice-check eco-measures eco-latency eco-fourstate eco-scan-shift
