# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word.

[![Routed layout](doc/layout_small.png)](doc/layout_routed.png)

*Routed layout of release 1.2 (ECO 1 on the base layout, run E1, rebuilt by the release run R22 from commit
`7f0794f`): SRAM band along the north edge in data-flow order, logic below. The full-size pictures show the routing
(`doc/layout_routed.png`), the cells by unit (`doc/layout_units.png`) and the clock tree (`doc/clock_tree.png`) of E1,
the global-route congestion of the base (`doc/congestion.png`), and the spare clusters with the spares and nets that
ECO 1 took (`doc/layout_spares.png`).*

**Sign-off: release 1.2 is signed off, SIGNOFF PASS, in two configurations.** The base layout with spare cells
(`signoff/unwrap.toml`) passed 31 checks in its release run R20 on commit `1c5f4df`, within 2% of release 1.1's record.
ECO 1, the metal-only change of the base (`signoff/unwrap_eco1.toml`), passed 32 checks in its release run R22 on
commit `7f0794f`, with the frozen layers, cells and pins of the base, against the record that the record run R21
wrote. Both runs checked modes `func` and `shift` at SS, TT and FF, with both planted faults of the timing models
caught, and every own check passed on both layouts (`runs/017_release_1_2.rst`). `signoff/pending` is empty.
Release 1.1 (commit `18914a4`, run R19) and release 1.0 (commit `3671413`, run R16) are signed off, SIGNOFF PASS. RTL
freeze is at commit `50989b0`, with the outline of the plan (core 310.93 x 247.86 um, die 315.25 x 252.18 um), which
every release keeps.

## Targets

Figures of the base are those of its release run R20 on commit `1c5f4df`, and those of ECO 1 of its release run R22 on
commit `7f0794f`. The project checks' figures of ECO 1 (`make check-clock`, latency, SLVT) come from build E1 of commit
`706e64f`, whose netlist R22 rebuilt bit for bit, since R22's own checks were cut off by the session's end.

| Target | Limit | Base (R20) | ECO 1 (R22) | State |
|---|---|---|---|---|
| Power at TT on the workload | at most 111.4 mW | 96.99 mW (sign-off `power`, 4 mW a macro included) | 96.99 mW | met; 23.4 mW of release 1.1's gain is the clock-pin energy of the macro's placeholder view, without which the total would be about 120 mW |
| Standard-cell power | at most 56.0 mW (55.43 mW of release 1.1 and 1% for the spares) | 55.48 mW, 0.063 mW of it in the spares | 55.48 mW | met |
| Setup, SS, modes func and shift | met at 889 ps | +19.2 ps func, +5.04 ns shift (sign-off `slack`) | +19.2 ps func | closed |
| Hold, FF, both modes | met | +8.1 ps (sign-off `slack`) | +6.9 ps, on a new scan hop into a count flop | closed |
| Clock insertion delay | at most 350 ps, with no less margin than release 1.1's 5.7 ps | 336.0 ps SS, 232.6 ps FF, latest clock pin with 5% derate (`make check-clock`); 291.5 ps mean arrival at SS (sign-off `clocks`) | 336.0 ps SS, 232.6 ps FF | met, 14.0 ps to spare at SS; the aim of 330 ps is missed |
| Clock skew | at most 80 ps at SS and FF | 38.2 ps SS, 35.7 ps FF (`make check-clock`); 31.4 ps (sign-off) | 38.2 ps SS, 35.7 ps FF | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 pass (sign-off `electrical`) | 13 of 13 | closed |
| Static IR drop | 3% per rail at 4 mW a macro | 0.89% (sign-off `ir`) | 0.89% | closed |
| DRC, LVS | no class beyond a stock block's | 0 violations in 167 of 832 windows (sign-off `drc`); LVS traced, 0 opens, 0 shorts (sign-off `lvs`) | the same | closed |
| Metal-only change | no cell added, removed, moved or resized, fill included; base layers, pins, outline and clock tree kept | not applicable | 0 cells added, removed, resized or moved; V7 to M9 held; 46 nets rerouted of at most 50 (sign-off `frozen`, `goals`) | closed |
| Region of four iterations | at most 40,000 cycles | 32,647 cycles (sign-off `goals`) | 32,647 cycles | closed |
| Bit-exact to the model | every beat | bench, gate-level runs, mutants (96.7%, control 95%) and coverage (97.8% lines, 96.8% branches) pass | the same on the patched copy, with four new runs of the region number | closed |
| Bank read latency | at most 5 cycles | 5 cycles (`make check-latency`) | 5 cycles | closed |
| SLVT share | at most 35% of cells | 13.4% | 13.4% | closed |
| Outline | frozen at RTL freeze, die at most 79,500.3 um2 | 79,500.2 um2 (sign-off `goals`) | 79,500.2 um2 | closed |
| Hand-off views | equal to the views rebuilt from the layout | 6 of 6 in `views/base` (sign-off `rebuilt`) | 6 of 6 in `views/` | closed |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 15 of 15 within 2% of release 1.1's record | within 2% of the record run R21 | closed |

