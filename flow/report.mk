# CELL REPORT
# Cells added by kind and stage, the clock domain of every scan flop, the scan hops between domains
# with their hold buffers, and the clock arrival of each domain at SS and FF on the final extraction.
REPORT_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: cell-report

$(BUILD)/reports/clock_arrival_%.tsv: $(BUILD)/9_final.odb flow/cell_report.tcl $(CONSTRAINTS)
	@mkdir -p $(@D) $(BUILD)/logs
	@echo "clock arrival at $*: openroad flow/cell_report.tcl, log in $(BUILD)/logs/cell_report_$*.log"
	@BUILD=$(BUILD) CORNER=$* ARRIVALS=$@ openroad -no_splash -threads 1 -exit flow/cell_report.tcl \
	    > $(BUILD)/logs/cell_report_$*.log 2>&1 || { rm -f $@; tail -20 $(BUILD)/logs/cell_report_$*.log; exit 1; }

CLOCK_ARRIVALS := $(BUILD)/reports/clock_arrival_SS.tsv $(BUILD)/reports/clock_arrival_FF.tsv

cell-report: $(CLOCK_ARRIVALS) flow/cell_report.py
	@python3 flow/cell_report.py $(BUILD) --lef $(REPORT_LEFS) --arrivals $(CLOCK_ARRIVALS) > $(BUILD)/reports/cell_report.txt \
	    || { rm -f $(BUILD)/reports/cell_report.txt; exit 1; }
	@cat $(BUILD)/reports/cell_report.txt

# AREA SURVEY
# Standard-cell area of the synthesized and the final netlist by unit and by class. The netlists are read
# as they stand and are not prerequisites, so that a survey of a finished build does not start synthesis again.
.PHONY: area-survey

area-survey: flow/area_survey.py
	@mkdir -p $(BUILD)/reports
	@for stage in 1_synth 9_final; do \
	    python3 flow/area_survey.py $(BUILD)/$$stage.v --lef $(REPORT_LEFS) --tsv $(BUILD)/reports/area_survey_$$stage.tsv \
	        > $(BUILD)/reports/area_survey_$$stage.txt || { rm -f $(BUILD)/reports/area_survey_$$stage.*; exit 1; }; \
	done
	@cat $(BUILD)/reports/area_survey_1_synth.txt $(BUILD)/reports/area_survey_9_final.txt
