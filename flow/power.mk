# power by class and unit, the clock gates' open share, and the other corners, from a sign-off run
POWER_RUN ?= $(SIGNOFF_DIR)/$(firstword $(SIGNOFF_CONFIGS))
POWER_DIR ?= build/power
POWER_CORNERS := fast typ slow
CLOCK_SLEW_CHECKPOINT ?= 7_cts.odb

.PHONY: power-report power-corners clock-slew

power-report:
	python3 scripts/power_report.py $(POWER_RUN) --def $(FLOW_DIR)/final.def --out $(POWER_DIR)

# each corner in a session of its own
power-corners:
	mkdir -p $(POWER_DIR)
	for corner in $(POWER_CORNERS); do \
	  spef=$$(ls $(POWER_RUN)/parasitics/$${corner}_*.spef) || exit 1; \
	  $(call layout,flow/power_corners.tcl,$(POWER_DIR)/corner_$${corner}.log,CHECKPOINT=final.odb CORNER=$${corner} SPEF=$$spef \
	    ACTIVITY=$(POWER_RUN)/activity/activity.tcl REPORT=$(POWER_DIR)/corner_$${corner}.rpt) || exit 1; \
	done
	python3 scripts/power_corners.py $(POWER_RUN)/report.json $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/corner_$(corner).rpt) \
	  > $(POWER_DIR)/corners.rpt
	@cat $(POWER_DIR)/corners.rpt

# worst clock transition at the register clock pins, typical corner, at a checkpoint
clock-slew:
	$(call layout,flow/clock_slew.tcl,$(LOGS)/clock_slew.log,CHECKPOINT=$(CLOCK_SLEW_CHECKPOINT) SLEW_LIMIT=150 \
	  REPORT=$(FLOW_DIR)/reports/clock_slew_$(basename $(CLOCK_SLEW_CHECKPOINT)).rpt)
	@cat $(FLOW_DIR)/reports/clock_slew_$(basename $(CLOCK_SLEW_CHECKPOINT)).rpt

# power in the memory self-test: a zero-delay run of the layout's netlist through the test, the logic's power
# over a window of it, and the SRAM's test power from the Liberty
POWER_TEST_ROOT ?= build/power_test
POWER_TEST_DIR ?= $(POWER_TEST_ROOT)/$(LAYOUT)
POWER_TEST_NETLIST ?= $(FLOW_DIR)/final.v
POWER_TEST_CHECKPOINT ?= $(FLOW_DIR)/final.odb
POWER_TEST_WINDOW_START ?= 10000
POWER_TEST_WINDOW_CYCLES ?= 30000
POWER_TEST_TIMEOUT ?= 3600
POWER_TEST_BENCH := tests/power/memtest_power_tb.sv
POWER_TEST_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_MODELS)/$(SRAM_MASTER).v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# extraction of the sign-off run where there is one, else that of the views, else one made in the run
POWER_TEST_SPEF ?= $(firstword $(wildcard $(POWER_RUN)/parasitics/typ_*.spef) $(wildcard $(VIEWS_DIR)/$(TOP).typ.spef))

.PHONY: power-test power-test-inputs power-test-synth power-test-sim power-test-selftest

# The run is timed at the 135 MHz period, half a period rounded to the simulator's 1 ps.
power-test-sim:
	@for file in $(POWER_TEST_NETLIST) $(POWER_TEST_BENCH) $(POWER_TEST_MODELS); do \
	  test -f $$file || { echo "power test: $$file is missing" >&2; exit 1; }; \
	done
	@grep -q 'u_ct\.u_memtest\.' $(POWER_TEST_NETLIST) || \
	  { echo "power test: $(POWER_TEST_NETLIST) has no u_ct.u_memtest, so it predates the memory self-test" >&2; exit 1; }
	mkdir -p $(POWER_TEST_DIR)
	rm -f $(POWER_TEST_DIR)/window.vcd $(POWER_TEST_DIR)/sim.log
	{ echo +define+FUNCTIONAL; echo -nospecify; echo $(POWER_TEST_NETLIST); echo $(POWER_TEST_BENCH); \
	  for model in $(POWER_TEST_MODELS); do echo "-v $$model"; done; } > $(POWER_TEST_DIR)/files.f
	half_ps=$$(awk '$$1 == "create_clock" && $$3 == "clk" { printf "%.0f", $$5 * 500 }' constraints/clocks_135.sdc); \
	test -n "$$half_ps" || { echo "power test: no clk period in constraints/clocks_135.sdc" >&2; exit 1; }; \
	start=$$(date +%s); \
	timeout $(POWER_TEST_TIMEOUT) $(SIM) -f $(POWER_TEST_DIR)/files.f --top memtest_power_tb +half_ps=$$half_ps \
	  +window_start=$(POWER_TEST_WINDOW_START) +window_cycles=$(POWER_TEST_WINDOW_CYCLES) \
	  +vcd=$(POWER_TEST_DIR)/window.vcd > $(POWER_TEST_DIR)/sim.log 2>&1; \
	status=$$?; \
	echo "power test: simulation took $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E '^(memtest power|MEMTEST)' $(POWER_TEST_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^MEMTEST POWER PASS' $(POWER_TEST_DIR)/sim.log || \
	  { tail -n 20 $(POWER_TEST_DIR)/sim.log; exit 1; }
	test -s $(POWER_TEST_DIR)/window.vcd

