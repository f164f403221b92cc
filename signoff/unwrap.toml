include = "signoff/unwrap.limits.toml"
design = "design.json"

[vars]
build = "build/unwrap"

[files]
synth = "$build/1_synth.v"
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

# Faults of the timing models, for the project's own check of them
[[fault]]
name = "model_clock_driver"
build = "make model-fault-driving-cell MODEL_FAULT_DIR=build/unwrap/handoff"
command = "make check-model"
says = "CHECK timing_model_ss FAIL"
needs = ["build/unwrap/9_final.v", "build/unwrap/handoff/unwrap_ss.spef", "build/unwrap/handoff/unwrap_ff.spef"]
release = true

[[fault]]
name = "model_fast_with_slow_corner"
build = "make model-fault-corners MODEL_FAULT_DIR=build/unwrap/handoff"
command = "make check-model"
says = "CHECK timing_model_ff FAIL"
needs = ["build/unwrap/9_final.odb", "build/unwrap/9_final.v", "build/unwrap/9_final.spef", "build/unwrap/handoff/unwrap_ss.spef", "build/unwrap/handoff/unwrap_ff.spef"]
release = true
