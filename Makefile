THREADS ?= 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/cps
SIGNOFF := signoff run signoff/cps.toml -j $(THREADS)
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl
SDC := constraints/cps_func.sdc constraints/cps_shift.sdc

# a stage reruns only when the content of its inputs changes. Each stage keeps the sha256 of its
# inputs, and the file is rewritten only when a sum differs, so make sees a new date only then.
hash_inputs = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage scripts read CPS_IN and write CPS_OUT, with their reports and log beside it
run_stage = CPS_IN=$< CPS_OUT=$@ CPS_REPORTS=$(@D) $(OPENROAD) -log $(@D)/log.txt

# routed repair, on the parasitics given
# Its router can stop with DRT-1231 at a pin of a cell that the repair left
# alone, once its rip-up passes reach that cell (run r6). The stage then runs
# once more in a new session, which also routes again the nets at the cells
# named and at their neighbours. In the same session a second route had
# recomputed pin access for the whole die and stalled at 135 violations.
route_fix = rm -f $(@D)/no_access.txt; \
	CPS_SPEF=$(1) $(run_stage) flow/route_fix.tcl || { \
	  mv $(@D)/log.txt $(@D)/log_first.txt; \
	  grep -o 'Pin [^ ]* does not have access point' $(@D)/log_first.txt | cut -d ' ' -f 2 | sort -u > $(@D)/no_access.txt; \
	  test -s $(@D)/no_access.txt && \
	  CPS_NO_ACCESS=$(@D)/no_access.txt CPS_SPEF=$(1) $(run_stage) flow/route_fix.tcl; }

.PHONY: all synth floorplan power place cts route fix final views signoff signoff-cps signoff-eco test bench bench-eco early check-floorplan
.DELETE_ON_ERROR:

all: final

synth: $(BUILD)/synth/cps.v
floorplan: $(BUILD)/floorplan/cps.odb
power: $(BUILD)/power/cps.odb
place: $(BUILD)/place/cps.odb
cts: $(BUILD)/cts/cps.odb
route: $(BUILD)/route/cps.odb
fix: $(BUILD)/fix/cps.odb
final: $(BUILD)/final/cps.odb
views: $(BUILD)/views/cps.lef

# synthesis
$(BUILD)/synth/inputs.sha256: design.json $(RTL) flow/synth.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(BUILD)/synth/cps.v: $(BUILD)/synth/inputs.sha256
	CPS_OUT=$@ CPS_REPORTS=$(@D) yosys -q -l $(@D)/log.txt -c flow/synth.tcl

# floorplan
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/cps.v flow/floorplan.tcl flow/scan_swap.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/floorplan/cps.odb: $(BUILD)/synth/cps.v $(BUILD)/floorplan/inputs.sha256
	$(run_stage) flow/floorplan.tcl

# power grid
$(BUILD)/power/inputs.sha256: $(BUILD)/floorplan/cps.odb flow/power_grid.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(BUILD)/power/cps.odb: $(BUILD)/floorplan/cps.odb $(BUILD)/power/inputs.sha256
	$(run_stage) flow/power_grid.tcl

# placement with scan and spare cells
$(BUILD)/place/inputs.sha256: $(BUILD)/power/cps.odb flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/place/cps.odb: $(BUILD)/power/cps.odb $(BUILD)/place/inputs.sha256
	$(run_stage) flow/place.tcl

# clock tree
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/cps.odb flow/cts.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/cts/cps.odb: $(BUILD)/place/cps.odb $(BUILD)/cts/inputs.sha256
	$(run_stage) flow/cts.tcl

# routing
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/cps.odb flow/route.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/route/cps.odb: $(BUILD)/cts/cps.odb $(BUILD)/route/inputs.sha256
	$(run_stage) flow/route.tcl

# hold repair on the extracted routes
$(BUILD)/extract/inputs.sha256: $(BUILD)/route/cps.odb flow/extract.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(BUILD)/extract/cps.spef: $(BUILD)/route/cps.odb $(BUILD)/extract/inputs.sha256
	$(run_stage) flow/extract.tcl

$(BUILD)/fix/inputs.sha256: $(BUILD)/route/cps.odb $(BUILD)/extract/cps.spef flow/route_fix.tcl flow/neighbour_nets.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/fix/cps.odb: $(BUILD)/route/cps.odb $(BUILD)/fix/inputs.sha256
	$(call route_fix,$(BUILD)/extract/cps.spef)

# second routed repair
# The clock edits of the routed repair come after its hold repair, so they can
# leave a few hold misses (run r5 record). The repaired database is extracted
# and repaired once more, which finds no clock to edit the second time.
$(BUILD)/reextract/inputs.sha256: $(BUILD)/fix/cps.odb flow/extract.tcl $(SETTINGS) FORCE
	@$(hash_inputs)

$(BUILD)/reextract/cps.spef: $(BUILD)/fix/cps.odb $(BUILD)/reextract/inputs.sha256
	$(run_stage) flow/extract.tcl

$(BUILD)/refix/inputs.sha256: $(BUILD)/fix/cps.odb $(BUILD)/reextract/cps.spef flow/route_fix.tcl flow/neighbour_nets.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/refix/cps.odb: $(BUILD)/fix/cps.odb $(BUILD)/refix/inputs.sha256
	$(call route_fix,$(BUILD)/reextract/cps.spef)

# final database, gds and parasitics
$(BUILD)/final/inputs.sha256: $(BUILD)/refix/cps.odb flow/final.tcl flow/final_timing.tcl flow/spare_reach.tcl flow/placement_picture.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/final/cps.odb: $(BUILD)/refix/cps.odb $(BUILD)/final/inputs.sha256
	$(run_stage) flow/final.tcl

# hand-off views
$(BUILD)/views/inputs.sha256: $(BUILD)/final/cps.odb flow/views.tcl flow/views_timing.tcl $(SETTINGS) $(SDC) FORCE
	@$(hash_inputs)

$(BUILD)/views/cps.lef: $(BUILD)/final/cps.odb $(BUILD)/views/inputs.sha256
	$(run_stage) flow/views.tcl

# sign-off of the three designs
# Each design's views, sign-off and own checks run beside the next design's stages, so make is
# run again with -j, and -k lets every check run when one fails. Its status is the verdict.
SIGNOFF_TARGETS := views signoff-cps own-checks eco-views signoff-eco own-checks-eco \
	metal-views signoff-metal own-checks-metal

signoff:
	$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_TARGETS)

signoff-cps: final
	$(SIGNOFF) --out $(BUILD)/signoff

signoff-eco: eco-src eco-final
	$(MAKE) --no-print-directory eco-frozen-check
	signoff run signoff/cps_eco.toml -j $(THREADS) --out $(ECO)/signoff

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# the ECO's bench in CI, without its coverage and mutants, which make signoff runs
bench-eco: eco-src
	signoff run signoff/cps_eco.toml -j $(THREADS) --only design,bench --out $(ECO)/signoff-bench-ci

early: place
	$(SIGNOFF) --early $(BUILD)/place/cps.odb --out $(BUILD)/signoff-early

check-floorplan: place
	CPS_IN=$(BUILD)/place/cps.odb CPS_REPORTS=$(BUILD)/place $(OPENROAD) scripts/check_floorplan.tcl

# continuous integration
# each step runs even when an earlier one failed, and the last line counts them
TEST_STEPS := bench bench-eco metal-case-ci synth place early check-floorplan

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

include mk/own_checks.mk
include mk/eco_flow.mk
include mk/eco.mk
include mk/metal_eco.mk
