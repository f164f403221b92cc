# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word.

![Routed layout](doc/layout_routed.png)

*Routed layout, run R10 (flow of commit `37d0a98`): SRAM band along the north edge in data-flow order, logic below.*

**The block is not signed off.** No whole sign-off run has finished: the first, on run R10, was stopped after 48
minutes with DRC markers from the power grid (see `signoff/pending`). RTL freeze is at commit `50989b0`, with the
outline of the plan (core 310.93 x 247.86 um).

## Targets

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, SS, modes func and shift | met at 889 ps | +9.5 ps (sign-off `slack`) | R10, `37d0a98` | met |
| Hold, FF, both modes | met | +1.8 ps (sign-off `slack`) | R10, `37d0a98` | met |
| Clock insertion delay | at most 350 ps | 296 ps mean arrival (sign-off); 329 ps SS, 236 ps FF, max over every flop and SRAM pin (`make check-clock`) | R10, `37d0a98` | met |
| Clock skew | at most 80 ps | 24 ps (sign-off); 20 ps SS, 26 ps FF (`make check-clock`) | R10, `37d0a98` | met |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 pass (sign-off `electrical`) | R10, `37d0a98` | met |
| Static IR drop | 3% per rail at 4 mW a macro | not reached by the whole sign-off run of R10 | R10, `37d0a98` | open |
| DRC, LVS | no class beyond a stock block's | LVS passed; DRC markers M7.W.2, V6.S.1-2-3 from the power grid | R10, `37d0a98` | open, `signoff/pending` |
| Region of four iterations | at most 40,000 cycles | 32,647 cycles | bench `workload`, `5bfbb25` | met |
| Bit-exact to the model | every beat | 10 of 10 bench runs pass; mutants and coverage pass | CI, `910d546` | met |
| Bank read latency | at most 5 cycles | 5 register stages, asserted in `u_xbar` on every lane read | bench, CI at `910d546` | met |
| SLVT share | at most 35% of cells | 12.0% | R10, `37d0a98` | met |
| Starting utilization | 46% | 46.0% with scan flops, 48.4% routed | R10, `37d0a98` | met |
| Size | about 50,000 cells (locked ceiling 1.5 x 100,000) | 131,135 synthesized, 156,233 routed | R10, `37d0a98` | planned size corrected, `runs/001_full_size_synthesis.rst` |

Figures marked R10 come from `signoff run signoff/unwrap.toml --only slack,electrical,clocks` and the project's own
checks on that layout. A flat block has no hierarchy, so flat timing across levels does not apply.

## Building and testing

The test command is `make ci`. It lints the RTL, runs the model's tests and the unit benches, runs the sign-off
command's bench, mutant and coverage checks, takes the layout through placement, and checks the placed floorplan and
scan chains, the equivalence of the placed netlist with the RTL, and the constraints (`signoff run --early`). It takes
about 20 minutes.

`make signoff` rebuilds everything from this checkout to GDS with the hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, SDC), runs the whole sign-off and then the project's own checks (`checks/README.rst`): a scan shift
simulation through all 16 chains, a four-state simulation of the first region after reset, clock insertion delay and
skew at SS and FF, and the SLVT, utilization and chain rules.

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout, Yosys and Python
3 with NumPy and pytest.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `transform.rst`), interface (`interface.rst`), design review |
| `rtl/` | SystemVerilog, one module a file; `design.json` lists the files |
| `model/` | bit-exact reference model, double-precision solver, case generator |
| `tb/`, `tests/` | top-level testbench, SRAM model, unit benches, model tests, bench cases, floorplan check |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | layout scripts and make rules, by stage |
| `checks/` | the project's own sign-off checks |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
