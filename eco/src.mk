# metal-only change 1: the patched copy of the RTL and the bench
ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

# The copy's vector cases come from the reference model at revision 1.1 and replace the release's. They are
# built only, and tests/cases stays as release 1.0 signed it off.
ECO1_REVISION := 1
ECO1_INPUTS := design.json eco/src.mk eco/relocate.py $(wildcard rtl/*.sv tb/*.sv tb/*.rst model/*.py tests/cases/*)
eco1_vectors = python3 -B $(1)/model/gen_vectors.py --revision $(ECO1_REVISION) --out $(1)/tests/cases

.PHONY: eco1-src eco1-bench-on-1.0

eco1-src: $(ECO1_SRC)/design.json

# The copy is made afresh from the frozen sources, and the design file names it in place of them.
$(ECO1_SRC)/design.json: $(ECO1_PATCHES) $(ECO1_INPUTS)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/model/__pycache__
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	$(call eco1_vectors,$(ECO1_SRC))
	python3 eco/relocate.py --into $(ECO1_SRC) $(ECO1_SRC)/design.json

# the patched bench on the release 1.0 RTL, which must fail
ECO1_ON_10 := $(ECO1_DIR)/bench_on_1.0
ECO1_ON_10_OUT ?= build/signoff/eco1_bench_on_1.0
ECO1_ON_10_CHECKS ?= lock,design,bench

eco1-bench-on-1.0: eco/tb.patch $(ECO1_INPUTS)
	rm -rf $(ECO1_ON_10)
	mkdir -p $(ECO1_ON_10)
	cp -r tb model tests design.json $(ECO1_ON_10)/
	rm -rf $(ECO1_ON_10)/model/__pycache__
	patch -s -p1 -d $(ECO1_ON_10) < eco/tb.patch
	$(call eco1_vectors,$(ECO1_ON_10))
	python3 eco/relocate.py --into $(ECO1_ON_10) --keep rtl/ $(ECO1_ON_10)/design.json
	! grep -q '$(ECO1_ON_10)/rtl/' $(ECO1_ON_10)/design.json
	sed 's|^design = .*|design = "$(ECO1_ON_10)/design.json"|' signoff/dorado_bf_eco1.toml > $(ECO1_ON_10)/dorado_bf_eco1.toml
	grep -q '^design = "$(ECO1_ON_10)/design.json"$$' $(ECO1_ON_10)/dorado_bf_eco1.toml
	signoff run $(ECO1_ON_10)/dorado_bf_eco1.toml --only $(ECO1_ON_10_CHECKS) -j 4 --out $(ECO1_ON_10_OUT) \
	  > $(ECO1_ON_10)/signoff.out 2>&1; echo "signoff exit $$?" >> $(ECO1_ON_10)/signoff.out
	@cat $(ECO1_ON_10)/signoff.out
	python3 eco/bench_failed.py $(ECO1_ON_10_OUT)
