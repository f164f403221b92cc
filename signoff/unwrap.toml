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

# Goals of release 2.0: 15% less standard-cell area than release 1.2's base (23,360 um2 in run R20), spares
# included, and the outline frozen at RTL freeze from 46% starting utilization of the derivative's netlist
# (die 295.974 x 236.79 um, core 291.654 x 232.47 um, 1.25:1).
[[goal]]
figure = "cell_area_um2"
max = 19856

[[goal]]
figure = "die_area_um2"
max = 70083.7
