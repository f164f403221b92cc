# ECO 1: METAL-ONLY CHANGE OF THE BASE LAYOUT
# The base is the layout of flow.mk with its spare cells. ECO 1 rewires spares of the base's final
# database and routes the touched nets again. Its own build folder then takes the final stage, the GDS
# and the hand-off views of the base flow.
ECO1_BASE := build/$(DESIGN)
ECO1_BUILD := build/$(DESIGN)_eco1

.PHONY: eco1 eco1-views eco1-synth

$(ECO1_BUILD)/8_eco1.sum: $(ECO1_BASE)/9_final.odb FORCE
	$(call stamp,$< $(ECO1_BASE)/scan_chains.txt $(STAGE_COMMON) flow/eco1.tcl,$(SETTINGS) $(PNR_VERSION))

$(ECO1_BUILD)/8_eco1.odb: $(ECO1_BUILD)/8_eco1.sum
	$(call run_stage,8_eco1,$(ECO1_BASE)/9_final.odb,$@,flow/eco1.tcl,CLOCK_TREE_BUILT=1 ECO_BASE=$(ECO1_BASE))

eco1: $(ECO1_BUILD)/8_eco1.odb
	$(MAKE) --no-print-directory gds handoff BUILD=$(ECO1_BUILD) FINAL_INPUT=$(ECO1_BUILD)/8_eco1.odb VIEW_ORIGIN=$(ECO1_BUILD)

eco1-views: eco1
	$(MAKE) --no-print-directory views BUILD=$(ECO1_BUILD) FINAL_INPUT=$(ECO1_BUILD)/8_eco1.odb VIEW_ORIGIN=$(ECO1_BUILD)

# SYNTHESIS OF THE PATCHED RTL
# The netlist that equivalence compares the ECO's layout with. The patched copy comes from eco/eco.mk.
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH := $(ECO1_BUILD)/synth/1_synth.v

$(ECO1_BUILD)/synth/1_synth.sum: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_RTL_FILES) $(wildcard $(ECO1_SRC)/rtl/*.svh) tools/synth.tcl $(CONSTRAINTS),$(SETTINGS) $(SYNTH_VERSION))

$(ECO1_SYNTH): RTL_INCLUDE := $(ECO1_SRC)/rtl
$(ECO1_SYNTH): $(ECO1_BUILD)/synth/1_synth.sum
	$(call run_synth,$@,$(ECO1_BUILD)/synth/1_synth_stages,$(ECO1_RTL_FILES))

eco1-synth: $(ECO1_SYNTH)
