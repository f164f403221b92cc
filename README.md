# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word.

[![Routed layout](doc/layout_small.png)](doc/layout_routed.png)

*Routed layout of release 1.1 (trial G6, rebuilt cell for cell by runs R17 and R19 from commits `b007fb9` and
`18914a4`): SRAM band along the north edge in data-flow order, logic below. The full-size pictures show the routing
(`doc/layout_routed.png`), the cells by unit (`doc/layout_units.png`), the clock tree (`doc/clock_tree.png`) and the
global-route congestion (`doc/congestion.png`), all of G6.*

**Sign-off: release 1.1 is signed off, SIGNOFF PASS.** Its release run R19 (`make signoff SIGNOFF_ARGS=--release` on a
clean clone of commit `18914a4`) passed 31 checks in modes `func` and `shift` at SS, TT and FF, including the record
of release 1.1's figures and both planted faults of the timing models; three had nothing to judge (the configuration
freezes nothing, the kit has no antenna rules, no macro is a hardened block), and every own check passed
(`runs/016_release_1_1.rst`). R19 rebuilt the layout of the first release run R17 (commit `b007fb9`) cell for cell,
and every figure equals R17's. R17 had failed on `record` alone, because release 1.1 moved the power, the
standard-cell area and the synthesized cell count from release 1.0's record; the record run R18 renewed
`runs/signoff.csv` between them. `signoff/pending` is empty. Release 1.0 (commit `3671413`, run R16) is signed off,
SIGNOFF PASS. RTL freeze is at commit `50989b0`, with the outline of the plan (core 310.93 x 247.86 um, die 315.25 x
252.18 um), which release 1.1 keeps.

## Targets

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Power at TT on the workload, release 1.1 | at most 111.4 mW (-15% of 131.05 mW) | 96.94 mW (sign-off `power`, 4 mW a macro included); 96.55 mW (`make power-record`) | R19, `18914a4` | met; 23.4 mW of the gain is the clock-pin energy of the macro's placeholder view, without which the total would be about 120 mW |
| Standard-cell power, release 1.1 | at most 59.5 mW (-10% of 66.1 mW) | 55.43 mW (sign-off); 55.27 mW (`make power-record`) | R19, `18914a4` | met |
| Setup, SS, modes func and shift | met at 889 ps | +17.3 ps func, +5.08 ns shift (sign-off `slack`) | R19, `18914a4` | closed |
| Hold, FF, both modes | met | +8.1 ps (sign-off `slack`); the flow keeps 6 ps for the chip top's flat timing | R19, `18914a4` | closed |
| Clock insertion delay | at most 350 ps | 293.1 ps mean arrival at SS (sign-off `clocks`); 344.3 ps SS, 243.8 ps FF, latest clock pin with 5% derate (`make check-clock`) | R19, `18914a4` | met, 5.7 ps to spare at SS; the aim of 330 ps is missed |
| Clock skew | at most 80 ps | 39.4 ps (sign-off); 59.2 ps SS, 54.9 ps FF over every flop and SRAM pin (`make check-clock`) | R19, `18914a4` | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 pass (sign-off `electrical`) | R19, `18914a4` | closed |
| Static IR drop | 3% per rail at 4 mW a macro | 0.85% VDD, 0.89% VSS at 96.94 mW (sign-off `ir`, `power`) | R19, `18914a4` | closed |
| DRC, LVS | no class beyond a stock block's | 0 violations in 167 of 832 windows (sign-off `drc`); LVS traced, 0 opens, 0 shorts (sign-off `lvs`) | R19, `18914a4` | closed |
| Region of four iterations | at most 40,000 cycles | 32,647 cycles (sign-off `goals`) | R19, `18914a4` | closed |
| Bit-exact to the model | every beat | bench, gate-level runs, mutants (93.3%, control 95%) and coverage (97.8% lines, 96.8% branches) pass | R19, `18914a4` | closed |
| Bank read latency | at most 5 cycles | 5 cycles from address register to lane input register on all 1,024 lane reads of one region (`make check-latency`) | R19, `18914a4` | closed |
| SLVT share | at most 35% of cells | 13.7% | R19, `18914a4` | closed |
| Starting utilization | 46% | 45.3% with scan flops, 46.4% routed; the outline was frozen at 46% for release 1.0's cells | R19, `18914a4` | closed |
| Outline | frozen at RTL freeze, die at most 79,500.3 um2 | 79,500.2 um2 (sign-off `goals`) | R19, `18914a4` | closed |
| Hand-off views | equal to the views rebuilt from the layout | 6 of 6 (sign-off `rebuilt`); timing models within 3 ps of the netlist at SS and FF (`make check-model`); abstract equal to release 1.0's | R19, `18914a4` | closed |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 15 of 15 within 2% of the record that the record run R18 wrote for release 1.1 (sign-off `record`) | R19, `18914a4` | closed |

Size is not a target met but a correction of the plan. The plan counted about 50,000 cells for the block, and the
locked limits hold a ceiling of 1.5 x 100,000. The first synthesis gave 182,708 cells, 96,744 of them in the four
transform engines, which were rebuilt to 11,090 cells a lane (review row DR-14, `runs/001_full_size_synthesis.rst`).
Synthesis gave 131,126 cells in release 1.0 and gives 128,198 in release 1.1 (sign-off's count), and the routed
layout has 135,869. The planned size is corrected to the synthesized count.

The clock tree uses SLVT buffers, where the plan named LVT: an LVT tree missed the insertion delay limit (review row
DR-15, `runs/006_clock_tree.rst`). The DRC deck reads only the windows that sign-off draws. A flat block has no
hierarchy, so flat timing across levels does not apply.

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
command's bench, mutant and coverage checks, takes the layout through placement, and checks the placed floorplan and
scan chains, the equivalence of the placed netlist with the RTL, and the constraints (`signoff run --early`). It also
builds the patched copy of ECO 1 and runs its model tests and its bench, which adds about a minute and a half
([eco/README.rst](eco/README.rst)). It takes about 20 minutes.

`make signoff` rebuilds everything from this checkout to GDS with the hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, SDC, scan description), runs the whole sign-off and then the project's own checks
(`checks/README.rst`): a scan shift simulation through all 16 chains as the scan description gives them, a four-state
simulation of the first region after reset, clock insertion delay and skew at SS and FF, the bank read latency, the
timing models against the final netlist, and the SLVT, utilization and chain rules. At three sign-off jobs
(`SIGNOFF_JOBS=3`) the release run R16 took 107 minutes, building included, alone on the machine, and R17 and R19 took
127 and 124 minutes with other runs beside them. `make signoff SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` adds the release bars and the planted faults of the timing models. After a change that moves
the recorded figures the record run must come first, since a release run holds the figures to that file.

`make power-record` writes the power by group and by unit from a layout and the workload's gate-level activity (about
40 minutes, most of it simulation). `make views` copies the hand-off views into `views/` after a change of the layout;
run it on the default build folder, since the scan description names the netlist it was traced from. `make pictures`
draws the pictures in `doc/` from the build folder in about a minute and a half, and `make cell-report` counts the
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
