# metal-only change 1 on the released routed database, with its views and checks
RELEASE_FLOW_DIR ?= $(FLOW_DIR)
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_STAMPS := $(ECO1_FLOW)/stamps
ECO1_LOGS := $(ECO1_FLOW)/logs
ECO1_LAYERS := Metal2-Metal3
ECO1_VIEWS_COMMITTED := views/release_1.1
ECO1_SIGNOFF_OUT ?= build/signoff/dorado_bf_eco1
ECO1_CHECKS := eco1-check-clocks eco1-clock-trunk eco1-scan-sim eco1-xcheck eco1-model-check eco1-lef

.PHONY: eco1 eco1-synth eco1-gds eco1-views eco1-views-commit eco1-signoff $(ECO1_CHECKS) eco1-lef-selftest eco1-model-diff

eco1: $(ECO1_FLOW)/final.odb
eco1-synth: $(ECO1_SYNTH)/$(TOP).v
eco1-gds: $(ECO1_FLOW)/final.gds

# the changed RTL synthesized again, which equivalence compares with the changed layout
$(ECO1_SYNTH)/synth.sum: $(ECO1_SRC)/design.json $(GRADE) FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION)" tools/synth.tcl flow/settings.tcl $(ECO1_RTL_FILES) $(SDC_FILES) $(GRADE)

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SYNTH)/synth.sum
	$(call synthesize,$(ECO1_SYNTH),$(ECO1_RTL_FILES),constraints/func.sdc)

# cells and nets of the change, found by function in the released netlist
$(ECO1_DIR)/plan.tcl $(ECO1_DIR)/plan.json &: $(RELEASE_FLOW_DIR)/final.v eco/find_points.py
	mkdir -p $(ECO1_DIR)
	python3 eco/find_points.py --netlist $(RELEASE_FLOW_DIR)/final.v --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(ECO1_DIR)/plan.json --out-tcl $(ECO1_DIR)/plan.tcl

# the change itself, on a copy of the released database
$(ECO1_STAMPS)/eco1.sum: $(RELEASE_FLOW_DIR)/final.odb $(ECO1_DIR)/plan.tcl FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) threads $(THREADS) layers $(ECO1_LAYERS)" $(LAYOUT_INPUTS) $(ROUTE_INPUTS) \
	  eco/eco1.tcl flow/clock_wires.tcl $(GRADE_DIR)/clock_ndr.tcl $(LAYOUT_HOOKS) $(ECO1_DIR)/plan.tcl $(RELEASE_FLOW_DIR)/final.odb

$(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v &: $(ECO1_STAMPS)/eco1.sum eco/wire_layers.py
	mkdir -p $(ECO1_FLOW)/reports
	$(call layout,eco/eco1.tcl,$(ECO1_LOGS)/eco1.log,FLOW_DIR=$(RELEASE_FLOW_DIR) ECO_DIR=$(ECO1_FLOW) \
	  ECO_PLAN=$(ECO1_DIR)/plan.tcl ECO_LAYERS=$(ECO1_LAYERS) LAYOUT_HOOKS=$(LAYOUT_HOOKS))
	python3 eco/wire_layers.py --start $(RELEASE_FLOW_DIR)/final.def --final $(ECO1_FLOW)/final.def > $(ECO1_FLOW)/reports/eco1_layers.rpt
	@grep -v '^nets' $(ECO1_FLOW)/reports/eco1_record.tsv
	@tail -n 1 $(ECO1_FLOW)/reports/eco1_layers.rpt
	@cat $(ECO1_FLOW)/reports/eco1_paths.rpt $(ECO1_FLOW)/reports/eco1_summary.rpt

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_MASTER).gds --out $@

# Views of the changed layout are made as for the release. The nested make takes the changed layout as
# its flow folder, so its files are marked old there, which keeps the release's stages from running in it.
ECO1_VIEW_ARGS := FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR) \
  $(foreach file,final.odb final.def final.v final.gds,-o $(ECO1_FLOW)/$(file))

eco1-views: $(ECO1_FLOW)/final.gds
	$(MAKE) --no-print-directory views $(ECO1_VIEW_ARGS)

eco1-views-commit: eco1-views
	$(MAKE) --no-print-directory views-commit $(ECO1_VIEW_ARGS) COMMITTED_VIEWS_DIR=$(ECO1_VIEWS_COMMITTED)
	rm -f $(ECO1_VIEWS_COMMITTED)/$(TOP).lef

# pins and outline are frozen, so the abstract must equal the release's to the byte
eco1-lef: eco1-views
	cmp views/$(TOP).lef $(ECO1_VIEWS)/$(TOP).lef
	@echo "eco1 lef: the abstract of the change equals the release's"

# a copy of the abstract with one pin moved by a track must fail the comparison
eco1-lef-selftest: eco1-views
	mkdir -p $(ECO1_VIEWS)/selftest
	awk '/^ *PIN /{pin++} pin == 1 && /RECT/ && !done {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1} {print}' \
	  $(ECO1_VIEWS)/$(TOP).lef > $(ECO1_VIEWS)/selftest/moved.lef
	! cmp -s $(ECO1_VIEWS)/$(TOP).lef $(ECO1_VIEWS)/selftest/moved.lef
	! cmp -s views/$(TOP).lef $(ECO1_VIEWS)/selftest/moved.lef
	@echo "eco1 lef selftest: the abstract with a moved pin failed the comparison"

# the release's own checks, on the change
eco1-check-clocks: $(ECO1_FLOW)/final.odb
	python3 scripts/check_clocks.py $(ECO1_FLOW)/reports/eco1_clocks.rpt

eco1-clock-trunk: $(ECO1_FLOW)/final.odb
	$(call layout,grade/clock_trunk_report.tcl,$(ECO1_LOGS)/clock_trunk.log,CLOCK_TRUNK_DB=$< CLOCK_TRUNK_LIB="$(TRUNK_LIBS)" CLOCK_TRUNK_SDC=constraints/func.sdc)
	@grep '^clock trunk:' $(ECO1_LOGS)/clock_trunk.log

eco1-scan-sim: $(ECO1_FLOW)/final.v
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(SCAN_CHAINS) --sim "$(SIM)" --work $(ECO1_DIR)/scan

eco1-xcheck: $(ECO1_SRC)/design.json
	python3 scripts/xcheck.py --sim "$(SIM)" --work $(ECO1_DIR)/xcheck \
	  --replace rtl/dorado_regs.sv=$(ECO1_SRC)/rtl/dorado_regs.sv

eco1-model-check: eco1-views
	$(MAKE) --no-print-directory model-check $(ECO1_VIEW_ARGS)

# sign-off of the change, and its own checks
eco1-signoff: $(ECO1_FLOW)/final.gds $(ECO1_SYNTH)/$(TOP).v eco1-views
	@passed=0; failed=0; \
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) || failed=$$((failed + 1)); \
	for step in $(ECO1_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: own checks of the change $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# timing arcs of the change's models that moved against the release's, per corner
eco1-model-diff: eco1-views
	$(foreach corner,$(VIEW_CORNERS),python3 eco/model_diff.py --before views/$(TOP)_$(corner).lib \
	  --after $(ECO1_VIEWS)/$(TOP)_$(corner).lib > $(ECO1_VIEWS)/model_diff_$(corner).txt &&) true
	@tail -q -n 1 $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/model_diff_$(corner).txt)
