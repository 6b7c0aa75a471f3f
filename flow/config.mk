# ----------------------------------------------------------------------------
# config.mk   Layout settings of parsley_dtlb by flow stage
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR     := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN_NAME            = parsley_dtlb
export DESIGN_NICKNAME        = parsley_dtlb
export PLATFORM               = asap7
export ASAP7_USE_VT           = LVT
export CORNER                 = WC
export SDC_FILE               = $(PROJECT_DIR)/constraints/parsley_dtlb_func.sdc
export NUM_CORES              = 4

MACRO_NAMES                   = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS        = $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS        = $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(name).lib)

# The platform sets its own list after this file, so this one overrides it.
# DFFHQx4 has no scan twin; scan flops and clock gates come by script.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L \
                                 DFFLQ*_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L \
                                 DHLx*_ASAP7_75t_L DLLx*_ASAP7_75t_L \
                                 SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# outline from scripts/outline.tcl, 52% beside the macros at 1.3:1
CORE_WIDTH                    = 190.620
CORE_HEIGHT                   = 146.610
CORE_MARGIN                   = 1.080
export DIE_AREA               = 0 0 192.780 148.770
export CORE_AREA              = 1.080 1.080 191.700 147.690

# hooks
export MACRO_PLACEMENT_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_DIR)/flow/scan.tcl
export PDN_TCL                = $(PROJECT_DIR)/flow/pdn.tcl

# rows cut round macros, in um
export MACRO_ROWS_HALO_X      = 0.54
export MACRO_ROWS_HALO_Y      = 0.54

# M1 holds the cell pins and rails, so signals start on M2.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells take 52% of the room beside the macros; the band runs near 60%.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# checks, DEF and netlist
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/export.tcl
