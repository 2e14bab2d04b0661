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
