# PHYSICAL FLOW
# Each stage reruns when the content of its inputs changes. A stage's hash file is rewritten only when its
# digest differs, so make's date check on it follows content, and a rerun stage touches the next one's marker.

export FPR_ROOT := $(CURDIR)
export FPR_PYTHON ?= python3
export LANES ?= 6
FPR_VARIANT ?= base
FPR_CPUS ?= 0-7
FPR_DESIGN_JSON ?= design.json

ifeq ($(origin FPR_RTL_FILES), undefined)
  FPR_RTL_FILES := $(shell test -f $(FPR_DESIGN_JSON) && $(FPR_PYTHON) -c "import json; print(' '.join(json.load(open('$(FPR_DESIGN_JSON)'))['files']))")
endif
export FPR_RTL_FILES

FPR_WORK = $(FPR_ROOT)/build/flow
FPR_STAMPS = $(FPR_WORK)/stamps/$(FPR_VARIANT)
FPR_RESULTS = $(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT)
FPR_KIT = build/kit/ihp-sg13g2

ORFS = taskset -c $(FPR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FPR_ROOT)/flow/config.mk WORK_HOME=$(FPR_WORK) FLOW_VARIANT=$(FPR_VARIANT) NUM_CORES=8

FPR_HASH = $(FPR_PYTHON) scripts/flow/stage_hash.py
FPR_SDC = $(wildcard flow/sdc/*.sdc)

.PHONY: kit synth floorplan ci-place place cts route final image congestion timing-place timing-cts clock-report flow-clean FORCE
FORCE:

# KIT
kit: $(FPR_KIT)/.done

$(FPR_WORK)/stamps/kit.hash: FORCE
	@$(FPR_HASH) $@ --files scripts/kit/make_kit.py

$(FPR_KIT)/.done: $(FPR_WORK)/stamps/kit.hash
	$(FPR_PYTHON) scripts/kit/make_kit.py --target $(FPR_KIT)
	touch $@

# SYNTHESIS
synth: $(FPR_STAMPS)/synth.done

$(FPR_STAMPS)/synth.hash: FORCE
	@test -n "$(FPR_RTL_FILES)" || { echo "flow: no RTL files ($(FPR_DESIGN_JSON) missing)"; exit 1; }
	@$(FPR_HASH) $@ --files $(FPR_RTL_FILES) flow/sdc/flow.sdc flow/synth_names.tcl --sections DESIGN "LIBRARIES AND CORNERS" SYNTHESIS \
	  --values LANES=$(LANES)

$(FPR_STAMPS)/synth.done: $(FPR_STAMPS)/synth.hash $(FPR_KIT)/.done
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# FLOORPLAN
FPR_FLOORPLAN_FILES = flow/tracks.tcl flow/layers.tcl flow/pins.tcl flow/floorplan.tcl flow/scan.tcl flow/rows.tcl \
                      flow/macros_fixed.tcl flow/port_flops.tcl flow/pdn.tcl flow/pdn_check.tcl flow/checks.tcl flow/fpr.tcl \
                      $(FPR_SDC)

floorplan: $(FPR_STAMPS)/floorplan.done

$(FPR_STAMPS)/floorplan.hash: FORCE
	@$(FPR_HASH) $@ --files $(FPR_FLOORPLAN_FILES) --sections FLOORPLAN \
	  --values FPR_CORE_WIDTH=$(FPR_CORE_WIDTH) FPR_CORE_HEIGHT=$(FPR_CORE_HEIGHT)

$(FPR_STAMPS)/floorplan.done: $(FPR_STAMPS)/floorplan.hash $(FPR_STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# PLACEMENT
ci-place: $(FPR_STAMPS)/place_gp.done
	taskset -c $(FPR_CPUS) openroad -python -exit scripts/check_layout.py --odb $(FPR_RESULTS)/3_3_place_gp.odb --global-placement

$(FPR_STAMPS)/place.hash: FORCE
	@$(FPR_HASH) $@ --files flow/place.tcl flow/place_repair.tcl flow/scan.tcl flow/checks.tcl flow/pdn_check.tcl flow/fpr.tcl \
	  flow/parasitics_rc.tcl \
	  --sections PLACEMENT

$(FPR_STAMPS)/place_gp.done: $(FPR_STAMPS)/place.hash $(FPR_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(FPR_STAMPS)/place.done

$(FPR_STAMPS)/place.done: $(FPR_STAMPS)/place_gp.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	taskset -c $(FPR_CPUS) openroad -python -exit scripts/check_layout.py --odb $(FPR_RESULTS)/3_place.odb
	touch $@

# CLOCK TREE
cts: $(FPR_STAMPS)/cts.done

$(FPR_STAMPS)/cts.hash: FORCE
	@$(FPR_HASH) $@ --files flow/clock.tcl flow/clock_repair.tcl flow/fpr.tcl flow/parasitics_rc.tcl $(FPR_SDC) \
	  --sections "CLOCK TREE"

$(FPR_STAMPS)/cts.done: $(FPR_STAMPS)/cts.hash $(FPR_STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# ROUTING
# Global routing is a stage of its own, so that overflow and timing can be judged before detailed routing.
groute: $(FPR_STAMPS)/groute.done

$(FPR_STAMPS)/groute.hash: FORCE
	@$(FPR_HASH) $@ --files flow/layers.tcl flow/route_prepare.tcl flow/route_repair.tcl flow/clock_balance.tcl flow/fpr.tcl \
	  flow/route_trunk_first.tcl flow/trunk_guides.tcl flow/detail_route.tcl flow/parasitics_rc.tcl --sections ROUTING

# The stage ends with the trunk nets routed alone on Metal4 and Metal5 (flow/route_trunk_first.tcl), in a
# session of its own, written back into 5_1_grt.odb.
$(FPR_STAMPS)/groute.done: $(FPR_STAMPS)/groute.hash $(FPR_STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	FPR_TRUNK_ODB=$(FPR_RESULTS)/5_1_grt.odb FPR_TRUNK_REPORTS=$(FPR_WORK)/reports/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT) \
	  FPR_THREADS=8 taskset -c $(FPR_CPUS) openroad -no_init -exit flow/route_trunk_first.tcl \
	  > $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT)/5_1_trunk.log 2>&1 || \
	  { tail -40 $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT)/5_1_trunk.log; exit 1; }
	@grep "^fpr:" $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT)/5_1_trunk.log
	touch $@

route: $(FPR_STAMPS)/route.done

$(FPR_STAMPS)/route.hash: FORCE
	@$(FPR_HASH) $@ --files flow/detail_route.tcl flow/route_trunk.tcl flow/route_trunk_release.tcl flow/eco_routes.tcl flow/fpr.tcl \
	  --sections ROUTING FINISH

$(FPR_STAMPS)/route.done: $(FPR_STAMPS)/route.hash $(FPR_STAMPS)/groute.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINISH
finish: $(FPR_STAMPS)/finish.done

$(FPR_STAMPS)/finish.hash: FORCE
	@$(FPR_HASH) $@ --sections FINISH

$(FPR_STAMPS)/finish.done: $(FPR_STAMPS)/finish.hash $(FPR_STAMPS)/route.done
	$(ORFS) do-finish do-gds
	touch $@

# ECO
# The ECO works on the routed database of the base variant and writes the fill stage of its own variant, from
# which the flow's final report and GDS steps make 6_final.odb and 6_final.gds. The ECO times its input with
# the parasitics that sign-off extracts from it. A second round runs the same script on the first round's
# result: the first round times the nets that it creates without wires, and its route took back part of its
# setup repair (closure_b: +0.016 ns before its route, -0.232 ns at sign-off). A third round reads the second
# round's result, whose edits can push a path near the margin over it (release_1_1_b: +0.041 ns before the
# second round, -0.043 ns after it; +0.030 ns after a third in trial T19). Release 1.1 signed off the third
# round's files. From release 1.2 the stages before detailed routing repair to margin on calibrated
# estimates, and sign-off reads the second round's files: in release_1_2_c the first round's sizing left two
# endpoints at -0.011 ns (its own estimate read -0.01 ns), and a second round on its extraction read +0.094 ns
# at sign-off. The third round stays as a target of its own (make eco3) and is not part of make signoff.
FPR_ECO_VARIANT ?= eco
FPR_ECO2_VARIANT ?= eco2
FPR_ECO3_VARIANT ?= eco3
FPR_SETTING = $(shell sed -n 's/^export $(1) *?*= *//p' flow/config.mk)
FPR_ECO_STAMPS = $(FPR_WORK)/stamps/$(FPR_ECO_VARIANT)
FPR_ECO_RESULTS = $(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(FPR_ECO_VARIANT)
FPR_ECO2_STAMPS = $(FPR_WORK)/stamps/$(FPR_ECO2_VARIANT)
FPR_ECO2_RESULTS = $(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(FPR_ECO2_VARIANT)
FPR_ECO3_STAMPS = $(FPR_WORK)/stamps/$(FPR_ECO3_VARIANT)
FPR_ECO3_RESULTS = $(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(FPR_ECO3_VARIANT)
FPR_ECO_FILES = flow/eco.tcl flow/eco_trunk_spacing.tcl flow/eco_routes.tcl flow/clock_balance.tcl flow/fpr.tcl flow/detail_route.tcl flow/layers.tcl \
                flow/parasitics_rc.tcl

.PHONY: eco eco2 eco3 groute finish
eco: $(FPR_ECO_STAMPS)/eco.done
eco2: $(FPR_ECO2_STAMPS)/eco.done
eco3: $(FPR_ECO3_STAMPS)/eco.done
final: eco2

# One ECO round: $(1) is the variant whose final database it reads, $(2) its own variant.
define FPR_ECO_ROUND
mkdir -p $(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(2) $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2) \
  $(FPR_WORK)/reports/ihp-sg13g2/gienah_fpr/$(2)
taskset -c $(FPR_CPUS) signoff run signoff/gienah_fpr.toml --only parasitics -D variant=$(1) \
  --out build/signoff/$(2)_input > $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2)/6_0_parasitics.log 2>&1 \
  || { tail -20 $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2)/6_0_parasitics.log; exit 1; }
FPR_ECO_SPEF_DIR=build/signoff/$(2)_input/parasitics \
FPR_ECO_INPUT=$(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(1)/6_final.odb \
FPR_ECO_OUTPUT=$(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(2)/6_1_fill.odb \
  FPR_ECO_REPORTS=$(FPR_WORK)/reports/ihp-sg13g2/gienah_fpr/$(2) FPR_KIT=$(FPR_KIT) \
  FPR_ECO_SETUP_MARGIN=$(call FPR_SETTING,FPR_ECO_SETUP_MARGIN) FPR_ECO_HOLD_MARGIN=$(call FPR_SETTING,FPR_ECO_HOLD_MARGIN) \
  FPR_ECO_TNS_PERCENT=$(call FPR_SETTING,FPR_ECO_TNS_PERCENT) \
  FPR_REPAIR_ITERATIONS=$(call FPR_SETTING,FPR_REPAIR_ITERATIONS) FILL_CELLS="$(call FPR_SETTING,FILL_CELLS)" \
  taskset -c $(FPR_CPUS) openroad -no_init -threads 8 -exit flow/eco.tcl > $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2)/6_0_eco.log 2>&1 \
  || { tail -20 $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2)/6_0_eco.log; exit 1; }
FPR_SPACING_ODB=$(FPR_WORK)/results/ihp-sg13g2/gienah_fpr/$(2)/6_1_fill.odb \
  FPR_SPACING_REPORTS=$(FPR_WORK)/reports/ihp-sg13g2/gienah_fpr/$(2) FPR_ROOT=$(FPR_ROOT) \
  taskset -c $(FPR_CPUS) openroad -no_init -threads 8 -exit flow/eco_trunk_spacing.tcl \
  > $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2)/6_0_trunk_spacing.log 2>&1 \
  || { tail -20 $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2)/6_0_trunk_spacing.log; exit 1; }
