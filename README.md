# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word that carries the region number.

[![Routed layout](doc/layout_small.png)](doc/layout_routed.png)

*Routed layout of release 2.2 (layout L5 of commit `f8f6eb4`): SRAM band along the north edge in data-flow order,
logic below, in a die of 295.974 x 236.79 um. The full-size pictures show the routing (`doc/layout_routed.png`), the
cells by unit (`doc/layout_units.png`), the clock tree (`doc/clock_tree.png`), the global-route congestion
(`doc/congestion.png`) and the spare clusters, with those in the macro channels (`doc/layout_spares.png`).*

**Sign-off: release 2.2 is not signed off, because it misses release 2.0's area goal.** Its release run R35, `make
signoff SIGNOFF_ARGS=--release` on a clean clone of commit `cdae0f9`, rebuilt layout L5 (final netlist SHA-256
992deca3ad080aa4, the same as the working tree's, views equal) and ended SIGNOFF FAIL with 29 checks passed, lock,
frozen, antenna and levels not applicable, and one failed: `goals`, whose standard-cell area of 21,482 um2 exceeds the
goal of 19,856. The goal is listed in `signoff/pending`, but a release run admits no open item. Every other check and
every project check passed inside it (`runs/025_finer_arithmetic.rst`). The accuracy misses of release 2.1 are
mended. The last signed-off layout is L4 of release 2.1, commit `da3f968` (R33).
Releases 2.1 (commit `da3f968`, R33), 2.0 (commit `da89bcf`, R29), 1.2 (commits `1c5f4df` and `7f0794f`, runs R20
and R22), 1.1 (`18914a4`, R19) and 1.0 (`3671413`, R16) are signed off.

## Targets

Figures of release 2.2 are those of its record run R34 on layout L5 and of its release run R35 on a clean clone of
commit `cdae0f9`; the project checks' figures are those of `make checks` on L5 (`runs/025_finer_arithmetic.rst`).
Release 2.1's are those of its record run R32 and release run R33 on layout L4.

| Target | Limit | Release 2.2 | Release 2.1 (R32, R33) | State |
|---|---|---|---|---|
| Standard-cell area, spares included | at most 19,856 um2, release 2.0's goal of 15% below release 1.2's base | 21,482 um2 (sign-off `size`, `goals`) | 19,835.1 um2 | missed by 1,626 um2 after three attempts; listed in `signoff/pending` |
| Outline | frozen at RTL freeze from 46% starting utilization, 1.25:1; die at most 70,083.7 um2 (locked ceiling 79,500.3 um2) | 295.974 x 236.79 um, 70,083.7 um2 (sign-off `goals`) | the same | met |
| Power at TT on the workload | total at most 111.4 mW; standard cells at most 55.48 mW | 91.22 mW, of which 41.58 mW is the SRAM placeholder's (4 mW a macro and its clock-pin energy) and 49.64 mW the standard cells' (sign-off `power`) | 87.94 mW, 46.36 mW | met |
| Setup, SS, modes func and shift | met at 889 ps | +17.3 ps func, +5.13 ns shift (sign-off `slack`) | +10.8 ps, +5.06 ns | closed |
| Hold, FF, both modes | met | +8.1 ps (sign-off `slack`) | +8.0 ps | closed |
| Clock insertion delay | at most 350 ps at SS | 344.9 ps SS, 239.0 ps FF, latest clock pin with 5% derate (`make check-clock`) | 326.9 ps, 229.8 ps | met with 5.1 ps to spare; release 1.2's margin of 14.0 ps and the aim of 330 ps are missed |
| Clock skew | at most 80 ps at SS and FF | 60.6 ps SS, 51.5 ps FF (`make check-clock`) | 58.4 ps, 49.7 ps | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 pass (sign-off `electrical`) | 13 of 13 | closed |
| Static IR drop | 3% per rail at 4 mW a macro | 0.93% on VSS, 0.87% on VDD (sign-off `ir`) | 1.07% on VSS, 1.01% on VDD | closed |
| DRC, LVS | no class beyond a stock block's | DRC 3 of 3 with no class beyond a stock block's (sign-off `drc`); LVS traced, 7 of 7, 0 opens of 147,853 nets (sign-off `lvs`) | passes in 144 of 720 windows; LVS traced, 7 of 7 | closed |
| Region of four iterations | at most 40,000 cycles | 32,131 cycles (sign-off `goals`) | 32,131 cycles | closed |
| Bit-exact to the model | every beat | bench 15 of 15, gate-level runs 24 of 24, mutants 93.3% (control 100%), coverage 98.1% lines and 97.0% branches (R35); four region runs of their own bench | bench 15 of 15, gate-level runs 24 of 24, mutants 96.7%, lines 98.1%, branches 97.5% | met; two mutant survivors have no better test yet |
| Accuracy on clean surfaces | within two output LSBs for one weight, 1 to 7 where weights vary, wherever the double-precision PCG has converged (plan, Accuracy) | one weight, any level 1 to 255 and limits 8 to 32: within 2.0 output LSBs RMS; weights that vary: 0.4 to 5.3, full-weight lines at limit 32 0.9 to 4.8; at limit 8, twelve line regions where the double-precision PCG itself is 1.3 to 80 off come back at 7.7 to 91 (`tests/model/test_accuracy.py`, 199 regions, and `model/measure_error.py` on the model of `defaeb8`) | one weight up to 72; lines 7.2 to 52; weight 40 up to 164 | met |
| Bank read latency | at most 5 cycles | 5 cycles (`make check-latency`) | 5 cycles | closed |
| SLVT share | at most 35% of cells | 23.6% (`make check-rules`) | 19.3% | closed |
| Hand-off views | equal to the views rebuilt from the layout | 6 of 6 equal (sign-off `rebuilt`, R35) | 6 of 6 | closed |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 15 of 15 within 2% of the record run R34 (R35) | 15 of 15 | closed |

Size is a correction of the plan, not a target met. The plan counted about 50,000 cells for the block, and the locked
limits hold a ceiling of 1.5 x 100,000 (review row DR-9). The first synthesis gave 182,708 cells, 96,744 of them in the
four transform engines, which were rebuilt to 11,090 cells a lane (DR-14, `runs/001_full_size_synthesis.rst`).
Release 1.2 synthesized to 128,198 cells, release 2.0 to 108,863, release 2.1 to 111,965 and release 2.2 to 126,892
(sign-off's count); the routed layout has 137,236 cells with its spare and tie cells.

The clock tree uses SLVT buffers, where the plan named LVT: an LVT tree missed the insertion delay limit (DR-15,
`runs/006_clock_tree.rst`). The DRC deck reads only the windows that sign-off draws. A flat block has no hierarchy, so
flat timing across levels does not apply.

## Release 2.2

Release 2.2 mends the arithmetic of release 2.1 for clean regions that came back far off. It keeps the ports,
packets, outline, pin places, abstract, supply grid and cycle counts; the output pixels, the residual of the status
word and every view but the abstract change (`doc/integration.rst`, Release 2.2). Layout L5 is that of the RTL of
`f8f6eb4` in the frozen outline with the flow of release 2.1.

Closed for this release:

- A ramp down the rows at one weight came back up to 72 output LSBs RMS off (0.4 turn a row, -0.01 a column, weight
  255: 19.3, 66.8 and 71.7 at limits 8, 16 and 32), because the scale step lifted `r` until pass A's coefficient 0 of
  its rows saturated. Full-weight lines across lower weights came back 7 to 52 off, areas of 255 in weight 40 up to
  164, and steep ramps at random weights up to 25, because a 16-bit `r`, `q` and transform could not keep the bulk of
  such a region. `r` is now held 7 bits finer in 23 bits and stored under a per-pixel code, `q` 4 bits finer, the
  transform engine runs 24 bits wide with 7 DCT-III fraction bits, shifts 4 and 2 in passes A and B, more eigenvalue
  fine bits and fraction bits on pass C's output, and the step is also bounded by the last `p`, with no step up in the
  first iteration (plan, Arithmetic). No pass saturates on any region of the accuracy test. The ramp above comes back
  at 1.72, the lines at limit 32 at 0.9 to 4.8, column 10 of 255 in weight 40 at limit 16 at 5.3, and the smooth
  surfaces `0.025 (cos(pi column / 63) + cos(pi row / 63))` and `0.0881 column + 0.0884 row + 0.0227 cos(pi column /
  63)` at weight 255 at 0.7 and 0.6, where release 2.1 gave 2.01 and 3.66 (`runs/025_finer_arithmetic.rst`).
- `tests/model/test_accuracy.py` holds 199 regions, among them ramps of 0.3 to 0.45 turn a row with up to 0.02 a
  column at one weight, levels 1 to 255 and limits 8, 16 and 32, the lines and discs above and steep ramps at random
  weights. It fails 65 of them on the model of release 2.1 and passes all on this one. Twelve regions at limit 8,
  where the double-precision PCG itself is more than one output LSB off, are held only to that; the plan gives them
  with both figures. The bench run `arithmetic` gains five such regions, each checked against the direct solution
  when the case is written, and `tests/cases` was written again from the model.
- The RTL is bit-exact to the model on every bench run, and the region of four iterations still takes 32,131 cycles.
- The plan's Accuracy table was measured again with these rows (`model/measure_error.py`).
- Views, pictures, integration notes and run record are those of L5; the abstract and pin table are unchanged.

Open:

- The standard-cell area goal of release 2.0, 19,856 um2: L5 has 21,482. The finer formats add 1,431 um2 in synthesis,
  758 of them in the transform engines. Three attempts at synthesis did not win it back: the area goal and three more seeds left
  the balanced build standing, and the longest effort gave 17,489.6 um2 of synthesis against L5's 17,900.6 and 20,874
  um2 at global route, the best figure, still 1,018 um2 over; it was not routed. The goal is release 2.0's own, not a requirement of the block; `signoff/pending`
  lists it, and the block is not signed off against it.
- Clock insertion at SS is 344.9 ps, 5.1 ps under the limit, where release 1.2 kept 14.0 ps and the plan aims at 330.
- Mutant 24 (bit 0 of one odd sum's saturation value in lane 2's engine) survives: at 24 bits no 16-bit row reaches
  the DCT-II's bound, and no region is known that takes a DCT-III odd sum there. Mutant 22 (`read_pointer[0]` of the
  egress FIFO stuck at 0 in its empty compare) survives as before.
- The code of `r` holds its mantissa at the top of a code instead of moving to the next one, so those values are not
  rounded to nearest (DR-54), and a convergence threshold of 1 ends clean solves before their limit at an error that
  was not measured (DR-56, `doc/design_review.rst`).
- The channel clusters hold no flop, so a new register for a bank controller at the top of a channel comes from a
  cluster at the channel's mouth, up to 95 um away.
- A metal-only change still changes M6 and M7 where it reroutes a net that runs there; the router has no layer range
  for a single net.
- The total power target rests on the macro's placeholder view (DR-23); `rtl` rests the next states of 2,506 of 30,286
  registers on random cycles, DRC reads only the windows that sign-off draws, and the SRAM is modelled at typical only.

## Earlier releases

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
--early`). CI run C23 took 35 minutes on a fresh clone of commit `3098b6f` with an empty HOME.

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
