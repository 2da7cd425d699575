SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD = build/icd_engine
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 is left out
# because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
RESULTS = $(BUILD)/results/asap7/icd_engine/base
FIXED = $(BUILD)/results/asap7/icd_engine/fix
LEAKAGE = $(BUILD)/results/asap7/icd_engine/leakage
FINAL = $(BUILD)/results/asap7/icd_engine/rail
VIEWS = $(BUILD)/views
STAMPS = $(BUILD)/stamps

RTL = design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SOURCES = $(RTL) flow/config.mk constraints/func.sdc
FLOORPLAN_SOURCES = flow/config.mk flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl \
  flow/floorplan.py flow/pins.py constraints/func.sdc
PLACE_SOURCES = flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
CTS_SOURCES = flow/config.mk flow/pre_cts.tcl flow/cts.tcl constraints/func.sdc
ROUTE_SOURCES = flow/config.mk flow/global_route.tcl
FINISH_SOURCES = flow/config.mk flow/final_report.tcl
FIX_SOURCES = flow/config.mk flow/final_report.tcl eco/load_routed.tcl eco/timing_fix.tcl
LEAKAGE_SOURCES = flow/config.mk flow/final_report.tcl eco/leakage_recovery.tcl eco/typical_leakage.tcl
RAIL_SOURCES = flow/config.mk flow/final_report.tcl eco/load_routed.tcl eco/rail_fix.tcl

.PHONY: synth floorplan place cts route finish fix leakage rail picture gds views lef lib netlist spef sdc signoff early \
  check-floorplan test-floorplan scan-shift test-scan xprop vt-report clean-flow test test-model test-unit test-bench FORCE

# stage stamps
# A stage runs again when the content of its sources or its command changes, not their dates, so that a fresh
# checkout over a kept build folder redoes nothing. Each stamp is rewritten only when its hash differs.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(ORFS)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_SOURCES)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_SOURCES)))
$(eval $(call stamp,place,$(PLACE_SOURCES)))
$(eval $(call stamp,cts,$(CTS_SOURCES)))
$(eval $(call stamp,route,$(ROUTE_SOURCES)))
$(eval $(call stamp,finish,$(FINISH_SOURCES)))
$(eval $(call stamp,fix,$(FIX_SOURCES)))
$(eval $(call stamp,leakage,$(LEAKAGE_SOURCES)))
$(eval $(call stamp,rail,$(RAIL_SOURCES)))

# flow stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(STAMPS)/finish.sha $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# timing fix
# the last setup, hold and slew misses of the extracted layout are repaired on the routed database, and only the
# nets of new and resized cells are routed again
ECO_MARGINS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10

$(FIXED)/6_final.odb: $(STAMPS)/fix.sha $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/logs/asap7/icd_engine/fix $(BUILD)/reports/asap7/icd_engine/fix
	$(ORFS) FLOW_VARIANT=fix ECO_SOURCE=$(abspath $(RESULTS)) $(ECO_MARGINS) RUN_SCRIPT=eco/timing_fix.tcl \
	  RUN_LOG_NAME_STEM=6_0_timing_fix run
	$(ORFS) FLOW_VARIANT=fix do-6_report
	cp $(FIXED)/6_1_fill.sdc $(FIXED)/6_final.sdc

# leakage recovery
# cells are swapped toward RVT by slack on the repaired database, which keeps every footprint and wire, and the
# flow's final report and GDS stream run again on the result
$(LEAKAGE)/6_final.odb: $(STAMPS)/leakage.sha $(FIXED)/6_final.odb
	mkdir -p $(BUILD)/logs/asap7/icd_engine/leakage $(BUILD)/reports/asap7/icd_engine/leakage
	$(ORFS) FLOW_VARIANT=leakage BASE_ODB=$(abspath $(FIXED))/6_final.odb BASE_SDC=$(abspath $(FIXED))/6_final.sdc \
	  BASE_SPEF=$(abspath $(FIXED))/6_final.spef RUN_SCRIPT=eco/leakage_recovery.tcl \
	  RUN_LOG_NAME_STEM=6_0_leakage_recovery run
	$(ORFS) FLOW_VARIANT=leakage do-6_report
	cp $(LEAKAGE)/6_1_fill.sdc $(LEAKAGE)/6_final.sdc

