include = "signoff/unwrap.limits.toml"
design = "build/eco1/src/design.json"

[vars]
build = "build/unwrap_eco1"
base = "build/unwrap"

[files]
synth = "$build/synth/1_synth.v"
def = "$build/9_final.def"
gds = "$build/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched into 16 chains within clock-gate domains after the first global placement, and grouped by clock leaf after the tree"

# Hand-off views, written by make handoff and copied by make views
[[rebuilt]]
committed = "views/unwrap.lef"
built = "$build/handoff/unwrap.lef"

[[rebuilt]]
committed = "views/unwrap_ss.lib"
built = "$build/handoff/unwrap_ss.lib"

[[rebuilt]]
committed = "views/unwrap_ff.lib"
built = "$build/handoff/unwrap_ff.lib"

[[rebuilt]]
committed = "views/unwrap_func.sdc"
built = "$build/handoff/unwrap_func.sdc"

[[rebuilt]]
committed = "views/unwrap_shift.sdc"
built = "$build/handoff/unwrap_shift.sdc"

[[rebuilt]]
committed = "views/unwrap_scan.txt"
built = "$build/handoff/unwrap_scan.txt"

# METAL-ONLY CHANGE
# ECO 1 starts from the base's final layout. Cells, their places and fill, pins and outline stay, and
# so do the wires and vias from V7 up. The clock tree keeps its cells and places; the three spare
# flops that ECO 1 takes leave their leaves for the leaf of u_egress.status_sent.
[frozen]
start = "$base/9_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_c08_r05_sdfh_0", "spare_c08_r04_sdfh_0", "spare_c09_r05_sdfh_0"]
reason = "a spare flop that ECO 1 takes moves from the leaf it hung on to the leaf of the count's clock domain"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50

# Faults of the timing models, for the project's own check of them
[[fault]]
name = "model_clock_driver"
build = "make model-fault-driving-cell BUILD=build/unwrap_eco1 MODEL_FAULT_DIR=build/unwrap_eco1/handoff"
command = "make check-model BUILD=build/unwrap_eco1"
says = "CHECK timing_model_ss FAIL"
needs = ["build/unwrap_eco1/9_final.v", "build/unwrap_eco1/handoff/unwrap_ss.spef", "build/unwrap_eco1/handoff/unwrap_ff.spef"]
release = true

[[fault]]
name = "model_fast_with_slow_corner"
build = "make model-fault-corners BUILD=build/unwrap_eco1 MODEL_FAULT_DIR=build/unwrap_eco1/handoff"
command = "make check-model BUILD=build/unwrap_eco1"
says = "CHECK timing_model_ff FAIL"
needs = ["build/unwrap_eco1/9_final.odb", "build/unwrap_eco1/9_final.v", "build/unwrap_eco1/9_final.spef", "build/unwrap_eco1/handoff/unwrap_ss.spef", "build/unwrap_eco1/handoff/unwrap_ff.spef"]
release = true
