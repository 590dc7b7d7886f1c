ECO ?= build/cps_eco
ECO_BENCH_INPUTS := $(wildcard tb/*.sv models/*.v) eco/tb.patch eco/design.json

.PHONY: eco-src eco-bench

# patched copy of the frozen sources
# the patched RTL is made by its own rule in eco_flow.mk, and this rule adds the bench, the
# models and the design file beside it
eco-src: $(ECO)/src/design.json

$(ECO)/src/bench.sha256: $(ECO_BENCH_INPUTS) FORCE
	@$(hash_inputs)

$(ECO)/src/design.json: $(ECO_RTL) $(ECO)/src/bench.sha256
	rm -rf $(ECO)/src/tb $(ECO)/src/models
	cp -r tb models $(ECO)/src/
	patch -p1 -s -d $(ECO)/src < eco/tb.patch
	cp eco/design.json $@

# bench, coverage and mutants of the patched copy
eco-bench: eco-src
	signoff run signoff/cps_eco.toml --only design,bench,coverage,mutants -j $(THREADS) --out $(ECO)/signoff-bench