@grep "^fpr:" $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(2)/6_0_trunk_spacing.log
taskset -c $(FPR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FPR_ROOT)/flow/config.mk WORK_HOME=$(FPR_WORK) FLOW_VARIANT=$(2) NUM_CORES=8 do-6_report do-gds
mkdir -p $(FPR_WORK)/stamps/$(2)
endef

$(FPR_ECO_STAMPS)/eco.hash: FORCE
	@$(FPR_HASH) $@ --files $(FPR_ECO_FILES) $(FPR_SDC) --sections ECO ROUTING

$(FPR_ECO_STAMPS)/eco.done: $(FPR_ECO_STAMPS)/eco.hash $(FPR_STAMPS)/finish.done
	$(call FPR_ECO_ROUND,$(FPR_VARIANT),$(FPR_ECO_VARIANT))
	touch $@

$(FPR_ECO2_STAMPS)/eco.hash: FORCE
	@$(FPR_HASH) $@ --files $(FPR_ECO_FILES) $(FPR_SDC) --sections ECO ROUTING

$(FPR_ECO2_STAMPS)/eco.done: $(FPR_ECO2_STAMPS)/eco.hash $(FPR_ECO_STAMPS)/eco.done
	$(call FPR_ECO_ROUND,$(FPR_ECO_VARIANT),$(FPR_ECO2_VARIANT))
	touch $@

