THREADS ?= 8
TOP := dorado_bf
# the released 4:1 layout, LAYOUT=compact for the compact derivative and LAYOUT=1024x64 for the memory
# derivative, each with build folders of its own
LAYOUTS := wide compact 1024x64
LAYOUT ?= wide
# the 4:1 and compact layouts share release 3.0's netlist; the memory derivative has a description and
# netlist of its own
DESIGN_FILE := design.json
SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_BANKS := 8
ifeq ($(LAYOUT),wide)
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
COMMITTED_VIEWS_DIR ?= views
FILL_DIR ?= build/fill
POWER_DIR ?= build/power
DENSITY_TABLE ?= doc/generated/density.rst
SPARE_TABLE ?= doc/generated/spares.rst
SIGNOFF_CONFIGS := dorado_bf_135 dorado_bf
LAYOUT_GRADES := 135 117_5
SRAM_LEAD := 0.8 1.2
else ifeq ($(LAYOUT),compact)
# the derivative is sold at 135 MHz only
LAYOUT_GRADES := 135
# Each bank's read keeps the 0.08 ns fill goal with a lead of 0.48 to 0.53 ns at the slow corner (the bank's
# lead less its read slack at sign-off, plus the goal), so the lead must reach 0.55 ns.
SRAM_LEAD := 0.55 1.2
else ifeq ($(LAYOUT),1024x64)
DESIGN_FILE := design_1024x64.json
SRAM_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_BANKS := 4
SYNTH_DIR ?= build/synth_1024x64
LOCKSTEP_DIR ?= build/lockstep_1024x64
XCHECK_DIR ?= build/xcheck_1024x64
LAYOUT_GRADES := 135
# Each bank's read keeps the 0.13 ns fill goal with a lead of 1.52 to 1.72 ns at the slow corner (the bank's
# lead less its read slack at sign-off, plus the goal), and its SRAM inputs keep the goal up to a lead of
# 2.9 ns (the lead plus their setup slack, less the goal).
SRAM_LEAD := 1.72 2.9
else
$(error no layout $(LAYOUT); the layouts are $(LAYOUTS))
endif
SYNTH_DIR ?= build/synth
# the memory derivative's macro is set in its layout file, which its synthesis reads
SYNTH_LAYOUT_FILE := $(if $(filter 1024x64,$(LAYOUT)),flow/layout_1024x64.tcl)
FLOW_DIR ?= build/flow_$(LAYOUT)
VIEWS_DIR ?= build/views_$(LAYOUT)
COMMITTED_VIEWS_DIR ?= views/$(LAYOUT)
FILL_DIR ?= build/fill_$(LAYOUT)
POWER_DIR ?= build/power_$(LAYOUT)
DENSITY_TABLE ?= doc/generated/density_$(LAYOUT).rst
SPARE_TABLE ?= doc/generated/spares_$(LAYOUT).rst
SIGNOFF_CONFIGS ?= dorado_bf_$(LAYOUT)
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
STAMP := flow/stamp.sh

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3

export THREADS LAYOUT FLOW_DIR FLOW_HOME PDK_ROOT PYTHON_EXE

include tools/tools.mk
include grade/grade.mk
include grade/clock_transition.mk

.DEFAULT_GOAL := dplace
.DELETE_ON_ERROR:
.PHONY: synth lanes floorplan scan-swap pdn place scan-stitch dplace placement-probe ci-flow ci-equiv ci-early FORCE
.PHONY: bench-pending-selftest bench-commit-pending-selftest lockstep lockstep-selftest signoff layout-signoff check-clocks check-clocks-selftest scan-sim scan-sim-selftest check-floorplan check-floorplan-selftest check-gating check-gating-selftest xcheck xcheck-selftest xcheck-netlist model-test signoff-function ci test ci-lane

