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

.PHONY: synth floorplan scan gpl place picture outline equiv floorplan-check FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb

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

# REPAIR AND LEGAL PLACEMENT
$(BUILD)/5_place.sum: $(BUILD)/4_gpl.odb FORCE
	$(call stamp,$< $(STAGE_COMMON) flow/place.tcl,$(SETTINGS) $(PNR_VERSION))

$(BUILD)/5_place.odb: $(BUILD)/5_place.sum
	$(call run_stage,5_place,$(BUILD)/4_gpl.odb,$@,flow/place.tcl,PLACE_STEP=repair)

# PICTURE
picture: doc/layout_placed.png

$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/picture.tcl
	PLACED_DEF=$(BUILD)/5_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	    > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

doc/layout_placed.png: $(BUILD)/5_place.png
	@mkdir -p doc
	cp $< $@

# OUTLINE
# Run once at RTL freeze: sizes the core from the synthesized area and rewrites flow/outline.tcl.
outline: $(BUILD)/1_synth.v
	$(call run_outline,$<)

# CHECKS
floorplan-check: $(BUILD)/5_place.odb
	python3 tests/floorplan_check.py --self-test $(BUILD)/5_place.def

equiv: $(BUILD)/5_place.odb
	$(call run_equiv,$(realpath $(BUILD))/equiv,$(BUILD)/5_place.v,$(BUILD)/1_synth_stages,$(RTL_FILES))

FORCE:
