# SIMULATION OF THE PROJECT'S OWN CHECKS
# The scan shift and the four-state run both go through the four-state simulator, which compiles and runs
# in one call and exits 1 on $error. Registers and SRAM words start unknown unless a reset sets them. The
# gate-level scan shift of the whole block takes about 15 s this way. Verilator took over 10 minutes to
# build the same netlist.
SIM ?= poppy
CHECK_SIM_THREADS ?= 4

# The simulator follows the standard exactly, so that a netlist which Verilator refuses, such as one with
# a net and an instance of the same name, fails here as well. Files without a time unit then need one.
CHECK_SIM_OPTIONS := --pedantic --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS)

# $(1) top module, $(2) log, $(3) sources, option files and plusargs
check_simulation = $(SIM) sim $(CHECK_SIM_OPTIONS) --top $(1) $(3) > $(2) 2>&1

# $(1) top module, $(2) log, $(3) sources, option files and plusargs, $(4) activity file (SAIF), $(5) its scope
power_simulation = $(SIM) sim $(CHECK_SIM_OPTIONS) --top $(1) --activity $(4) --activity-scope $(5) $(3) > $(2) 2>&1