# sources, from design.json once it exists
RTL_FILES := $(shell if [ -f $(DESIGN_FILE) ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'; \
  else echo rtl/dorado_pkg.sv $(filter-out rtl/dorado_pkg.sv,$(sort $(wildcard rtl/*.sv))); fi)
# the layout is built for the 135 MHz speed grade; each grade's periods are in its clock file
SPEED_GRADE ?= 135
SPEED_GRADES := 135 117_5
CLOCK_SDC := constraints/clocks_$(SPEED_GRADE).sdc
FUNC_SDC := $(CLOCK_SDC) constraints/func.sdc
SDC_FILES := $(foreach grade,$(SPEED_GRADES),constraints/clocks_$(grade).sdc) constraints/func.sdc constraints/shift.sdc
export SPEED_GRADE
GRADE := $(GRADE_DIR)/grade.tcl
RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
NETLIST := $(SYNTH_DIR)/$(TOP).v

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sum: $(GRADE) FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION)" tools/synth.tcl flow/settings.tcl $(RTL_FILES) $(SDC_FILES) $(GRADE) $(SYNTH_LAYOUT_FILE)

$(NETLIST): $(SYNTH_DIR)/synth.sum
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES),$(FUNC_SDC))
	$(call layout,flow/cell_counts.tcl,$(SYNTH_DIR)/counts.log,NETLIST=$@ COUNTS=$(SYNTH_DIR)/counts.rpt)
	@cat $(SYNTH_DIR)/counts.rpt

# synthesis at 1, 2 and 3 lanes, from copies of the package
LANES_COUNTS := $(foreach lanes,1 2 3,$(SYNTH_DIR)/lanes_$(lanes)/counts.rpt)

lanes: $(LANES_COUNTS)
	@cat $^

.SECONDARY: $(foreach lanes,1 2 3,$(SYNTH_DIR)/lanes_$(lanes)/dorado_pkg.sv)

$(SYNTH_DIR)/lanes_%/dorado_pkg.sv: rtl/dorado_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

$(SYNTH_DIR)/lanes_%/counts.rpt: $(SYNTH_DIR)/lanes_%/dorado_pkg.sv $(SYNTH_DIR)/synth.sum
	$(call synthesize,$(@D),$(patsubst rtl/dorado_pkg.sv,$<,$(RTL_FILES)),$(FUNC_SDC))
	$(call layout,flow/cell_counts.tcl,$(@D)/counts.log,NETLIST=$(@D)/$(TOP).v LANES=$* COUNTS=$@)

# layout stages, each from the checkpoint before it
LAYOUT_INPUTS := flow/settings.tcl flow/open.tcl $(SDC_FILES) $(GRADE) $(RC_FILE) $(wildcard flow/layout_$(LAYOUT).tcl)
stamp_layout = @$(STAMP) $@ "$(LAYOUT_VERSION) threads $(THREADS) layout $(LAYOUT) $(MACRO_ARRANGEMENT)" $(LAYOUT_INPUTS) $(1)
need_script = @test -f $(1) || { echo "$(1) is missing, so this stage cannot run" >&2; exit 1; }

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan-swap: $(FLOW_DIR)/2_scan_swap.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
scan-stitch: $(FLOW_DIR)/5_scan_stitch.odb
dplace: $(FLOW_DIR)/6_dplace.odb

$(STAMPS)/1_floorplan.sum: $(NETLIST) FORCE
	$(call stamp_layout,flow/floorplan.tcl $(NETLIST))

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan.sum
	$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log,NETLIST=$(NETLIST))
	@grep '^floorplan:' $(LOGS)/1_floorplan.log

$(STAMPS)/2_scan_swap.sum: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call need_script,flow/scan_swap.tcl)
	$(call stamp_layout,flow/scan_swap.tcl $(FLOW_DIR)/1_floorplan.odb)

$(FLOW_DIR)/2_scan_swap.odb: $(STAMPS)/2_scan_swap.sum
	$(call layout,flow/scan_swap.tcl,$(LOGS)/2_scan_swap.log)

$(STAMPS)/3_pdn.sum: $(FLOW_DIR)/2_scan_swap.odb FORCE
	$(call stamp_layout,flow/pdn.tcl $(FLOW_DIR)/2_scan_swap.odb)

$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/3_pdn.sum
	$(call layout,flow/pdn.tcl,$(LOGS)/3_pdn.log)

$(STAMPS)/4_place.sum: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp_layout,flow/place.tcl $(FLOW_DIR)/3_pdn.odb)

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.v &: $(STAMPS)/4_place.sum
	$(call layout,flow/place.tcl,$(LOGS)/4_place.log)

