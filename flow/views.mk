# HAND-OFF VIEWS
# Each Liberty model and each mode's constraints come from an OpenROAD session of their own, since a session
# with both corners loaded gives the fast model the slow clock-to-output.
FPR_VIEWS ?= build/views
FPR_VIEWS_WORK ?= $(FPR_VIEWS)_work
FPR_FINAL ?= $(FPR_ECO2_RESULTS)/6_final
FPR_VIEW_THREADS ?= 8
FPR_SLOW_LIBS = $(FPR_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FPR_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FPR_FAST_LIBS = $(FPR_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FPR_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
FPR_VIEW = FPR_VIEW_ODB=$(FPR_FINAL).odb FPR_VIEW_DIR=$(FPR_VIEWS) FPR_VIEW_WORK=$(FPR_VIEWS_WORK) FPR_KIT=$(FPR_KIT) \
           taskset -c $(FPR_CPUS) openroad -no_init -threads $(FPR_VIEW_THREADS) -exit scripts/flow/write_views.tcl
FPR_TRUNK_REPORT ?= scripts/checks/trunk_report.py

# FPR_FINAL and FPR_VIEWS_AFTER can point the views at another database, such as the one before the ECO.
FPR_VIEWS_AFTER ?= $(FPR_ECO2_STAMPS)/eco.done

.PHONY: views views-check

views: $(FPR_VIEWS_AFTER)
	rm -rf $(FPR_VIEWS) $(FPR_VIEWS_WORK)
	mkdir -p $(FPR_VIEWS) $(FPR_VIEWS_WORK)
	cp $(FPR_FINAL).gds $(FPR_VIEWS)/gienah_fpr.gds
	FPR_VIEW_STEP=abstract $(FPR_VIEW)
	FPR_VIEW_STEP=netlist $(FPR_VIEW)
	FPR_VIEW_STEP=parasitics $(FPR_VIEW)
	FPR_VIEW_STEP=model FPR_VIEW_NAME=slow_aged FPR_VIEW_CORNER=slow FPR_VIEW_MODE=func_fresh FPR_VIEW_AGING=1.07 \
	  FPR_VIEW_LIBS="$(FPR_SLOW_LIBS)" $(FPR_VIEW)
	FPR_VIEW_STEP=model FPR_VIEW_NAME=slow_fresh FPR_VIEW_CORNER=slow FPR_VIEW_MODE=func_fresh \
	  FPR_VIEW_LIBS="$(FPR_SLOW_LIBS)" $(FPR_VIEW)
	FPR_VIEW_STEP=model FPR_VIEW_NAME=fast_fresh FPR_VIEW_CORNER=fast FPR_VIEW_MODE=func_fresh \
	  FPR_VIEW_LIBS="$(FPR_FAST_LIBS)" $(FPR_VIEW)
	for mode in func func_fresh shift shift_fresh; do \
	  FPR_VIEW_STEP=constraints FPR_VIEW_CORNER=slow FPR_VIEW_MODE=$$mode FPR_VIEW_LIBS="$(FPR_SLOW_LIBS)" \
	    $(FPR_VIEW) || exit 1; \
	done
	test -f $(FPR_TRUNK_REPORT) || { echo "views: no trunk report script $(FPR_TRUNK_REPORT)"; exit 1; }
	taskset -c $(FPR_CPUS) openroad -python -exit $(FPR_TRUNK_REPORT) --odb $(FPR_FINAL).odb \
	  --report $(FPR_VIEWS)/gienah_fpr_trunk.rpt > $(FPR_VIEWS_WORK)/trunk.log 2>&1 \
	  || { grep -q '^FAIL trunk rule' $(FPR_VIEWS_WORK)/trunk.log && ! grep -q 'cannot run\|crashed' $(FPR_VIEWS_WORK)/trunk.log \
	       && test -s $(FPR_VIEWS)/gienah_fpr_trunk.rpt || { cat $(FPR_VIEWS_WORK)/trunk.log; exit 1; }; \
	       echo "views: the trunk report lists segments off the trunk rule, on which the own check check-trunk fails"; }
	ls -l $(FPR_VIEWS)

# READ-BACK
# The views are read as chip integration reads them: the abstract and each timing model around a wrapper top
# and in Yosys, the flat netlist with each mode's constraints and parasitics, the clock trunk report against the
# netlist (scripts/flow/read_trunk_report.py: every line parsed, the summary recounted, 0 off rule), and the GDS
# against the abstract.
FPR_VIEWS_READ ?= $(FPR_VIEWS)_read
FPR_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FPR_READ = FPR_READ_VIEWS=$(FPR_VIEWS) FPR_READ_WORK=$(FPR_VIEWS_READ) FPR_KIT=$(FPR_KIT) \
           taskset -c $(FPR_CPUS) openroad -no_init -threads $(FPR_VIEW_THREADS) -exit scripts/flow/read_views.tcl
FPR_READ_LINES = grep -E '^(MISMATCH|FAIL|PASS|note|outline|obstructions|supply|pins|operating|insertion|aged|arc|netlist|parasitics|mean|worst)'

views-check:
	@mkdir -p $(FPR_VIEWS_READ)
	@failed=""; \
	for model in slow_aged slow_fresh fast_fresh; do \
	  log=$(FPR_VIEWS_READ)/model_$$model.log; \
	  FPR_READ_STEP=model FPR_READ_NAME=$$model $(FPR_READ) > $$log 2>&1 || failed="$$failed model_$$model"; \
	  $(FPR_READ_LINES) $$log || tail -5 $$log; \
	  yosys -q -p "read_liberty -lib $(FPR_VIEWS)/gienah_fpr_$$model.lib" > $(FPR_VIEWS_READ)/yosys_$$model.log 2>&1 \
	    || { failed="$$failed yosys_$$model"; tail -5 $(FPR_VIEWS_READ)/yosys_$$model.log; }; \
	done; \
	for view in slow_aged:func:slow slow_fresh:func_fresh:slow fast_fresh:func_fresh:fast \
	            shift:shift:slow shift_fresh:shift_fresh:slow; do \
	  set -- $$(echo $$view | tr : ' '); \
	  log=$(FPR_VIEWS_READ)/netlist_$$1.log; \
	  FPR_READ_STEP=netlist FPR_READ_NAME=$$1 FPR_READ_MODE=$$2 FPR_READ_CORNER=$$3 $(FPR_READ) > $$log 2>&1 \
	    || failed="$$failed netlist_$$1"; \
	  $(FPR_READ_LINES) $$log || tail -5 $$log; \
	done; \
	$(FPR_PYTHON) scripts/flow/read_trunk_report.py --report $(FPR_VIEWS)/gienah_fpr_trunk.rpt \
	  --netlist $(FPR_VIEWS)/gienah_fpr.v > $(FPR_VIEWS_READ)/trunk.log 2>&1 || failed="$$failed trunk"; \
	cat $(FPR_VIEWS_READ)/trunk.log; \
	test -n "$(FPR_KLAYOUT_PYTHON)" || { echo "views-check: no Python with the klayout module"; exit 1; }; \
	taskset -c $(FPR_CPUS) $(FPR_KLAYOUT_PYTHON) scripts/flow/read_gds.py --gds $(FPR_VIEWS)/gienah_fpr.gds \
	  --lef $(FPR_VIEWS)/gienah_fpr.lef --map $(FPR_KIT)/sg13g2.map || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL$$failed"; exit 1; fi; \
	echo "views-check: PASS"