$(FPR_ECO3_STAMPS)/eco.hash: FORCE
	@$(FPR_HASH) $@ --files $(FPR_ECO_FILES) $(FPR_SDC) --sections ECO ROUTING

$(FPR_ECO3_STAMPS)/eco.done: $(FPR_ECO3_STAMPS)/eco.hash $(FPR_ECO2_STAMPS)/eco.done
	$(call FPR_ECO_ROUND,$(FPR_ECO2_VARIANT),$(FPR_ECO3_VARIANT))
	touch $@

include flow/views.mk

# SIGN-OFF
# The own checks read the same final files as sign-off.
CHECK_ODB ?= $(FPR_FINAL).odb
CHECK_NETLIST ?= $(FPR_FINAL).v
CHECK_GDS ?= $(FPR_FINAL).gds

flow-clean:
	rm -rf $(FPR_STAMPS) $(FPR_RESULTS) $(FPR_WORK)/logs/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT) \
	       $(FPR_WORK)/reports/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT) $(FPR_WORK)/objects/ihp-sg13g2/gienah_fpr/$(FPR_VARIANT)

# LAYOUT PICTURE
FPR_IMAGE_STAGE ?= 3_place
FPR_IMAGE_PNG ?= place.png
FPR_IMAGE_WIDTH ?= 1600
FPR_IMAGE_LEFS = $(abspath $(FPR_KIT)/lef/sg13g2_tech.lef $(FPR_KIT)/lef/sg13g2_stdcell.lef \
                 $(FPR_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

image:
	FPR_IMAGE_ODB=$(FPR_RESULTS)/$(FPR_IMAGE_STAGE).odb FPR_IMAGE_DEF=$(FPR_WORK)/$(FPR_IMAGE_STAGE).def \
	  taskset -c $(FPR_CPUS) openroad -no_init -exit scripts/flow/write_def.tcl
	taskset -c $(FPR_CPUS) klayout -zz -r scripts/flow/layout_image.py -rd def_file=$(FPR_WORK)/$(FPR_IMAGE_STAGE).def \
	  -rd "lefs=$(FPR_IMAGE_LEFS)" -rd lyp=$(FPR_KIT)/sg13g2.lyp -rd png=$(FPR_WORK)/$(FPR_IMAGE_PNG) -rd width=$(FPR_IMAGE_WIDTH)

# CONGESTION MAP
congestion:
	taskset -c $(FPR_CPUS) openroad -python -exit scripts/flow/congestion_map.py --odb $(FPR_RESULTS)/5_1_grt.odb \
	  --png $(FPR_WORK)/congestion_grt.png --scale 4

# TIMING REPORTS
# Slow corner, aged functional mode, placement parasitics. After the tree the clocks are propagated.
FPR_TIMING = FPR_KIT=$(FPR_KIT) FPR_TIMING_SDC=flow/sdc/func.sdc \
  FPR_TIMING_LIBS="$(FPR_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FPR_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
  taskset -c $(FPR_CPUS) openroad -no_init -threads 8 -exit scripts/flow/report_timing.tcl

timing-place:
	FPR_TIMING_ODB=$(FPR_RESULTS)/3_place.odb $(FPR_TIMING) | tee $(FPR_WORK)/timing_place.txt

timing-cts:
	FPR_TIMING_ODB=$(FPR_RESULTS)/4_cts.odb FPR_TIMING_PROPAGATED=1 $(FPR_TIMING) | tee $(FPR_WORK)/timing_cts.txt

# CLOCK TREE REPORT
# Insertion, skew and macro leads at the slow corner aged and at the fast corner fresh.
FPR_CLOCK_STAGE ?= 4_cts
clock-report:
	FPR_TIMING_ODB=$(FPR_RESULTS)/$(FPR_CLOCK_STAGE).odb FPR_KIT=$(FPR_KIT) FPR_TIMING_SDC=flow/sdc/func.sdc \
	  FPR_TIMING_LIBS="$(FPR_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FPR_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  taskset -c $(FPR_CPUS) openroad -no_init -threads 8 -exit scripts/flow/report_clock.tcl | tee $(FPR_WORK)/clock_slow.txt
	FPR_TIMING_ODB=$(FPR_RESULTS)/$(FPR_CLOCK_STAGE).odb FPR_KIT=$(FPR_KIT) FPR_TIMING_SDC=flow/sdc/func_fresh.sdc \
	  FPR_TIMING_LIBS="$(FPR_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FPR_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" \
	  taskset -c $(FPR_CPUS) openroad -no_init -threads 8 -exit scripts/flow/report_clock.tcl | tee $(FPR_WORK)/clock_fast.txt