$(STAMPS)/5_scan_stitch.sum: $(FLOW_DIR)/4_place.odb FORCE
	$(call need_script,flow/scan_stitch.tcl)
	$(call stamp_layout,flow/scan_stitch.tcl $(FLOW_DIR)/4_place.odb)

$(FLOW_DIR)/5_scan_stitch.odb: $(STAMPS)/5_scan_stitch.sum
	mkdir -p $(FLOW_DIR)/reports
	$(call layout,flow/scan_stitch.tcl,$(LOGS)/5_scan_stitch.log,SCAN_REPORT=$(FLOW_DIR)/reports/5_scan_stitch.rpt SCAN_CHAINS=$(FLOW_DIR)/reports/5_scan_chains.tsv)

$(STAMPS)/6_dplace.sum: $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(call stamp_layout,flow/dplace.tcl $(FLOW_DIR)/5_scan_stitch.odb)

$(FLOW_DIR)/6_dplace.odb $(FLOW_DIR)/6_dplace.def $(FLOW_DIR)/6_dplace.v &: $(STAMPS)/6_dplace.sum
	$(call layout,flow/dplace.tcl,$(LOGS)/6_dplace.log)
	@cat $(FLOW_DIR)/reports/6_dplace_summary.rpt

# bus lengths, placed timing and a global route's congestion, to compare floorplans
placement-probe: $(FLOW_DIR)/6_dplace.odb
	$(call layout,flow/placement_probe.tcl,$(LOGS)/6_probe.log)
	@cat $(FLOW_DIR)/reports/6_probe.rpt
	@grep -A12 'Final congestion report' $(LOGS)/6_probe.log

# checks on every landing
ci-flow: $(FLOW_DIR)/4_place.odb
	$(call layout_strict,flow/ci_checks.tcl,$(LOGS)/ci_func.log,SDC_FILE=constraints/func.sdc)
	@grep '^ci:' $(LOGS)/ci_func.log
	$(call layout_strict,flow/ci_checks.tcl,$(LOGS)/ci_shift.log,SDC_FILE=constraints/shift.sdc)
	@grep '^ci:' $(LOGS)/ci_shift.log

ci-equiv: $(FLOW_DIR)/4_place.odb
	$(call layout,flow/equiv_netlist.tcl,$(LOGS)/equiv_netlist.log,CHECKPOINT=4_place.odb NETLIST=$(FLOW_DIR)/4_place_equiv.v)
	$(call equivalence,$(FLOW_DIR)/equiv,$(FLOW_DIR)/4_place_equiv.v,$(RTL_FILES))

ci-early: $(FLOW_DIR)/4_place.def
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --early $(FLOW_DIR)/4_place.def --out $(FLOW_DIR)/early_$$config || exit 1; \
	done

# scan shift through every chain of the placed netlist
SCAN_CHAINS := $(FLOW_DIR)/reports/5_scan_chains.tsv
SCAN_DIR := build/scan

scan-sim: $(FLOW_DIR)/6_dplace.v
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(SCAN_CHAINS) --sim "$(SIM)" --work $(SCAN_DIR)/sim

# a copy whose chain 0 starts from chain 1's input must fail on chain 0
scan-sim-selftest: $(FLOW_DIR)/6_dplace.v
	mkdir -p $(SCAN_DIR)/selftest
	sed 's/\.SCD(scan_in_gated_0)/.SCD(scan_in_gated_1)/' $< > $(SCAN_DIR)/selftest/broken.v
	! cmp -s $< $(SCAN_DIR)/selftest/broken.v
	! python3 scripts/scan_shift_sim.py --netlist $(SCAN_DIR)/selftest/broken.v --chains $(SCAN_CHAINS) --sim "$(SIM)" --work $(SCAN_DIR)/selftest/sim > $(SCAN_DIR)/selftest/sim.out 2>&1
	grep 'chain 0 FAILED' $(SCAN_DIR)/selftest/sim.out

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/6_dplace.def $(NETLIST)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_dplace.def --netlist $(NETLIST) --settings flow/settings.tcl --layout $(LAYOUT)

# A copy with bank 4 turned to R0 (bank 0 turned to MX in the memory derivative, whose banks all stand in R0)
# must fail the orientation check, and settings with another outline must fail the outline check. A
# derivative's slot is set in its own file, which the check reads from beside the settings it is given.
ifeq ($(LAYOUT),wide)
FLOORPLAN_TEST := $(SCAN_DIR)/selftest
else
FLOORPLAN_TEST := $(SCAN_DIR)/selftest_$(LAYOUT)
endif

check-floorplan-selftest: $(FLOW_DIR)/6_dplace.def $(NETLIST)
	mkdir -p $(FLOORPLAN_TEST)
ifeq ($(LAYOUT),1024x64)
	sed '0,/RM_IHPSG13.* N ;/s/\(RM_IHPSG13.*\) N ;/\1 FS ;/' $(FLOW_DIR)/6_dplace.def > $(FLOORPLAN_TEST)/turned.def
	! cmp -s $(FLOW_DIR)/6_dplace.def $(FLOORPLAN_TEST)/turned.def
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_TEST)/turned.def --netlist $(NETLIST) --settings flow/settings.tcl --layout $(LAYOUT) > $(FLOORPLAN_TEST)/turned.out 2>&1
	grep '^FAIL  banks 0 to 3 in R0 (N): bank 0 in FS' $(FLOORPLAN_TEST)/turned.out
	cp flow/settings.tcl $(FLOORPLAN_TEST)/settings.tcl
	sed 's/^set die_slot_height .*/set die_slot_height 937.44/' flow/layout_$(LAYOUT).tcl > $(FLOORPLAN_TEST)/layout_$(LAYOUT).tcl
	! cmp -s flow/layout_$(LAYOUT).tcl $(FLOORPLAN_TEST)/layout_$(LAYOUT).tcl
	! python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_dplace.def --netlist $(NETLIST) --settings $(FLOORPLAN_TEST)/settings.tcl --layout $(LAYOUT) > $(FLOORPLAN_TEST)/outline.out 2>&1
	grep '^FAIL  die 3734.64 x 933.66 um, the slot 3734.64 x 937.44 um' $(FLOORPLAN_TEST)/outline.out
else
	sed '0,/RM_IHPSG13.* FS ;/s/\(RM_IHPSG13.*\) FS ;/\1 N ;/' $(FLOW_DIR)/6_dplace.def > $(FLOORPLAN_TEST)/turned.def
	! cmp -s $(FLOW_DIR)/6_dplace.def $(FLOORPLAN_TEST)/turned.def
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_TEST)/turned.def --netlist $(NETLIST) --settings flow/settings.tcl --layout $(LAYOUT) > $(FLOORPLAN_TEST)/turned.out 2>&1
	grep '^FAIL  banks 0 to 3 in R0 (N), banks 4 to 7 in MX (FS): bank 4 in N' $(FLOORPLAN_TEST)/turned.out
ifeq ($(LAYOUT),wide)
	sed 's/^set die_outline_height .*/set die_outline_height 990.36/' flow/settings.tcl > $(FLOORPLAN_TEST)/settings.tcl
	! python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_dplace.def --netlist $(NETLIST) --settings $(FLOORPLAN_TEST)/settings.tcl --layout $(LAYOUT) > $(FLOORPLAN_TEST)/outline.out 2>&1
	grep '^FAIL  die 982.80 um high, the frozen outline' $(FLOORPLAN_TEST)/outline.out
else
	cp flow/settings.tcl $(FLOORPLAN_TEST)/settings.tcl
	sed 's/^set die_slot_height .*/set die_slot_height 1247.40/' flow/layout_$(LAYOUT).tcl > $(FLOORPLAN_TEST)/layout_$(LAYOUT).tcl
	! cmp -s flow/layout_$(LAYOUT).tcl $(FLOORPLAN_TEST)/layout_$(LAYOUT).tcl
	! python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_dplace.def --netlist $(NETLIST) --settings $(FLOORPLAN_TEST)/settings.tcl --layout $(LAYOUT) > $(FLOORPLAN_TEST)/outline.out 2>&1
	grep '^FAIL  die 2487.36 x 1243.62 um, the slot 2487.36 x 1247.40 um' $(FLOORPLAN_TEST)/outline.out
endif
endif

# clock-gating coverage of the synthesized netlist
check-gating: $(NETLIST)
	python3 scripts/clock_gating.py $(NETLIST)

