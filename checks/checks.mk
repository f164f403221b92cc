include tools/checks.mk

CHECKS_WORK := $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/9_final.v
CHECK_DEF ?= $(BUILD)/9_final.def
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_SPEF_ss ?=
CHECK_SPEF_ff ?=
CHECK_RTL ?= $(RTL_FILES)
CHECK_RTL_INCLUDE ?= $(RTL_INCLUDE)
CHECK_CASE ?= tests/cases/limit1
CHECK_MODEL_ss ?= $(HANDOFF)/$(DESIGN)_ss.lib
CHECK_MODEL_ff ?= $(HANDOFF)/$(DESIGN)_ff.lib
CHECK_MODEL_SPEF_ss ?= $(HANDOFF)/$(DESIGN)_ss.spef
CHECK_MODEL_SPEF_ff ?= $(HANDOFF)/$(DESIGN)_ff.spef
CHECK_MODEL_SDC ?= $(HANDOFF)/model_constraints/func.sdc

.PHONY: checks check-scan check-four-state check-latency check-clock check-rules check-model scan-description \
    model-fault-driving-cell model-fault-corners

# Every check runs, and the target fails if one of them failed.
checks:
	@status=0; for check in check-scan check-four-state check-latency check-clock check-rules check-model; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

# CELL MODELS
# Functional models of the kit's cells, written from its Liberty. The clock gates have no function there
# and come from checks/scan_shift/clock_gate_cells.sv.
CELL_MODEL_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,SEQ_$(vt)_TT_nldm_220123.lib \
    INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz \
    OA_$(vt)_TT_nldm_211120.lib.gz))

$(CHECKS_WORK)/cell_models.v:
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/cell_models.log -p "$(foreach lib,$(CELL_MODEL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	    write_verilog -noattr $@.new" > /dev/null 2>&1 || { tail -5 $(@D)/cell_models.log; exit 1; }
	@mv $@.new $@

# SCAN SHIFT
# The scan description is traced from the final netlist and handed off with the views. The check holds it to
# the netlist and to the stitching record, then shifts through every chain as the description gives it.
SCAN_WORK := $(CHECKS_WORK)/scan_shift
SCAN_DESCRIPTION := $(BUILD)/handoff/$(DESIGN)_scan.txt
CHECK_DESCRIPTION ?= $(SCAN_DESCRIPTION)
SCAN_SOURCES = $(CHECK_NETLIST) $(CHECKS_WORK)/cell_models.v checks/scan_shift/clock_gate_cells.sv \
    tb/models/fakeram_256x128.sv checks/scan_shift/scan_shift_tb.sv

scan-description: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): $(BUILD)/9_final.v checks/scan_shift/describe.py checks/scan_shift/chains.py \
    constraints/shift.sdc design.json
	@python3 checks/scan_shift/describe.py $(BUILD)/9_final.v --sdc constraints/shift.sdc --design design.json --out $@

