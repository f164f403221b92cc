# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word that carries the region number.

[![Routed layout](doc/layout_small.png)](doc/layout_routed.png)

*Routed layout of release 2.3 (layout L6 of commit `a7fb698`): SRAM band along the north edge in data-flow order,
logic below, in a die of 295.974 x 236.79 um. The full-size pictures show the routing (`doc/layout_routed.png`), the
cells by unit (`doc/layout_units.png`), the clock tree (`doc/clock_tree.png`), the global-route congestion
(`doc/congestion.png`) and the spare clusters, with those in the macro channels (`doc/layout_spares.png`).*

**Sign-off: release 2.3 is not signed off.** Its release run R37, `make signoff SIGNOFF_ARGS=--release` on a clean
clone of commit `6fce0ef`, rebuilt layout L6 with views equal to those in `views/` and ended SIGNOFF FAIL with 28
checks passed, lock, frozen, antenna and levels not applicable, and two failed. `goals` fails on the area goal of
release 2.0 (21,711 um2 against 19,856), which `signoff/pending` lists but a release run admits as no open item.
`gatesim` passed 22 of 24 items: the final netlist's run of the bench run `arithmetic` found no verdict within the
check's 20 minutes, and the run after it was not started (Open). Every project check passed inside R37. The block
also misses the plan's accuracy figure on full-weight lines in a weight of 30 to 49 under steep ramps (Open). The last
signed-off layout is L4 of release 2.1, commit `da3f968` (R33).
Releases 2.1 (commit `da3f968`, R33), 2.0 (commit `da89bcf`, R29), 1.2 (commits `1c5f4df` and `7f0794f`, runs R20
and R22), 1.1 (`18914a4`, R19) and 1.0 (`3671413`, R16) are signed off; release 2.2 (L5) missed the area goal alone.

## Targets

Figures of release 2.3 are those of its record run R36 and its release run R37 on layout L6, of `make checks` inside
R37 and of the model. Release 2.2's are those of its record run R34
and release run R35 on layout L5.