# a copy with the gated clocks of about half the gates cut off must fail
check-gating-selftest: $(NETLIST)
	mkdir -p $(SCAN_DIR)/selftest
	sed 's/\.GCLK(_005[0-9][0-9]_)/.GCLK(unused_gclk)/' $(NETLIST) > $(SCAN_DIR)/selftest/ungated.v
	! python3 scripts/clock_gating.py $(SCAN_DIR)/selftest/ungated.v

# four-state reset check
XCHECK_DIR ?= build/xcheck

xcheck:
	python3 scripts/xcheck.py --sim "$(SIM)" --work $(XCHECK_DIR)/rtl --design $(DESIGN_FILE)

# a copy whose FIFO count loses its reset must fail on det_valid
xcheck-selftest:
	mkdir -p $(XCHECK_DIR)/selftest
	sed "/if (!rst_n) begin/,/end else begin/{/count <= '0;/d}" rtl/dorado_out.sv > $(XCHECK_DIR)/selftest/dorado_out.sv
	! cmp -s rtl/dorado_out.sv $(XCHECK_DIR)/selftest/dorado_out.sv
	! python3 scripts/xcheck.py --sim "$(SIM)" --work $(XCHECK_DIR)/selftest/sim --replace rtl/dorado_out.sv=$(XCHECK_DIR)/selftest/dorado_out.sv > $(XCHECK_DIR)/selftest/sim.out 2>&1
	grep 'xcheck: det_valid unknown in' $(XCHECK_DIR)/selftest/sim.out

xcheck-netlist: $(NETLIST)
	python3 scripts/xcheck.py --sim "$(SIM)" --work $(XCHECK_DIR)/netlist --netlist $< --design $(DESIGN_FILE)

# clock tree targets after routing
check-clocks: $(FLOW_DIR)/final.odb
	python3 scripts/check_clocks.py $(FLOW_DIR)/reports/10_final_clocks.rpt --lead $(SRAM_LEAD) --banks $(SRAM_BANKS)

# a balance tighter than the trees reach must fail
check-clocks-selftest: $(FLOW_DIR)/final.odb
	! python3 scripts/check_clocks.py $(FLOW_DIR)/reports/10_final_clocks.rpt --balance 0.001

# the whole level to GDS, the sign-off command and the project's own checks
SIGNOFF_DIR ?= build/signoff
# checks of the netlist and RTL, run once, and of each layout
SHARED_CHECKS := design-grades config-pair check-gating xcheck lockstep \
  1024x64-check-gating 1024x64-xcheck 1024x64-lockstep unit-ct unit-ct-1024x64 unit-ct-1024x64-selftest \
  unit-ct-memtest unit-ct-memtest-1024x64 unit-ct-memtest-selftest unit-az unit-az-reset unit-az-selftest \
  bench-pending-selftest bench-commit-pending-selftest
LAYOUT_CHECKS := check-floorplan scan-sim check-clocks clock-trunk clock-trunk-selftest check-spares model-check fill-margin \
  ir-test ir-test-selftest lef-pins lef-pins-selftest clock-transition clock-transition-selftest

# a target of another layout, whose build folders follow from its name
in_layout = env -u FLOW_DIR $(MAKE) --no-print-directory LAYOUT=$(1) $(2)

compact-%:
	$(call in_layout,compact,$*)

1024x64-%:
	$(call in_layout,1024x64,$*)