check-scan: $(CHECKS_WORK)/cell_models.v $(CHECK_DESCRIPTION)
	@mkdir -p $(SCAN_WORK)
	@rm -f $(SCAN_WORK)/simulation.log
	@start=$$(date +%s); \
	python3 checks/scan_shift/chains.py $(CHECK_NETLIST) --description $(CHECK_DESCRIPTION) \
	    --sdc constraints/shift.sdc --design design.json $(if $(CHECK_CHAINS),--record $(CHECK_CHAINS)); traced=$$?; \
	$(call check_simulation,scan_shift_tb,$(SCAN_WORK)/simulation.log,$(SCAN_SOURCES) +description=$(CHECK_DESCRIPTION)); \
	simulated=$$?; \
	grep -h '^chain .*failed' $(SCAN_WORK)/simulation.log; \
	grep -h '^CHECK' $(SCAN_WORK)/simulation.log || { grep -h -m 4 -i 'error' $(SCAN_WORK)/simulation.log; \
	    echo "CHECK scan_shift FAIL the simulation gave no result, see $(SCAN_WORK)/simulation.log"; }; \
	echo "scan shift: $$(( $$(date +%s) - start )) s for $(CHECK_NETLIST)"; \
	[ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^CHECK scan_shift PASS' $(SCAN_WORK)/simulation.log

# FOUR-STATE RUN
# One region through the RTL, from unknown registers, SRAM words and inputs.
FOUR_STATE_WORK := $(CHECKS_WORK)/four_state
FOUR_STATE_SOURCES = $(foreach folder,$(CHECK_RTL_INCLUDE),-I $(folder)) $(CHECK_RTL) tb/models/fakeram_256x128.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv checks/four_state/four_state_tb.sv

check-four-state:
	@mkdir -p $(FOUR_STATE_WORK)
	@rm -f $(FOUR_STATE_WORK)/simulation.log
	@$(call check_simulation,four_state_tb,$(FOUR_STATE_WORK)/simulation.log,$(FOUR_STATE_SOURCES) +case=$(CHECK_CASE)); \
	simulated=$$?; \
	grep -h -m 4 '^ERROR' $(FOUR_STATE_WORK)/simulation.log; \
	grep -h '^CHECK' $(FOUR_STATE_WORK)/simulation.log || { grep -h -m 4 -i 'error' $(FOUR_STATE_WORK)/simulation.log; \
	    echo "CHECK four_state FAIL the simulation gave no result, see $(FOUR_STATE_WORK)/simulation.log"; }; \
	[ $$simulated -eq 0 ] && grep -q '^CHECK four_state PASS' $(FOUR_STATE_WORK)/simulation.log

# READ LATENCY
# Lane passes A and C of one region through the RTL, with tagged words in the banks that the lanes read.
LATENCY_WORK := $(CHECKS_WORK)/read_latency
LATENCY_SOURCES = $(foreach folder,$(CHECK_RTL_INCLUDE),-I $(folder)) $(CHECK_RTL) tb/models/fakeram_256x128.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv checks/read_latency/read_latency_tb.sv

check-latency:
	@mkdir -p $(LATENCY_WORK)
	@rm -f $(LATENCY_WORK)/simulation.log
	@$(call check_simulation,read_latency_tb,$(LATENCY_WORK)/simulation.log,$(LATENCY_SOURCES) +case=$(CHECK_CASE)); \
	simulated=$$?; \
	grep -h -m 4 '^ERROR' $(LATENCY_WORK)/simulation.log; \
	grep -h '^CHECK' $(LATENCY_WORK)/simulation.log || { grep -h -m 4 -i 'error' $(LATENCY_WORK)/simulation.log; \
	    echo "CHECK bank_read_latency FAIL the simulation gave no result, see $(LATENCY_WORK)/simulation.log"; }; \
	[ $$simulated -eq 0 ] && grep -q '^CHECK bank_read_latency PASS' $(LATENCY_WORK)/simulation.log

# CLOCK TREE
# One timer session for each corner, both at once.
CLOCK_WORK := $(CHECKS_WORK)/clock
CLOCK_THREADS ?= 2

check-clock:
	@mkdir -p $(CLOCK_WORK)
	@rm -f $(CLOCK_WORK)/ss.log $(CLOCK_WORK)/ff.log
	@$(foreach corner,ss ff,CLOCK_DEF=$(CHECK_DEF) CLOCK_CORNER=$(corner) CLOCK_SPEF=$(CHECK_SPEF_$(corner)) CLOCK_WORK=$(CLOCK_WORK) \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads $(CLOCK_THREADS) -no_splash -exit checks/clock_tree.tcl > $(CLOCK_WORK)/$(corner).log 2>&1 &) \
	wait; \
	status=0; \
	for corner in ss ff; do \
	    grep -h '^clock tree\|^CHECK' $(CLOCK_WORK)/$$corner.log; \
	    for figure in insertion skew; do \
	        grep -q "^CHECK clock_$${figure}_$$corner PASS" $(CLOCK_WORK)/$$corner.log || status=1; \
	    done; \
	    if grep -q "^CHECK .* FAIL" $(CLOCK_WORK)/$$corner.log; then status=1; \
	    elif ! grep -q "^CHECK clock_skew_$$corner" $(CLOCK_WORK)/$$corner.log; then \
	        echo "CHECK clock_tree_$$corner FAIL the timer gave no result, see $(CLOCK_WORK)/$$corner.log"; fi; \
	done; \
	exit $$status

include checks/timing_model/model.mk

# DESIGN RULES
check-rules:
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 checks/design_rules.py $(CHECK_DEF) --netlist $(CHECK_NETLIST)

# POWER RECORD
# Workload power at TT from the gate-level activity of the bench's workload run, with leakage also at SS and
# FF, by group and by unit. It is a record, so it holds to no limit. Without a SPEF the parasitics are
# estimated from the placement, so that a placed layout can be recorded too. The simulation takes about half
# an hour, and the three timer sessions then run at once.
POWER_NETLIST ?= $(BUILD)/9_final.v
POWER_DEF ?= $(BUILD)/9_final.def
POWER_SPEF ?= $(BUILD)/9_final.spef
POWER_WORK ?= $(BUILD)/power
POWER_THREADS ?= 2
POWER_MACRO_MW ?= 4.0
POWER_SOURCES = $(POWER_NETLIST) $(CHECKS_WORK)/cell_models.v checks/scan_shift/clock_gate_cells.sv \
    tb/models/fakeram_256x128.sv tb/unwrap_tb.sv
POWER_RAW_SAIF = $(POWER_WORK)/workload.saif

.PHONY: power-record

power-record: $(CHECKS_WORK)/cell_models.v
	@for file in $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF); do \
	    [ -f $$file ] || { echo "power record FAIL no file $$file"; exit 1; }; done
	@mkdir -p $(POWER_WORK)
	@rm -f $(addprefix $(POWER_WORK)/,workload.saif activity.saif simulation.log connections.tsv record.txt groups.tsv \
	    units.tsv $(foreach corner,tt ss ff,$(corner).log masters_$(corner).tsv instances_$(corner).tsv))
	@echo "power record: simulating the workload on $(POWER_NETLIST), log in $(POWER_WORK)/simulation.log"
	@start=$$(date +%s); \
	$(call power_simulation,unwrap_tb,$(POWER_WORK)/simulation.log,$(POWER_SOURCES) +test=workload,$(POWER_RAW_SAIF),unwrap_tb.dut); \
	simulated=$$?; \
	echo $$(( $$(date +%s) - start )) > $(POWER_WORK)/simulation.seconds; \
	grep -h '^FIGURE\|^BENCH' $(POWER_WORK)/simulation.log; \
	if [ $$simulated -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_WORK)/simulation.log || [ ! -s $(POWER_RAW_SAIF) ]; then \
	    grep -h -m 4 -i 'error' $(POWER_WORK)/simulation.log; \
	    echo "power record FAIL the workload simulation gave no activity, see $(POWER_WORK)/simulation.log"; exit 1; fi
	@python3 checks/power/saif_names.py $(POWER_RAW_SAIF) $(POWER_WORK)/activity.saif && rm $(POWER_RAW_SAIF)
	@echo "power record: timer sessions at TT, SS and FF, logs in $(POWER_WORK)"
	@start=$$(date +%s); \
	$(foreach corner,tt ss ff,POWER_CORNER=$(corner) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	    POWER_SAIF=$(POWER_WORK)/activity.saif POWER_WORK=$(POWER_WORK) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -threads $(POWER_THREADS) -no_splash -exit checks/power/power.tcl > $(POWER_WORK)/$(corner).log 2>&1 &) \
	wait; \
	echo $$(( $$(date +%s) - start )) > $(POWER_WORK)/timer.seconds; \
	status=0; \
	for corner in tt ss ff; do \
	    grep -q '^power at .*: done' $(POWER_WORK)/$$corner.log && continue; \
	    grep -h -m 3 -i 'error\|^power' $(POWER_WORK)/$$corner.log; \
	    echo "power record FAIL the $$corner timer session did not finish, see $(POWER_WORK)/$$corner.log"; status=1; \
	done; \
	exit $$status
	@python3 checks/power/record.py --work $(POWER_WORK) --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	    --spef "$(POWER_SPEF)" --simulation-log $(POWER_WORK)/simulation.log --activity $(POWER_WORK)/activity.saif \
	    --macro-power $(POWER_MACRO_MW) --seconds simulation=$$(cat $(POWER_WORK)/simulation.seconds) \
	    --seconds timers=$$(cat $(POWER_WORK)/timer.seconds)
