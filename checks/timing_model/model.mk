# TIMING MODELS
# The Liberty model of each corner against a timer session on the final netlist and the SPEF of that
# corner, both corners at once. The reference takes about two minutes to load and two to measure.
MODEL_WORK := $(CHECKS_WORK)/timing_model
MODEL_TIMEOUT ?= 1200

check-model:
	@mkdir -p $(MODEL_WORK)
	@rm -f $(MODEL_WORK)/reference_ss.txt $(MODEL_WORK)/reference_ff.txt
	@$(foreach corner,ss ff,MODEL_CORNER=$(corner) MODEL_NETLIST=$(CHECK_NETLIST) MODEL_SPEF=$(CHECK_MODEL_SPEF_$(corner)) \
	    MODEL_SDC=$(CHECK_MODEL_SDC) MODEL_REFERENCE=$(MODEL_WORK)/reference_$(corner).txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout $(MODEL_TIMEOUT) sta -no_splash -exit checks/timing_model/reference.tcl > $(MODEL_WORK)/$(corner).log 2>&1 &) \
	wait; \
	status=0; \
	for corner in ss ff; do \
	    if [ ! -f $(MODEL_WORK)/reference_$$corner.txt ]; then \
	        status=1; \
	        grep -h '^CHECK' $(MODEL_WORK)/$$corner.log || { grep -h -m 3 -i 'error' $(MODEL_WORK)/$$corner.log; \
	            echo "CHECK timing_model_$$corner FAIL the timer gave no reference, see $(MODEL_WORK)/$$corner.log"; }; \
	        continue; \
	    fi; \
	    model=$(CHECK_MODEL_ss); [ $$corner = ff ] && model=$(CHECK_MODEL_ff); \
	    python3 checks/timing_model/compare.py --corner $$corner --model $$model \
	        --reference $(MODEL_WORK)/reference_$$corner.txt --table $(MODEL_WORK)/figures_$$corner.csv || status=1; \
	done; \
	exit $$status

# FAULTY MODELS
# Models with the two faults known from the model generator, for the check to catch. The first counts
# the driving cell of clk_core into every arc. The layout tool now writes the same model from the SDC
# with its driving cells as without, so the fault is planted by moving every arc of the SS model by the
# driving cell's delay. The second is the FF model written in a session that holds both corners, which
# takes its minimum period from SS. That session writes into a folder of its own, and only the model
# is copied to MODEL_FAULT_DIR, so the SPEF of the hand-off stays as it was.
MODEL_FAULT_DIR ?= $(BUILD)/model_faults
MODEL_FAULT_DELAY ?= 25

model-fault-driving-cell:
	@mkdir -p $(MODEL_FAULT_DIR)
	python3 checks/timing_model/shift_clock.py $(HANDOFF)/$(DESIGN)_ss.lib $(MODEL_FAULT_DIR)/$(DESIGN)_ss.lib \
	    --delay $(MODEL_FAULT_DELAY)

model-fault-corners:
	$(call run_handoff,fast,$(BUILD)/9_final.odb,$(BUILD)/model_faults/corners,FLOW_SDC=$(HANDOFF)/model_constraints/func.sdc)
	@mkdir -p $(MODEL_FAULT_DIR)
	cp $(BUILD)/model_faults/corners/$(DESIGN)_ff.lib $(MODEL_FAULT_DIR)/$(DESIGN)_ff.lib