signoff:
	@passed=0; failed=0; \
	for step in $(SHARED_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: shared checks $$passed passed, $$failed failed"; \
	for layout in $(LAYOUTS); do \
	  $(call in_layout,$$layout,layout-signoff) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

layout-signoff: $(FLOW_DIR)/final.gds views
	@passed=0; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --out $(SIGNOFF_DIR)/$$config || failed=$$((failed + 1)); \
	done; \
	for step in $(LAYOUT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: own checks of the $(LAYOUT) layout $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# each speed grade's design description is design.json with the grade's clock periods
.PHONY: design-grades design-grades-selftest config-pair config-pair-selftest function-1024x64

# the memory derivative's description is the 135 MHz one with its own corner turn, SRAM wrapper and macro
DERIVATIVE_1024 := --base design_135.json --replace rtl/dorado_ct.sv=rtl/mem1024/dorado_ct.sv \
  --replace rtl/dorado_sram.sv=rtl/mem1024/dorado_sram.sv --macro RM_IHPSG13_1P_1024x64_c2_bm_bist

design-grades:
	python3 scripts/design_grade.py --clocks constraints/clocks_117_5.sdc --check design.json
	python3 scripts/design_grade.py --clocks constraints/clocks_135.sdc --check design_135.json
	python3 scripts/design_grade.py $(DERIVATIVE_1024) --derivative design_1024x64.json

# a 135 MHz description with one more bench run must fail
design-grades-selftest:
	mkdir -p build/design_grades
	sed 's#"+test=axi"#"+test=axi", "+test=workload"#' design_135.json > build/design_grades/drifted.json
	! cmp -s design_135.json build/design_grades/drifted.json
	! python3 scripts/design_grade.py --clocks constraints/clocks_135.sdc --check build/design_grades/drifted.json > build/design_grades/drifted.out
	grep 'design grade: FAIL build/design_grades/drifted.json line' build/design_grades/drifted.out
	sed 's#"+test=axi"#"+test=axi", "+test=workload"#' design_1024x64.json > build/design_grades/drifted_1024x64.json
	! python3 scripts/design_grade.py $(DERIVATIVE_1024) --derivative build/design_grades/drifted_1024x64.json > build/design_grades/drifted_1024x64.out
	grep 'design grade: FAIL build/design_grades/drifted_1024x64.json line' build/design_grades/drifted_1024x64.out

# Each derivative's configuration is the 135 MHz one but for its layout files, fill goal and views, and the
# memory derivative's also for its description, netlist, macro and mutant draw.
config-pair:
	python3 scripts/config_pair.py signoff/$(TOP)_135.toml signoff/$(TOP)_compact.toml
	python3 scripts/config_pair.py signoff/$(TOP)_135.toml signoff/$(TOP)_1024x64.toml

# a derivative's configuration whose power window ends one cycle later must fail
config-pair-selftest:
	mkdir -p build/config_pair
	sed 's/^to_ns = .*/to_ns = 1212122.887/' signoff/$(TOP)_compact.toml > build/config_pair/window.toml
	! cmp -s signoff/$(TOP)_compact.toml build/config_pair/window.toml
	! python3 scripts/config_pair.py signoff/$(TOP)_135.toml build/config_pair/window.toml > build/config_pair/window.out
	grep 'config pair: differs power.to_ns' build/config_pair/window.out
	sed 's/^to_ns = .*/to_ns = 1212122.887/' signoff/$(TOP)_1024x64.toml > build/config_pair/window_1024x64.toml
	! cmp -s signoff/$(TOP)_1024x64.toml build/config_pair/window_1024x64.toml
	! python3 scripts/config_pair.py signoff/$(TOP)_135.toml build/config_pair/window_1024x64.toml > build/config_pair/window_1024x64.out
	grep 'config pair: differs power.to_ns' build/config_pair/window_1024x64.out

# reference model
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

# bench at both speed grades, and coverage and mutants once, since the RTL and bench are shared and carry
# no delays
signoff-function:
	signoff run signoff/$(TOP)_135.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function_135
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out build/signoff/function_117_5

# the memory derivative's own RTL, with the draw of mutants over its configuration
function-1024x64:
	signoff run signoff/$(TOP)_1024x64.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function_1024x64

# the RTL cycle for cycle against release 2.0's, whose modules take the suffix _old
LOCKSTEP_REFERENCE ?= b9dd47e
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_SEEDS ?= 1 2 3
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

lockstep:
	rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)/old
	for file in $$(git show $(LOCKSTEP_REFERENCE):design.json | python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"])'); do \
	  git show $(LOCKSTEP_REFERENCE):$$file | sed -E 's/\b(dorado_[a-z0-9_]+)/\1_old/g' > $(LOCKSTEP_DIR)/old/$$(basename $$file) || exit 1; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  --top-module lockstep_tb -Mdir $(LOCKSTEP_DIR)/obj -o lockstep_tb \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(sort $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/$(SRAM_MASTER).v) tests/power/cells.sv \
	  $(RTL_FILES) $$(git show $(LOCKSTEP_REFERENCE):design.json | python3 -c 'import json, sys; print(*("$(LOCKSTEP_DIR)/old/" + f.split("/")[-1] for f in json.load(sys.stdin)["files"]))') \
	  tests/power/lockstep_tb.sv > $(LOCKSTEP_DIR)/build.log 2>&1 || { tail -n 20 $(LOCKSTEP_DIR)/build.log; exit 1; }
	for seed in $(LOCKSTEP_SEEDS); do \
	  $(LOCKSTEP_DIR)/obj/lockstep_tb +seed=$$seed > $(LOCKSTEP_DIR)/seed_$$seed.log 2>&1; \
	  grep -o 'LOCKSTEP .*' $(LOCKSTEP_DIR)/seed_$$seed.log | cut -c1-160; grep -q '^LOCKSTEP PASS' $(LOCKSTEP_DIR)/seed_$$seed.log || exit 1; \
	done

# a copy with one bit of the near-field growth flipped must fail
LOCKSTEP_BROKEN := build/lockstep_selftest

lockstep-selftest:
	rm -rf $(LOCKSTEP_BROKEN) && mkdir -p $(LOCKSTEP_BROKEN)/rtl
	cp $(RTL_FILES) $(LOCKSTEP_BROKEN)/rtl/
	sed -i 's/diff_growth <= near\[14:0\];/diff_growth <= near[14:0] ^ 15'"'"'d1;/' $(LOCKSTEP_BROKEN)/rtl/dorado_lane_feed.sv
	! cmp -s rtl/dorado_lane_feed.sv $(LOCKSTEP_BROKEN)/rtl/dorado_lane_feed.sv
	! $(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(LOCKSTEP_BROKEN)/run LOCKSTEP_SEEDS=1 \
	  RTL_FILES="$(addprefix $(LOCKSTEP_BROKEN)/rtl/,$(notdir $(RTL_FILES)))" > $(LOCKSTEP_BROKEN)/make.log 2>&1
	grep -o 'LOCKSTEP FAIL cycle [0-9]*' $(LOCKSTEP_BROKEN)/run/seed_1.log

# The block testbench's core_reset run, on a copy of the azimuth pass with result_pending left out of its
# core reset, must fail: the run resets the pass while lane results are pending and then checks that the
# block goes idle.
BENCH_PENDING_DIR := build/bench_pending
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')

bench-pending-selftest:
	rm -rf $(BENCH_PENDING_DIR) && mkdir -p $(BENCH_PENDING_DIR)/rtl
	sed "/if (!rst_n) begin/{n;s/result_pending <= 1'b0;/result_pending <= result_pending;/}" rtl/dorado_az.sv \
	  > $(BENCH_PENDING_DIR)/rtl/dorado_az.sv
	! cmp -s rtl/dorado_az.sv $(BENCH_PENDING_DIR)/rtl/dorado_az.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL --top-module dorado_tb -Mdir $(BENCH_PENDING_DIR)/obj -o bench -j $(THREADS) -Itb \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/$(SRAM_MASTER).v tests/power/cells.sv \
	  $(patsubst rtl/dorado_az.sv,$(BENCH_PENDING_DIR)/rtl/dorado_az.sv,$(RTL_FILES)) $(BENCH_FILES) \
	  > $(BENCH_PENDING_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_PENDING_DIR)/build.log; exit 1; }
	$(BENCH_PENDING_DIR)/obj/bench +test=core_reset +period_ns=7.407 > $(BENCH_PENDING_DIR)/run.log 2>&1; \
	if [ "$$(tail -n 1 $(BENCH_PENDING_DIR)/run.log)" = "BENCH PASS" ]; then \
	  echo "bench-pending-selftest: FAILED, the core_reset run passed without the reset, log $(BENCH_PENDING_DIR)/run.log"; exit 1; fi
	grep -m 1 'BENCH FAIL' $(BENCH_PENDING_DIR)/run.log
	@echo "bench-pending-selftest: passed, the core_reset run failed without the reset of result_pending"

# The core_reset run, on a copy of the register block whose commits and register resets can number the set 0,
# the core's capture after a core reset, must fail: COMMIT_PENDING then reads 0 after a core reset for a set
# that no snapshot start has captured.
BENCH_COMMIT_DIR := build/bench_commit_pending

bench-commit-pending-selftest:
	rm -rf $(BENCH_COMMIT_DIR) && mkdir -p $(BENCH_COMMIT_DIR)/rtl
	sed -e "s/return (seq == 2'd3) ? 2'd1 : seq + 2'd1;/return seq + 2'd1;/" \
	  -e "s/status_word = {3'd0, 1'b1, 1'b0, 1'b0, 1'b1};/status_word = {3'd0, 1'b1, 1'b0, 1'b0, committed.seq != 2'd0};/" \
	  rtl/dorado_regs.sv > $(BENCH_COMMIT_DIR)/rtl/dorado_regs.sv
	! cmp -s rtl/dorado_regs.sv $(BENCH_COMMIT_DIR)/rtl/dorado_regs.sv
	test "$$(diff rtl/dorado_regs.sv $(BENCH_COMMIT_DIR)/rtl/dorado_regs.sv | grep -c '^>')" = 2
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL --top-module dorado_tb -Mdir $(BENCH_COMMIT_DIR)/obj -o bench -j $(THREADS) -Itb \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/$(SRAM_MASTER).v tests/power/cells.sv \
	  $(patsubst rtl/dorado_regs.sv,$(BENCH_COMMIT_DIR)/rtl/dorado_regs.sv,$(RTL_FILES)) $(BENCH_FILES) \
	  > $(BENCH_COMMIT_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_COMMIT_DIR)/build.log; exit 1; }
	$(BENCH_COMMIT_DIR)/obj/bench +test=core_reset +period_ns=7.407 > $(BENCH_COMMIT_DIR)/run.log 2>&1; \
	if grep -qx 'BENCH PASS' $(BENCH_COMMIT_DIR)/run.log; then \
	  echo "bench-commit-pending-selftest: FAILED, the core_reset run passed with a commit sequence that can take 0, log $(BENCH_COMMIT_DIR)/run.log"; exit 1; fi
	grep -m 1 'BENCH FAIL' $(BENCH_COMMIT_DIR)/run.log
	@echo "bench-commit-pending-selftest: passed, the core_reset run failed with a commit sequence that can take 0"

# everything a landing must pass, each step counted
CI_STEPS := model-test design-grades config-pair signoff-function lockstep ci-flow ci-equiv ci-early check-gating check-floorplan scan-sim xcheck \
  compact-ci-flow compact-ci-equiv compact-ci-early compact-check-floorplan compact-scan-sim \
  function-1024x64 1024x64-lockstep unit-ct unit-ct-1024x64 unit-ct-1024x64-selftest \
  unit-ct-memtest unit-ct-memtest-1024x64 unit-ct-memtest-selftest unit-az-reset unit-az-selftest 1024x64-xcheck \
  1024x64-ci-flow 1024x64-ci-equiv 1024x64-ci-early 1024x64-check-floorplan 1024x64-scan-sim

# Two lanes side by side: the sign-off command's simulation runs at 7 jobs, which place nothing, and the
# rest at the pinned thread count, 15 threads in all. No step of one lane writes a folder of the other.
CI_SIM_STEPS := model-test design-grades config-pair signoff-function
CI_SIM_THREADS := 7
CI_DIR := build/ci

ci test:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory ci-lane CI_LANE=sim CI_LANE_STEPS="$(CI_SIM_STEPS)" THREADS=$(CI_SIM_THREADS) \
	  > $(CI_DIR)/sim.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane CI_LANE=rest CI_LANE_STEPS="$(filter-out $(CI_SIM_STEPS),$(CI_STEPS))" \
	  > $(CI_DIR)/rest.log 2>&1; \
	wait; \
	cat $(CI_DIR)/sim.log $(CI_DIR)/rest.log; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx "ci: $$step passed" $(CI_DIR)/sim.log $(CI_DIR)/rest.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED or not run"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# one lane's steps in order, each timed
ci-lane:
	@test -n "$(CI_LANE_STEPS)"; \
	echo "ci: lane $(CI_LANE) at $(THREADS) threads"; \
	for step in $(CI_LANE_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then echo "ci: $$step passed"; \
	  else echo "ci: $$step FAILED"; fi; \
	  echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done

FORCE:
include tests/unit/unit.mk
include flow/route.mk
include flow/density.mk
include flow/spare_table.mk
include flow/fill.mk
include flow/spares.mk
include flow/views.mk
include flow/power.mk
include flow/pictures.mk
include grade/trunk.mk
include flow/ir_test.mk
