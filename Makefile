SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD = build/icd_engine
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 is left out
# because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# After the tree, hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the platform's *xp*
# pattern bars with the weak gates. On the placement of run pass2 the tree's repair then needed 2,513 HB4xp67
# where it took 4,609 BUFx2 at the same margin (runs/hold-correlation.rst). The tree's own hook frees them after
# the tree is built (flow/cts.tcl).
WEAK_GATES = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5 \
  AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 \
  INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 \
  NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 \
  OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 \
  OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
DONT_USE_REPAIR = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_GATES)) SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_COMMON) DONT_USE_CELLS="$(DONT_USE)"
ORFS_REPAIR = $(ORFS_COMMON) DONT_USE_CELLS="$(DONT_USE_REPAIR)"
RESULTS = $(BUILD)/results/asap7/icd_engine/base
FIXED = $(BUILD)/results/asap7/icd_engine/fix
LEAKAGE = $(BUILD)/results/asap7/icd_engine/leakage
FINAL = $(LEAKAGE)
VIEWS = $(BUILD)/views
STAMPS = $(BUILD)/stamps
DONE = $(BUILD)/done

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SOURCES = $(RTL) flow/config.mk constraints/func.sdc
FLOORPLAN_SOURCES = flow/config.mk flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl \
  flow/floorplan.py flow/pins.py constraints/func.sdc
PLACE_SOURCES = flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
CTS_SOURCES = flow/config.mk flow/pre_cts.tcl flow/cts.tcl constraints/func.sdc
ROUTE_SOURCES = flow/config.mk flow/global_route.tcl
FINISH_SOURCES = flow/config.mk flow/final_report.tcl
FRESH_TIMING_SOURCES = eco/fresh_timing.tcl eco/corner_timing.tcl eco/load_extracted.tcl constraints/func.sdc \
  constraints/shift.sdc
FIX_SOURCES = flow/config.mk flow/final_report.tcl eco/load_routed.tcl eco/timing_fix.tcl eco/root_delay.tcl \
  $(FRESH_TIMING_SOURCES)
LEAKAGE_SOURCES = flow/config.mk flow/final_report.tcl eco/leakage_recovery.tcl eco/typical_leakage.tcl \
  $(FRESH_TIMING_SOURCES)

.PHONY: synth floorplan place cts route finish fix leakage outline picture gds views insertion lef lib netlist spef sdc signoff early \
  check-floorplan test-floorplan scan-shift test-scan xprop vt-report hold-census unit-cells test-unit-cells clean-flow test test-model test-unit test-bench FORCE

# timing fix
# the last setup, hold and slew misses of the extracted layout are repaired on the routed database, and only the
# nets of new and resized cells are routed again
# setup aims 5 ps over the 15 ps asked of the block, for the nets that the incremental route draws anew. Hold aims
# 6 ps over the 6 ps asked: the repair's session has both corners loaded, and there the input ports' budgets,
# drawn from the clocks' mean arrival, read the input paths' hold up to 4.6 ps better than sign-off's one-corner
# timing (band_in_data[44] at FF: 10.02 ps in the session, 5.45 ps at the fresh timing of run G)
ECO_MARGINS = ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=12

# stage stamps
# A stage runs again when the content of its sources or its command changes, not their dates, so that a fresh
# checkout over a kept build folder redoes nothing. Each stamp is rewritten only when its hash differs.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(ORFS) $(ORFS_REPAIR)$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_SOURCES)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_SOURCES)))
$(eval $(call stamp,place,$(PLACE_SOURCES)))
$(eval $(call stamp,cts,$(CTS_SOURCES)))
$(eval $(call stamp,route,$(ROUTE_SOURCES)))
$(eval $(call stamp,finish,$(FINISH_SOURCES)))
$(eval $(call stamp,fix,$(FIX_SOURCES), $(ECO_MARGINS)))
$(eval $(call stamp,leakage,$(LEAKAGE_SOURCES)))

# flow stages
# Each stage's target is a mark that its recipe writes last, since the flow writes a stage's database before its
# reports and GDS: a session stopped inside a stage then leaves no mark, and the stage runs again from its start.
$(DONE)/synth: $(STAMPS)/synth.sha
	@rm -f $@
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(DONE) && touch $@

$(DONE)/floorplan: $(STAMPS)/floorplan.sha $(DONE)/synth
	@rm -f $@
	$(ORFS) do-floorplan
	@mkdir -p $(DONE) && touch $@

$(DONE)/place: $(STAMPS)/place.sha $(DONE)/floorplan
	@rm -f $@
	$(ORFS) do-place
	@mkdir -p $(DONE) && touch $@

