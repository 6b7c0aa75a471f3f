# ----------------------------------------------------------------------------
# Makefile   parsley_dtlb from RTL through global placement
# ----------------------------------------------------------------------------

DESIGN       = parsley_dtlb
L1_ENTRIES  ?= 24
THREADS      = 4

RTL_FILES   ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
FUNC_SDC     = $(CURDIR)/constraints/parsley_dtlb_func.sdc
FLOW_CONFIG  = $(CURDIR)/flow/config.mk
FLOW_SCRIPTS = $(addprefix $(CURDIR)/flow/,floorplan.tcl pdn.tcl scan.tcl)
CHECK_CONFIG ?= $(FLOW_CONFIG)

BUILD        = $(CURDIR)/build
SYNTH_DIR    = $(BUILD)/synth
LAYOUT_DIR   = $(BUILD)/layout
RESULTS_DIR  = $(LAYOUT_DIR)/results/asap7/$(DESIGN)/base
LOG_DIR      = $(LAYOUT_DIR)/logs/asap7/$(DESIGN)/base
REPORTS_DIR  = $(LAYOUT_DIR)/reports/asap7/$(DESIGN)/base

NETLIST      = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN    = $(RESULTS_DIR)/2_floorplan.odb
PLACED       = $(RESULTS_DIR)/3_3_place_gp.odb
PLACED_DEF   = $(RESULTS_DIR)/3_3_place_gp.def

.PHONY: all synth floorplan outline place check-floorplan eqcheck clean FORCE

all: place

synth: $(NETLIST)

floorplan: $(FLOORPLAN)

# The outline that the floorplan's netlist asks for, to be fixed in the
# flow's settings once.
outline: $(FLOORPLAN)

place: $(PLACED_DEF)

# The check runs every time, on the placed design and CHECK_CONFIG.
check-floorplan: $(PLACED_DEF)

eqcheck: $(BUILD)/eqcheck/pass

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/eqcheck

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the digest of its inputs changes, so a stage
# runs again when the content of an input changes, not when its date does.
define refresh_stamp
	@mkdir -p $(dir $@)
	@( sha256sum $(1); echo '$(2)' ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Floorplan settings are the part of flow/config.mk above its placement
# section, so a placement setting leaves the floorplan as it is.
FLOORPLAN_SETTINGS = $(shell sed '/^\# Placement/,$$d' $(FLOW_CONFIG) | sha256sum)

$(SYNTH_DIR)/synth.sha: FORCE
	$(call refresh_stamp,$(RTL_FILES) $(FUNC_SDC) $(CURDIR)/tools/synth.tcl,L1_ENTRIES=$(L1_ENTRIES))

$(LAYOUT_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call refresh_stamp,$(NETLIST) $(FUNC_SDC) $(FLOW_SCRIPTS),$(FLOORPLAN_SETTINGS))

$(LAYOUT_DIR)/place.sha: $(FLOORPLAN) FORCE
	$(call refresh_stamp,$(LAYOUT_DIR)/floorplan.sha $(FLOW_CONFIG) $(CURDIR)/flow/export.tcl,)

include tools/tools.mk
