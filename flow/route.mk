# clock trees, routing, fill and the GDS, from the detailed placement
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# the SRAM macro is set with the layout in the Makefile
ROUTE_INPUTS := flow/open_corners.tcl

.PHONY: cts groute droute eco finish gds clock-trunk bank-reads row-crossings

cts: $(FLOW_DIR)/7_cts.odb
groute: $(FLOW_DIR)/8_groute.odb
droute: $(FLOW_DIR)/9_droute.odb
eco: $(FLOW_DIR)/9_eco.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(STAMPS)/7_cts.sum: $(FLOW_DIR)/6_dplace.odb FORCE
	$(call stamp_layout,flow/cts.tcl flow/clock_tree.tcl flow/clock_wires.tcl $(ROUTE_INPUTS) $(GRADE_DIR)/clock_ndr.tcl grade/clock_trunk.tcl $(FLOW_DIR)/6_dplace.odb)

$(FLOW_DIR)/7_cts.odb: $(STAMPS)/7_cts.sum
	$(call layout,flow/cts.tcl,$(LOGS)/7_cts.log)
	@cat $(FLOW_DIR)/reports/7_cts_clocks.rpt $(FLOW_DIR)/reports/7_cts_summary.rpt

$(STAMPS)/8_groute.sum: $(FLOW_DIR)/7_spares.odb FORCE
	$(call stamp_layout,flow/groute.tcl $(ROUTE_INPUTS) $(FLOW_DIR)/7_spares.odb)

$(FLOW_DIR)/8_groute.odb: $(STAMPS)/8_groute.sum
	$(call layout,flow/groute.tcl,$(LOGS)/8_groute.log)
	@cat $(FLOW_DIR)/reports/8_groute_summary.rpt

$(STAMPS)/9_droute.sum: $(FLOW_DIR)/8_groute.odb FORCE
	$(call stamp_layout,flow/droute.tcl flow/clock_wires.tcl $(ROUTE_INPUTS) $(FLOW_DIR)/8_groute.odb)

$(FLOW_DIR)/9_droute.odb: $(STAMPS)/9_droute.sum
	$(call layout,flow/droute.tcl,$(LOGS)/9_droute.log)
	@grep -E 'Number of violations|ANT-000[12]' $(LOGS)/9_droute.log | tail -n 3

$(STAMPS)/9_eco.sum: $(FLOW_DIR)/9_droute.odb FORCE
	$(call stamp_layout,flow/eco.tcl flow/clock_wires.tcl $(ROUTE_INPUTS) $(FLOW_DIR)/9_droute.odb)

$(FLOW_DIR)/9_eco.odb: $(STAMPS)/9_eco.sum
	$(call layout,flow/eco.tcl,$(LOGS)/9_eco.log)
	@grep '^eco:' $(LOGS)/9_eco.log
	@cat $(FLOW_DIR)/reports/9_eco_before.rpt $(FLOW_DIR)/reports/9_eco_after.rpt

$(STAMPS)/10_finish.sum: $(FLOW_DIR)/9_eco.odb FORCE
	$(call stamp_layout,flow/finish.tcl $(ROUTE_INPUTS) $(FLOW_DIR)/9_eco.odb)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(STAMPS)/10_finish.sum
	$(call layout,flow/finish.tcl,$(LOGS)/10_finish.log)
	@cat $(FLOW_DIR)/reports/10_final_summary.rpt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_MASTER).gds --out $@

TRUNK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# every trunk wire of the routed clock trees on Metal4 and Metal5 at the grade's width and spacing
clock-trunk: $(FLOW_DIR)/final.odb
	$(call layout,grade/clock_trunk_report.tcl,$(LOGS)/clock_trunk.log,CLOCK_TRUNK_DB=$< CLOCK_TRUNK_LIB="$(TRUNK_LIBS)" CLOCK_TRUNK_SDC="$(FUNC_SDC)")
	@grep '^clock trunk:' $(LOGS)/clock_trunk.log

# each bank's worst read and worst SRAM input path at the slow corner, on the sign-off's extraction
BANK_SPEF ?= $(SIGNOFF_DIR)/$(firstword $(SIGNOFF_CONFIGS))/parasitics/slow_1p08V_125C.spef

bank-reads: $(FLOW_DIR)/final.odb
	@test -f $(BANK_SPEF) || { echo "$(BANK_SPEF) is missing, so run the sign-off first" >&2; exit 1; }
	$(call layout,flow/bank_reads.tcl,$(LOGS)/bank_reads.log,SPEF=$(BANK_SPEF) BANK_READS=$(FLOW_DIR)/reports/bank_reads.rpt)
	@cat $(FLOW_DIR)/reports/bank_reads.rpt

# crossings of a single macro row by place and class, region loads and pin spans, for the specification
row-crossings: $(FLOW_DIR)/final.def $(FLOW_DIR)/4_place.def
	python3 scripts/row_crossings.py --def $(FLOW_DIR)/final.def --start-def $(FLOW_DIR)/4_place.def
