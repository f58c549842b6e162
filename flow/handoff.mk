# Hand-off views of the routed block

.PHONY: handoff handoff-check-fail handoff-commit handoff-slice-check handoff-force handoff-references

# The views are made from the flow's products in BUILD_DIR as they stand. No rule here remakes the
# flow, so that the views are those of the run that was signed off, and a copied build can be used.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_COMMITTED := handoff
HANDOFF_SOURCES := final.odb final.gds final_slow.spef final_fast.spef reports/final.txt
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_STA := sta -no_init -exit
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/rcor/report.json
HANDOFF_RELEASE ?= 1.0
view = $(HANDOFF)/$(DESIGN_NAME)$(1)

HANDOFF_LIB_slow = $(SLOW_LIB_FILES)
HANDOFF_LIB_typ = $(TYP_LIB_FILES)
HANDOFF_LIB_fast = $(FAST_LIB_FILES)
HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(abspath $(SHIFT_SDC))

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(call view,_$(corner).spef))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(call view,_$(mode).sdc))
HANDOFF_REFERENCES ?= flow/handoff_references.txt
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(call view,_$(corner).lib))
HANDOFF_NETLISTS := $(call view,.v) $(call view,_power.v)
HANDOFF_SLICE_SCRIPTS := $(HANDOFF)/flow/slices.tcl $(HANDOFF)/flow/load.tcl $(HANDOFF)/scripts/check_floorplan.tcl
HANDOFF_SMALL := $(call view,.lef) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_VIEWS := $(call view,.gds) $(call view,.odb) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_SMALL) \
  $(HANDOFF_SLICE_SCRIPTS)
HANDOFF_CHECKS := $(HANDOFF_LOGS)/check_lef.txt $(HANDOFF_LOGS)/check_liberty.txt
manifest = python3 scripts/handoff/write_manifest.py --handoff $(HANDOFF) --build $(BUILD_DIR) \
  --design $(DESIGN_NAME) --template scripts/handoff/README.rst.in --signoff-report $(SIGNOFF_REPORT) \
  --scan-chains $(SCAN_CHAINS) --release $(HANDOFF_RELEASE) --references $(HANDOFF_REFERENCES) --output $(1)

handoff: $(HANDOFF)/MANIFEST
	@echo "handoff: views in $(HANDOFF)"

