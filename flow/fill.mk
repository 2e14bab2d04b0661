# clock insertion and slack of the routed block with the chip's metal fill, on a copy of the database
FILL_DIR ?= build/fill

.PHONY: fill-margin

# The kit's filler keeps 0.42 um from other metal on Metal1 to Metal5, closer than the platform's 1.0 um.
$(FILL_DIR)/fill_close.json: $(PLATFORM_DIR)/fill.json
	mkdir -p $(@D)
	sed 's/"space_to_non_fill":\( *\)1\.0$$/"space_to_non_fill":\10.42/' $< > $@
	test $$(grep -c '"space_to_non_fill": *0\.42$$' $@) -eq 5

$(FILL_DIR)/final.odb: $(FLOW_DIR)/final.odb
	mkdir -p $(@D)
	cp $< $@

$(FILL_DIR)/fill_margin.rpt: $(FILL_DIR)/final.odb $(FILL_DIR)/fill_close.json flow/fill_margin.tcl \
  flow/open_corners.tcl flow/settings.tcl
	$(call layout,flow/fill_margin.tcl,$(FILL_DIR)/fill_margin.log,FILL_DIR=$(FILL_DIR))

fill-margin: $(FILL_DIR)/fill_margin.rpt
	@cat $<
