# spare cells for metal-only ECOs, between the clock tree and global routing
# make spares FLOW_DIR=DIR [SPARES_FROM=OTHER/7_cts.odb]
SPARES_FROM ?= $(FLOW_DIR)/7_cts.odb
SPARES_TEST := $(FLOW_DIR)/spares_selftest

.PHONY: spares check-spares check-spares-selftest spares-equiv

spares: $(FLOW_DIR)/7_spares.odb

$(STAMPS)/7_spares.sum: $(SPARES_FROM) FORCE
	$(call stamp_layout,flow/spares.tcl $(SPARES_FROM))

$(FLOW_DIR)/7_spares.odb $(FLOW_DIR)/7_spares.def $(FLOW_DIR)/7_spares.v $(FLOW_DIR)/7_spares_start.def &: $(STAMPS)/7_spares.sum
	$(call layout,flow/spares.tcl,$(LOGS)/7_spares.log,SPARES_FROM=$(SPARES_FROM))
	@cat $(FLOW_DIR)/reports/7_spares.rpt

# the start's cells and nets unchanged, every spare tied, unread and in its band, and every register within reach of a spare flop
check-spares: $(FLOW_DIR)/7_spares.def
	python3 scripts/check_spares.py --start $(FLOW_DIR)/7_spares_start.def --def $< --settings flow/settings.tcl --layout $(LAYOUT)

# a copy in which one scan flop of the design has moved, one in which a spare drives a net, and a pair in which
# a register stands far from every spare flop, must all fail
check-spares-selftest: $(FLOW_DIR)/7_spares.def
	mkdir -p $(SPARES_TEST)
	sed -E '0,/(- u_\S+ sg13g2_sdfrbpq_1 \+ PLACED \( )([0-9]+) /s//\11\2 /' $< > $(SPARES_TEST)/moved.def
	! cmp -s $< $(SPARES_TEST)/moved.def
	! python3 scripts/check_spares.py --start $(FLOW_DIR)/7_spares_start.def --def $(SPARES_TEST)/moved.def --settings flow/settings.tcl --layout $(LAYOUT) > $(SPARES_TEST)/moved.out 2>&1
	grep '^FAIL  cells of the start in place' $(SPARES_TEST)/moved.out
	sed -E '0,/\( spare_north_0_inv A \)/s//( spare_north_0_inv A ) ( spare_north_0_inv Y )/' $< > $(SPARES_TEST)/driven.def
	! cmp -s $< $(SPARES_TEST)/driven.def
	! python3 scripts/check_spares.py --start $(FLOW_DIR)/7_spares_start.def --def $(SPARES_TEST)/driven.def --settings flow/settings.tcl --layout $(LAYOUT) > $(SPARES_TEST)/driven.out 2>&1
	grep '^FAIL  spare outputs unconnected' $(SPARES_TEST)/driven.out
	sed -E '0,/(- u_\S+ sg13g2_sdfrbpq_1 \+ PLACED \( [0-9]+ )([0-9]+) /s//\19\2 /' $(FLOW_DIR)/7_spares_start.def > $(SPARES_TEST)/far_start.def
	sed -E '0,/(- u_\S+ sg13g2_sdfrbpq_1 \+ PLACED \( [0-9]+ )([0-9]+) /s//\19\2 /' $< > $(SPARES_TEST)/far.def
	! cmp -s $< $(SPARES_TEST)/far.def
	! python3 scripts/check_spares.py --start $(SPARES_TEST)/far_start.def --def $(SPARES_TEST)/far.def --settings flow/settings.tcl --layout $(LAYOUT) > $(SPARES_TEST)/far.out 2>&1
	grep '^FAIL  every register within' $(SPARES_TEST)/far.out
	test $$(grep -c '^FAIL' $(SPARES_TEST)/far.out) -eq 1

# the netlist with spares against the RTL
spares-equiv: $(FLOW_DIR)/7_spares.odb
	$(call layout,flow/equiv_netlist.tcl,$(LOGS)/spares_equiv_netlist.log,CHECKPOINT=7_spares.odb NETLIST=$(FLOW_DIR)/7_spares_equiv.v)
	$(call equivalence,$(FLOW_DIR)/equiv,$(FLOW_DIR)/7_spares_equiv.v,$(RTL_FILES))
