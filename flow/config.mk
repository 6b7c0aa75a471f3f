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
export ASAP7_USE_VT           = LVT SLVT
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

# SLVT cells stand in the database from the start but serve only from the
# clock tree on, so placement and its equivalence check see LVT alone.
ifeq ($(filter cts grt route final,$(LAYOUT_STAGE)),)
override DONT_USE_CELLS      += *_ASAP7_75t_SL
endif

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

# scan chains, checks, DEF and netlist
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/post_place.tcl

# ----------------------------------------------------------------------------
# Placement repair
# ----------------------------------------------------------------------------

export TNS_END_PERCENT        = 100
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/pre_detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Both corners are timed from the tree on, with the typical-only macro
# views in each.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ifeq ($(filter cts grt route final,$(LAYOUT_STAGE)),)
override CORNERS              =
endif

# The flow unsets SDC_FILE in its later stages, so the hooks read the
# constraints under a name of their own.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)

# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# with the tree's latencies.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -max_skew 40
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 15.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Setup and hold are repaired again on the global routes. The kit's LEF has
# no antenna rules, so the repair is a check that finds nothing to mend.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/post_global_route.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7 as the floorplan section sets, so M8 and M9 hold
# the power grid alone.

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_report.tcl

# The register file views have no layout, like the SRAMs.
export GDS_ALLOW_EMPTY        = fake.*
