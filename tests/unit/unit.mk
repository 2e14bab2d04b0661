# unit benches of the azimuth pass and the corner turn
.PHONY: unit-az unit-az-reset unit-az-selftest unit-ct unit-ct-1024x64 unit-ct-1024x64-selftest
.PHONY: unit-ct-memtest unit-ct-memtest-1024x64 unit-ct-memtest-selftest

UNIT_DIR := build/unit
PDK_ROOT ?= /opt/pdk
UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the clock gate's cell and the macro models, as scripts/xcheck.py takes them
UNIT_CELLS := -v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
unit_sram = -v $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(1)_c2_bm_bist.v \
  -v $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNIT_AZ_LANES := rtl/dorado_pkg.sv rtl/dorado_cg.sv rtl/dorado_trig_rom.sv rtl/dorado_coef_gen.sv rtl/dorado_cmul.sv \
  rtl/dorado_lane_feed.sv rtl/dorado_lane.sv
UNIT_AZ_FILES := $(UNIT_AZ_LANES) rtl/dorado_az.sv tests/unit/az_tb.sv
UNIT_CT_RTL := rtl/dorado_pkg.sv rtl/dorado_cg.sv rtl/dorado_memtest.sv rtl/dorado_sram.sv rtl/dorado_ct.sv
UNIT_CT_1024X64_RTL := rtl/dorado_pkg.sv rtl/dorado_cg.sv rtl/dorado_memtest.sv rtl/mem1024/dorado_sram.sv \
  rtl/mem1024/dorado_ct.sv
UNIT_CT_FILES := $(UNIT_CT_RTL) tests/unit/ct_tb.sv
UNIT_CT_1024X64_FILES := $(UNIT_CT_1024X64_RTL) tests/unit/ct_1024x64_tb.sv
# the project's own macro model, which takes one fault, in place of the kit's
UNIT_MEMTEST_BENCH := tests/unit/sram_fault.sv tests/unit/ct_memtest_tb.sv

# unit_run NAME, SOURCES, MODELS, TOP, PLUSARGS: the log in $(UNIT_DIR)/NAME.log, the exit status in NAME.rc
unit_run = mkdir -p $(UNIT_DIR) && rm -f $(UNIT_DIR)/$(1).log $(UNIT_DIR)/$(1).rc && \
  { $(SIM) +define+FUNCTIONAL --timescale 1ns/1ps $(2) $(3) --top $(4) $(5) > $(UNIT_DIR)/$(1).log 2>&1; \
    echo $$? > $(UNIT_DIR)/$(1).rc; }

# a run passes on exit 0 with BENCH PASS as its last line
unit_pass = if [ "$$(cat $(UNIT_DIR)/$(1).rc)" = 0 ] && [ "$$(tail -n 1 $(UNIT_DIR)/$(1).log)" = "BENCH PASS" ]; then \
    echo "$(1): BENCH PASS"; \
  else tail -n 20 $(UNIT_DIR)/$(1).log; echo "$(1): FAILED, exit $$(cat $(UNIT_DIR)/$(1).rc), log $(UNIT_DIR)/$(1).log"; exit 1; fi

# the azimuth pass through back-to-back snapshots, gaps, held buffers and aborts
unit-az:
	@$(call unit_run,az,$(UNIT_AZ_FILES),$(UNIT_CELLS),az_tb,)
	@$(call unit_pass,az)

# a core reset at every cycle of a snapshot's first three slots, each followed by an idle check
unit-az-reset:
	@$(call unit_run,az_reset,$(UNIT_AZ_FILES),$(UNIT_CELLS),az_tb,+core_reset)
	@$(call unit_pass,az_reset)

