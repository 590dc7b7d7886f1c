# inputs, the final database unless named
NETLIST ?= build/cps/final/cps.odb
DATABASE ?= build/cps/final/cps.odb
SPEF_TT ?= build/cps/final/cps_TT.spef
SPEF_SS ?= build/cps/final/cps_SS.spef
SPEF_FF ?= build/cps/final/cps_FF.spef
MAX_UTILIZATION ?=

.PHONY: check-scan check-reset check-slvt check-idle-power check-clocks check-utilization own-checks

check-scan:
	scripts/scan_shift_sim $(NETLIST)

check-reset:
	scripts/reset_xcheck $(NETLIST)

check-slvt:
	scripts/slvt_share $(NETLIST)

check-idle-power:
	scripts/idle_power $(DATABASE) $(SPEF_TT)

check-clocks:
	scripts/clock_report $(DATABASE) $(SPEF_SS) $(SPEF_FF)

check-utilization:
	scripts/utilization $(DATABASE) $(MAX_UTILIZATION)

# each check runs even when an earlier one failed, and the last line counts them
OWN_CHECKS := check-scan check-reset check-slvt check-idle-power check-clocks check-utilization

own-checks: build/cps/final/cps.odb
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check NETLIST=$< DATABASE=$<; then \
	    echo "PASS $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$check"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