# Signature of the flow's products
# It is rewritten only when their content changes, so that the views are remade only then.
handoff-force:
$(HANDOFF)/inputs.sha256: handoff-force
	@mkdir -p $(HANDOFF_LOGS)
	@for file in $(HANDOFF_SOURCES); do \
	  test -f $(BUILD_DIR)/$$file || { echo "handoff: $(BUILD_DIR)/$$file is missing; run the flow to GDS first"; exit 1; }; \
	done
	@cd $(BUILD_DIR) && sha256sum $(HANDOFF_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: new flow products in $(BUILD_DIR)"; fi

# GDS and database, as the flow wrote them
$(call view,.gds): $(HANDOFF)/inputs.sha256
	cp $(BUILD_DIR)/final.gds $@

$(call view,.odb): $(HANDOFF)/inputs.sha256
	cp $(BUILD_DIR)/final.odb $@

# Abstract LEF and its check against the database
$(call view,.lef): $(HANDOFF)/inputs.sha256 scripts/handoff/write_lef.tcl scripts/handoff/check_lef.tcl
	HANDOFF_DATABASE=$(BUILD_DIR)/final.odb HANDOFF_LEF=$@ HANDOFF_BLOCK=$(HANDOFF_LOGS)/block.txt \
	  $(OPENROAD) scripts/handoff/write_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/write_lef.log
	HANDOFF_DATABASE=$(BUILD_DIR)/final.odb HANDOFF_LEF=$@ \
	  $(OPENROAD) scripts/handoff/check_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_lef.txt

$(HANDOFF_LOGS)/check_lef.txt: $(call view,.lef)

# Netlists, plain and with supplies
$(HANDOFF_NETLISTS) &: $(HANDOFF)/inputs.sha256 scripts/handoff/write_netlist.tcl
	HANDOFF_DATABASE=$(BUILD_DIR)/final.odb HANDOFF_NETLIST=$(call view,.v) HANDOFF_POWER_NETLIST=$(call view,_power.v) \
	  $(OPENROAD) scripts/handoff/write_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/write_netlist.log
	@if cmp -s $(call view,.v) $(BUILD_DIR)/final.v; then echo "handoff: the netlist equals the flow's final.v"; \
	  else echo "handoff: note: the netlist differs from the flow's final.v"; fi

# Parasitics at every sign-off corner
# The flow's own SPEF is taken where it has one, after a fresh extraction has reproduced it, so
# that the typical corner's is known to be made the same way. The extractor's time of writing is
# replaced, so that the same wires always give the same file.
$(HANDOFF_SPEFS) &: $(HANDOFF)/inputs.sha256 scripts/handoff/write_spef.tcl flow/report.tcl
	rm -rf $(HANDOFF)/extracted && mkdir -p $(HANDOFF)/extracted
	HANDOFF_DATABASE=$(BUILD_DIR)/final.odb HANDOFF_SPEF=$(HANDOFF)/extracted/CORNER.spef \
	  $(OPENROAD) scripts/handoff/write_spef.tcl 2>&1 | tee $(HANDOFF_LOGS)/write_spef.log
	for corner in $(HANDOFF_CORNERS); do \
	  extracted=$(HANDOFF)/extracted/$$corner.spef; flow=$(BUILD_DIR)/final_$$corner.spef; \
	  if [ -f $$flow ]; then \
	    cmp <(grep -v '^\*DATE' $$extracted) <(grep -v '^\*DATE' $$flow) || \
	      { echo "handoff: the fresh extraction differs from $$flow"; exit 1; }; \
	    echo "handoff: $$corner SPEF from the flow, reproduced by the fresh extraction"; \
	    cp $$flow $(call view,_$$corner.spef); \
	  else \
	    echo "handoff: $$corner SPEF from the fresh extraction"; \
	    mv $$extracted $(call view,_$$corner.spef); \
	  fi; \
	done
	rm -rf $(HANDOFF)/extracted
	sed -i 's/^\*DATE .*/*DATE "not recorded"/' $(HANDOFF_SPEFS)

# Hand-off SDC of each mode, written in the routed database and checked in sta at each corner
# The view holds nothing that depends on the corner, so the three sessions must write the same text.
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))
$(HANDOFF_LOGS)/sdc/%.sdc: $(HANDOFF)/inputs.sha256 $(HANDOFF_SPEFS) $(call view,.v) $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift) \
    $(HANDOFF_REFERENCES) scripts/handoff/write_sdc.tcl scripts/handoff/check_sdc.tcl scripts/handoff/figures.tcl
	@mkdir -p $(dir $@)
	HANDOFF_CORNER=$(handoff_corner) HANDOFF_LIB_FILES="$(HANDOFF_LIB_$(handoff_corner))" \
	  HANDOFF_DATABASE=$(BUILD_DIR)/final.odb HANDOFF_SPEF=$(call view,_$(handoff_corner).spef) \
	  HANDOFF_MODE_SDC=$(HANDOFF_SDC_$(handoff_mode)) HANDOFF_SDC=$@.new HANDOFF_REFERENCES=$(HANDOFF_REFERENCES) \
	  HANDOFF_SDC_RESOLVED=$(HANDOFF_LOGS)/$*_resolved.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/$*_figures.txt \
	  $(OPENROAD) scripts/handoff/write_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/write_sdc_$*.log
	HANDOFF_CORNER=$(handoff_corner) HANDOFF_LIB_FILES="$(HANDOFF_LIB_$(handoff_corner))" \
	  HANDOFF_NETLIST=$(call view,.v) HANDOFF_SPEF=$(call view,_$(handoff_corner).spef) HANDOFF_SDC=$@.new \
	  HANDOFF_SDC_RESOLVED=$(HANDOFF_LOGS)/$*_resolved.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/$*_figures.txt \
	  HANDOFF_SDC_READ=$(HANDOFF_LOGS)/$*_read.sdc HANDOFF_FLOW_FIGURES=$(if $(filter func,$(handoff_mode)),$(REPORTS)/final.txt) \
	  $(HANDOFF_STA) scripts/handoff/check_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_sdc_$*.txt
	grep -q "^check_sdc: all checks passed" $(HANDOFF_LOGS)/check_sdc_$*.txt
	mv $@.new $@

.PRECIOUS: $(HANDOFF_LOGS)/sdc/%.sdc $(HANDOFF_LOGS)/arrivals/%.txt
$(call view,_%.sdc): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/sdc/%_$(corner).sdc)
	for written in $(wordlist 2,$(words $^),$^); do \
	  cmp $< $$written || { echo "handoff: $$written differs from $<"; exit 1; }; \
	done
	cp $< $@
	@echo "handoff: $(notdir $@) is the same at every corner"

