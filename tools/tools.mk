# VERSIONS AND COMMANDS
SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

SYNTH := gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy
EQUIV := eqcheck

# SYNTHESIS
# $(1) netlist, $(2) stages folder for the equivalence check, $(3) RTL files
define run_synth
	@mkdir -p $(dir $(1))logs
	@rm -rf $(2)
	@echo "1_synth: $(SYNTH) tools/synth.tcl, log in $(dir $(1))logs/1_synth.log"
	@SYNTH_THREADS=$(THREADS) RTL_INCLUDE="$(RTL_INCLUDE)" $(SYNTH) tools/synth.tcl $(1) $(2) $(3) \
	    > $(dir $(1))logs/1_synth.log 2>&1 || { rm -f $(1); tail -30 $(dir $(1))logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(dir $(1))logs/1_synth.log || true
endef

# LAYOUT STAGE
# $(1) stage, $(2) input, $(3) output database, $(4) stage scripts, $(5) further variables.
# A constraint that matches nothing is only a warning in the timer, so the log is searched for it.
UNMATCHED_SDC := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0473
define run_stage
	@mkdir -p $(dir $(3))logs
	@echo "$(1): $(PNR) flow/run_stage.tcl, log in $(dir $(3))logs/$(1).log"
	@FLOW_STAGE=$(1) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_SCRIPTS="$(4)" $(5) $(PNR) flow/run_stage.tcl \
	    > $(dir $(3))logs/$(1).log 2>&1 || { rm -f $(3); tail -30 $(dir $(3))logs/$(1).log; exit 1; }
	@if grep -E "$(UNMATCHED_SDC)" $(dir $(3))logs/$(1).log; then rm -f $(3); echo "$(1): a constraint matches nothing"; exit 1; fi
	@grep -h "^STAGE" $(dir $(3))logs/$(1).log
endef

# CLOCK TREE
# The tree builder's own bound on skew, which OpenROAD's builder does not take. Without it the builder
# spends skew on timing. Clusters of up to 32 sinks save a level behind each gate of a 128-bit group,
# which put 347 ps of insertion at SS with the builder's own size, and 342 ps with this one. A bound
# of 15 ps raised the mean arrival by 12 ps and gave 374 ps.
CTS_ARGS := -max_skew 30 -sink_clustering_size 32

# HAND-OFF SESSION
# $(1) step, $(2) final database, $(3) hand-off folder, $(4) further variables. MODEL_HOOK holds this
# tool's settings of the timing model writer.
MODEL_HOOK := tools/model_hook.tcl

define run_handoff
	@mkdir -p $(3)/logs
	@echo "handoff $(1): $(PNR) flow/handoff.tcl, log in $(3)/logs/$(1).log"
	@HANDOFF_STEP=$(1) HANDOFF_DIR=$(3) FLOW_IN=$(2) CLOCK_TREE_BUILT=1 MODEL_HOOK=$(MODEL_HOOK) $(4) $(PNR) flow/handoff.tcl \
	    > $(3)/logs/$(1).log 2>&1 || { tail -30 $(3)/logs/$(1).log; exit 1; }
	@if grep -E "$(UNMATCHED_SDC)" $(3)/logs/$(1).log; then echo "handoff $(1): a constraint matches nothing"; exit 1; fi
endef

# OUTLINE
# $(1) synthesized netlist
define run_outline
	@echo "outline: $(PNR) flow/derive_outline.tcl, log in $(dir $(1))logs/outline.log"
	@FLOW_IN=$(1) $(PNR) flow/derive_outline.tcl > $(dir $(1))logs/outline.log 2>&1 \
	    || { tail -30 $(dir $(1))logs/outline.log; exit 1; }
	@grep -h "^outline" $(dir $(1))logs/outline.log
endef

# EQUIVALENCE
# $(1) work folder (no symbolic link in its path), $(2) netlist, $(3) stages folder, $(4) RTL files.
# The checker refuses inputs in its own folder, so they go one folder below. The scan outputs come
# off both sides, and scan_en is held low, so that the stitched chains compare as plain registers.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
define run_equiv
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equiv: $(SYNTH) ref and $(EQUIV) in $(1)"
	@$(SYNTH) ref --top unwrap $(foreach folder,$(RTL_INCLUDE),-I $(folder)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	@python3 tools/drop_port.py scan_out < $(2) > $(1)/in/netlist.v
	@cp -r $(3) $(1)/in/stages
	@sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|; s|,\]|]|' tools/eqcheck.yml > $(1)/job.yml
	@cd $(1) && $(EQUIV) --config job.yml > equiv.log 2>&1; status=$$?; grep -h "Verdict" equiv.log || tail -5 equiv.log; exit $$status
endef
