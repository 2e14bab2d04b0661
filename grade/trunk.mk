TRUNK_TEST := build/clock_trunk/selftest
TRUNK_INPUTS = CLOCK_TRUNK_LIB="$(TRUNK_LIBS)" CLOCK_TRUNK_SDC="$(FUNC_SDC)"

.PHONY: clock-trunk-selftest

# A copy with one trunk wire moved to Metal3 and one cut to minimum width must fail on both of them. The
# report is expected to exit non-zero, so its call sits in a subshell that may fail.
clock-trunk-selftest: $(FLOW_DIR)/final.odb
	rm -rf $(TRUNK_TEST)
	$(call layout,grade/clock_trunk_break.tcl,$(TRUNK_TEST)/break.log,$(TRUNK_INPUTS) CLOCK_TRUNK_DB=$< CLOCK_TRUNK_OUT=$(TRUNK_TEST)/broken.odb CLOCK_TRUNK_EXPECT=$(TRUNK_TEST)/expected.txt)
	test "$$(wc -l < $(TRUNK_TEST)/expected.txt)" -eq 2
	if ( $(call layout,grade/clock_trunk_report.tcl,$(TRUNK_TEST)/report.log,$(TRUNK_INPUTS) CLOCK_TRUNK_DB=$(TRUNK_TEST)/broken.odb) ) > /dev/null; then \
	  echo "clock trunk selftest: the broken copy passed"; exit 1; fi
	test "$$(grep -c -x -F -f $(TRUNK_TEST)/expected.txt $(TRUNK_TEST)/report.log)" -eq 2
	grep -x -F -f $(TRUNK_TEST)/expected.txt $(TRUNK_TEST)/report.log
	grep -E '^clock trunk: .*, [1-9][0-9]* off the rule,' $(TRUNK_TEST)/report.log