# Reference register of each clock, picked from the routed database
# Run it after a change that moves the clock tree, and commit the file. The SDC views are not
# written while a named register lies more than 5 ps from the mode's own reference.
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/arrivals/$(mode)_$(corner).txt))
$(HANDOFF_LOGS)/arrivals/%.txt: $(HANDOFF)/inputs.sha256 $(HANDOFF_SPEFS) $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift) \
    scripts/handoff/list_arrivals.tcl
	@mkdir -p $(dir $@)
	HANDOFF_CORNER=$(handoff_corner) HANDOFF_LIB_FILES="$(HANDOFF_LIB_$(handoff_corner))" \
	  HANDOFF_DATABASE=$(BUILD_DIR)/final.odb HANDOFF_SPEF=$(call view,_$(handoff_corner).spef) \
	  HANDOFF_MODE_SDC=$(HANDOFF_SDC_$(handoff_mode)) HANDOFF_ARRIVALS=$@.new \
	  $(OPENROAD) scripts/handoff/list_arrivals.tcl 2>&1 | tee $(HANDOFF_LOGS)/list_arrivals_$*.log
	mv $@.new $@

handoff-references: $(HANDOFF_ARRIVALS) scripts/handoff/pick_references.py
	python3 scripts/handoff/pick_references.py $(HANDOFF_ARRIVALS) --output $(HANDOFF_REFERENCES)

# Liberty views, one corner a session, from the functional SDC
$(call view,_%.lib): $(call view,_func.sdc) $(call view,_%.spef) scripts/handoff/write_liberty.tcl
	HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(HANDOFF_LIB_$*)" HANDOFF_DATABASE=$(BUILD_DIR)/final.odb \
	  HANDOFF_SPEF=$(call view,_$*.spef) HANDOFF_SDC=$< HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/func_$*_model.sdc \
	  HANDOFF_LIBERTY=$@ $(OPENROAD) scripts/handoff/write_liberty.tcl 2>&1 | tee $(HANDOFF_LOGS)/write_liberty_$*.log

$(HANDOFF_LOGS)/check_liberty.txt: $(HANDOFF_LIBS) scripts/handoff/check_liberty.py
	python3 scripts/handoff/check_liberty.py $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call view,_$(corner).lib)) \
	  2>&1 | tee $@.new
	mv $@.new $@

# Slice placement and its check, as the flow runs them
$(HANDOFF)/flow/%.tcl: flow/%.tcl
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/scripts/%.tcl: scripts/%.tcl
	@mkdir -p $(dir $@)
	cp $< $@

# Manifest and guide
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) scripts/handoff/write_manifest.py scripts/handoff/README.rst.in
	$(call manifest,$(HANDOFF))

# The slice check on the delivered database, run as the guide tells the integrator
handoff-slice-check: $(HANDOFF)/MANIFEST
	cd $(HANDOFF) && CHECK_DATABASE=$(DESIGN_NAME).odb CHECK_STAGE=final SCAN_CHAINS=$(SCAN_CHAINS) \
	  CORE_WIDTH=$$(sed -n 's/^core_width_um //p' logs/block.txt) CORE_HEIGHT=$$(sed -n 's/^core_height_um //p' logs/block.txt) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee logs/check_slices.txt

# The checks must fail on spoiled views
# Each spoiled LEF and SDC holds one fault and must fail its own item, and the Liberty check must
# fail when the fast view is the slow one.
HANDOFF_SPOILED := $(HANDOFF)/spoiled
spoiled_sdc_check = HANDOFF_CORNER=slow HANDOFF_LIB_FILES="$(HANDOFF_LIB_slow)" HANDOFF_NETLIST=$(call view,.v) \
  HANDOFF_SPEF=$(call view,_slow.spef) HANDOFF_SDC=$(HANDOFF_SPOILED)/$(1).sdc HANDOFF_SDC_READ=$(HANDOFF_SPOILED)/$(1)_read.sdc \
  HANDOFF_SDC_RESOLVED=$(HANDOFF_LOGS)/func_slow_resolved.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/func_slow_figures.txt \
  $(HANDOFF_STA) scripts/handoff/check_sdc.tcl
