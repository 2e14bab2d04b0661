# clock insertion and slack of the routed block with the chip's metal fill, on a copy of the database, at
# each speed grade
FILL_DIR ?= build/fill
FILL_REPORTS := $(foreach grade,$(LAYOUT_GRADES),$(FILL_DIR)/$(grade)/fill_margin.rpt)

.PHONY: fill-margin fill-margin-selftest fill-paths

# The kit's filler keeps 0.42 um from other metal on Metal1 to Metal5, closer than the platform's 1.0 um.
$(FILL_DIR)/fill_close.json: $(PLATFORM_DIR)/fill.json
	mkdir -p $(@D)
	sed 's/"space_to_non_fill":\( *\)1\.0$$/"space_to_non_fill":\10.42/' $< > $@
	test $$(grep -c '"space_to_non_fill": *0\.42$$' $@) -eq 5

$(FILL_DIR)/final.odb: $(FLOW_DIR)/final.odb
	mkdir -p $(@D)
	cp $< $@

$(FILL_DIR)/%/fill_margin.rpt: $(FILL_DIR)/final.odb $(FILL_DIR)/fill_close.json flow/fill_margin.tcl \
  flow/open_corners.tcl flow/settings.tcl constraints/clocks_%.sdc constraints/func.sdc constraints/shift.sdc
	$(call layout,flow/fill_margin.tcl,$(@D)/fill_margin.log,FILL_DIR=$(FILL_DIR) FILL_OUT=$(@D) SPEED_GRADE=$*)

# setup and hold with the chip's fill must not be negative at either grade
fill-margin: $(FILL_REPORTS)
	python3 scripts/fill_check.py $(FILL_REPORTS)

# a report whose filled setup at the slow corner is negative must fail
fill-margin-selftest: $(FILL_REPORTS)
	mkdir -p $(FILL_DIR)/selftest
	sed -E 's/^(close +slow( +[-0-9.]+){6}) +[-0-9.]+/\1  -0.0010/' $(firstword $(FILL_REPORTS)) > $(FILL_DIR)/selftest/fill_margin.rpt
	! cmp -s $(firstword $(FILL_REPORTS)) $(FILL_DIR)/selftest/fill_margin.rpt
	! python3 scripts/fill_check.py $(FILL_DIR)/selftest/fill_margin.rpt > $(FILL_DIR)/selftest/check.out
	grep '^fill margin: FAIL .* close fill, slow corner: setup -0.0010 ns' $(FILL_DIR)/selftest/check.out

# nets that carry the fill's setup cost on the worst paths, at the slow corner of the 135 MHz grade
FILL_PATHS_REPORT := $(FILL_DIR)/135/fill_paths.rpt

$(FILL_PATHS_REPORT): $(FILL_DIR)/final.odb $(FILL_DIR)/fill_close.json flow/fill_paths.tcl flow/open_corners.tcl \
  flow/settings.tcl constraints/clocks_135.sdc constraints/func.sdc constraints/shift.sdc
	$(call layout,flow/fill_paths.tcl,$(@D)/fill_paths.log,FILL_DIR=$(FILL_DIR) FILL_OUT=$(@D) SPEED_GRADE=135)

fill-paths: $(FILL_PATHS_REPORT)
	sed -n '2p;/^summary/,/^$$/p' $<
