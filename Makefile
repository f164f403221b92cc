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
# Builds the base layout to GDS with its hand-off views from this checkout, runs every check of the
# sign-off command and then the project's own checks, and does the same for ECO 1, the metal-only change
# of the base (flow/eco1.mk), against the patched copy of the RTL. The two sign-offs run one after the
# other, two jobs at a time: at about 150,000 cells four jobs have run out of the machine's 48 GB. Each
# sign-off's exit status is kept until the project's checks have run too. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 2
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_ECO1_OUT ?= build/signoff/$(DESIGN)_eco1
SIGNOFF_ARGS ?=

.PHONY: signoff-base signoff-eco1

signoff:
	@status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; exit $$status

signoff-base: gds handoff
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) checks BUILD=$(BUILD)
	@exit $$(cat $(SIGNOFF_OUT).status)

signoff-eco1: eco1 eco1-synth
	@mkdir -p $(dir $(SIGNOFF_ECO1_OUT))
	@signoff run signoff/unwrap_eco1.toml --out $(SIGNOFF_ECO1_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	    echo $$? > $(SIGNOFF_ECO1_OUT).status
	$(MAKE) checks BUILD=$(ECO1_BUILD) CHECK_RTL="$(ECO1_RTL_FILES)" CHECK_RTL_INCLUDE=$(ECO1_SRC)/rtl
	@exit $$(cat $(SIGNOFF_ECO1_OUT).status)
