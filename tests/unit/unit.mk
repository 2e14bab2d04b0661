# unit benches of the azimuth pass and the corner turn
.PHONY: unit-az unit-az-reset unit-az-selftest unit-ct unit-ct-1024x64 unit-ct-1024x64-selftest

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
UNIT_CT_FILES := rtl/dorado_pkg.sv rtl/dorado_cg.sv rtl/dorado_sram.sv rtl/dorado_ct.sv tests/unit/ct_tb.sv
UNIT_CT_1024X64_FILES := rtl/dorado_pkg.sv rtl/dorado_cg.sv rtl/mem1024/dorado_sram.sv rtl/mem1024/dorado_ct.sv \
  tests/unit/ct_1024x64_tb.sv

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