# rail fix
# cells whose supply rail runs along a macro halo without reaching a strap move two rows away from it
$(FINAL)/6_final.odb: $(STAMPS)/rail.sha $(LEAKAGE)/6_final.odb
	mkdir -p $(BUILD)/logs/asap7/icd_engine/rail $(BUILD)/reports/asap7/icd_engine/rail
	$(ORFS) FLOW_VARIANT=rail ECO_SOURCE=$(abspath $(LEAKAGE)) RUN_SCRIPT=eco/rail_fix.tcl RUN_LOG_NAME_STEM=6_0_rail_fix run
	$(ORFS) FLOW_VARIANT=rail do-6_report do-gds
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
fix: $(FIXED)/6_final.odb
leakage: $(LEAKAGE)/6_final.odb
rail: $(FINAL)/6_final.odb

# hand-off views, from the final database
VIEWS_RUN = FLOW_HOME=$(FLOW_HOME) DATABASE=$(FINAL)/6_final.odb VIEWS_DIR=$(VIEWS) SPEF=$(VIEWS)/icd_engine.spef \
  openroad -no_splash -threads 2 -exit

gds: rail
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/icd_engine.gds

lef: rail
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) flow/views/abstract.tcl

spef: rail
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) flow/views/parasitics.tcl

# one corner a session, since with several loaded the fast model takes the slow clock-to-output
lib: spef
	for corner in ss tt ff; do CORNER=$$corner $(VIEWS_RUN) flow/views/timing.tcl || exit 1; done

netlist: rail
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.v $(VIEWS)/icd_engine.v

sdc: spef
	for mode in func shift; do MODE=$$mode $(VIEWS_RUN) flow/views/constraints.tcl || exit 1; done

views: gds lef lib netlist spef sdc
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS) openroad -no_splash -threads 2 -exit flow/views/check.tcl
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS) MODE=$$mode sta -no_splash -exit flow/views/check_constraints.tcl || exit 1; \
	done

# layout picture
picture: rail
	openroad -no_splash -exit -python scripts/layout_dump.py $(FINAL)/6_final.odb $(BUILD)/layout.json
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout.json runs/final.png

# checks on the placed database
early: place
	signoff run signoff/icd_engine.toml --early $(RESULTS)/3_place.odb

check-floorplan: place
	openroad -no_splash -python scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
	  --placed $(RESULTS)/3_place.odb --config flow/config.mk

test-floorplan: place
	tests/floorplan/run.sh $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb $(BUILD)/floorplan-tests

# sign-off
# the command judges the final database; the project's own scripts cover what it does not
signoff: views
	signoff run signoff/icd_engine.toml --out build/signoff/icd_engine; echo "signoff exit $$?" > $(BUILD)/verdicts.txt
	$(MAKE) --no-print-directory scan-shift xprop vt-report check-floorplan -k; echo "own scripts exit $$?" >> $(BUILD)/verdicts.txt
	cat $(BUILD)/verdicts.txt
	! grep -v "exit 0" $(BUILD)/verdicts.txt

# own scripts
scan-shift: rail
	python3 scripts/scan_shift.py $(FINAL)/6_final.odb --work $(BUILD)/scan-shift

test-scan: place
	tests/scan/run.sh $(RESULTS)/3_place.odb $(BUILD)/scan-tests

xprop: synth
	tests/xprop/run.sh --netlist $(RESULTS)/1_2_yosys.v build/xprop

vt-report: rail
	openroad -no_splash -exit -threads 2 -python scripts/vt_report.py $(FINAL)/6_final.odb $(BUILD)/reports/vt_report.tsv \
	  --sdc $(FINAL)/6_final.sdc

clean-flow:
	rm -rf $(BUILD)

# the checks that CI runs on every landing
test: test-model test-unit test-bench early check-floorplan test-floorplan

test-model:
	python3 -m pytest -q model

test-unit:
	tests/unit/run.sh build/unit

test-bench:
	signoff run signoff/icd_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench \
	  -j $(NUM_CORES)