| Target | Limit | Release 2.3 | Release 2.2 (R34, R35) | State |
|---|---|---|---|---|
| Standard-cell area, spares included | at most 19,856 um2, release 2.0's goal of 15% below release 1.2's base | 21,711 um2 (sign-off `placement` in R36) | 21,482 um2 | missed by 1,855 um2; listed in `signoff/pending` |
| Outline | frozen at RTL freeze from 46% starting utilization, 1.25:1; die at most 70,083.7 um2 (locked ceiling 79,500.3 um2) | 295.974 x 236.79 um, 70,083.7 um2 (sign-off `placement` in R36) | the same | met |
| Power at TT on the workload | total at most 111.4 mW; standard cells at most 55.48 mW | 93.63 mW, of which 41.58 mW is the SRAM placeholder's (4 mW a macro and its clock-pin energy) and 52.05 mW the standard cells' (sign-off `power`) | 91.22 mW, 49.64 mW | met |
| Setup, SS, modes func and shift | met at 889 ps | +5.8 ps func, +5.12 ns shift (sign-off `slack`) | +17.3 ps, +5.13 ns | closed |
| Hold, FF, both modes | met | +8.2 ps (sign-off `slack`) | +8.1 ps | closed |
| Clock insertion delay | at most 350 ps at SS | 338.9 ps SS, 235.6 ps FF (`make check-clock`); sign-off `clocks` 10 of 10 | 344.9 ps, 239.0 ps | closed |
| Clock skew | at most 80 ps at SS and FF | 62.6 ps SS, 51.8 ps FF (`make check-clock`) | 60.6 ps, 51.5 ps | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 (sign-off `electrical`) | 13 of 13 | closed |
| Static IR drop | 3% per rail at 4 mW a macro | 1.05% on VSS, 0.96% on VDD (sign-off `ir`) | 0.93% on VSS, 0.87% on VDD | closed |
| DRC, LVS | no class beyond a stock block's | DRC 3 of 3; LVS traced, 7 of 7 | DRC 3 of 3; LVS traced, 7 of 7 | closed |
| Region of four iterations | at most 40,000 cycles | 32,131 cycles (sign-off `bench` in R36) | 32,131 cycles | closed |
| Bit-exact to the model | every beat | sign-off `bench` 12 of 12 in R36; in CI run C26 `bench` 15 of 15, mutants 93.3% (28 of 30) and control mutants 20 of 20, lines 98.1%, branches 97.0%; gate-level runs 22 of 24 in R37 (the final netlist's `arithmetic` ran past 20 minutes); four region runs of their own bench | bench 15 of 15, gate-level runs 24 of 24, mutants 93.3%, lines 98.1%, branches 97.0% | missed at gate level on one run; two mutant survivors have no better test yet |
| Accuracy on clean surfaces | within 1.6 output LSBs RMS for one weight, at most 7 where weights vary, wherever the double-precision PCG has converged (plan, Accuracy) | one weight, levels 1 to 255, limits 8 to 32, ramps of up to 0.49 turn a pixel either way: at most 1.58 output LSBs RMS over 1,200 random draws, 1.15 on the test's regions; weights that vary: 0.4 to 4.3 on 174 of the test's 210 regions, full-weight columns and rows in weights 50 to 100 crossed by ramps of 0.2 to 0.45 turn a pixel among them at 1.0 to 2.4, and at most 3.5 over 220 random draws of such lines; full-weight columns and rows in weights 30 to 49 crossed by ramps of 0.2 to 0.49 turn a pixel up to 41.4 at limit 16 and 9.5 at limit 32, and over 84 random draws 33 beyond 7 at limit 16 (up to 27.6) and one at limit 32 (7.9); no region at the rails of `r` (`tests/model/test_accuracy.py`, 302 regions, 11 of them listed misses, and `model/measure_error.py` on the model of `aaee548`) | one weight up to 2.44; full-weight lines crossed steeply up to 1,760 | missed on full-weight lines in weights 30 to 49 under steep ramps (DR-67) |
| Bank read latency | at most 5 cycles | 5 cycles (`make check-latency` in R37) | 5 cycles | closed |
| SLVT share | at most 35% of cells | 24.0% (`make check-rules` in R37) | 23.6% | closed |
| Hand-off views | equal to the views rebuilt from the layout | 6 of 6 equal (sign-off `rebuilt`) | 6 of 6 | closed |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 15 of 15 within 2% of R36 (R37) | 15 of 15 | closed |

Size is a correction of the plan, not a target met. The plan counted about 50,000 cells for the block, and the locked
limits hold a ceiling of 1.5 x 100,000 (review row DR-9). The first synthesis gave 182,708 cells, 96,744 of them in the
four transform engines, which were rebuilt to 11,090 cells a lane (DR-14, `runs/001_full_size_synthesis.rst`).
Release 1.2 synthesized to 128,198 cells, release 2.0 to 108,863, release 2.1 to 111,965, release 2.2 to 126,892 and
release 2.3 to 127,891 (sign-off's count); the routed layout L6 has 138,638 cells with its spare and tie cells.

The clock tree uses SLVT buffers, where the plan named LVT: an LVT tree missed the insertion delay limit (DR-15,
`runs/006_clock_tree.rst`). The DRC deck reads only the windows that sign-off draws. A flat block has no hierarchy, so
flat timing across levels does not apply.

## Release 2.3

Release 2.3 mends the arithmetic of release 2.2 where a ramp crosses a full-weight line steeply, and rounds every
stored `r` to nearest. It keeps the ports, packets, outline, pin places, abstract, supply grid and cycle counts; the
output pixels, the residual of the status word and every view but the abstract change (`doc/integration.rst`,
Release 2.3). Layout L6 is that of the RTL of `a7fb698` in the frozen outline with the flow of release 2.2.

Closed for this release:

- A column of 255 in a low weight under a ramp that crosses it steeply drove `r` past its rails in the first update
  of pass F, and the solve settled on another right-hand side: column 32 of 255 in weight 50 under 0.1 turn a row and
  0.3 a column came back 1,170 output LSBs RMS off. A row of 255 under such a ramp came back up to 13 off through the
  rounding of `q`. The code of `r` held its mantissa at the top of a code where the rounding carried out of it, so
  those values were not rounded to nearest. `r` is now held in 27 bits under a 3-bit code that rounds to nearest, `q`
  at the scale of `r` in 30 bits, and the step aims at 21 magnitude bits (plan, Arithmetic). The column comes back at
  1.3, the row at 1.6, and no region of the accuracy test or of the random draws reaches the rails of `r`
  (`runs/027_steep_lines.rst`).
- The plan's figure for clean surfaces of one weight was 2 output LSBs RMS, which steep ramps exceeded (up to 2.44
  over random draws). On the arithmetic of this release such ramps come back within 1.6 (at most 1.58 over 1,200 random
  draws of up to 0.49 turn a pixel either way), and the plan, the integration notes and the table above give that
  figure.
- `tests/model/test_accuracy.py` gains 68 columns and rows of 255 in weights 50 to 100 crossed by ramps of 0.2 to
  0.45 turn a pixel, both signs, at limits 16 and 32, and checks that no clean region takes `r`, its read or a pass
  of the transform to its rails. It fails 14 of these regions on the model of release 2.2 and passes all on this
  one. The bench run `arithmetic` gains the part `steep_lines`: the column, the row and 4x4 squares of
  half a turn at weight 255, whose `r` rounds where the rounding carries out of the mantissa, with the beats of this
  release's model; the RTL of release 2.2 fails the run.
- The RTL is bit-exact to the model on every bench run, and the region of four iterations still takes 32,131 cycles.
  Two paths that the wider formats made too long are cut by registers whose one-cycle-old values two assertions check
  (review row DR-65).

Open:

- Sign-off's `gatesim` in R37 found no verdict within its 20 minutes on the final netlist's run of `arithmetic`, whose
  part `steep_lines` adds two regions of limit 32, and so did not start the run `region_count` after it. The
  synthesized netlist passed the same run from every start state in 9.6 to 10.3 minutes. The run must be made
  shorter or split; that was not done, and the final netlist has not been simulated on those two runs.
  `signoff/pending` lists both items.
- Full-weight columns and rows in a weight of 30 to 49 under ramps that cross them at 0.2 to 0.49 turn a pixel miss
  the plan's figure of 7 output LSBs RMS where the weights vary, while the double-precision PCG is within 0.013: row
  15 of 255 in weight 31 under -0.39 turn a row and 0.068 a column comes back 41.4 off at limit 16, row 36 of 255 in
  weight 31 under -0.4337 and -0.0054 at 9.5 at limit 32. The read of `r`, the passes of the transform, `z` and `p`
  are 16 bits at the scale of the line's ends and round away the residual of the bulk below the line (DR-67). The
  model and the RTL share the fault. The accuracy test holds 11 such regions as listed misses, and no bench run
  holds the two regions yet, since their beats must come from a mended model.
- The standard-cell area goal of release 2.0, 19,856 um2: L6 has 21,711. Release 2.2's finer formats added 1,431 um2
  in synthesis and release 2.3's 27-bit `r` and 30-bit `q` 175 more (the vector unit has 2,819 um2 against 2,602).
  Release 2.2's three attempts at synthesis did not win it back, and none was made on this release's RTL. The goal is
  release 2.0's own, not a requirement of the block; `signoff/pending` lists it, and the block is not signed off
  against it.
- Setup at SS keeps 5.8 ps after the scripted ECO (11.1 ps at global route), against 17.3 ps in L5. The global router's
  final congestion report shows 2 tracks of overflow on one horizontal edge; detailed routing ended with no violation.
- r.r reads `r` saturated to 16 bits after rounding by 7, so in the first iterations of a steeply crossed line, where
  `r` has more than 22 magnitude bits, the residual and the convergence test read low (DR-64).
- Mutant 24 (bit 0 of one odd sum's saturation value in lane 2's engine) survives: at 24 bits no 16-bit row reaches
  the DCT-II's bound, and no region is known that takes a DCT-III odd sum there. Mutant 22 (`read_pointer[0]` of the
  egress FIFO stuck at 0 in its empty compare) survives as before.