# the pass with result_pending left out of the reset must fail the reset run on busy after a reset
UNIT_AZ_MUTANT := $(UNIT_DIR)/az_mutant
unit-az-selftest:
	@mkdir -p $(UNIT_AZ_MUTANT)
	@sed "/if (!rst_n) begin/{n;s/result_pending <= 1'b0;/result_pending <= result_pending;/}" rtl/dorado_az.sv \
	  > $(UNIT_AZ_MUTANT)/dorado_az.sv
	@if cmp -s rtl/dorado_az.sv $(UNIT_AZ_MUTANT)/dorado_az.sv; then \
	  echo "unit-az-selftest: FAILED, no reset of result_pending found in rtl/dorado_az.sv"; exit 1; fi
	@$(call unit_run,az_no_pending_reset,$(UNIT_AZ_LANES) $(UNIT_AZ_MUTANT)/dorado_az.sv tests/unit/az_tb.sv,$(UNIT_CELLS),az_tb,+core_reset)
	@if [ "$$(cat $(UNIT_DIR)/az_no_pending_reset.rc)" = 0 ] && \
	    [ "$$(tail -n 1 $(UNIT_DIR)/az_no_pending_reset.log)" = "BENCH PASS" ]; then \
	  echo "unit-az-selftest: FAILED, the run without the reset passed, log $(UNIT_DIR)/az_no_pending_reset.log"; exit 1; fi
	@grep -qE 'busy in [1-9][0-9]* of [0-9]+ cycles from a core reset .*pending 1' $(UNIT_DIR)/az_no_pending_reset.log || \
	  { tail -n 20 $(UNIT_DIR)/az_no_pending_reset.log; \
	    echo "unit-az-selftest: FAILED, the run failed without busy after a reset, log $(UNIT_DIR)/az_no_pending_reset.log"; exit 1; }
	@grep -E -m 1 'busy in [1-9][0-9]* of [0-9]+ cycles from a core reset .*pending 1' $(UNIT_DIR)/az_no_pending_reset.log
	@echo "unit-az-selftest: passed, the run without the reset failed on busy after a core reset"

# the released corner turn with eight 512x64 banks
unit-ct:
	@$(call unit_run,ct,$(UNIT_CT_FILES),$(UNIT_CELLS) $(call unit_sram,512x64),ct_tb,)
	@$(call unit_pass,ct)

# the memory derivative's corner turn with four 1024x64 banks
unit-ct-1024x64:
	@$(call unit_run,ct_1024x64,$(UNIT_CT_1024X64_FILES),$(UNIT_CELLS) $(call unit_sram,1024x64),ct_1024x64_tb,)
	@$(call unit_pass,ct_1024x64)

# two writes of one bank on consecutive cycles must fail the run on the corner turn's a_bank_rest
unit-ct-1024x64-selftest:
	@$(call unit_run,ct_1024x64_same_bank,$(UNIT_CT_1024X64_FILES),$(UNIT_CELLS) $(call unit_sram,1024x64),ct_1024x64_tb,+same_bank)
	@if [ "$$(cat $(UNIT_DIR)/ct_1024x64_same_bank.rc)" = 0 ] && \
	    [ "$$(tail -n 1 $(UNIT_DIR)/ct_1024x64_same_bank.log)" = "BENCH PASS" ]; then \
	  echo "unit-ct-1024x64-selftest: FAILED, the same-bank run passed, log $(UNIT_DIR)/ct_1024x64_same_bank.log"; exit 1; fi
	@grep -qE 'g_bank\[[0-3]\]\.a_bank_rest' $(UNIT_DIR)/ct_1024x64_same_bank.log || \
	  { tail -n 20 $(UNIT_DIR)/ct_1024x64_same_bank.log; \
	    echo "unit-ct-1024x64-selftest: FAILED, the run failed without a_bank_rest, log $(UNIT_DIR)/ct_1024x64_same_bank.log"; exit 1; }
	@grep -E -B1 'g_bank\[[0-3]\]\.a_bank_rest' $(UNIT_DIR)/ct_1024x64_same_bank.log | head -n 2
	@echo "unit-ct-1024x64-selftest: passed, the same-bank run failed on a_bank_rest"

# The memory self-test on every bank against the fault model: no fault, CHECK, each fault on the first, a
# middle and the last bank, and a core reset in a test, in three parts side by side, with a fourth run
# that sends the snapshots through the kit's model after a test. Each run takes one thread.
UNIT_MEMTEST_PARTS := 0 1 2

