# ECO stages on the frozen final database
ECO := build/cps_eco
ECO_RTL := $(addprefix $(ECO)/src/,$(RTL))

.PHONY: eco-synth eco-cones eco-patch eco-route eco-fix eco-final eco-views own-checks-eco eco-frozen-table eco-frozen-check

eco-synth: $(ECO)/synth/cps.v
eco-cones: $(ECO)/cones/cones.txt
eco-patch: $(ECO)/patch/cps.odb
eco-route: $(ECO)/route/cps.odb
eco-fix: $(ECO)/fix/cps.odb
eco-final: $(ECO)/final/cps.odb
eco-views: $(ECO)/views/cps.lef

# patched copy of the RTL
$(ECO)/src/inputs.sha256: $(RTL) eco/rtl.patch FORCE
	@$(hash_inputs)

$(ECO_RTL) &: $(ECO)/src/inputs.sha256
	rm -rf $(ECO)/src/rtl
	cp -r rtl $(ECO)/src/rtl
	patch -s -p1 -d $(ECO)/src < eco/rtl.patch

# resynthesis of the patched RTL
# synth.tcl reads design.json and flow/ from its working folder, so it runs in
# a folder that holds the frozen design.json, the patched RTL and the flow.
$(ECO)/synth/inputs.sha256: design.json $(ECO_RTL) flow/synth.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(ECO)/synth/cps.v: $(ECO)/synth/inputs.sha256
	rm -rf $(@D)/root
	mkdir -p $(@D)/root
	cp design.json $(@D)/root/design.json
	ln -s $(CURDIR)/flow $(@D)/root/flow
	ln -s $(abspath $(ECO)/src/rtl) $(@D)/root/rtl
	cd $(@D)/root && CPS_OUT=$(abspath $@) CPS_REPORTS=$(abspath $(@D)) yosys -q -l $(abspath $(@D))/log.txt -c flow/synth.tcl

# fan-in cones of the changed registers
$(ECO)/cones/inputs.sha256: $(ECO)/synth/cps.v eco/changed_registers flow/eco_cones.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(ECO)/cones/cones.txt: $(ECO)/synth/cps.v $(ECO)/cones/inputs.sha256
	CPS_NETLIST=$< CPS_REGISTERS=eco/changed_registers CPS_OUT=$@ CPS_REPORTS=$(@D) $(OPENROAD) -log $(@D)/log.txt flow/eco_cones.tcl

# cones copied into the frozen database, dead gates swept
$(ECO)/patch/inputs.sha256: $(BUILD)/final/cps.odb $(ECO)/cones/cones.txt flow/eco_patch.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(ECO)/patch/cps.odb: $(BUILD)/final/cps.odb $(ECO)/patch/inputs.sha256
	CPS_CONES=$(ECO)/cones/cones.txt $(run_stage) flow/eco_patch.tcl

# incremental routing
$(ECO)/route/inputs.sha256: $(ECO)/patch/cps.odb flow/eco_route.tcl flow/neighbour_nets.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

# The router can stop with DRT-1231 at a pin beside the patch, as the routed
# repair can, and the stage then runs once more in a new session with the
# cells named.
$(ECO)/route/cps.odb: $(ECO)/patch/cps.odb $(ECO)/route/inputs.sha256
	rm -f $(@D)/no_access.txt; \
	$(run_stage) flow/eco_route.tcl || { \
	  mv $(@D)/log.txt $(@D)/log_first.txt; \
	  grep -o 'Pin [^ ]* does not have access point' $(@D)/log_first.txt | cut -d ' ' -f 2 | sort -u > $(@D)/no_access.txt; \
	  test -s $(@D)/no_access.txt && \
	  CPS_NO_ACCESS=$(@D)/no_access.txt $(run_stage) flow/eco_route.tcl; }

# extraction, routed repair, final database and views, as for the frozen design
$(ECO)/extract/inputs.sha256: $(ECO)/route/cps.odb flow/extract.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(ECO)/extract/cps.spef: $(ECO)/route/cps.odb $(ECO)/extract/inputs.sha256
	$(run_stage) flow/extract.tcl

$(ECO)/fix/inputs.sha256: $(ECO)/route/cps.odb $(ECO)/extract/cps.spef flow/route_fix.tcl flow/neighbour_nets.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(ECO)/fix/cps.odb: $(ECO)/route/cps.odb $(ECO)/fix/inputs.sha256
	$(call route_fix,$(ECO)/extract/cps.spef)

$(ECO)/reextract/inputs.sha256: $(ECO)/fix/cps.odb flow/extract.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(ECO)/reextract/cps.spef: $(ECO)/fix/cps.odb $(ECO)/reextract/inputs.sha256
	$(run_stage) flow/extract.tcl

$(ECO)/refix/inputs.sha256: $(ECO)/fix/cps.odb $(ECO)/reextract/cps.spef flow/route_fix.tcl flow/neighbour_nets.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(ECO)/refix/cps.odb: $(ECO)/fix/cps.odb $(ECO)/refix/inputs.sha256
	$(call route_fix,$(ECO)/reextract/cps.spef)

$(ECO)/final/inputs.sha256: $(ECO)/refix/cps.odb flow/final.tcl flow/final_timing.tcl flow/spare_reach.tcl flow/placement_picture.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(ECO)/final/cps.odb: $(ECO)/refix/cps.odb $(ECO)/final/inputs.sha256
	$(run_stage) flow/final.tcl

$(ECO)/views/inputs.sha256: $(ECO)/final/cps.odb flow/views.tcl flow/views_timing.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(ECO)/views/cps.lef: $(ECO)/final/cps.odb $(ECO)/views/inputs.sha256
	$(run_stage) flow/views.tcl

# the project's own checks on the ECO database, with the ECO's bench
own-checks-eco: $(ECO)/final/cps.odb
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if OWN_CHECKS_OUT=build/own_checks_eco CPS_DESIGN=$(ECO)/src/design.json $(MAKE) --no-print-directory $$check \
	    NETLIST=$< DATABASE=$< SPEF_TT=$(ECO)/final/cps_TT.spef SPEF_SS=$(ECO)/final/cps_SS.spef SPEF_FF=$(ECO)/final/cps_FF.spef; then \
	    echo "PASS $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$check"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# [frozen] table of the ECO's sign-off configuration, from the patch stage's list of the frozen
# cells that it removes or replaces
eco-frozen-table: $(ECO)/patch/cps.odb
	scripts/eco_frozen_table $(ECO)/patch/removed_cells.txt signoff/cps_eco.frozen.toml

# The committed table must be the one that this build's patch list gives, so the ECO's
# sign-off is not run against the except list of another build.
eco-frozen-check: $(ECO)/patch/cps.odb
	scripts/eco_frozen_table $(ECO)/patch/removed_cells.txt $(ECO)/patch/frozen.toml
	@cmp $(ECO)/patch/frozen.toml signoff/cps_eco.frozen.toml || \
	  { echo "signoff/cps_eco.frozen.toml is not the table of $(ECO)/patch/removed_cells.txt, see make eco-frozen-table"; exit 1; }