- A convergence threshold of 1 ends clean solves before their limit at an error that was not measured (DR-56,
  `doc/design_review.rst`).
- The channel clusters hold no flop, so a new register for a bank controller at the top of a channel comes from a
  cluster at the channel's mouth, up to 95 um away.
- A metal-only change still changes M6 and M7 where it reroutes a net that runs there; the router has no layer range
  for a single net.
- The total power target rests on the macro's placeholder view (DR-23); `rtl` rests the next states of some
  registers on random cycles, DRC reads only the windows that sign-off draws, and the SRAM is modelled at typical only.

## Earlier releases

- Release 2.2, commit `cdae0f9` (layout L5 of `f8f6eb4`): `r`, `q` and the transform made finer for full-weight lines,
  steep ramps and widely spread weights. Release run R35 passed every check but the area goal, so it was not signed
  off (`runs/025_finer_arithmetic.rst`).
- Release 2.1, commit `da3f968` (layout L4 of `c154dbc`, RTL of `1bf2403`): the scale steps and the fine eigenvalue
  bits. Signed off by R33 (`runs/023_scale_steps.rst`), with its accuracy misses on full-weight lines listed
  (`runs/024_line_accuracy.rst`).
- Release 2.1's first layout L3 (commit `439651f`, release run R31 on `2f76e30`) missed the area goal and was not
  signed off; its fixed region scale ran `r` into its rails on full-weight lines (`runs/022_weight_spread.rst`).