Size is not a target met but a correction of the plan. The plan counted about 50,000 cells for the block, and the
locked limits hold a ceiling of 1.5 x 100,000. The first synthesis gave 182,708 cells, 96,744 of them in the four
transform engines, which were rebuilt to 11,090 cells a lane (review row DR-14, `runs/001_full_size_synthesis.rst`).
Synthesis gave 131,126 cells in release 1.0 and gives 128,198 in release 1.1 and the base (sign-off's count), and
the routed base has 138,069 with its 2,024 spare and tie cells. The planned size is corrected to the synthesized
count.

The clock tree uses SLVT buffers, where the plan named LVT: an LVT tree missed the insertion delay limit (review row
DR-15, `runs/006_clock_tree.rst`). The DRC deck reads only the windows that sign-off draws. A flat block has no
hierarchy, so flat timing across levels does not apply.

## Release 1.2

Release 1.2 keeps release 1.1's RTL, function, outline, pins, modes and views, puts spare cells into the layout, and
then makes one change in metal alone: ECO 1 sets the region number into bits 63:61 of the status word
(`doc/interface.rst`). The base layout is commit `1c5f4df`, signed off by R20; ECO 1 is commit `7f0794f`, signed off
by R22. `git checkout 7f0794f` and `make signoff` rebuild and sign off both, the base first (about 4 hours at three
jobs). The hand-off views in `views/` are ECO 1's, and `views/base` holds the base's.

Closed for this release:

- The base carries 92 clusters of 19 spare gates, a spare scan flop and two tie cells on a 24 um grid over the logic
  area, laid by their own stage after global placement (`flow/spares.tcl`). The spare flops hang on the nearest clock
  leaf and stay off the chains. The mix, rule and cost are derived in the plan (Spare cells); the spares cost 229 um2
  and 0.063 mW. Laid before global placement, or clocked at the root, they took insertion at SS to 352 and 370 ps
  (runs S1 and S2).
- ECO 1 is a scripted stage on the base's final database (`flow/eco1.tcl`): three spare flops count the status beats
  and fifteen spare gates form the count and set it at the port buffers. It adds, removes, moves and resizes no cell,
  routes 46 nets again and holds V7 to M9 with every base layer. Its RTL, model and bench changes are patches in
  `eco/` that make applies to a copy under `build/eco1` (`eco/README.rst`).
- The ECO's bench runs the locked runs on the patched copy, a run of ten regions so that the count wraps, and three runs
  of its own bench that hold status beats on `out_ready`, reset in mid-region and drop a stalled status beat by a
  reset. The four new runs fail on release 1.1's RTL (`make eco1-release`), and planted faults of the count fail them
  (`make eco1-faults`). CI builds the copy and runs its bench beside the base's.
- The plan's spare cells and ECO 1 were reviewed from the requirements and the plan alone (rows DR-27 to DR-39); the
  fixes include gating the field by `out_valid`, the reset and port taps that keep timing, and the three chains.
- Pictures, views, integration notes and the run record are those of the new layouts (`runs/017_release_1_2.rst`,
  `doc/layout_spares.png`).

Open:

- ECO 1 changes M6 and M7 as well as M1 to M5: the nets to the port buffers run on them in the base, and the router has
  no layer range for a single net. With one range of M2 to M5 for the whole router it left 54,463 violations.
- No spares stand in the macro channels of release 1.2, so a change in a bank controller takes spares up to 96 um away
  (DR-35). The spare stage for release 2.0 adds gate clusters in the channels, derives the mix from a list of likely
  changes (DR-36), and a check holds the placed clusters to the rule in CI (DR-39). Trials T1 and T2 on release 1.2's
  placement have a run record of their own (Spare clusters in the macro channels).
- ECO 1's least setup slack, 18.8 ps at SS in the flow's timing, is on the new path to `out_data[63]`, where release
  1.1's egress pins kept more than 280 ps.
- As in release 1.1: the total power target rests on the macro's placeholder view, the insertion aim of 330 ps is
  missed, mutants 5 and 111 survive (argued and proved equivalent only in part, `tb/README.rst`), `rtl` rests 2,310 of
  100,015 compare points on random cycles, DRC reads 167 of 832 windows, and the SRAM is modelled at typical only.

## Release 1.1

Release 1.1 keeps release 1.0's function, clock, outline, ports, pin places, modes and views, and cuts the power at
889 ps by gating clocks where registers and macros load rarely (plan, Power; `runs/015_power_release_1_1.rst`). It
is commit `18914a4`, signed off by its release run R19 above; `git checkout 18914a4` and `make signoff` rebuild it.
Later commits add bench runs, notes and checks, and change neither the RTL nor the layout.

Closed for this release:

- `make power-record` writes the power by group, by unit and by clock gate from a layout and the workload's
  activity, with leakage at SS and FF (`checks/README.rst`). Release 1.0's table is the baseline in
  `runs/015_power_release_1_1.rst`.
- Each bank gates its macro by its enable and its write data, write buffer and read capture registers by their loads,
  and the crossbar gates its word registers and tile words: 58 gates behind `clock_gate`, each opened by `scan_en`.
  Power falls from 131.05 to 96.94 mW and the standard cells' from 66.1 to 55.43 mW (sign-off).
- The plan's power changes were reviewed from the requirements and the plan alone (rows DR-20 to DR-26).
- The clock tree builds clusters of up to 32 sinks, and each macro's gate stands at its channel mouth behind a
  buffer. Insertion at SS is 344.3 ps, 5.7 ps inside the limit (4.7 ps in release 1.0).
- The stream and reset pins stay where release 1.0's abstract has them, and the abstract equals release 1.0's.
- Views, pictures and integration notes are those of the new layout. Release 1.0 is named by its commit alone, and
  the integration notes say what was run and what the top must do.

Open:

- The total power target is met only through the clock-pin energy of the macro's placeholder view (23.4 mW); with a
  macro whose clock energy is small while it is disabled, the block would take about 120 mW (DR-23).
- Clock insertion at SS misses the aim of 330 ps: the clock enters at the southwest corner and its trunk ends at the
  registers' centre, so the banks at the west end of the band hang deep in the tree (`runs/015_power_release_1_1.rst`).
- The layout has about 5,000 cells more than the first form of the change (trial G1), which put the new gates behind
  the crossbar's gate. Synthesis kept its lower-effort build for the release RTL and its higher-effort one for G1,
  by its own rating; the 5,635 cells between them point to the mapping of the adders (`tools/README.rst`). A layout of
  the higher-effort build was not tried.
- The release run's mutants left survivors 5, 22 and 111. A bench run added after the release
  (`tests/extra_cases/transform_bound`) catches 22. Mutant 5 is equivalent at the ports by an argument from the RTL,
  and mutant 111 by a unit proof under the sequencer's contract and an argument for the rest (`tb/README.rst`).
  Neither is proved over the whole design, and the sign-off still counts both as survivors.
- Sign-off's `rtl` check rests 2,303 of 100,015 compare points on 20,000 random cycles, DRC runs on 167 of 832
  windows, and the SRAM's timing and power are estimates from its typical view, as in release 1.0.

## Release 1.0

Release 1.0 is commit `3671413`, signed off by its release run R16 (SIGNOFF PASS, `runs/014_release_1_0.rst`). Its
figures stand in that record and in row R16 of `runs/table.csv`; `git checkout 3671413` and `make signoff` rebuild it.
The hand-off views are in `views/` (`views/README.rst`), the integration notes in `doc/integration.rst`. `make
handoff` writes the gate netlist, the GDS and the SPEF at SS and FF, whose sizes and SHA-256 sums the release record
lists.

Closed for this release:

- Hold costs 613 buffers, against 4,903 in R14. The chains are stitched within clock-gate domains and grouped by clock
  leaf behind the tree, and the flow extracts the routed layout as sign-off does (`runs/011_hold_cost.rst`, DR-17).
- Global routing holds back 20% of the tracks instead of 30%, since the x pair's bank controllers are fenced at their
  channel mouth (`runs/012_routing_capacity.rst`, DR-18).
- The hand-off views are kept and checked: abstract, timing models at SS and FF, each written in a session that holds
  its corner alone, SDC of both modes and a scan description traced from the final netlist. `make check-model` holds
  the models to the netlist, and both planted faults of the models are caught in the release run.
- The pictures are drawn at 2,600 pixels with legends by `make pictures` (DR-19).

Open, and handed over with release 1.0:

- Clock insertion delay at SS is 345.3 ps of 350, with 4.7 ps left (16.1 ps in R14). The latest pin is a read
  capture register of `p0`, at the far end of the crossbar's gated branch along the macro band.
- Design repair adds about 1,600 cells more in R15 than in R14, while hold buffers fell by 4,290. The x pair's fence
  accounts for about 1,400 of them against trial T13 (`runs/011_hold_cost.rst`); the rest was not traced.
- DRC ran on the 167 of 832 windows that sign-off draws, not on the whole block.
- The SRAM's timing and power are estimates from its typical view and the 4 mW assumption.
- Sign-off's `rtl` check rests 2,311 of 100,007 compare points (bits of the transform engines' multipliers) on 20,000
  random cycles instead of a proof.
