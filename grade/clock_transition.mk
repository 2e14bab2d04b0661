# The sign-off command's extraction of the layout, one file for each corner. The hand-off views' parasitics
# give the long Metal5 lines of the tree less resistance, and so sharper edges than sign-off sees.
SIGNOFF_DIR ?= build/signoff
CLOCK_TRANSITION_DB ?= $(FLOW_DIR)/final.odb
CLOCK_TRANSITION_PARASITICS ?= $(SIGNOFF_DIR)/$(firstword $(SIGNOFF_CONFIGS))/parasitics
clock_transition_spef_slow := slow_1p08V_125C
clock_transition_spef_typ := typ_1p20V_25C
clock_transition_spef_fast := fast_1p32V_m40C
CLOCK_TRANSITION_DIR ?= $(FLOW_DIR)/clock_transition
CLOCK_TRANSITION_REPORT ?= $(FLOW_DIR)/reports/clock_transition.rpt
CLOCK_TRANSITION_CORNERS := slow typ fast
CLOCK_TRANSITION_MODES := func shift
CLOCK_TRANSITION_CHECK := $(CLOCK_TRANSITION_DIR)/check
CLOCK_TRANSITION_TEST := $(CLOCK_TRANSITION_DIR)/selftest
CLOCK_TRANSITION_INPUTS := $(CLOCK_TRANSITION_DB) $(GRADE_DIR)/grade.tcl \
  $(foreach corner,$(CLOCK_TRANSITION_CORNERS),$(CLOCK_TRANSITION_PARASITICS)/$(clock_transition_spef_$(corner)).spef)

.PHONY: clock-transition clock-transition-selftest

# session CORNER, MODE, DATABASE, TABLE, SPEF folder if not the sign-off's, with the corner's role for the
# grade's derates
clock_transition_session = $(call layout,grade/clock_transition.tcl,$(basename $(strip $(4))).log,CORNER=$(1) \
  MODE=$(2) SIGNOFF_ROLE=$(role_$(1)) CLOCK_TRANSITION_DB=$(strip $(3)) \
  CLOCK_TRANSITION_SPEF=$(or $(strip $(5)),$(CLOCK_TRANSITION_PARASITICS))/$(clock_transition_spef_$(1)).spef \
  CLOCK_TRANSITION_TABLE=$(strip $(4)))

# every corner and mode of a folder's tables, for grade/clock_transition.py
clock_transition_cases = $(foreach corner,$(CLOCK_TRANSITION_CORNERS),$(foreach mode,$(CLOCK_TRANSITION_MODES),\
  --case $(corner) $(mode) $(1)/$(mode)_$(corner).tsv))

# A session that fails leaves no table, which the summary counts as missing.
define clock_transition_run
( $(call clock_transition_session,$(1),$(2),$(CLOCK_TRANSITION_DB),$(CLOCK_TRANSITION_CHECK)/$(2)_$(1).tsv) ) || \
  echo "$(1) $(2)" >> $(CLOCK_TRANSITION_CHECK)/failed.txt

endef

# CLOCK_TRANSITION_LIMIT, for the self-test, can only tighten the grade's limit
clock-transition: $(CLOCK_TRANSITION_INPUTS)
	rm -rf $(CLOCK_TRANSITION_CHECK)
	mkdir -p $(CLOCK_TRANSITION_CHECK) $(dir $(CLOCK_TRANSITION_REPORT))
	$(foreach corner,$(CLOCK_TRANSITION_CORNERS),$(foreach mode,$(CLOCK_TRANSITION_MODES),\
	  $(call clock_transition_run,$(corner),$(mode))))
	python3 grade/clock_transition.py $(call clock_transition_cases,$(CLOCK_TRANSITION_CHECK)) \
	  $(if $(CLOCK_TRANSITION_LIMIT),--limit $(CLOCK_TRANSITION_LIMIT)) --report $(CLOCK_TRANSITION_REPORT); \
	  status=$$?; \
	  if [ -e $(CLOCK_TRANSITION_CHECK)/failed.txt ]; then \
	    sed 's/^/clock transition: FAIL session /' $(CLOCK_TRANSITION_CHECK)/failed.txt; exit 1; fi; \
	  exit $$status

