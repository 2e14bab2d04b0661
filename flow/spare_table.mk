# the spare groups nearest to each unit, for the specification
SPARE_DEF ?= $(FLOW_DIR)/final.def
SPARE_TABLE ?= doc/generated/spares.rst
SPARE_TEST ?= build/spare_table_selftest
SPARE_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_MASTER).lef
spare_script = python3 scripts/spare_table.py $(addprefix --lef ,$(SPARE_LEFS)) --settings flow/settings.tcl
spare_table = $(spare_script) --layout $(LAYOUT)
# the DEF read as the other layout must fail
spare_other_layout = $(if $(filter wide,$(LAYOUT)),compact,wide)

.PHONY: spare-table spare-table-selftest

# The DEF is not a prerequisite, so that the table never starts the route stages again.
spare-table:
	@test -f $(SPARE_DEF) || { echo "$(SPARE_DEF) is missing, so run the layout flow first" >&2; exit 1; }
	mkdir -p $(dir $(SPARE_TABLE))
	$(spare_table) $(SPARE_DEF) --out $(SPARE_TABLE)

# a copy without the spare cells, one cut short and the DEF read as the other layout must all fail
spare-table-selftest:
	@test -f $(SPARE_DEF) || { echo "$(SPARE_DEF) is missing, so run the layout flow first" >&2; exit 1; }
	rm -rf $(SPARE_TEST) && mkdir -p $(SPARE_TEST)
	grep -v '^ *- spare_' $(SPARE_DEF) > $(SPARE_TEST)/no_spares.def
	! cmp -s $(SPARE_DEF) $(SPARE_TEST)/no_spares.def
	! $(spare_table) $(SPARE_TEST)/no_spares.def --out $(SPARE_TEST)/no_spares.rst > $(SPARE_TEST)/no_spares.log 2>&1
	grep '^spare table: .*no spare cells' $(SPARE_TEST)/no_spares.log
	head -c 20000000 $(SPARE_DEF) > $(SPARE_TEST)/short.def
	! $(spare_table) $(SPARE_TEST)/short.def --out $(SPARE_TEST)/short.rst > $(SPARE_TEST)/short.log 2>&1
	grep '^spare table: .*short.def: no UNITS, COMPONENTS or END DESIGN' $(SPARE_TEST)/short.log
	! $(spare_script) --layout $(spare_other_layout) $(SPARE_DEF) --out $(SPARE_TEST)/other.rst > $(SPARE_TEST)/other.log 2>&1
	grep '^spare table: .*spare groups in bands .*, the $(spare_other_layout) layout has' $(SPARE_TEST)/other.log
	test ! -e $(SPARE_TEST)/no_spares.rst -a ! -e $(SPARE_TEST)/short.rst -a ! -e $(SPARE_TEST)/other.rst
