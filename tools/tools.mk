# ----------------------------------------------------------------------------
# tools.mk   Tool commands and the rules that run them
# ----------------------------------------------------------------------------

SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = /usr/local/bin/laypnr
EQUIV_TOOL   = eqcheck

KIT_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS    = $(addprefix $(KIT_LIB_DIR)/, \
               asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
               asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
               asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
               asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
               asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
MACRO_LIBS   = $(addprefix $(KIT_LIB_DIR)/, \
               fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x32.lib fakeregfile_64x64.lib)

# The flow's own steps, run one by one; this makefile decides when.
LAYOUT_STEPS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(LAYOUT_DIR) \
               OPENROAD_EXE=$(LAYOUT_TOOL)

# Messages that stop the flow: an SDC name that matches nothing is a
# warning to the timer and SDC-002 to synthesis.
SDC_MISS_LAYOUT = WARNING STA-
SDC_MISS_SYNTH  = SDC-002

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(NETLIST): $(SYNTH_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	cd $(SYNTH_DIR) && $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl files.f $(FUNC_SDC) $(SYNTH_DIR) \
	    $(L1_ENTRIES) $(THREADS) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	@if grep -q '$(SDC_MISS_SYNTH)' $(SYNTH_DIR)/synth.log; then \
	    grep '$(SDC_MISS_SYNTH)' $(SYNTH_DIR)/synth.log; echo "constraints that match nothing"; rm -f $@; exit 1; fi
	grep -E 'FLOW-040|^cells|^area|worst slack' $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/results.txt

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(FLOORPLAN): $(LAYOUT_DIR)/floorplan.sha
	mkdir -p $(RESULTS_DIR)
	cp $(NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	$(CURDIR)/scripts/sdc_inline.py $(FUNC_SDC) -o $(RESULTS_DIR)/1_2_yosys.sdc
	$(LAYOUT_STEPS) do-1_synth do-floorplan
	@if grep -h '$(SDC_MISS_LAYOUT)' $(LOG_DIR)/1_synth.log; then \
	    echo "constraints that match nothing"; rm -f $@; exit 1; fi

outline:
	OUTLINE_ODB=$(FLOORPLAN) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(CURDIR)/scripts/outline.tcl > $(LAYOUT_DIR)/outline.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/outline.log; exit 1; }
	grep -v '^read\|generated-by' $(LAYOUT_DIR)/outline.log

$(PLACED_DEF): $(LAYOUT_DIR)/place.sha
	$(LAYOUT_STEPS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	test -s $@

# ----------------------------------------------------------------------------
# Placement repair, clock tree, routing and finish
# ----------------------------------------------------------------------------

# LAYOUT_STAGE tells the settings which stage runs, so that the corners and
# threshold voltages of the later stages stay out of placement.
$(RESIZED): $(LAYOUT_DIR)/resize.sha
	$(LAYOUT_STEPS) LAYOUT_STAGE=resize do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	test -s $@

$(CLOCKED): $(LAYOUT_DIR)/cts.sha
	$(LAYOUT_STEPS) LAYOUT_STAGE=cts do-4_1_cts do-4_cts
	test -s $@

$(GLOBAL_ROUTED): $(LAYOUT_DIR)/grt.sha
	$(LAYOUT_STEPS) LAYOUT_STAGE=grt do-5_1_grt
	test -s $@

$(ROUTED): $(LAYOUT_DIR)/route.sha
	$(LAYOUT_STEPS) LAYOUT_STAGE=route do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	test -s $@

$(FINAL_GDS): $(LAYOUT_DIR)/final.sha
	$(LAYOUT_STEPS) LAYOUT_STAGE=final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	test -s $(FINAL_DEF) && test -s $(FINAL_NETLIST) && test -s $@

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_GDS)

check-floorplan:
	CHECK_PLACED=$(PLACED) CHECK_CONFIG=$(CHECK_CONFIG) \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit $(CURDIR)/scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|MISS|FIGURE)|check_floorplan:|rror' $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. The scan
# outputs leave both sides, as the chains will drive them.
EQ_DIR = $(realpath $(BUILD))/equiv

# The placer's timing repair can take SLVT cells despite the dont-use list
# (seen at 1.0 ns), so the checker reads their views too.
EQ_SLVT_LIBS = $(filter-out %DFFHQNH2V2X%,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

$(BUILD)/equiv/pass: $(PLACED_DEF) $(SYNTH_DIR)/synth.sha
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --threads $(THREADS) --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G L1_ENTRIES=$(L1_ENTRIES) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	perl -0777 -pe 's{^(module $(DESIGN) \()([^;]*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}me;' \
	    -e 's{^(\s*)output\s+(\[[0-9:]+\]\s*)?scan_out;}{$$1wire $$2scan_out;}m' \
	    $(RESULTS_DIR)/3_3_place_gp.v > $(EQ_DIR)/in/net.v
	! grep -q 'output.*scan_out' $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(shell echo $(CELL_LIBS) $(EQ_SLVT_LIBS) $(MACRO_LIBS) | sed 's/\([^ ]*\)/'"'"'\1'"'"'/g; s/ /, /g')]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml
	touch $@

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------

# Netlist of the routed base, the edits that carry the resynthesized change
# into it, then the edits placed and routed on it and the flow's last steps.
# The edits prove internal nets equal with the checker's SAT solver.
ECO_STEPS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_LAYOUT_DIR) FLOW_VARIANT=eco \
            OPENROAD_EXE=$(LAYOUT_TOOL) LAYOUT_STAGE=final