handoff-check-fail: $(call view,.lef) $(call view,_func.sdc) $(HANDOFF_LIBS)
	rm -rf $(HANDOFF_SPOILED) && mkdir -p $(HANDOFF_SPOILED)
	python3 scripts/handoff/spoil_lef.py $(call view,.lef) $(HANDOFF_SPOILED) > $(HANDOFF_SPOILED)/lef_items.txt
	while read spoil item; do \
	  if HANDOFF_DATABASE=$(BUILD_DIR)/final.odb HANDOFF_LEF=$(HANDOFF_SPOILED)/$$spoil.lef \
	      $(OPENROAD) scripts/handoff/check_lef.tcl > $(HANDOFF_SPOILED)/$$spoil.txt 2>&1; then \
	    echo "handoff-check-fail: the LEF check passed $$spoil"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $(HANDOFF_SPOILED)/$$spoil.txt || \
	    { echo "handoff-check-fail: $$spoil did not fail $$item"; exit 1; }; \
	  echo "handoff-check-fail: $$spoil fails $$item"; \
	done < $(HANDOFF_SPOILED)/lef_items.txt
	python3 scripts/handoff/spoil_sdc.py $(call view,_func.sdc) $(HANDOFF_SPOILED) > $(HANDOFF_SPOILED)/sdc_items.txt
	while read spoil item; do \
	  if $(call spoiled_sdc_check,$$spoil) > $(HANDOFF_SPOILED)/$$spoil.txt 2>&1; then \
	    echo "handoff-check-fail: the SDC check passed $$spoil"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $(HANDOFF_SPOILED)/$$spoil.txt || \
	    { echo "handoff-check-fail: $$spoil did not fail $$item"; exit 1; }; \
	  echo "handoff-check-fail: $$spoil fails $$item"; \
	done < $(HANDOFF_SPOILED)/sdc_items.txt
	awk '$$1 == "clk_cfg" { cfg = $$2 } $$1 !~ /^#/ { lines[++count] = $$0 } \
	  END { if (!cfg) exit 1; for (i = 1; i <= count; i++) { split(lines[i], word, " "); \
	  print (word[1] == "clk_core" ? "clk_core " cfg " 0" : lines[i]) } }' \
	  $(HANDOFF_REFERENCES) > $(HANDOFF_SPOILED)/references.txt
	if HANDOFF_CORNER=slow HANDOFF_LIB_FILES="$(HANDOFF_LIB_slow)" HANDOFF_DATABASE=$(BUILD_DIR)/final.odb \
	    HANDOFF_SPEF=$(call view,_slow.spef) HANDOFF_MODE_SDC=$(HANDOFF_SDC_func) HANDOFF_SDC=$(HANDOFF_SPOILED)/moved_reference.sdc \
	    HANDOFF_REFERENCES=$(HANDOFF_SPOILED)/references.txt HANDOFF_SDC_RESOLVED=$(HANDOFF_SPOILED)/moved_reference_resolved.sdc \
	    HANDOFF_FIGURES=$(HANDOFF_SPOILED)/moved_reference_figures.txt \
	    $(OPENROAD) scripts/handoff/write_sdc.tcl > $(HANDOFF_SPOILED)/moved_reference.txt 2>&1; then \
	  echo "handoff-check-fail: the SDC writer took a clk_cfg register as the clk_core reference"; exit 1; fi
	grep -q "reference register of clk_core lies" $(HANDOFF_SPOILED)/moved_reference.txt || \
	  { echo "handoff-check-fail: a clk_cfg register as the clk_core reference did not stop the writer"; exit 1; }
	@echo "handoff-check-fail: a clk_cfg register as the clk_core reference stops the SDC writer"
	if python3 scripts/handoff/check_liberty.py slow=$(call view,_slow.lib) typ=$(call view,_typ.lib) \
	    fast=$(call view,_slow.lib) > $(HANDOFF_SPOILED)/liberty.txt 2>&1; then \
	  echo "handoff-check-fail: the Liberty check passed the slow view as the fast one"; exit 1; fi
	grep -q "^FAIL corners.fast_below_typ" $(HANDOFF_SPOILED)/liberty.txt || \
	  { echo "handoff-check-fail: the slow view as the fast one did not fail corners.fast_below_typ"; exit 1; }
	@echo "handoff-check-fail: the slow view as the fast one fails corners.fast_below_typ"
	@echo "handoff-check-fail: every spoiled view was caught"

# Copy the small text views into the committed folder, with the manifest and guide of this checkout
handoff-commit: handoff
	mkdir -p $(HANDOFF_COMMITTED)
	rm -f $(HANDOFF_COMMITTED)/*.lef $(HANDOFF_COMMITTED)/*.lib $(HANDOFF_COMMITTED)/*.sdc
	cp $(HANDOFF_SMALL) $(HANDOFF_COMMITTED)/
	$(call manifest,$(HANDOFF_COMMITTED))
	@echo "handoff-commit: $(HANDOFF_COMMITTED) holds the views of $(BUILD_DIR); commit it with its manifest"