$(DONE)/cts: $(STAMPS)/cts.sha $(DONE)/place
	@rm -f $@
	$(ORFS) do-cts
	@mkdir -p $(DONE) && touch $@

$(DONE)/route: $(STAMPS)/route.sha $(DONE)/cts
	@rm -f $@
	$(ORFS_REPAIR) do-route
	@mkdir -p $(DONE) && touch $@

$(DONE)/finish: $(STAMPS)/finish.sha $(DONE)/route
	@rm -f $@
	$(ORFS) do-finish do-gds
	@mkdir -p $(DONE) && touch $@


# fresh timing
# each ECO stage's result is timed again in new sessions from its 6_final.odb and SPEF, one mode and corner
# each, and the stage fails below the block's bars: setup at the slow corner in func under 0, hold at the fast
# corner in either mode under the 6 ps kept for the top. A stage that fails writes no mark, so that make does not
# take it as done, and its databases stay for reading.
FRESH_TIMING = $(ORFS) FRESH_SETUP_FLOOR=0 FRESH_HOLD_FLOOR=6 RUN_SCRIPT=eco/fresh_timing.tcl \
  RUN_LOG_NAME_STEM=6_2_fresh_timing run

$(DONE)/fix: $(STAMPS)/fix.sha $(DONE)/finish
	@rm -f $@
	mkdir -p $(BUILD)/logs/asap7/icd_engine/fix $(BUILD)/reports/asap7/icd_engine/fix
	$(ORFS_REPAIR) FLOW_VARIANT=fix ECO_SOURCE=$(abspath $(RESULTS)) $(ECO_MARGINS) RUN_SCRIPT=eco/timing_fix.tcl \
	  RUN_LOG_NAME_STEM=6_0_timing_fix run
	$(ORFS) FLOW_VARIANT=fix do-6_report do-gds
	cp $(FIXED)/6_1_fill.sdc $(FIXED)/6_final.sdc
	$(FRESH_TIMING) FLOW_VARIANT=fix TIMING_SOURCE=$(abspath $(FIXED))
	@mkdir -p $(DONE) && touch $@

# leakage recovery
# cells are swapped toward RVT by slack on the repaired database, which keeps every footprint and wire, and the
# flow's final report and GDS stream run again on the result
$(DONE)/leakage: $(STAMPS)/leakage.sha $(DONE)/fix
	@rm -f $@
	mkdir -p $(BUILD)/logs/asap7/icd_engine/leakage $(BUILD)/reports/asap7/icd_engine/leakage
	$(ORFS) FLOW_VARIANT=leakage BASE_ODB=$(abspath $(FIXED))/6_final.odb BASE_SDC=$(abspath $(FIXED))/6_final.sdc \
	  BASE_SPEF=$(abspath $(FIXED))/6_final.spef RUN_SCRIPT=eco/leakage_recovery.tcl \
	  RUN_LOG_NAME_STEM=6_0_leakage_recovery run
	$(ORFS) FLOW_VARIANT=leakage do-6_report do-gds
	cp $(LEAKAGE)/6_1_fill.sdc $(LEAKAGE)/6_final.sdc
	$(FRESH_TIMING) FLOW_VARIANT=leakage TIMING_SOURCE=$(abspath $(LEAKAGE))
	@mkdir -p $(DONE) && touch $@

synth: $(DONE)/synth
floorplan: $(DONE)/floorplan
place: $(DONE)/place
cts: $(DONE)/cts
route: $(DONE)/route
finish: $(DONE)/finish
fix: $(DONE)/fix
leakage: $(DONE)/leakage

# outline
# the configuration fixes the outline that flow/floorplan.py derives from the frozen synthesis; this prints the
# derivation again and fails where it no longer gives the configured outline
DIE_AREA_SET := $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)
CORE_AREA_SET := $(shell sed -n 's/^export CORE_AREA = //p' flow/config.mk)
ROWS_HALO_SET := $(shell sed -n 's/^export MACRO_ROWS_HALO_X = //p' flow/config.mk)
outline: synth
	MACRO_ROWS_HALO_X=$(ROWS_HALO_SET) openroad -no_splash -exit -python flow/floorplan.py outline $(RESULTS)/1_synth.odb $(BUILD)/outline.tcl
	grep -qxF 'set ::env(DIE_AREA) {$(DIE_AREA_SET)}' $(BUILD)/outline.tcl || { echo "outline: the derived die differs"; exit 1; }
	grep -qxF 'set ::env(CORE_AREA) {$(CORE_AREA_SET)}' $(BUILD)/outline.tcl || { echo "outline: the derived core differs"; exit 1; }
	@echo "outline: the frozen synthesis gives the configured die ($(DIE_AREA_SET)) and core ($(CORE_AREA_SET))"

# hand-off views, from the final database
VIEWS_RUN = FLOW_HOME=$(FLOW_HOME) DATABASE=$(FINAL)/6_final.odb VIEWS_DIR=$(VIEWS) SPEF=$(VIEWS)/icd_engine.spef \
  openroad -no_splash -threads 2 -exit

gds: leakage
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/icd_engine.gds

lef: leakage
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) flow/views/abstract.tcl

spef: leakage
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) flow/views/parasitics.tcl

# one corner a session, since with several loaded the fast model takes the slow clock-to-output
lib: spef
	for corner in ss tt ff; do CORNER=$$corner $(VIEWS_RUN) flow/views/timing.tcl || exit 1; done

netlist: leakage
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.v $(VIEWS)/icd_engine.v

sdc: spef
	for mode in func shift; do MODE=$$mode $(VIEWS_RUN) flow/views/constraints.tcl || exit 1; done

# mean clock insertion at the registers, which the top balances its clock pins to
insertion: spef
	for corner in ss ff; do CORNER=$$corner $(VIEWS_RUN) flow/views/insertion.tcl || exit 1; done
	cat $(VIEWS)/insertion_ss.txt $(VIEWS)/insertion_ff.txt

views: gds lef lib netlist spef sdc insertion
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS) openroad -no_splash -threads 2 -exit flow/views/check.tcl
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS) MODE=$$mode sta -no_splash -exit flow/views/check_constraints.tcl || exit 1; \
	done

# layout picture
picture: leakage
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
# the command judges the frozen design (after the timing fix) and the leakage recovery ECO, each in its own
# folder, and the project's own scripts cover what it does not; every verdict is printed before make fails.
# The two runs go one after the other: side by side they took more than the machine's 47 GB (clean run A).
signoff: views
	rm -f $(BUILD)/verdicts.txt
	for name in icd_engine icd_engine_leakage; do \
	  signoff run signoff/$$name.toml --out build/signoff/$$name > $(BUILD)/signoff-$$name.log 2>&1; \
	  echo "signoff $$name exit $$?" >> $(BUILD)/verdicts.txt; \
	done
	tail -n 3 $(BUILD)/signoff-icd_engine.log $(BUILD)/signoff-icd_engine_leakage.log
	for script in scan-shift xprop vt-report check-floorplan outline; do \
	  $(MAKE) --no-print-directory $$script; echo "$$script exit $$?" >> $(BUILD)/verdicts.txt; \
	done
	cat $(BUILD)/verdicts.txt
	! grep -v " exit 0$$" $(BUILD)/verdicts.txt

# own scripts
scan-shift: leakage
	python3 scripts/scan_shift.py $(FINAL)/6_final.odb --work $(BUILD)/scan-shift

test-scan: place
	tests/scan/run.sh $(RESULTS)/3_place.odb $(BUILD)/scan-tests

xprop: synth
	tests/xprop/run.sh --netlist $(RESULTS)/1_2_yosys.v build/xprop

vt-report: leakage
	openroad -no_splash -exit -threads 2 -python scripts/vt_report.py $(FINAL)/6_final.odb $(BUILD)/reports/vt_report.tsv \
	  --sdc $(FINAL)/6_final.sdc

# cells by unit, on the frozen synthesis, the placed design and the final database
unit-cells: leakage
	for database in $(RESULTS)/1_synth.odb $(RESULTS)/3_place.odb $(FINAL)/6_final.odb; do \
	  openroad -no_splash -exit -python scripts/unit_cells.py $$database || exit 1; \
	done

test-unit-cells: place
	tests/unit_cells/run.sh $(RESULTS)/3_place.odb $(BUILD)/unit-cells-tests

# hold buffers by the endpoint that they serve, on the flow's result and on the final database
hold-census: leakage
	for database in $(RESULTS)/6_final.odb $(FINAL)/6_final.odb; do \
	  openroad -no_splash -exit -python scripts/hold_census.py $$database || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD)

# the checks that CI runs on every landing
test: test-model test-unit test-bench xprop early check-floorplan test-floorplan

test-model:
	python3 -m pytest -q model

test-unit:
	tests/unit/run.sh build/unit

test-bench:
	signoff run signoff/icd_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench \
	  -j $(NUM_CORES)
