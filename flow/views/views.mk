# ----------------------------------------------------------------------------
# views.mk   Hand-off views of one routed revision
# ----------------------------------------------------------------------------

# The base revision is the live layout. Another revision names its own
# results, or each file, on the command line.
VIEWS_REVISION    ?= base
VIEWS_RESULTS     ?= $(RESULTS_DIR)
VIEWS_ODB         ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF         ?= $(VIEWS_RESULTS)/6_final.def
VIEWS_GDS         ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_NETLIST     ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_SDC_STEM    ?= $(CURDIR)/constraints/$(DESIGN)
VIEWS_LIMITS      ?= $(CURDIR)/signoff/$(DESIGN).limits.toml
ECO_RESULTS       ?= $(BUILD)/eco/layout/results/asap7/$(DESIGN)/base

VIEWS_DIR      = $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_SCRIPTS  = $(CURDIR)/flow/views
VIEWS_STEM     = $(VIEWS_DIR)/$(DESIGN)
VIEWS_INPUTS   = $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_NETLIST)
VIEW_FILES     = $(addprefix $(VIEWS_STEM), .gds .v .lef _slow.spef _fast.spef _slow.lib _fast.lib \
                                            _func.sdc _shift.sdc _pins.txt)
VIEW_REPORTS   = $(addprefix $(VIEWS_STEM)_port_timing_, slow.rpt fast.rpt)

.PHONY: views views-eco views-metal views-1ghz views-check

views: $(VIEW_FILES) $(VIEW_REPORTS)
	@$(MAKE) --no-print-directory views-check
	@cat $(VIEWS_WORK)/*.time > $(VIEWS_DIR)/times.txt
	@cat $(VIEWS_DIR)/times.txt

views-eco:
	@$(MAKE) --no-print-directory views VIEWS_REVISION=eco VIEWS_RESULTS=$(ECO_RESULTS)

views-metal:
	@$(MAKE) --no-print-directory views VIEWS_REVISION=metal VIEWS_RESULTS=$(METAL_RESULTS)

views-1ghz:
	@$(MAKE) --no-print-directory views VIEWS_REVISION=1ghz VIEWS_RESULTS=$(GRADE_RESULTS) \
	    VIEWS_SDC_STEM=$(CURDIR)/constraints/$(DESIGN)_1ghz VIEWS_LIMITS=$(CURDIR)/signoff/$(DESIGN)_1ghz.limits.toml

views-check:
	@mkdir -p $(VIEWS_WORK)
	@/usr/bin/time -q -f 'check %e s' -o $(VIEWS_WORK)/check.time \
	    scripts/check_views.py $(VIEWS_DIR) --def $(VIEWS_DEF) --sdc-stem $(VIEWS_SDC_STEM) --limits $(VIEWS_LIMITS) \
	    > $(VIEWS_WORK)/check.log 2>&1; status=$$?; cat $(VIEWS_WORK)/check.log; exit $$status

# Every run of the router takes four threads, so the views are made one at a time.
.NOTPARALLEL: views

# ----------------------------------------------------------------------------
# Layout of the revision
# ----------------------------------------------------------------------------

# The layout's files are read, never made here, so that a view never starts
# the flow. A digest of their content stands for them.
$(VIEWS_WORK)/layout.sha: FORCE
	@for file in $(VIEWS_INPUTS); do \
	    test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	$(call refresh_stamp,$(VIEWS_INPUTS),revision=$(VIEWS_REVISION))

# Each step's wall time is kept beside its log.
views_timed = /usr/bin/time -q -f '$(1) %e s' -o $(VIEWS_WORK)/$(1).time
views_run = $(call views_timed,$(1)) $(CURDIR)/tools/layout.sh $(VIEWS_SCRIPTS)/$(2) \
                > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

$(VIEWS_STEM).gds: $(VIEWS_WORK)/layout.sha
	$(call views_timed,gds) cp $(VIEWS_GDS) $@

$(VIEWS_STEM).v: $(VIEWS_WORK)/layout.sha
	$(call views_timed,netlist) cp $(VIEWS_NETLIST) $@

# Each mode's entry file with its body in place, so that the view stands alone.
$(VIEWS_STEM)_%.sdc: $(VIEWS_SDC_STEM)_%.sdc $(CURDIR)/constraints/$(DESIGN)_%_body.sdc FORCE
	@mkdir -p $(VIEWS_WORK)
	$(call views_timed,sdc_$*) scripts/sdc_inline.py $< -o $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Abstract, parasitics and timing models
# ----------------------------------------------------------------------------

$(VIEWS_STEM).lef: $(VIEWS_WORK)/layout.sha $(VIEWS_SCRIPTS)/abstract.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.new $(call views_run,lef,abstract.tcl)
	mv $@.new $@

# The kit's extraction rules hold one model, so the fast corner's parasitics
# are those of the slow corner, copied.
$(VIEWS_STEM)_slow.spef: $(VIEWS_WORK)/layout.sha $(VIEWS_SCRIPTS)/parasitics.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$@.new $(call views_run,spef_slow,parasitics.tcl)
	mv $@.new $@

$(VIEWS_STEM)_fast.spef: $(VIEWS_STEM)_slow.spef
	$(call views_timed,spef_fast) cp $< $@

# The models are written from the functional constraints without
# set_driving_cell, one corner to a run.
$(VIEWS_WORK)/$(DESIGN)_func_views.sdc: $(VIEWS_STEM)_func.sdc
	@mkdir -p $(VIEWS_WORK)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_WORK)/$(DESIGN)_func_views.sdc \
                     $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/libraries.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/$(DESIGN)_func_views.sdc \
	    VIEWS_LIB=$@.new $(call views_run,liberty_$*,timing_model.tcl)
	mv $@.new $@

# Port slack by interface, with the sign-off constraints as they stand.
$(VIEWS_STEM)_port_timing_%.rpt: $(VIEWS_STEM)_%.spef $(VIEWS_STEM)_func.sdc \
                                 $(VIEWS_SCRIPTS)/port_timing.tcl $(VIEWS_SCRIPTS)/libraries.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_STEM)_func.sdc \
	    VIEWS_REPORT=$@.new $(call views_run,port_timing_$*,port_timing.tcl)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

$(VIEWS_STEM)_pins.txt: $(VIEWS_WORK)/layout.sha scripts/pin_order.py
	$(call views_timed,pins) scripts/pin_order.py $(VIEWS_DEF) -o $@.new
	scripts/pin_order.py $(VIEWS_DEF) --summary > $(VIEWS_STEM)_pins_summary.txt
	mv $@.new $@
