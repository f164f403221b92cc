# Build, test and check the phase unwrapper block.
# `make ci` is the test command of continuous integration; `make signoff` rebuilds every result and signs off.

include flow/flow.mk
include checks/checks.mk

SIGNOFF_CONFIG := signoff/unwrap.toml
UNIT_BENCHES := $(sort $(wildcard tests/unit/*/run.sh))

.PHONY: ci lint model-test units bench mutants cases early signoff pin-table region-bench region-release region-faults

ci: lint model-test units bench region-bench gpl floorplan-check equiv early
	@echo "ci: every step passed"

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Irtl tests/lint/kit_cells.sv \
	    tb/models/fakeram_256x128.sv $(RTL_FILES) --top-module unwrap

# BENCH CASES
# The model writes every case that the bench runs read into build/cases, and again only when the content
# of the model or of a generator changes. The model tests hold them to the committed copy in tests/cases,
# bit for bit.
CASES := build/cases
CASE_GENERATORS := gen_cases gen_extra_cases gen_region_cases
CASE_SETTINGS = $(shell python3 -c 'import sys, numpy; print("python", sys.version.split()[0], "numpy", numpy.__version__)')

cases: $(CASES)/written.txt

$(CASES).sum: FORCE
	$(call stamp,$(sort $(wildcard model/*.py)),$(CASE_SETTINGS))

# Written beside the old cases and moved in place at the end, so that a failed generator leaves no half-written
# folder. The generators run side by side.
$(CASES)/written.txt: $(CASES).sum
	@rm -rf $(CASES).new
	@mkdir -p $(CASES).new
	@start=$$(date +%s.%N); jobs=""; \
	for generator in $(CASE_GENERATORS); do \
	    python3 model/$$generator.py --out $(CASES).new/$${generator#gen_} > $(CASES).new/$$generator.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 3 $(CASES).new/*.log; exit 1; }; \
	cat $(addprefix $(CASES).new/,$(addsuffix .log,$(CASE_GENERATORS))) > $(CASES).new/written.txt; \
	rm $(CASES).new/gen_*.log; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "cases: written in %.1f s\n", b - a }'
	@rm -rf $(CASES)
	@mv $(CASES).new $(CASES)

# MODEL AND UNIT BENCHES
model-test: cases
	python3 -m pytest -q tests/model

units: cases
	@status=0; for bench in $(UNIT_BENCHES); do echo "== $$bench"; bash $$bench || status=1; done; exit $$status

# PIN TABLE OF THE INTEGRATION NOTES
# Read from the committed abstract in views/.
pin-table: doc/pins.rst

doc/pins.rst: views/$(DESIGN).lef doc/gen_pin_table.py
	python3 doc/gen_pin_table.py $< $@

# SIGN-OFF OF THE RTL BENCH
# The bench runs, its mutants and its coverage, from the sign-off command.
BENCH_JOBS ?= 6

bench: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(BENCH_JOBS)

mutants: cases
	signoff run $(SIGNOFF_CONFIG) --only mutants

# REGION NUMBER BENCH
# The runs of unwrap_region_tb reset the block in the middle of a case of ten regions, while a status beat
# waits and every 127 cycles through one region's solve, which the locked bench does not. region-release
# holds the runs of the region number to release 1.1's RTL, where each must fail, and region-faults to
# faults planted in copies of the RTL and the bench.
region-bench: cases
	bash tb/region_bench.sh run

region-release: region-bench
	bash tb/region_bench.sh release

region-faults: region-bench
	bash tb/region_bench.sh faults

# Constraints and taps of the placed design
early: $(BUILD)/4_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_gpl.def

# FULL SIGN-OFF
# Builds the layout to GDS with its hand-off views from this checkout, runs every check of the sign-off
# command and then the project's own checks. The sign-off runs two jobs at a time by default: at about
# 150,000 cells four jobs have run out of the machine's 48 GB. Its exit status is kept until the
# project's checks have run too. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 2
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?=

signoff: gds handoff cases
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) checks BUILD=$(BUILD)
	@exit $$(cat $(SIGNOFF_OUT).status)