- Mutant survivors are listed in `tb/README.rst`.
- The timing model check allows up to 25 ps of pessimism on two ports whose cells see one net on several inputs, and
  its fault with the clock port's driving cell is planted by a script, since the layout tool wrote an unchanged model
  from an SDC that keeps the driving cell.
- The locked cell ceiling stands on 100,000 cells where the requirements give about 50,000 (review row DR-9).

## Building and testing

The test command is `make ci`. It lints the RTL, runs the model's tests and the unit benches, runs the sign-off
command's bench, mutant and coverage checks, takes the layout through placement, and checks the placed floorplan,
scan chains and spare clusters (`tests/spare_check.py`, against the rule of the plan's Spare cells), the equivalence of
the placed netlist with the RTL, and the constraints (`signoff run --early`). It also runs the region number bench,
which resets the block in mid-region and while a status beat waits (`make region-bench`, about 20 s). The model writes
the cases that every bench run reads into `build/cases` (`make cases`, about 15 s), since the locked cases in
`tests/cases` leave the region number out ([tb/README.rst](tb/README.rst)). CI took 21 minutes on a fresh clone of
commit `96fd4a5` with an empty HOME, beside a sign-off run.

`make signoff` rebuilds everything from this checkout to GDS with the hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, SDC, scan description), runs the whole sign-off and then the project's own checks, first for the base
(`make signoff-base`) and then for ECO 1 against the patched copy (`make signoff-eco1`)
(`checks/README.rst`): a scan shift simulation through all 16 chains as the scan description gives them, a four-state
simulation of the first region after reset, clock insertion delay and skew at SS and FF, the bank read latency, the
timing models against the final netlist, and the SLVT, utilization and chain rules. At three sign-off jobs
(`SIGNOFF_JOBS=3`) the release run R16 took 107 minutes, building included, alone on the machine, and R17 and R19 took
127 and 124 minutes with other runs beside them. `make signoff SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` adds the release bars and the planted faults of the timing models. After a change that moves
the recorded figures the record run must come first, since a release run holds the figures to that file.

`make power-record` writes the power by group and by unit from a layout and the workload's gate-level activity (about
40 minutes, most of it simulation). `make eco1-views` copies ECO 1's hand-off views into `views/` after a change of the
layout, and `make views VIEWS_DIR=views/base` the base's; run them on the default build folders, since the scan
description names the netlist it was traced from. `make pictures` draws the pictures in `doc/`, the spare clusters
among them, from the build folder in about a minute and a half, and `make cell-report` counts the
cells that each stage adds and the hold buffers by path.

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout, Yosys,
SymbiYosys with Yices (one unit proof) and Python 3 with NumPy and pytest.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `transform.rst`), interface (`interface.rst`), integration notes, design review, pictures |
| `rtl/` | SystemVerilog, one module a file; `design.json` lists the files |
| `model/` | bit-exact reference model, double-precision solver, case generator |
| `tb/`, `tests/` | top-level testbench, SRAM model, unit benches, model tests, bench cases, floorplan check |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | layout scripts and make rules, by stage |
| `checks/` | the project's own sign-off checks |
| `views/` | hand-off views: abstract, timing models, SDC of both modes, scan description |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