ECO_WORK  = $(ECO_LAYOUT_DIR)/work

$(ECO_GDS): $(BUILD)/eco/synth/$(DESIGN).v $(ECO_BASE) $(ECO_SCRIPTS) $(CURDIR)/tools/eco_proof.sh \
            $(CURDIR)/tools/eco_failing.py
	rm -rf $(ECO_LAYOUT_DIR) && mkdir -p $(ECO_WORK)
	ECO_BASE=$(ECO_BASE) ECO_BASE_NETLIST=$(ECO_WORK)/base.v \
	    $(ECO_STEPS) run RUN_SCRIPT=$(CURDIR)/flow/eco/netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	    > $(ECO_WORK)/netlist.log 2>&1 || { tail -20 $(ECO_WORK)/netlist.log; exit 1; }
	$(MAKE) --no-print-directory eco-edits
	ECO_BASE=$(ECO_BASE) ECO_SDC=$(dir $(ECO_BASE))6_final.sdc ECO_EDITS=$(ECO_WORK)/edits.txt \
	    ECO_CHAINS=$(dir $(ECO_BASE))4_scan_chains.txt \
	    $(ECO_STEPS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	    > $(ECO_WORK)/apply.log 2>&1 || { tail -20 $(ECO_WORK)/apply.log; exit 1; }
	grep -E 'FLW-00(7[5-9]|8[0-3])|worst slack|violations are left' $(ECO_WORK)/apply.log
	$(ECO_STEPS) do-6_final.sdc do-6_report do-gds > $(ECO_WORK)/final.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.v && test -s $@

# The edits: roots of the change first, then rounds in which the checker
# proves the edited netlist against the resynthesized one register by
# register and names the endpoints that differ, which the next round rewires
# to copies of their patched logic. Only a round that the checker passes
# ends the step; the new flops take their clock root, scan_en and a 0 there.
ECO_EQ_DIR = $(realpath $(BUILD))/eco/edits_proof
ECO_EQ_LIBS = $(CELL_LIBS) $(filter-out %DFFHQNH2V2X%,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
              $(KIT_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) $(MACRO_LIBS)
ECO_ROUNDS = 10

eco-edits:
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR) && : > $(ECO_WORK)/rewire.txt
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    python3 $(CURDIR)/scripts/eco_edits.py --base $(ECO_WORK)/base.v --patched $(BUILD)/eco/synth/$(DESIGN).v \
	        $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --keep-port 'scan_out*' --rounds 0 \
	        --rewire $(ECO_WORK)/rewire.txt --solver '$(EQUIV_TOOL) sat' --work $(ECO_WORK)/proofs \
	        --edits $(ECO_WORK)/edits.txt --report $(ECO_WORK)/edits.rpt \
	        --edited-netlist $(ECO_WORK)/edited.v > $(ECO_WORK)/edits_$$round.log 2>&1 \
	        || { tail -5 $(ECO_WORK)/edits_$$round.log; exit 1; }; \
	    echo "round $$round: $$(grep -E '^(cells added|endpoints rewired)' $(ECO_WORK)/edits.rpt | tr -s ' ' | tr '\n' ' ')"; \
	    if $(CURDIR)/tools/eco_proof.sh $(ECO_EQ_DIR)/$$round $(BUILD)/eco/synth/$(DESIGN).v $(ECO_WORK)/edited.v \
	        $(THREADS) $(ECO_EQ_LIBS); then cp $(ECO_WORK)/edits.rpt $(ECO_WORK)/edits_proved.rpt; exit 0; fi; \
	    python3 $(CURDIR)/tools/eco_failing.py $(ECO_EQ_DIR)/$$round/report.json $(ECO_WORK)/rewire.txt \
	        > $(ECO_WORK)/rewire.new || exit 1; \
	    if cmp -s $(ECO_WORK)/rewire.new $(ECO_WORK)/rewire.txt; then echo "the checker names nothing new"; exit 1; fi; \
	    mv $(ECO_WORK)/rewire.new $(ECO_WORK)/rewire.txt; \
	done; echo "no round of $(ECO_ROUNDS) was proved"; exit 1

# Slack of the PTT and L1 hit paths of the routed layout, which fails below
# PATHS_FLOOR (the specification's 60 ps kept for a late change).
PATHS_FLOOR = 60

paths: $(FINAL_GDS)
	PATHS_DB=$(RESULTS_DIR)/6_final.odb PATHS_SDC=$(RESULTS_DIR)/6_final.sdc PATHS_SPEF=$(RESULTS_DIR)/6_final.spef \
	    PATHS_REPORT=$(LAYOUT_DIR)/paths.txt PATHS_FLOOR=$(PATHS_FLOOR) \
	    $(LAYOUT_STEPS) LAYOUT_STAGE=final run RUN_SCRIPT=$(CURDIR)/flow/eco/paths.tcl RUN_LOG_NAME_STEM=paths \
	    > $(LAYOUT_DIR)/paths.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/paths.txt; \
	    test $$status -eq 0 || { tail -5 $(LAYOUT_DIR)/paths.log; exit 1; }

# Slack of the PTT and L1 hit paths, on the base and on the ECO layout.
eco-paths:
	for layout in base eco; do \
	    case $$layout in base) dir=$(dir $(ECO_BASE)) ;; eco) dir=$(ECO_RESULTS)/ ;; esac; \
	    PATHS_DB=$${dir}6_final.odb PATHS_SDC=$${dir}6_final.sdc PATHS_SPEF=$${dir}6_final.spef \
	    PATHS_REPORT=$(ECO_LAYOUT_DIR)/paths_$$layout.txt \
	    $(ECO_STEPS) run RUN_SCRIPT=$(CURDIR)/flow/eco/paths.tcl RUN_LOG_NAME_STEM=eco_paths_$$layout \
	        > $(ECO_LAYOUT_DIR)/paths_$$layout.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/paths_$$layout.log; exit 1; }; \
	    echo "== $$layout"; cat $(ECO_LAYOUT_DIR)/paths_$$layout.txt; \
	done


# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------

# Edits on spare cells, proved register by register against the
# resynthesized metal RTL, with the spare flops named as its registers; then
# the edits applied to the routed ECO database, the edited nets routed with
# every other net held, and the flow's last steps.
METAL_STEPS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(METAL_LAYOUT_DIR) FLOW_VARIANT=metal \
               OPENROAD_EXE=$(LAYOUT_TOOL) LAYOUT_STAGE=final
METAL_EQ_DIR = $(realpath $(BUILD))/metal/edits_proof

$(METAL_GDS): $(METAL_DIR)/synth/$(DESIGN).v $(ECO_GDS) $(METAL_SCRIPTS) $(CURDIR)/tools/eco_proof.sh
	rm -rf $(METAL_LAYOUT_DIR) && mkdir -p $(METAL_WORK) $(METAL_RESULTS)
	python3 scripts/metal_edits.py --netlist $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def \
	    --edits $(METAL_WORK)/edits.txt --edited $(METAL_WORK)/edited.v --proof $(METAL_WORK)/proof.v \
	    --names $(METAL_WORK)/names.txt --used $(METAL_WORK)/used.txt --report $(METAL_WORK)/edits.rpt
	mkdir -p $(dir $(METAL_EQ_DIR))
	$(CURDIR)/tools/eco_proof.sh $(METAL_EQ_DIR) $(METAL_DIR)/synth/$(DESIGN).v $(METAL_WORK)/proof.v \
	    $(THREADS) $(ECO_EQ_LIBS)
	METAL_START=$(ECO_RESULTS)/6_final.odb METAL_EDITS=$(METAL_WORK)/edits.txt METAL_NETS=$(METAL_WORK)/nets.txt \
	    METAL_EDITED_DB=$(METAL_WORK)/edited.odb METAL_EDITED_DEF=$(METAL_WORK)/edited.def \
	    $(METAL_STEPS) run RUN_SCRIPT=$(CURDIR)/flow/metal/apply.tcl RUN_LOG_NAME_STEM=metal_apply \
	    > $(METAL_WORK)/apply.log 2>&1 || { tail -20 $(METAL_WORK)/apply.log; exit 1; }
	METAL_WORK=$(METAL_WORK) METAL_DEF=$(METAL_WORK)/edited.def METAL_NETS=$(METAL_WORK)/nets.txt \
	    tools/layout.sh $(CURDIR)/flow/metal/route.tcl > $(METAL_WORK)/route.log 2>&1 \
	    || { tail -20 $(METAL_WORK)/route.log; exit 1; }
	python3 scripts/metal_route.py splice --input $(METAL_WORK)/edited.def --routed $(METAL_WORK)/routed.def \
	    --nets $(METAL_WORK)/nets.txt --output $(METAL_WORK)/metal.def
	python3 scripts/metal_route.py compare --input $(METAL_WORK)/edited.def --output $(METAL_WORK)/metal.def \
	    --nets $(METAL_WORK)/nets.txt --summary $(METAL_WORK)/route_summary.txt --report $(METAL_WORK)/compare_edited.rpt
	python3 scripts/metal_route.py compare --start --input $(ECO_RESULTS)/6_final.def --output $(METAL_WORK)/metal.def \
	    --nets $(METAL_WORK)/nets.txt --summary $(METAL_WORK)/route_summary.txt --report $(METAL_WORK)/compare.rpt
	METAL_WORK=$(METAL_WORK) METAL_ROUTED_DEF=$(METAL_WORK)/metal.def METAL_NETS=$(METAL_WORK)/nets.txt \
	    METAL_ODB=$(METAL_RESULTS)/6_1_fill.odb \
	    tools/layout.sh $(CURDIR)/scripts/metal_odb.tcl > $(METAL_WORK)/odb.log 2>&1 \
	    || { tail -20 $(METAL_WORK)/odb.log; exit 1; }
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/
	$(METAL_STEPS) do-6_final.sdc do-6_report do-gds > $(METAL_WORK)/final.log 2>&1 \
	    || { tail -20 $(METAL_WORK)/final.log; exit 1; }
	test -s $(METAL_RESULTS)/6_final.def && test -s $(METAL_RESULTS)/6_final.v && test -s $@

# Setup at SS and hold at FF of the paths that the metal change touches.
metal-paths: $(METAL_GDS)
	PATHS_DB=$(METAL_RESULTS)/6_final.odb PATHS_SDC=$(METAL_RESULTS)/6_final.sdc \
	    PATHS_SPEF=$(METAL_RESULTS)/6_final.spef PATHS_NAMES=$(METAL_WORK)/names.txt \
	    PATHS_REPORT=$(METAL_WORK)/paths.txt \
	    $(METAL_STEPS) run RUN_SCRIPT=$(CURDIR)/flow/metal/paths.tcl RUN_LOG_NAME_STEM=metal_paths \
	    > $(METAL_WORK)/paths.log 2>&1 || { tail -20 $(METAL_WORK)/paths.log; exit 1; }
	cat $(METAL_WORK)/paths.txt
