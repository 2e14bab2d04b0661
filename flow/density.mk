# density of the routed block without fill, for the integration notes
DENSITY_GDS ?= $(FLOW_DIR)/final.gds
DENSITY_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
DENSITY_TABLE ?= doc/generated/density.rst
DENSITY_TEST ?= build/density_selftest
# The block leaves TopMetal2 to the chip, so that layer alone may be absent from its GDS.
DENSITY_EMPTY := TopMetal2
density_table = $(PYTHON_EXE) scripts/density_table.py --top $(TOP) --rules $(DENSITY_RULES) $(addprefix --empty ,$(DENSITY_EMPTY))

.PHONY: density-table density-table-selftest

# The GDS is not a prerequisite, so that the table never starts the route stages again.
density-table:
	@test -f $(DENSITY_GDS) || { echo "$(DENSITY_GDS) is missing, so run make gds first" >&2; exit 1; }
	mkdir -p $(dir $(DENSITY_TABLE))
	$(density_table) $(DENSITY_GDS) --out $(DENSITY_TABLE)

# a copy without Metal3 and a GDS that is not there must both fail
density-table-selftest:
	@test -f $(DENSITY_GDS) || { echo "$(DENSITY_GDS) is missing, so run make gds first" >&2; exit 1; }
	rm -rf $(DENSITY_TEST) && mkdir -p $(DENSITY_TEST)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_layer(layout.find_layer(30, 0)); layout.write(sys.argv[2])' $(DENSITY_GDS) $(DENSITY_TEST)/no_metal3.gds
	! $(density_table) $(DENSITY_TEST)/no_metal3.gds --out $(DENSITY_TEST)/no_metal3.rst > $(DENSITY_TEST)/no_metal3.log 2>&1
	grep '^density table: Metal3: no shapes' $(DENSITY_TEST)/no_metal3.log
	test ! -e $(DENSITY_TEST)/no_metal3.rst
	! $(density_table) $(DENSITY_TEST)/missing.gds --out $(DENSITY_TEST)/missing.rst > $(DENSITY_TEST)/missing.log 2>&1
	grep '^density table: .*missing.gds' $(DENSITY_TEST)/missing.log