# power report INPUTS, after the simulation
define power_test_report
test -f scripts/sram_test_power.py || { echo "power test: scripts/sram_test_power.py is missing" >&2; exit 1; }
python3 scripts/sram_test_power.py --macro $(SRAM_MASTER) --tsv $(POWER_TEST_DIR)/sram_test.tsv > $(POWER_TEST_DIR)/sram_test.txt
rm -f $(POWER_TEST_DIR)/power_test.rpt
$(call layout,flow/power_test.tcl,$(POWER_TEST_DIR)/power_test.log,$(1) VCD=$(POWER_TEST_DIR)/window.vcd \
  SIM_LOG=$(POWER_TEST_DIR)/sim.log SRAM_TABLE=$(POWER_TEST_DIR)/sram_test.tsv SRAM_BANKS=$(SRAM_BANKS) \
  CLOCK_MHZ="$(subst _,.,$(LAYOUT_GRADES))" REPORT=$(POWER_TEST_DIR)/power_test.rpt)
@cat $(POWER_TEST_DIR)/power_test.rpt
endef

# the routed layout; an extraction older than the layout is refused before the simulation starts
power-test-inputs:
	@test -f $(POWER_TEST_CHECKPOINT) || { echo "power test: $(POWER_TEST_CHECKPOINT) is missing" >&2; exit 1; }
	@test -z "$(POWER_TEST_SPEF)" || test $(POWER_TEST_SPEF) -nt $(POWER_TEST_CHECKPOINT) || \
	  { echo "power test: $(POWER_TEST_SPEF) is older than $(POWER_TEST_CHECKPOINT)" >&2; exit 1; }

power-test: power-test-inputs power-test-sim
	$(call power_test_report,CHECKPOINT=$(POWER_TEST_CHECKPOINT) \
	  $(if $(POWER_TEST_SPEF),SPEF=$(POWER_TEST_SPEF),EXTRACTED_SPEF=$(POWER_TEST_DIR)/typ.spef))

# the synthesized netlist, without wires, before a layout exists
power-test-synth: POWER_TEST_NETLIST := $(NETLIST)
power-test-synth: POWER_TEST_DIR := $(POWER_TEST_DIR)/synth
power-test-synth: power-test-sim
	$(call power_test_report,NETLIST=$(NETLIST))

# a copy of the RTL whose comparison fails every read must stop the testbench on FAIL
power-test-selftest:
	rm -rf $(POWER_TEST_DIR)/selftest && mkdir -p $(POWER_TEST_DIR)/selftest
	sed 's/(rd_data != expected)/(rd_data == expected)/' rtl/dorado_memtest.sv > $(POWER_TEST_DIR)/selftest/dorado_memtest.sv
	! cmp -s rtl/dorado_memtest.sv $(POWER_TEST_DIR)/selftest/dorado_memtest.sv
	! timeout $(POWER_TEST_TIMEOUT) $(SIM) +define+FUNCTIONAL \
	  $(patsubst rtl/dorado_memtest.sv,$(POWER_TEST_DIR)/selftest/dorado_memtest.sv,$(RTL_FILES)) $(POWER_TEST_BENCH) \
	  $(addprefix -v ,$(POWER_TEST_MODELS)) --top memtest_power_tb > $(POWER_TEST_DIR)/selftest/sim.log 2>&1
	grep 'MEMTEST POWER FAIL: BUSY 0 DONE 1 FAIL 1 REFUSED 0 BANK_FAIL $(if $(filter 4,$(SRAM_BANKS)),00001111,11111111)' \
	  $(POWER_TEST_DIR)/selftest/sim.log
