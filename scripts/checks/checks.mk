# OWN CHECKS

CHECKS = build/checks
CHECK_TOOLS = scripts/checks
CHECK_PYTHON ?= $(FPR_PYTHON)
CHECK_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECK_PLACED ?= $(FPR_RESULTS)/3_place.odb
CHECK_ODB ?= $(FPR_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(FPR_RESULTS)/6_final.v
CHECK_GDS ?= $(FPR_RESULTS)/6_final.gds
CHECK_PARASITICS ?= build/signoff/gienah_fpr/parasitics

OWN_CHECKS = check-scan check-reset check-reset-netlist check-clock-slew check-clock-skew check-trunk check-topmetal2 check-layout

.PHONY: own-checks $(OWN_CHECKS)

# The scripts import each other, and their byte code would land in the checkout.
$(OWN_CHECKS) $(CHECKS)/clock/tables.done: export PYTHONDONTWRITEBYTECODE = 1

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# SCAN SHIFT
check-scan: $(FPR_KIT)/.done
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) $(CHECK_TOOLS)/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECKS)/scan

# RESET STATE
check-reset: $(FPR_KIT)/.done
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) $(CHECK_TOOLS)/reset_state.py --lanes $(LANES) --work $(CHECKS)/reset_state

check-reset-netlist:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) $(CHECK_TOOLS)/reset_state.py --netlist $(CHECK_NETLIST) --work $(CHECKS)/reset_netlist

# CLOCK TREE
# The slew and skew checks share one table of the clock pins for each mode and corner. A missing layout or
# SPEF is left out of the prerequisites, so that the table script reports it.
CHECK_TABLES = $(CHECKS)/clock/tables.done

$(CHECK_TABLES): $(wildcard $(CHECK_ODB) $(CHECK_PARASITICS)/*.spef) $(FPR_SDC) \
                 $(CHECK_TOOLS)/clock_tables.py $(CHECK_TOOLS)/clock_tables.tcl | $(FPR_KIT)/.done
	@rm -f $@
	$(CHECK_PYTHON) $(CHECK_TOOLS)/clock_tables.py --odb $(CHECK_ODB) --parasitics $(CHECK_PARASITICS) \
	  --out $(CHECKS)/clock
	touch $@

check-clock-slew: $(CHECK_TABLES)
	$(CHECK_PYTHON) $(CHECK_TOOLS)/clock_slew.py --tables $(CHECKS)/clock

check-clock-skew: $(CHECK_TABLES)
	$(CHECK_PYTHON) $(CHECK_TOOLS)/clock_skew.py --tables $(CHECKS)/clock

check-trunk:
	taskset -c $(FPR_CPUS) openroad -python -exit $(CHECK_TOOLS)/trunk_report.py --odb $(CHECK_ODB) \
	  --report $(CHECKS)/trunk_report.txt

# TOPMETAL2
check-topmetal2:
	$(CHECK_KLAYOUT_PYTHON) $(CHECK_TOOLS)/topmetal2_spacing.py --gds $(CHECK_GDS)

# PLACED LAYOUT
check-layout:
	taskset -c $(FPR_CPUS) openroad -python -exit scripts/check_layout.py --odb $(CHECK_PLACED)
