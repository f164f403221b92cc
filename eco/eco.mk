# ECO 1: REGION NUMBER IN THE STATUS WORD
# The frozen RTL, model and cases stay as they are. The patches in eco/ are applied to a copy in
# build/eco1/src, whose cases the patched model writes again (eco/README.rst).
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_bench.patch
ECO1_INPUTS = $(sort $(wildcard rtl/* model/*.py tests/model/*.py)) design.json eco/eco1_design.py eco/eco.mk \
    $(ECO1_PATCHES)

# The run of the locked bench that the copy's design JSON adds to the locked runs. That bench resets
# the block only at fixed points of cases of one region, so the resets after status beats are runs of
# the ECO's own bench (eco/eco1_bench.sh).
ECO1_LOCKED_RUN := +test=stalls +seed=1 +cases=$(ECO1_SRC)/tests/eco1_cases/region_count

.PHONY: eco1-src eco1-lint eco1-model-test eco1-bench eco1-release eco1-faults eco1-ci

eco1-src: $(ECO1_SRC)/design.json

$(ECO1)/src.sum: FORCE
	$(call stamp,$(ECO1_INPUTS),$(ECO1_LOCKED_RUN))

# PATCHED COPY
# Built beside the old copy and moved in place at the end, so that a failed patch or generator leaves
# no half-made copy. The three case generators run side by side.
$(ECO1_SRC)/design.json: $(ECO1)/src.sum
	@rm -rf $(ECO1)/src.new
	@mkdir -p $(ECO1)/src.new/rtl $(ECO1)/src.new/model $(ECO1)/src.new/tests/model
	@cp rtl/* $(ECO1)/src.new/rtl/
	@cp model/*.py $(ECO1)/src.new/model/
	@cp tests/model/*.py $(ECO1)/src.new/tests/model/
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO1)/src.new -i $(CURDIR)/$$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	@start=$$(date +%s.%N); cd $(ECO1)/src.new || exit 1; status=0; \
	python3 model/gen_cases.py > gen_cases.log 2>&1 & cases=$$!; \
	python3 model/gen_extra_cases.py > gen_extra_cases.log 2>&1 & extra=$$!; \
	python3 model/gen_eco1_cases.py > gen_eco1_cases.log 2>&1 & eco=$$!; \
	for job in $$cases $$extra $$eco; do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { tail -3 gen_*.log; exit 1; }; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "eco1-src: cases written in %.1f s\n", b - a }'
	@python3 eco/eco1_design.py $(ECO1_SRC) --out $(ECO1)/src.new/design.json --data tests/eco1_cases \
	    --run "$(ECO1_LOCKED_RUN)"
	@rm -rf $(ECO1_SRC)
	@mv $(ECO1)/src.new $(ECO1_SRC)
	@echo "eco1-src: $(ECO1_SRC) with $(notdir $(ECO1_PATCHES))"

# CHECKS OF THE COPY
eco1-lint: $(ECO1_SRC)/design.json
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -I$(ECO1_SRC)/rtl tests/lint/kit_cells.sv \
	    tb/models/fakeram_256x128.sv $(addprefix $(ECO1_SRC)/,$(RTL_FILES)) --top-module unwrap

# The copy's cases come from the same model, so the tests that hold the cases to it are left out
eco1-model-test: $(ECO1_SRC)/design.json
	python3 -m pytest -q -p no:cacheprovider $(ECO1_SRC)/tests/model -k "not case_matches_model"

# Every locked run and the new run of the locked bench, then the ECO's own bench, on the patched copy
eco1-bench: $(ECO1_SRC)/design.json
	bash eco/eco1_bench.sh patched

# The new runs on release 1.1's RTL, each of which must fail
eco1-release: eco1-bench
	bash eco/eco1_bench.sh release

# Faults of the patched RTL and faulty cases, each of which a new check must catch
eco1-faults: eco1-bench
	bash eco/eco1_bench.sh faults

eco1-ci: eco1-lint eco1-model-test eco1-bench
