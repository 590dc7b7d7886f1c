# metal-only ECO on the ECO design's final database
METAL := build/cps_metal_eco
METAL_RTL := $(addprefix $(METAL)/src/,$(RTL))
METAL_BENCH_INPUTS := $(ECO_BENCH_INPUTS) eco/metal/tb.patch eco/metal/design.json

.PHONY: metal-src metal-bench metal-bench-ci metal-case-ci metal-synth signoff-metal own-checks-metal metal-layers metal-cones metal-map metal-route metal-fix metal-final metal-views

metal-src: $(METAL)/src/design.json
metal-synth: $(METAL)/synth/cps.v
metal-cones: $(METAL)/cones/cones.txt
metal-map: $(METAL)/map/cps.odb
metal-route: $(METAL)/route/cps.odb
metal-fix: $(METAL)/fix/cps.odb
metal-final: $(METAL)/final/cps.odb
metal-views: $(METAL)/views/cps.lef

# patched copy: the frozen sources, the ECO's patch and then the metal ECO's
$(METAL)/src/inputs.sha256: $(RTL) eco/rtl.patch eco/metal/rtl.patch FORCE
	@$(hash_inputs)

$(METAL_RTL) &: $(METAL)/src/inputs.sha256
	rm -rf $(METAL)/src/rtl
	cp -r rtl $(METAL)/src/rtl
	patch -s -p1 -d $(METAL)/src < eco/rtl.patch
	patch -s -p1 -d $(METAL)/src < eco/metal/rtl.patch

$(METAL)/src/bench.sha256: $(METAL_BENCH_INPUTS) FORCE
	@$(hash_inputs)

$(METAL)/src/design.json: $(METAL_RTL) $(METAL)/src/bench.sha256
	rm -rf $(METAL)/src/tb $(METAL)/src/models
	cp -r tb models $(METAL)/src/
	patch -p1 -s -d $(METAL)/src < eco/tb.patch
	patch -p1 -s -d $(METAL)/src < eco/metal/tb.patch
	cp eco/metal/design.json $@

# bench, coverage and mutants of the patched copy
metal-bench: metal-src
	signoff run signoff/cps_metal_eco.toml --only design,bench,coverage,mutants -j $(THREADS) --out $(METAL)/signoff-bench

metal-bench-ci: metal-src
	signoff run signoff/cps_metal_eco.toml --only design,bench -j $(THREADS) --out $(METAL)/signoff-bench-ci

# the new test alone, for continuous integration, whose time the whole bench would overrun
$(METAL)/src/design_ci.json: $(METAL)/src/design.json
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = ["+test=mask_zero"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

metal-case-ci: $(METAL)/src/design_ci.json
	signoff run signoff/cps_metal_eco.toml -D bench=design_ci.json --only design,bench -j $(THREADS) --out $(METAL)/signoff-case-ci

# resynthesis of the patched RTL, in a folder laid out like the project's root
$(METAL)/synth/inputs.sha256: design.json $(METAL_RTL) flow/synth.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(METAL)/synth/cps.v: $(METAL)/synth/inputs.sha256
	rm -rf $(@D)/root
	mkdir -p $(@D)/root
	cp design.json $(@D)/root/design.json
	ln -s $(CURDIR)/flow $(@D)/root/flow
	ln -s $(abspath $(METAL)/src/rtl) $(@D)/root/rtl
	cd $(@D)/root && CPS_OUT=$(abspath $@) CPS_REPORTS=$(abspath $(@D)) yosys -q -l $(abspath $(@D))/log.txt -c flow/synth.tcl

# cones that the patch adds to the ECO design's registers
$(METAL)/cones/inputs.sha256: $(ECO_RTL) $(METAL_RTL) design.json eco/metal/changed_registers flow/metal_cones.tcl FORCE
	@$(hash_inputs)

$(METAL)/cones/cones.txt: $(METAL)/cones/inputs.sha256
	CPS_BEFORE=$(ECO)/src CPS_AFTER=$(METAL)/src CPS_REGISTERS=eco/metal/changed_registers CPS_OUT=$(@D) CPS_REPORTS=$(@D) \
	  yosys -q -l $(@D)/log.txt -c flow/metal_cones.tcl

# cones mapped onto the spare gates of the ECO design's final database
$(METAL)/map/inputs.sha256: $(ECO)/final/cps.odb $(METAL)/cones/cones.txt flow/metal_map.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(METAL)/map/cps.odb: $(ECO)/final/cps.odb $(METAL)/map/inputs.sha256
	CPS_CONES=$(METAL)/cones $(run_stage) flow/metal_map.tcl

# routing of the changed nets, with every cell and the fill in place
$(METAL)/route/inputs.sha256: $(METAL)/map/cps.odb flow/metal_route.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(METAL)/route/cps.odb: $(METAL)/map/cps.odb $(METAL)/route/inputs.sha256
	$(run_stage) flow/metal_route.tcl

# slew repair with spare buffers on the extracted routes
$(METAL)/extract/inputs.sha256: $(METAL)/route/cps.odb flow/extract.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(METAL)/extract/cps.spef: $(METAL)/route/cps.odb $(METAL)/extract/inputs.sha256
	$(run_stage) flow/extract.tcl

$(METAL)/fix/inputs.sha256: $(METAL)/route/cps.odb $(METAL)/extract/cps.spef flow/metal_fix.tcl flow/metal_route.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(METAL)/fix/cps.odb: $(METAL)/route/cps.odb $(METAL)/fix/inputs.sha256
	CPS_SPEF=$(METAL)/extract/cps.spef $(run_stage) flow/metal_fix.tcl

# final database, parasitics and views, as for the other designs
$(METAL)/final/inputs.sha256: $(METAL)/fix/cps.odb flow/final.tcl flow/final_timing.tcl flow/spare_reach.tcl flow/placement_picture.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(METAL)/final/cps.odb: $(METAL)/fix/cps.odb $(METAL)/final/inputs.sha256
	$(run_stage) flow/final.tcl

$(METAL)/views/inputs.sha256: $(METAL)/final/cps.odb flow/views.tcl flow/views_timing.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(METAL)/views/cps.lef: $(METAL)/final/cps.odb $(METAL)/views/inputs.sha256
	$(run_stage) flow/views.tcl

# sign-off and the project's own checks, with the layers that the change touches
signoff-metal: metal-src metal-synth metal-final
	signoff run signoff/cps_metal_eco.toml -j $(THREADS) --out $(METAL)/signoff

metal-layers: $(METAL)/final/cps.odb
	scripts/layers_changed $(ECO)/final/cps.def $(METAL)/final/cps.def $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  > $(METAL)/final/layers_changed.txt
	cat $(METAL)/final/layers_changed.txt

own-checks-metal: $(METAL)/final/cps.odb metal-src
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS) metal-layers; do \
	  echo "== $$check"; \
	  if OWN_CHECKS_OUT=build/own_checks_metal CPS_DESIGN=$(METAL)/src/design.json $(MAKE) --no-print-directory $$check \
	    NETLIST=$< DATABASE=$< SPEF_TT=$(METAL)/final/cps_TT.spef SPEF_SS=$(METAL)/final/cps_SS.spef SPEF_FF=$(METAL)/final/cps_FF.spef; then \
	    echo "PASS $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$check"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