# unit_memtest NAME, SOURCES, DEFINES, AFTER_NAME, AFTER_SOURCES, AFTER_MODELS, AFTER_TOP
unit_memtest = for part in $(UNIT_MEMTEST_PARTS); do \
    ( $(call unit_run,$(1)_$$part,$(2) $(UNIT_MEMTEST_BENCH),$(3) $(UNIT_CELLS),ct_memtest_tb,+part=$$part +parts=$(words $(UNIT_MEMTEST_PARTS))) ) & \
  done; \
  ( $(call unit_run,$(4),$(5),$(6),$(7),+memtest) ) & \
  wait; \
  failed=0; \
  for run in $(addprefix $(1)_,$(UNIT_MEMTEST_PARTS)) $(4); do \
    grep -hE '^(ct_memtest|ct_tb|ct_1024x64_tb)[a-z_0-9]*: ' $(UNIT_DIR)/$$run.log; \
    if [ "$$(cat $(UNIT_DIR)/$$run.rc)" = 0 ] && [ "$$(tail -n 1 $(UNIT_DIR)/$$run.log)" = "BENCH PASS" ]; then \
      echo "$$run: BENCH PASS"; \
    else tail -n 20 $(UNIT_DIR)/$$run.log; echo "$$run: FAILED, exit $$(cat $(UNIT_DIR)/$$run.rc), log $(UNIT_DIR)/$$run.log"; \
      failed=1; fi; \
  done; \
  test $$failed = 0

unit-ct-memtest: THREADS := 1
unit-ct-memtest:
	@$(call unit_memtest,ct_memtest,$(UNIT_CT_RTL),,ct_after_memtest,$(UNIT_CT_FILES),$(UNIT_CELLS) $(call unit_sram,512x64),ct_tb)

unit-ct-memtest-1024x64: THREADS := 1
unit-ct-memtest-1024x64:
	@$(call unit_memtest,ct_memtest_1024x64,$(UNIT_CT_1024X64_RTL),+define+CT_1024X64,ct_1024x64_after_memtest,$(UNIT_CT_1024X64_FILES),$(UNIT_CELLS) $(call unit_sram,1024x64),ct_1024x64_tb)

# A stuck cell in a middle bank of each corner turn, with the model's faults switched off, must fail the
# run on that bank's bank_fail bit.
unit-ct-memtest-selftest: THREADS := 1
unit-ct-memtest-selftest:
	@( $(call unit_run,ct_memtest_fault_off,$(UNIT_CT_RTL) $(UNIT_MEMTEST_BENCH),$(UNIT_CELLS),ct_memtest_tb,+fault=stuck_cell +fault_bank=3 +fault_addr=200 +fault_bit=40 +fault_value=1 +fault_off) ) & \
	( $(call unit_run,ct_memtest_1024x64_fault_off,$(UNIT_CT_1024X64_RTL) $(UNIT_MEMTEST_BENCH),+define+CT_1024X64 $(UNIT_CELLS),ct_memtest_tb,+fault=stuck_cell +fault_bank=2 +fault_addr=700 +fault_bit=9 +fault_value=0 +fault_off) ) & \
	wait; \
	failed=0; \
	for check in ct_memtest_fault_off:00001000 ct_memtest_1024x64_fault_off:00000100; do \
	  run=$${check%%:*}; bits=$${check##*:}; \
	  if [ "$$(cat $(UNIT_DIR)/$$run.rc)" = 0 ] && [ "$$(tail -n 1 $(UNIT_DIR)/$$run.log)" = "BENCH PASS" ]; then \
	    echo "unit-ct-memtest-selftest: FAILED, $$run passed without its fault, log $(UNIT_DIR)/$$run.log"; failed=1; \
	  elif grep -qE "BENCH FAIL stuck_cell .*bank_fail 00000000, expected 0 0 $$bits" $(UNIT_DIR)/$$run.log; then \
	    grep -m 1 -E "BENCH FAIL stuck_cell .*bank_fail" $(UNIT_DIR)/$$run.log; \
	  else tail -n 20 $(UNIT_DIR)/$$run.log; \
	    echo "unit-ct-memtest-selftest: FAILED, $$run failed without the missing bank_fail bit, log $(UNIT_DIR)/$$run.log"; failed=1; fi; \
	done; \
	test $$failed = 0 && echo "unit-ct-memtest-selftest: passed, both runs without the fault failed on the bank's bank_fail bit"