- Release 2.0, commit `da89bcf` (layout L2 of `66e0fe4`): 16% less standard-cell area than release 1.2 in an outline
  derived again from its netlist, and every weight normalized to full scale by a gain. Signed off by R29
  (`runs/020_release_2_0.rst`, `runs/021_weight_levels.rst`).
- Release 1.2, commit `7f0794f` (base `1c5f4df`): spare cells in release 1.1's layout and ECO 1, the region number in
  metal alone. Signed off by R20 and R22 (`runs/017_release_1_2.rst`).
- Release 1.1, commit `18914a4`: clock gating where registers and macros load rarely, power from 131.05 to 96.94 mW.
  Signed off by R19 (`runs/015_power_release_1_1.rst`, `runs/016_release_1_1.rst`).
- Release 1.0, commit `3671413`: the first signed-off layout, R16 (`runs/014_release_1_0.rst`).

Each commit's README gives its targets, what it closed and what it left open, and `git checkout` with `make signoff`
rebuilds it.

## Building and testing

The test command is `make ci`. It lints the RTL, writes the bench cases from the model (`make cases`, about 35 s),
runs the model's tests and the unit benches, runs the sign-off command's bench, mutant and coverage checks and the
region bench (`make region-bench`: the region number, and resets in mid-region and through one region's solve), takes the layout through placement, and checks the placed floorplan, scan
chains and spare clusters, the equivalence of the placed netlist with the RTL, and the constraints (`signoff run
--early`). CI run C26 took 43 minutes on a fresh clone of commit `0e00e26` with an empty HOME.

`make signoff` rebuilds everything from this checkout to GDS with the hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, SDC, scan description), runs the whole sign-off and then the project's own checks (`checks/README.rst`):
a scan shift simulation through all 16 chains as the scan description gives them, a four-state simulation of the
first region after reset, clock insertion delay and skew at SS and FF, the bank read latency, the timing models
against the final netlist, and the SLVT, utilization and chain rules. At three sign-off jobs (`SIGNOFF_JOBS=3`) the release run R35 took 145 minutes, building and the project checks included. `make signoff
SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` adds the release bars and the planted
faults of the timing models. After a change that moves the recorded figures the record run must come first, since a
release run holds the figures to that file.

`make power-record` writes the power by group and by unit from a layout and the workload's gate-level activity (about
40 minutes, most of it simulation). `make views` copies the hand-off views into `views/` after a change of the layout,
and `make pictures` draws the pictures in `doc/` from the build folder in about two minutes. `make area-survey` gives
the cell area by unit and by class, and `make cell-report` counts the cells that each stage adds and the hold buffers
by path.

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout, Yosys,
SymbiYosys with Yices (one unit proof) and Python 3 with NumPy and pytest.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `transform.rst`), interface (`interface.rst`), integration notes, design review, pictures |
| `rtl/` | SystemVerilog, one module a file; `design.json` lists the files |
| `model/` | bit-exact reference model, double-precision solver, case generators |
| `tb/`, `tests/` | top-level testbench, region number bench, SRAM model, unit benches, model tests, cases written by the model, floorplan and spare checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | layout scripts and make rules, by stage |
| `checks/` | the project's own sign-off checks |
| `views/` | hand-off views: abstract, timing models, SDC of both modes, scan description |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `eco/` | the scripts and patches of release 1.2's ECO 1, kept outside the build; they run at commit `7f0794f` |
| `runs/` | run table and run records |
