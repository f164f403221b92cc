# Build, test and check the phase unwrapper block.
# `make ci` is the test command of continuous integration; `make signoff` rebuilds every result and signs off.

include flow/flow.mk
include eco/eco.mk
include flow/eco1.mk
include checks/checks.mk

SIGNOFF_CONFIG := signoff/unwrap.toml
UNIT_BENCHES := $(sort $(wildcard tests/unit/*/run.sh))

.PHONY: ci lint model-test units bench mutants cases early signoff pin-table

ci: lint model-test units bench eco1-ci gpl floorplan-check equiv early
	@echo "ci: every step passed"

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Irtl tests/lint/kit_cells.sv \
	    tb/models/fakeram_256x128.sv $(RTL_FILES) --top-module unwrap

# MODEL AND UNIT BENCHES
model-test:
	python3 -m pytest -q tests/model

units:
	@status=0; for bench in $(UNIT_BENCHES); do echo "== $$bench"; bash $$bench || status=1; done; exit $$status

# Test cases are written by the reference model; run after a change of the model or of the generator.
cases:
	python3 model/gen_cases.py
	python3 model/gen_extra_cases.py

# PIN TABLE OF THE INTEGRATION NOTES
# Read from the committed abstract in views/.
pin-table: doc/pins.rst

doc/pins.rst: views/$(DESIGN).lef doc/gen_pin_table.py
	python3 doc/gen_pin_table.py $< $@

# SIGN-OFF OF THE RTL BENCH
# The bench runs, its mutants and its coverage, from the sign-off command.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j 6

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

# Constraints and taps of the placed design
early: $(BUILD)/4_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_gpl.def

# FULL SIGN-OFF
# Builds the layout to GDS with its hand-off views from this checkout, runs every check of the sign-off
# command and then the project's own checks. The sign-off runs two jobs at a time: at about 150,000
# cells four jobs have run out of the machine's 48 GB. The sign-off's exit status is kept until the
# project's checks have run too. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 2
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS ?=

signoff: gds handoff
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) checks BUILD=$(BUILD)
	@exit $$(cat $(SIGNOFF_OUT).status)
