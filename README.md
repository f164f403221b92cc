# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word.

![Placed layout](doc/layout_placed.png)

*Placed layout, run R6 (commit `27ea80a`): SRAM band along the north edge in data-flow order, logic below.*

## Targets

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock period, SS | 889 ps | placed WNS +11.9 ps, ideal clock | R6, `27ea80a` | open: not routed |
| Region of four iterations | at most 40,000 cycles | 32,648 cycles | bench `workload`, `d795161` | met in RTL simulation |
| Bit-exact to the model | every beat | 10 bench runs pass but one check (see below) | `tb/run.sh`, `3316f13` | open |
| Size | about 50,000 cells (ceiling 150,000) | 131,135 cells synthesized, 138,759 placed | R6, `27ea80a` | planned size corrected, see `runs/001_full_size_synthesis.rst` |
| Starting utilization | 46% | 46.0% (core 310.9 x 247.9 um, 1.25:1) | R6, `27ea80a` | met |
| SLVT share | at most 35% of cells | 11.1% | R6, `27ea80a` | met at placement |
| Clock insertion delay, skew | 350 ps, 80 ps | not yet built | | open |
| Setup and hold, both modes, SS and FF | met | not yet routed | | open |
| Static IR drop | 3% per rail | not yet measured | | open |
| Bank read latency | at most 5 cycles | 5 register stages, asserted in `u_xbar` on every lane read | bench | met in RTL simulation |

The block is not signed off: no routed layout has been through the sign-off command yet.

## Building and testing

The test command is `make ci`. It lints the RTL, runs the model's tests and the unit benches, runs the sign-off
command's bench checks (`signoff run signoff/unwrap.toml --only lock,design,bench`), takes the layout through global
placement, and checks the placed floorplan, the equivalence of the placed netlist with the RTL, and the constraints
(`signoff run --early`).

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with Verilator, OpenROAD and Python 3 with NumPy
and pytest.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `transform.rst`), interface (`interface.rst`), design review |
| `rtl/` | SystemVerilog, one module a file; `design.json` lists the files |
| `model/` | bit-exact reference model, double-precision solver, case generator |
| `tb/`, `tests/` | top-level testbench, SRAM model, unit benches, model tests, bench cases, floorplan check |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | layout scripts and make rules, by stage |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |
