# pcd_top flow configuration

PCD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCD_BUILD ?= $(PCD_ROOT)/build/flow

export DESIGN_NAME = pcd_top
export DESIGN_NICKNAME = pcd_top
export PLATFORM = asap7

# Design sources
PCD_RTL ?= $(sort $(wildcard $(PCD_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(PCD_RTL)
export SDC_FILE = $(PCD_ROOT)/constraints/pcd_top_func.sdc
export PCD_SDC_FUNC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# SRAM views
PCD_SRAMS = fakeram7_256x256 fakeram7_256x32
PCD_SRAM_LIBS = $(foreach ram,$(PCD_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_LEFS = $(foreach ram,$(PCD_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(PCD_SRAM_LIBS)

# Corners and threshold voltages
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PCD_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PCD_SRAM_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(PCD_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Floorplan
-include $(PCD_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PCD_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(PCD_ROOT)/flow/pins.tcl
export PDN_TCL = $(PCD_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(PCD_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_TCL = $(PCD_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PCD_ROOT)/flow/supply_connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 18
export SETUP_SLACK_MARGIN = 0

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PCD_ROOT)/flow/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(PCD_ROOT)/flow/layer_rc.tcl
