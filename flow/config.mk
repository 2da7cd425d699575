export DESIGN_NAME = icd_engine
export DESIGN_NICKNAME = icd_engine
export PLATFORM = asap7

# synthesis
DESIGN_JSON ?= design.json
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc
export SCAN_EN_FREE = 1
export CORNER = WC
# LVT first gives the flops and clock buffers; the mapper takes SLVT only on its critical paths, and the leakage
# recovery after closure swaps toward RVT
export ASAP7_USE_VT = LVT RVT SLVT
# the area script maps for delay with the classic mapper, which keeps prefix adders; the default script left
# ripple carries on the replay write word and the lane products (runs/placement.rst)
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# SRAMs, with their typical view at both corners
SRAM_MASTERS = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline is fixed at RTL freeze: flow/floorplan.py's outline step gives it from the frozen synthesis (scan
# flops and the ten macros at 53% of the core, about 2:1), and `make outline` prints that derivation again
export DIE_AREA = 0 0 263.52 129.6
export CORE_AREA = 4.32 4.32 259.2 125.28
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
# rows end 2 um from the macros for pin access, which leaves 6 um of rows in each 10 um bank channel
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl

# final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl

# clock tree
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export AXI_CLOCK_ROOT_BUFFER = BUFx2_ASAP7_75t_L
# timing is repaired in the hook, once the constraints have been read against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC := $(SDC_FILE)
# margins over the flow's estimates, since the first routed run, once extracted, missed setup by 14 ps, hold at
# the SRAM inputs by 5 ps and the slew limit by 23% where the global route's estimate had met them
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12
export SRAM_HOLD_MARGIN = 14
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# routing
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl
