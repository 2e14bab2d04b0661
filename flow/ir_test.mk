# static IR drop with the memory self-test's SRAM power at each bank, on the sign-off power of each grade
IR_ROOT ?= build/ir_test
IR_DIR ?= $(IR_ROOT)/$(LAYOUT)
IR_LIMIT ?= 2
IR_CHECKPOINT ?= $(FLOW_DIR)/final.odb
IR_SRAM_VIEWS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The test alternates between the two banks of a buffer on every layout, so they are loaded together with
# half the test's access power each.
IR_TEST_MACROS := 2
ir_inputs = CHECKPOINT=$(IR_CHECKPOINT) TEST_POWER=$(IR_DIR)/test_power.tsv TEST_MACROS=$(IR_TEST_MACROS)
ir_grade_mhz = $(subst _,.,$(1))

.PHONY: ir-test ir-test-selftest ir-test-power

# The checkpoint is not a prerequisite, so that the test never starts the layout stages again.
ir-test-power:
	@test -f $(IR_CHECKPOINT) || { echo "$(IR_CHECKPOINT) is missing, so run the layout flow first" >&2; exit 1; }
	mkdir -p $(IR_DIR)
	python3 scripts/sram_test_power.py --lib-dir $(IR_SRAM_VIEWS) --macro $(SRAM_MASTER) --tsv $(IR_DIR)/test_power.tsv > $(IR_DIR)/test_power.txt
	@cat $(IR_DIR)/test_power.txt

# each grade's sign-off configuration pairs with its grade in the layout's lists
ir-test: ir-test-power
	@test $(words $(SIGNOFF_CONFIGS)) -eq $(words $(LAYOUT_GRADES)) || \
	  { echo "ir test: $(words $(SIGNOFF_CONFIGS)) configurations for $(words $(LAYOUT_GRADES)) grades" >&2; exit 1; }
	@set -- $(LAYOUT_GRADES); \
	for config in $(SIGNOFF_CONFIGS); do \
	  grade=$$1; shift; \
	  table=$(SIGNOFF_DIR)/$$config/power/instances.tsv; \
	  test -f $$table || { echo "ir test: $$table is missing, so run sign-off first" >&2; exit 1; }; \
	  rm -f $(IR_DIR)/$$config.rpt; \
	  start=$$(date +%s); \
	  $(call layout,flow/ir_test.tcl,$(IR_DIR)/$$config.log,$(ir_inputs) POWER_TABLE=$$table \
	    CLOCK_MHZ=$$(echo $$grade | tr _ .) IR_LIMIT=$(IR_LIMIT) IR_WORK=$(IR_DIR)/$$config \
	    REPORT=$(IR_DIR)/$$config.rpt LABEL=$$config); \
	  cat $(IR_DIR)/$$config.rpt; \
	  grep -q '^ir test: PASS' $(IR_DIR)/$$config.rpt || exit 1; \
	  echo "ir test: $$config took $$(( $$(date +%s) - start )) s"; \
	done

# Liberty without the read energy, a limit of 0.01% and a power table that names an unknown instance must
# each fail
ir-test-selftest: ir-test-power
	rm -rf $(IR_DIR)/selftest && mkdir -p $(IR_DIR)/selftest/lib
	for corner in typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C; do \
	  sed -E 's/"A_MEN +& +!A_WEN +& +A_REN"/"A_MEN \& !A_WEN"/' $(IR_SRAM_VIEWS)/$(SRAM_MASTER)_$$corner.lib \
	    > $(IR_DIR)/selftest/lib/$(SRAM_MASTER)_$$corner.lib || exit 1; \
	done
	! python3 scripts/sram_test_power.py --lib-dir $(IR_DIR)/selftest/lib --macro $(SRAM_MASTER) > $(IR_DIR)/selftest/lib.log 2>&1
	grep '^sram test power: .*no internal_power of A_CLK when A_MEN&!A_WEN&A_REN' $(IR_DIR)/selftest/lib.log
	table=$(SIGNOFF_DIR)/$(firstword $(SIGNOFF_CONFIGS))/power/instances.tsv; \
	test -f $$table || { echo "ir test: $$table is missing, so run sign-off first" >&2; exit 1; }; \
	if ( $(call layout,flow/ir_test.tcl,$(IR_DIR)/selftest/limit.log,$(ir_inputs) POWER_TABLE=$$table \
	    CLOCK_MHZ=$(call ir_grade_mhz,$(firstword $(LAYOUT_GRADES))) IR_LIMIT=0.01 IR_WORK=$(IR_DIR)/selftest/limit \
	    REPORT=$(IR_DIR)/selftest/limit.rpt LABEL=limit) ) > /dev/null; then \
	  echo "ir test selftest: a limit of 0.01% passed"; exit 1; fi; \
	grep '^ir test: FAIL, [1-9][0-9]* cases over 0.01% of the supply' $(IR_DIR)/selftest/limit.rpt; \
	cp $$table $(IR_DIR)/selftest/unknown.tsv; \
	printf 'u_ct.no_such_cell\tsg13g2_inv_1\t0.0\t0.0\t0.0\t1e-06\n' >> $(IR_DIR)/selftest/unknown.tsv; \
	if ( $(call layout,flow/ir_test.tcl,$(IR_DIR)/selftest/unknown.log,$(ir_inputs) \
	    POWER_TABLE=$(IR_DIR)/selftest/unknown.tsv CLOCK_MHZ=$(call ir_grade_mhz,$(firstword $(LAYOUT_GRADES))) \
	    IR_LIMIT=$(IR_LIMIT) IR_WORK=$(IR_DIR)/selftest/unknown REPORT=$(IR_DIR)/selftest/unknown.rpt LABEL=unknown) ) > /dev/null; then \
	  echo "ir test selftest: an unknown instance passed"; exit 1; fi; \
	grep 'ir test: .*names no instance u_ct.no_such_cell of the layout' $(IR_DIR)/selftest/unknown.log; \
	test ! -e $(IR_DIR)/selftest/unknown.rpt