# The whole check with the limit at 0.05 ns must fail and list pins, and a limit above the grade's must be
# refused. A copy whose longest clock buffer wire is driven by the weakest buffer must fail on that buffer,
# and a missing SPEF, a missing checkpoint, a missing case, an unknown line and a table without pins must
# each fail. The sessions that must fail run in subshells, since the layout call exits on failure.
clock-transition-selftest: $(CLOCK_TRANSITION_INPUTS)
	rm -rf $(CLOCK_TRANSITION_TEST)
	mkdir -p $(CLOCK_TRANSITION_TEST)
	! $(MAKE) --no-print-directory clock-transition CLOCK_TRANSITION_LIMIT=0.05 \
	  CLOCK_TRANSITION_DIR=$(CLOCK_TRANSITION_TEST)/low CLOCK_TRANSITION_REPORT=$(CLOCK_TRANSITION_TEST)/low.rpt \
	  > $(CLOCK_TRANSITION_TEST)/low.out 2>&1
	grep -E '^clock transition: worst .*, [1-9][0-9]* pins over 0.05 ns$$' $(CLOCK_TRANSITION_TEST)/low.out
	test "$$(grep -c '^clock transition: FAIL .* pins over 0.05 ns$$' $(CLOCK_TRANSITION_TEST)/low.out)" -eq 6
	grep -m 3 '^  over: ' $(CLOCK_TRANSITION_TEST)/low.out
	! python3 grade/clock_transition.py $(call clock_transition_cases,$(CLOCK_TRANSITION_TEST)/low/check) \
	  --limit 1.0 --report $(CLOCK_TRANSITION_TEST)/loose.rpt 2> $(CLOCK_TRANSITION_TEST)/loose.out
	grep 'would loosen the grade' $(CLOCK_TRANSITION_TEST)/loose.out
	$(call layout,grade/clock_transition_break.tcl,$(CLOCK_TRANSITION_TEST)/break.log,\
	  CLOCK_TRANSITION_DB=$(CLOCK_TRANSITION_DB) CLOCK_TRANSITION_OUT=$(CLOCK_TRANSITION_TEST)/weak.odb \
	  CLOCK_TRANSITION_EXPECT=$(CLOCK_TRANSITION_TEST)/expected.txt)
	grep '^clock transition break:' $(CLOCK_TRANSITION_TEST)/break.log
	$(call clock_transition_session,slow,func,$(CLOCK_TRANSITION_TEST)/weak.odb,$(CLOCK_TRANSITION_TEST)/weak.tsv)
	! python3 grade/clock_transition.py --case slow func $(CLOCK_TRANSITION_TEST)/weak.tsv \
	  --report $(CLOCK_TRANSITION_TEST)/weak.rpt > $(CLOCK_TRANSITION_TEST)/weak.out
	grep -F "  over: $$(cat $(CLOCK_TRANSITION_TEST)/expected.txt) (sg13g2_buf_1)" $(CLOCK_TRANSITION_TEST)/weak.out
	! ( $(call clock_transition_session,slow,func,$(CLOCK_TRANSITION_DB),$(CLOCK_TRANSITION_TEST)/no_spef.tsv,\
	  $(CLOCK_TRANSITION_TEST)/absent) ) > /dev/null
	grep 'clock transition: no file' $(CLOCK_TRANSITION_TEST)/no_spef.log
	! ( $(call clock_transition_session,slow,func,$(CLOCK_TRANSITION_TEST)/absent.odb,\
	  $(CLOCK_TRANSITION_TEST)/no_db.tsv) ) > /dev/null
	grep 'clock transition: no file' $(CLOCK_TRANSITION_TEST)/no_db.log
	test ! -e $(CLOCK_TRANSITION_TEST)/no_spef.tsv -a ! -e $(CLOCK_TRANSITION_TEST)/no_db.tsv
	! python3 grade/clock_transition.py --case slow func $(CLOCK_TRANSITION_TEST)/weak.tsv \
	  --case slow shift $(CLOCK_TRANSITION_TEST)/absent.tsv --report $(CLOCK_TRANSITION_TEST)/missing.rpt \
	  > $(CLOCK_TRANSITION_TEST)/missing.out
	grep '^clock transition: FAIL slow shift: no table' $(CLOCK_TRANSITION_TEST)/missing.out
	{ cat $(CLOCK_TRANSITION_TEST)/low/check/func_slow.tsv; echo 'slew 0.1'; } > $(CLOCK_TRANSITION_TEST)/unknown.tsv
	! python3 grade/clock_transition.py --case slow func $(CLOCK_TRANSITION_TEST)/unknown.tsv \
	  --report $(CLOCK_TRANSITION_TEST)/unknown.rpt > $(CLOCK_TRANSITION_TEST)/unknown.out
	grep "^clock transition: FAIL slow func: line [0-9]* not understood: 'slew 0.1'" \
	  $(CLOCK_TRANSITION_TEST)/unknown.out
	sed -e '/^pin\t/d' -e 's/^end\t.*/end\t0/' $(CLOCK_TRANSITION_TEST)/low/check/func_slow.tsv \
	  > $(CLOCK_TRANSITION_TEST)/empty.tsv
	! python3 grade/clock_transition.py --case slow func $(CLOCK_TRANSITION_TEST)/empty.tsv \
	  --report $(CLOCK_TRANSITION_TEST)/empty.rpt > $(CLOCK_TRANSITION_TEST)/empty.out
	grep '^clock transition: FAIL slow func: no clock pins found' $(CLOCK_TRANSITION_TEST)/empty.out
	@echo "clock transition selftest: the low limit, the loose limit, the weak buffer, the missing SPEF and" \
	  "checkpoint, the missing case, the unknown line and the table without pins each failed"
