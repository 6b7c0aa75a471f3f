# ----------------------------------------------------------------------------
# Makefile   parsley_dtlb from RTL to the routed layout
# ----------------------------------------------------------------------------

DESIGN         = parsley_dtlb
CLK_PERIOD_NS  = 1.176
L1_ENTRIES    ?= 24
THREADS        = 4

RTL_FILES     ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
FUNC_SDC       = $(CURDIR)/constraints/parsley_dtlb_func.sdc
SDC_BODY       = $(CURDIR)/constraints/parsley_dtlb_func_body.sdc
FLOW_CONFIG    = $(CURDIR)/flow/config.mk
FLOW_SETTINGS  = $(FLOW_CONFIG)
FLOW_SCRIPTS   = $(addprefix $(CURDIR)/flow/,floorplan.tcl pdn.tcl scan.tcl) $(GRADE_FLOORPLAN_INPUTS)
PLACE_SCRIPTS  = $(addprefix $(CURDIR)/flow/,post_place.tcl spares.tcl spares.txt scan_stitch.tcl export.tcl)
RESIZE_SCRIPTS = $(CURDIR)/flow/pre_detail_place.tcl
CTS_SCRIPTS    = $(addprefix $(CURDIR)/flow/,pre_cts.tcl post_cts.tcl scan_reorder.tcl)
GRT_SCRIPTS    = $(addprefix $(CURDIR)/flow/,pre_global_route.tcl post_global_route.tcl) $(GRADE_GRT_SCRIPTS)
FINAL_SCRIPTS  = $(addprefix $(CURDIR)/flow/,final_report.tcl)
CHECK_CONFIG  ?= $(FLOW_CONFIG)

BUILD          = $(CURDIR)/build
SYNTH_DIR      = $(BUILD)/synth
LAYOUT_DIR     = $(BUILD)/layout
RESULTS_DIR    = $(LAYOUT_DIR)/results/asap7/$(DESIGN)/base
LOG_DIR        = $(LAYOUT_DIR)/logs/asap7/$(DESIGN)/base
REPORTS_DIR    = $(LAYOUT_DIR)/reports/asap7/$(DESIGN)/base

NETLIST        = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN      = $(RESULTS_DIR)/2_floorplan.odb
PLACED         = $(RESULTS_DIR)/3_3_place_gp.odb
PLACED_DEF     = $(RESULTS_DIR)/3_3_place_gp.def
SCAN_CHAINS    = $(RESULTS_DIR)/4_scan_chains.txt
RESIZED        = $(RESULTS_DIR)/3_place.odb
CLOCKED        = $(RESULTS_DIR)/4_cts.odb
GLOBAL_ROUTED  = $(RESULTS_DIR)/5_1_grt.odb
ROUTED         = $(RESULTS_DIR)/5_route.odb
FINAL_DEF      = $(RESULTS_DIR)/6_final.def
FINAL_GDS      = $(RESULTS_DIR)/6_final.gds
FINAL_NETLIST  = $(RESULTS_DIR)/6_final.v

# The ECO layout starts from ECO_BASE, the routed base database.
ECO_BASE      ?= $(RESULTS_DIR)/6_final.odb
ECO_LAYOUT_DIR = $(BUILD)/eco/layout
ECO_RESULTS    = $(ECO_LAYOUT_DIR)/results/asap7/$(DESIGN)/eco
ECO_GDS        = $(ECO_RESULTS)/6_final.gds
ECO_SCRIPTS    = $(addprefix $(CURDIR)/flow/eco/,netlist.tcl apply.tcl) $(CURDIR)/scripts/eco_edits.py

# The metal revision starts from the routed ECO revision.
METAL_DIR      = $(BUILD)/metal
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_RESULTS  = $(METAL_LAYOUT_DIR)/results/asap7/$(DESIGN)/metal
METAL_WORK     = $(METAL_LAYOUT_DIR)/work
METAL_GDS      = $(METAL_RESULTS)/6_final.gds
METAL_SCRIPTS  = $(addprefix $(CURDIR)/,scripts/metal_edits.py scripts/metal_route.py scripts/metal_odb.tcl \
                 scripts/spare_strip.py flow/metal/apply.tcl flow/metal/route.tcl)

.PHONY: all synth floorplan outline place check-floorplan equiv clean FORCE
.PHONY: resize cts grt route final clock-report slvt-share scan-check paths

all: place

synth: $(NETLIST)

floorplan: $(FLOORPLAN)

# The outline that the floorplan's netlist asks for, to be fixed in the
# flow's settings once.
outline: $(FLOORPLAN)

place: $(PLACED_DEF)

# The check runs every time, on the placed design and CHECK_CONFIG.
check-floorplan: $(PLACED_DEF)

equiv: $(BUILD)/equiv/pass

# Each stage after placement runs again only when its own inputs or an
# earlier stage's change.
resize: $(RESIZED)

cts: $(CLOCKED)

grt: $(GLOBAL_ROUTED)

route: $(ROUTED)

final: $(FINAL_GDS)

# project checks on the final layout
clock-report: $(FINAL_DEF)
	scripts/clock_report.sh $(FINAL_DEF) $(RESULTS_DIR)/6_final.spef

slvt-share: $(FINAL_DEF)
	SLVT_DESIGN=$(FINAL_DEF) tools/layout.sh scripts/slvt_share.tcl

scan-check: $(FINAL_NETLIST)
	scripts/scan_shift_check.sh $(FINAL_NETLIST) $(SCAN_CHAINS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/equiv $(BUILD)/eco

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

# Each stage's settings are the part of each settings file above the next
# stage's section, so a later setting leaves the earlier stages as they are.
settings_above = $(shell sed -s '/^\# $(1)/,$$d' $(FLOW_SETTINGS) | sha256sum)
FLOORPLAN_SETTINGS = $(call settings_above,Placement)

$(SYNTH_DIR)/synth.sha: FORCE
	$(call refresh_stamp,$(RTL_FILES) $(FUNC_SDC) $(SDC_BODY) $(CURDIR)/tools/synth.tcl,L1_ENTRIES=$(L1_ENTRIES))

$(LAYOUT_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call refresh_stamp,$(NETLIST) $(FUNC_SDC) $(SDC_BODY) $(FLOW_SCRIPTS),$(FLOORPLAN_SETTINGS))

$(LAYOUT_DIR)/place.sha: $(FLOORPLAN) FORCE
	$(call refresh_stamp,$(LAYOUT_DIR)/floorplan.sha $(PLACE_SCRIPTS),$(call settings_above,Placement repair))

$(LAYOUT_DIR)/resize.sha: $(PLACED_DEF) FORCE
	$(call refresh_stamp,$(LAYOUT_DIR)/place.sha $(RESIZE_SCRIPTS),$(call settings_above,Clock tree))

$(LAYOUT_DIR)/cts.sha: $(RESIZED) FORCE
	$(call refresh_stamp,$(LAYOUT_DIR)/resize.sha $(FUNC_SDC) $(SDC_BODY) $(CTS_SCRIPTS),$(call settings_above,Global route))

$(LAYOUT_DIR)/grt.sha: $(CLOCKED) FORCE
	$(call refresh_stamp,$(LAYOUT_DIR)/cts.sha $(GRT_SCRIPTS),$(call settings_above,Detailed route))

$(LAYOUT_DIR)/route.sha: $(GLOBAL_ROUTED) FORCE
	$(call refresh_stamp,$(LAYOUT_DIR)/grt.sha,$(call settings_above,Finish))

$(LAYOUT_DIR)/final.sha: $(ROUTED) FORCE
	$(call refresh_stamp,$(LAYOUT_DIR)/route.sha $(FINAL_SCRIPTS) $(FLOW_SETTINGS),)

include tools/tools.mk

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The ECO revision is built from a copy of the sources with eco/rtl.patch
# applied, and eco/tb.patch where it exists. Its synthesis runs the rule of
# the base revision on the copied RTL, into a folder of its own.
ECO_DIR       = $(BUILD)/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCHES   = $(wildcard $(CURDIR)/eco/rtl.patch $(CURDIR)/eco/tb.patch)
ECO_LISTED    = $(shell cd $(CURDIR) && python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
                print(" ".join(d["files"] + d["inc"] + b["files"] + b["inc"] + b["data"]))')
ECO_SOURCES   = $(sort $(shell cd $(CURDIR) && find rtl tb model -type f) $(ECO_LISTED))
ECO_RTL_FILES = $(patsubst $(CURDIR)/rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/patched

eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_DIR)/src.sha: FORCE
	$(call refresh_stamp,$(addprefix $(CURDIR)/,$(ECO_SOURCES)) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(CURDIR) && cp -r rtl tb model $(ECO_SRC)/ && cp --parents $(ECO_LISTED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(CURDIR)/eco/rtl.patch
	if [ -f $(CURDIR)/eco/tb.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(CURDIR)/eco/tb.patch; fi
	touch $@

# The metal revision is the ECO revision with metal/rtl.patch and
# metal/tb.patch applied after the ECO's patches, in a folder of its own.
METAL_SRC       = $(METAL_DIR)/src
METAL_PATCHES   = $(wildcard $(CURDIR)/metal/rtl.patch $(CURDIR)/metal/tb.patch)
METAL_RTL_FILES = $(patsubst $(CURDIR)/rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

.PHONY: metal-src metal-synth

metal-src: $(METAL_SRC)/patched

metal-synth: $(METAL_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_FILES="$(METAL_RTL_FILES)"

$(METAL_DIR)/src.sha: FORCE
	$(call refresh_stamp,$(addprefix $(CURDIR)/,$(ECO_SOURCES)) $(ECO_PATCHES) $(METAL_PATCHES),)

$(METAL_SRC)/patched: $(METAL_DIR)/src.sha
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cd $(CURDIR) && cp -r rtl tb model $(METAL_SRC)/ && cp --parents $(ECO_LISTED) $(METAL_SRC)/
	for patch in $(CURDIR)/eco/rtl.patch $(wildcard $(CURDIR)/eco/tb.patch) $(METAL_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

# The ECO layout carries the resynthesized change into the routed base by
# netlist edits. eco-scan-check shifts through its chains, and eco-paths
# gives the slack of the PTT and L1 hit paths on the base and on it.
.PHONY: eco eco-scan-check eco-paths eco-clock-report eco-slvt-share

eco: eco-synth
	$(MAKE) --no-print-directory $(ECO_GDS)

eco-scan-check: $(ECO_RESULTS)/6_final.v
	scripts/scan_shift_check.sh $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/4_scan_chains.txt \
	    --work $(ECO_DIR)/scan_shift_check

# the base's clock and threshold checks on the ECO layout
eco-clock-report: $(ECO_GDS)
	scripts/clock_report.sh $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef --work $(ECO_DIR)/clock_report

eco-slvt-share: $(ECO_GDS)
	SLVT_DESIGN=$(ECO_RESULTS)/6_final.def tools/layout.sh scripts/slvt_share.tcl

# The metal revision carries the change into the routed ECO revision on
# spare cells alone: edits proved against the resynthesized RTL first, then
# the edited nets routed with every other wire held.

.PHONY: metal metal-paths metal-scan-check metal-clock-report metal-slvt-share spare-check eco-spare-check metal-spare-check

metal: metal-synth eco
	$(MAKE) --no-print-directory $(METAL_GDS)

metal-scan-check: $(METAL_GDS)
	scripts/scan_shift_check.sh $(METAL_RESULTS)/6_final.v $(ECO_RESULTS)/4_scan_chains.txt \
	    --work $(METAL_DIR)/scan_shift_check

metal-clock-report: $(METAL_GDS)
	scripts/clock_report.sh $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.spef --work $(METAL_DIR)/clock_report

metal-slvt-share: $(METAL_GDS)
	SLVT_DESIGN=$(METAL_RESULTS)/6_final.def tools/layout.sh scripts/slvt_share.tcl

# Spare cells of each layout against their placement and rules
spare-check: $(FINAL_GDS)
	python3 scripts/spare_check.py --placed $(PLACED_DEF) --final $(FINAL_DEF) --chains $(RESULTS_DIR)/4_scan_chains.txt

eco-spare-check: $(ECO_GDS)
	python3 scripts/spare_check.py --placed $(PLACED_DEF) --final $(ECO_RESULTS)/6_final.def --chains $(ECO_RESULTS)/4_scan_chains.txt

metal-spare-check: $(METAL_GDS)
	python3 scripts/spare_check.py --placed $(PLACED_DEF) --final $(METAL_RESULTS)/6_final.def \
	    --chains $(ECO_RESULTS)/4_scan_chains.txt --used $(METAL_WORK)/used.txt

# ----------------------------------------------------------------------------
# 1.0 GHz grade
# ----------------------------------------------------------------------------

# The grade is the base RTL built again at the 1.0 ns period, in a build
# folder of its own, with its pins at the places of the base's routed DEF;
# grade-STEP runs the base's STEP there, so that grade-place, grade-equiv or
# grade-scan-check work as for the base.
GRADE          = 1ghz
GRADE_DESIGN   = $(DESIGN)_$(GRADE)
GRADE_BUILD    = $(BUILD)/grade
GRADE_RESULTS  = $(GRADE_BUILD)/layout/results/asap7/$(DESIGN)/base
GRADE_MAKE     = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) \
                 FUNC_SDC=$(CURDIR)/constraints/$(GRADE_DESIGN)_func.sdc \
                 FLOW_CONFIG=$(CURDIR)/flow/grade/config.mk \
                 FLOW_SETTINGS="$(CURDIR)/flow/config.mk $(CURDIR)/flow/grade/config.mk" \
                 GRADE_GRT_SCRIPTS=$(CURDIR)/flow/grade/post_global_route.tcl GRADE_PINS_DEF=$(FINAL_DEF) \
                 GRADE_FLOORPLAN_INPUTS="$(CURDIR)/flow/grade/pins.tcl $(FINAL_DEF)" \
                 CHECK_CONFIG=$(CURDIR)/flow/config.mk CLK_PERIOD_NS=1.0

.PHONY: grade grade-trial

grade: grade-final

grade-%: $(FINAL_GDS)
	$(GRADE_MAKE) $*

# Endpoints under 60 ps at SS with the grade's constraints, by path class:
# the released base's routed layout, then the base RTL synthesized and
# placed at 1.0 ns (placement wires, ideal clocks).
GRADE_TRIAL = $(GRADE_BUILD)/trial
trial_endpoints = VIEWS_CORNER=slow ENDPOINTS_SDC=$(CURDIR)/constraints/$(GRADE_DESIGN)_func.sdc ENDPOINTS_SLACK_MAX=60 \
                  ENDPOINTS_DB=$(1) ENDPOINTS_REPORT=$(GRADE_TRIAL)/$(2)_endpoints.tsv $(3) \
                  tools/layout.sh flow/grade/endpoints.tcl > $(GRADE_TRIAL)/$(2).log 2>&1 \
                  || { tail -20 $(GRADE_TRIAL)/$(2).log; exit 1; }

grade-trial: $(FINAL_GDS)
	mkdir -p $(GRADE_TRIAL)
	$(call trial_endpoints,$(RESULTS_DIR)/6_final.odb,released,ENDPOINTS_SPEF=$(RESULTS_DIR)/6_final.spef)
	$(GRADE_MAKE) place
	$(call trial_endpoints,$(GRADE_RESULTS)/3_3_place_gp.odb,placed,)
	for trial in released placed; do \
	    echo "== $$trial, below 0 ps"; scripts/path_classes.py $(GRADE_TRIAL)/$${trial}_endpoints.tsv || exit 1; \
	    echo "== $$trial, below 60 ps"; scripts/path_classes.py $(GRADE_TRIAL)/$${trial}_endpoints.tsv --below 60 || exit 1; \
	done > $(GRADE_TRIAL)/classes.txt
	cat $(GRADE_TRIAL)/classes.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so one landing shows every miss; the
# last line counts them.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
ECO_CONFIG     = signoff/$(DESIGN)_eco.toml
METAL_CONFIG   = signoff/$(DESIGN)_metal.toml
GRADE_CONFIG   = signoff/$(GRADE_DESIGN).toml
CI_CHECKS      = lock,design,bench,coverage,mutants
CI_ECO_CHECKS  = lock,design,bench

.PHONY: ci ci-signoff ci-signoff-eco ci-signoff-metal ci-signoff-1ghz ci-early

# The sign-off checks of the four configurations share nothing with the
# layout steps, so they run side by side with them, each on a fixed share of
# the cores; their logs follow at the end.
CI_STEPS      = place check-floorplan equiv ci-early
CI_BACKGROUND = ci-signoff ci-signoff-eco ci-signoff-metal ci-signoff-1ghz
CI_CORES      = 3

ci:
	@mkdir -p $(BUILD)/ci-logs; passed=0; failed=0; jobs=""; \
	for step in $(CI_BACKGROUND); do \
	    $(MAKE) --no-print-directory $$step > $(BUILD)/ci-logs/$$step.log 2>&1 & jobs="$$jobs $$step:$$!"; \
	done; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "==== $$step FAILED"; fi; \
	done; \
	for job in $$jobs; do \
	    echo "==== $${job%%:*}"; \
	    if wait $${job##*:}; then passed=$$((passed + 1)); cat $(BUILD)/ci-logs/$${job%%:*}.log; \
	    else failed=$$((failed + 1)); cat $(BUILD)/ci-logs/$${job%%:*}.log; echo "==== $${job%%:*} FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/ci

ci-signoff-eco: eco-src
	signoff run $(ECO_CONFIG) --only $(CI_ECO_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/ci-eco

ci-signoff-metal: metal-src
	signoff run $(METAL_CONFIG) --only $(CI_ECO_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/ci-metal

ci-signoff-1ghz:
	signoff run $(GRADE_CONFIG) --only $(CI_ECO_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/ci-1ghz

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
include model/murphi/model.mk
include flow/views/views.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of each configuration, the project's own checks of the
# targets that the command does not measure, and the hand-off views of each.
# Every step runs; the last line counts them.
.PHONY: signoff signoff-run signoff-run-eco signoff-run-metal signoff-run-1ghz reset-check reset-check-netlist
.PHONY: eco-reset-check-netlist metal-reset-check-netlist

# The sign-off runs go in the background, each once its layout stands,
# beside the other steps. More than three at once ran out of memory, so the
# grade's run waits for the base's. Their logs follow in order.
SIGNOFF_LOGS  = $(BUILD)/signoff-logs
SIGNOFF_CORES = 5

signoff:
	@mkdir -p $(SIGNOFF_LOGS); passed=0; failed=0; jobs=""; \
	run() { echo "==== $$1"; if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "==== $$1 FAILED"; fi; }; \
	background() { $(MAKE) --no-print-directory $$1 > $(SIGNOFF_LOGS)/$$1.log 2>&1 & last="$$1:$$!"; }; \
	finish() { echo "==== $${1%%:*}"; \
	           if wait $${1##*:}; then passed=$$((passed + 1)); cat $(SIGNOFF_LOGS)/$${1%%:*}.log; \
	           else failed=$$((failed + 1)); cat $(SIGNOFF_LOGS)/$${1%%:*}.log; echo "==== $${1%%:*} FAILED"; fi; }; \
	run final; background signoff-run; base_job=$$last; \
	for step in check-floorplan equiv reset-check reset-check-netlist scan-check clock-report slvt-share \
	            spare-check eco; do run $$step; done; \
	background signoff-run-eco; jobs="$$jobs $$last"; \
	for step in eco-scan-check eco-clock-report eco-slvt-share eco-spare-check eco-reset-check-netlist \
	            metal; do run $$step; done; \
	background signoff-run-metal; jobs="$$jobs $$last"; \
	for step in metal-scan-check metal-clock-report metal-slvt-share metal-spare-check metal-reset-check-netlist \
	            metal-paths grade grade-check-floorplan grade-equiv grade-reset-check grade-reset-check-netlist \
	            grade-scan-check grade-clock-report grade-slvt-share grade-spare-check grade-paths \
	            views views-eco views-metal views-1ghz; do run $$step; done; \
	finish $$base_job; \
	background signoff-run-1ghz; jobs="$$jobs $$last"; \
	for job in $$jobs; do finish $$job; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-run-eco: eco
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-run-metal: metal
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-run-1ghz: grade
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

reset-check:
	scripts/reset_x_check.sh --period $(CLK_PERIOD_NS) --work $(BUILD)/reset_x_check

reset-check-netlist: $(FINAL_NETLIST)
	scripts/reset_x_check.sh --period $(CLK_PERIOD_NS) --work $(BUILD)/reset_x_check_netlist $(FINAL_NETLIST)

eco-reset-check-netlist: $(ECO_GDS)
	scripts/reset_x_check.sh --period $(CLK_PERIOD_NS) --work $(ECO_DIR)/reset_x_check_netlist $(ECO_RESULTS)/6_final.v

metal-reset-check-netlist: $(METAL_GDS)
	scripts/reset_x_check.sh --period $(CLK_PERIOD_NS) --work $(METAL_DIR)/reset_x_check_netlist $(METAL_RESULTS)/6_final.v
