DESIGN := unwrap
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

include tools/tools.mk

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
STAGE_COMMON := flow/setup.tcl flow/run_stage.tcl flow/lib/stage.tcl $(CONSTRAINTS)
SETTINGS := threads=$(THREADS) platform=$(PLATFORM_DIR)

.PHONY: synth floorplan scan spares gpl place cts grt route eco final gds handoff views outline equiv \
    floorplan-check FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
spares: $(BUILD)/4_spares.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds

# CONTENT SUMS
# A stage depends on the sum of its inputs, not on their time stamps. The sum file is rewritten only
# when its content changes, so a touched or rebuilt but equal input redoes nothing.
# $(1) input files, $(2) settings and tool versions
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
$(BUILD)/1_synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDE))) tools/synth.tcl $(CONSTRAINTS),$(SETTINGS) $(SYNTH_VERSION))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	$(call run_synth,$@,$(BUILD)/1_synth_stages,$(RTL_FILES))

# FLOORPLAN AND POWER GRID
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/outline.tcl flow/floorplan.tcl flow/pdn.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call run_stage,2_floorplan,$(BUILD)/1_synth.v,$@,flow/floorplan.tcl flow/pdn.tcl)

# SCAN FLOPS
$(BUILD)/3_scan.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/scan.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.sum
	$(call run_stage,3_scan,$(BUILD)/2_floorplan.odb,$@,flow/scan.tcl,SCAN_STEP=swap)

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/4_gpl.sum: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/place.tcl flow/scan.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.sum
	$(call run_stage,4_gpl,$(BUILD)/3_scan.odb,$@,flow/place.tcl flow/scan.tcl,PLACE_STEP=global SCAN_STEP=stitch)

# SPARE CELLS
# Clusters of spare gates and a spare flop on a grid over the logic area (doc/plan.rst, Spare cells),
# laid over the global placement, which legalisation then clears.
$(BUILD)/4_spares.sum: $(BUILD)/4_gpl.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/spares.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/4_spares.odb: $(BUILD)/4_spares.sum
	$(call run_stage,4_spares,$(BUILD)/4_gpl.odb,$@,flow/spares.tcl)

# REPAIR AND LEGAL PLACEMENT
$(BUILD)/5_place.sum: $(BUILD)/4_spares.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/place.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/5_place.odb: $(BUILD)/5_place.sum
	$(call run_stage,5_place,$(BUILD)/4_spares.odb,$@,flow/place.tcl,PLACE_STEP=repair)

# CLOCK TREE AND REPAIR
# Hold is repaired to this margin in ps, behind the tree and again on global routes, and the ECO stage
# repairs the rest against extracted routing. Once the chains stayed under one clock leaf, margins of
# 5 and 8 ps here gave the same layout within 40 cells.
HOLD_SLACK_MARGIN ?= 5

$(BUILD)/6_cts.sum: $(BUILD)/5_place.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/cts.tcl,$(SETTINGS) $(PNR_VERSION) $(CTS_ARGS) hold=$(HOLD_SLACK_MARGIN))

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.sum
	$(call run_stage,6_cts,$(BUILD)/5_place.odb,$@,flow/cts.tcl,CTS_ARGS="$(CTS_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN))

# GLOBAL ROUTE AND REPAIR
$(BUILD)/7_grt.sum: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/route.tcl,$(SETTINGS) $(PNR_VERSION) hold=$(HOLD_SLACK_MARGIN))

$(BUILD)/7_grt.odb: $(BUILD)/7_grt.sum
	$(call run_stage,7_grt,$(BUILD)/6_cts.odb,$@,flow/route.tcl,CLOCK_TREE_BUILT=1 ROUTE_STEP=global \
	    HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN))

# DETAILED ROUTE AND FILL
$(BUILD)/8_route.sum: $(BUILD)/7_grt.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/route.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/8_route.odb: $(BUILD)/8_route.sum
	$(call run_stage,8_route,$(BUILD)/7_grt.odb,$@,flow/route.tcl,CLOCK_TREE_BUILT=1 ROUTE_STEP=detail)

# HOLD ECO ON THE ROUTED DATABASE
# The last hold repair runs against extracted routing, to this margin in ps, and routes the touched
# nets again. The extraction equals sign-off's, so the margin is kept for the chip top, whose flat
# timing can read hold inside a block 4 to 6 ps worse than the block alone.
ECO_HOLD_MARGIN ?= 6

$(BUILD)/8_eco.sum: $(BUILD)/8_route.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/eco.tcl flow/extract.tcl,$(SETTINGS) $(PNR_VERSION) hold=$(ECO_HOLD_MARGIN))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.sum
	$(call run_stage,8_eco,$(BUILD)/8_route.odb,$@,flow/eco.tcl,CLOCK_TREE_BUILT=1 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

# FINAL DATABASE, EXTRACTED TIMING
# A metal-only change of a finished layout can come in through FINAL_INPUT.
FINAL_INPUT ?= $(BUILD)/8_eco.odb

$(BUILD)/9_final.sum: $(FINAL_INPUT) FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/finish.tcl flow/extract.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/9_final.odb: $(BUILD)/9_final.sum
	$(call run_stage,9_final,$(FINAL_INPUT),$@,flow/finish.tcl,CLOCK_TREE_BUILT=1)

# GDS
# KLayout streams the final DEF with the platform's layer map, and the cells' own layouts replace
# their LEF views. The SRAMs have no layout in the platform and stay empty cells.
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb flow/stream_gds.py
	@echo "9_final.gds: klayout flow/stream_gds.py, log in $(BUILD)/logs/gds.log"
	@klayout -zz -r flow/stream_gds.py -rd design_def=$(BUILD)/9_final.def -rd stream_file=$@ -rd top=$(DESIGN) \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(CELL_GDS)" \
	    -rd empty=fakeram_256x128 > $(BUILD)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@grep -h "^gds" $(BUILD)/logs/gds.log

# HAND-OFF VIEWS
# Each view comes from a session of its own, so that no timing model mixes the corners. The models are
# made from a copy of the constraints without the driving cells of the ports.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
    $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib $(HANDOFF)/$(DESIGN)_scan.txt

handoff: $(HANDOFF_VIEWS)

# The layout tool writes its own name and version into the first line of each view. That line is
# replaced by the view's origin, which names the standard build folder of the layout whatever BUILD is,
# so that the copies in views/ stay byte-equal to the built ones.
# $(1) view, $(2) sources besides the final database
VIEW_ORIGIN ?= build/$(DESIGN)
define mark_view
	@sed -i -e '1s|^# generated-by: .*|# generated-by: make handoff (flow/handoff.tcl) from $(VIEW_ORIGIN)/9_final.odb$(2)|' \
	    -e '1s|^/\* generated-by: .*\*/$$|/* generated-by: make handoff (flow/handoff.tcl) from $(VIEW_ORIGIN)/9_final.odb$(2) */|' $(1)
	@head -1 $(1) | grep -q '^\(# \|/\* \)generated-by: make handoff' || { echo "$(1): no generated-by line to rewrite"; exit 1; }
endef

$(HANDOFF)/model_constraints/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	@for file in $(CONSTRAINTS); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/9_final.odb flow/handoff.tcl
	$(call run_handoff,views,$(BUILD)/9_final.odb,$(HANDOFF),)
	$(call mark_view,$@)

$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/9_final.odb flow/handoff.tcl $(CONSTRAINTS)
	$(call run_handoff,$*,$(BUILD)/9_final.odb,$(HANDOFF),FLOW_CORNER=slow FLOW_SDC=constraints/$*.sdc)
	$(call mark_view,$@, and constraints/$*.sdc)

$(HANDOFF)/$(DESIGN)_ss.lib: $(BUILD)/9_final.odb flow/handoff.tcl $(HANDOFF)/model_constraints/func.sdc $(MODEL_HOOK)
	$(call run_handoff,slow,$(BUILD)/9_final.odb,$(HANDOFF),FLOW_CORNER=slow FLOW_SDC=$(HANDOFF)/model_constraints/func.sdc)
	$(call mark_view,$@, and constraints/func.sdc without set_driving_cell at SS)

$(HANDOFF)/$(DESIGN)_ff.lib: $(BUILD)/9_final.odb flow/handoff.tcl $(HANDOFF)/model_constraints/func.sdc $(MODEL_HOOK)
	$(call run_handoff,fast,$(BUILD)/9_final.odb,$(HANDOFF),FLOW_CORNER=fast FLOW_SDC=$(HANDOFF)/model_constraints/func.sdc)
	$(call mark_view,$@, and constraints/func.sdc without set_driving_cell at FF)

# COMMITTED VIEWS
# The abstract, the models, the SDC of both modes and the scan description are kept in views/. The
# netlist, the SPEF and the GDS stay products of the build.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
    $(DESIGN)_scan.txt

VIEWS_DIR ?= views

views: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

include flow/pictures.mk

# OUTLINE
# Run once at RTL freeze: sizes the core from the synthesized area and rewrites flow/outline.tcl.
outline: $(BUILD)/1_synth.v
	$(call run_outline,$<)

# CHECKS
# The spare check reads the cluster list and the dont_touch list that the stages write beside the DEF.
floorplan-check: $(BUILD)/5_place.odb
	@status=0; \
	python3 tests/floorplan_check.py --self-test $(BUILD)/5_place.def || status=1; \
	python3 tests/spare_check.py --self-test $(BUILD)/5_place.def || status=1; \
	exit $$status

equiv: $(BUILD)/5_place.odb
	$(call run_equiv,$(realpath $(BUILD))/equiv,$(BUILD)/5_place.v,$(BUILD)/1_synth_stages,$(RTL_FILES))

include flow/report.mk

FORCE:
