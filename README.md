# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word that carries the region number.

[![Routed layout](doc/layout_small.png)](doc/layout_routed.png)

*Routed layout of release 2.0 (layout L1 of RTL freeze `86112ef`, rebuilt bit for bit by the release run R25 from
commit `80fb428`): SRAM band along the north edge in data-flow order, logic below, in a die of 295.974 x 236.79 um. The
full-size pictures show the routing (`doc/layout_routed.png`), the cells by unit (`doc/layout_units.png`), the clock
tree (`doc/clock_tree.png`), the global-route congestion (`doc/congestion.png`) and the spare clusters, with those in
the macro channels (`doc/layout_spares.png`).*

**Sign-off: release 2.0 is not signed off yet.** Its release run R25 on a clean clone of commit `80fb428` rebuilt
layout L1 bit for bit and passed 30 checks, with every project check, but ended SIGNOFF FAIL: sign-off's `rtl` check
stopped with an error, since its RTL reader takes the egress's FIFO entries, written on four gated clocks, for a memory
that it cannot map. Commit `6d8b40f` makes them a packed array, with which the check passes, 7 of 7 items, on the mended synthesis (run
R26, `--only rtl`). That changes the names of 512 flops in the
netlist, so the layout, its record run and a release run are the next work, and `signoff/pending` holds that row. The
record run R23 on L1 and the figures below stand for release 2.0 until then (`runs/020_release_2_0.rst`). Release 1.2
(commits `1c5f4df` and `7f0794f`, runs R20 and R22), release 1.1 (`18914a4`, R19) and release 1.0 (`3671413`, R16)
are signed off, SIGNOFF PASS.

## Targets

Figures of release 2.0 are those of its record run R23 on layout L1 of commit `86112ef` and of its release run R25 on a
clean clone of commit `80fb428`, which rebuilt L1 bit for bit; the project checks' figures are those of `make checks`
on L1, which R25 repeated (`runs/020_release_2_0.rst`). Release 1.2's are those of its base's release run
R20 on commit `1c5f4df`.

| Target | Limit | Release 2.0 | Release 1.2 base (R20) | State |
|---|---|---|---|---|
| Standard-cell area, spares included | at most 19,856 um2, 15% below release 1.2's base | 19,751.3 um2 (sign-off `size`, `goals`) | 23,360.1 um2 | met, 104.7 um2 to spare |
| Outline | frozen at RTL freeze from 46% starting utilization, 1.25:1; die at most 70,083.7 um2 (locked ceiling 79,500.3 um2) | 295.974 x 236.79 um, 70,083.7 um2 (sign-off `goals`) | 315.252 x 252.18 um, 79,500.2 um2 | met |
| Power at TT on the workload | total at most 111.4 mW; standard cells at most 55.48 mW | 86.89 mW, of which 41.57 mW is the SRAM placeholder's (4 mW a macro and its clock-pin energy) and 45.32 mW the standard cells' (sign-off `power`) | 96.99 mW, 55.48 mW | met |
| Setup, SS, modes func and shift | met at 889 ps | +20.5 ps func, +5.10 ns shift (sign-off `slack`) | +19.2 ps, +5.04 ns | closed |
| Hold, FF, both modes | met | +8.3 ps (sign-off `slack`) | +8.1 ps | closed |
| Clock insertion delay | at most 350 ps at SS, with no less than release 1.2's 14.0 ps of margin | 333.0 ps SS, 228.5 ps FF, latest clock pin with 5% derate (`make check-clock`) | 336.0 ps, 232.6 ps | met, 17.0 ps to spare at SS; the aim of 330 ps is missed by 3.0 ps |
| Clock skew | at most 80 ps at SS and FF | 47.8 ps SS, 36.5 ps FF (`make check-clock`) | 38.2 ps, 35.7 ps | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 pass (sign-off `electrical`) | 13 of 13 | closed |
| Static IR drop | 3% per rail at 4 mW a macro | 0.93% (sign-off `ir`) | 0.89% | closed |
| DRC, LVS | no class beyond a stock block's | 0 violations in 144 of 720 windows (sign-off `drc`); LVS traced, 7 of 7 (sign-off `lvs`) | 0 violations in 167 of 832 windows; LVS traced | closed |
| Region of four iterations | at most 40,000 cycles | 32,131 cycles (sign-off `goals`) | 32,647 cycles | closed |
| Bit-exact to the model | every beat | bench 15 of 15, gate-level runs 24 of 24, mutants 90% (control 95%), coverage 97.9% lines and 96.9% branches (R25); four region runs of their own bench | the same on release 1.2's RTL | met; four mutant survivors have no better test yet |
| Bank read latency | at most 5 cycles | 5 cycles (`make check-latency`) | 5 cycles | closed |
| SLVT share | at most 35% of cells | 21.6% | 13.4% | closed |
| Hand-off views | equal to the views rebuilt from the layout | 6 of 6 equal (sign-off `rebuilt`, R25) | 6 of 6 | closed |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 15 of 15 within 2% of the record run R23 (R25) | 15 of 15 | closed |

Size is a correction of the plan, not a target met. The plan counted about 50,000 cells for the block, and the locked
limits hold a ceiling of 1.5 x 100,000 (review row DR-9). The first synthesis gave 182,708 cells, 96,744 of them in the
four transform engines, which were rebuilt to 11,090 cells a lane (DR-14, `runs/001_full_size_synthesis.rst`).
Release 1.2 synthesized to 128,198 cells and release 2.0 to 114,351 (sign-off's count); the routed layout has 124,761
with its 2,147 spare and tie cells.

The clock tree uses SLVT buffers, where the plan named LVT: an LVT tree missed the insertion delay limit (DR-15,
`runs/006_clock_tree.rst`). The DRC deck reads only the windows that sign-off draws. A flat block has no hierarchy, so
flat timing across levels does not apply.

## Release 2.0

Release 2.0 is a derivative of release 1.2 with 15% less standard-cell area at the same clock and function, in an
outline derived again from its own netlist. It is not a drop-in for release 1.x: the abstract, the east and south pin
places and the cycle count of a region change (`doc/integration.rst`, Release 2.0). RTL freeze is commit `86112ef`,
and its release run R25 on commit `80fb428` failed only `rtl`, which commit `6d8b40f` mends. `make signoff` on
this checkout rebuilds and signs off the mended design. Release 1.2 stays buildable from its own commit.

Closed for this release:

- The region number of release 1.2's ECO 1 is part of the RTL, model and bench. The model writes the bench cases into
  `build/cases`, since the locked cases leave bits 63:61 at 0; a model test holds them to the locked ones but for those
  bits. The four runs of the region number fail on release 1.1's RTL (`make region-release`), and planted faults fail
  them (`make region-faults`).
- Seven RTL levers, each committed alone with its unit bench and the synthesized area it gained (plan, Area recovery):
  samples in Gray-code order, so each engine loses its order converter; write buffers only in the two `t` banks; no
  pin data register behind the seven other banks; complemented storage in the stencil's shift lines; clock gates in
  front of wide enabled registers; no word register in the lanes; and the eigenvalue indices seven cycles ahead of
  their coefficient, so its delay line goes. The transpose tile became double-buffered, as the requirements ask (DR-41),
  at a cost of 445 um2. Synthesis uses the kit's small-drive cells. The freeze synthesizes to 16,443 um2 against
  19,877 um2.
- The survey of release 1.2's base by unit and by class (`make area-survey`, `runs/018_area_survey.rst`) and the plan's
  levers, with the shared transform engine weighed, were reviewed from the requirements and the plan alone (rows DR-40
  to DR-47).
- Spare clusters by the same rule in the new outline, with 15 gate clusters in the macro channels (DR-35), a mix
  derived from likely changes (DR-36), and a check of the placed clusters against the rule in CI, seen to fail on ten
  planted faults (DR-39, `tests/spare_check.py`, `runs/019_spare_channels.rst`). The plan says which layers a typical
  change touches and how a later change can keep to fewer masks.
- The timing models agree with the netlist within 1 ps: the model writer times the inputs of a gate that share a source
  apart, as sign-off's timer does (`tools/model_hook.tcl`).
- Views, pictures, pin table, integration notes and run record are those of the new layout.

Open:

- The area goal is met with 104.7 um2 to spare (0.5%). Synthesis aims at a clock that it estimates to miss by about
  100 ps with the small-drive cells, and moves units that a change does not touch by up to 100 um2 between builds.
- The clock insertion aim of 330 ps is missed by 3.0 ps at SS.
- The channel clusters hold no flop, so a new register for a bank controller at the top of a channel comes from a
  cluster at the channel's mouth, up to 95 um away.
- A metal-only change still changes M6 and M7 where it reroutes a net that runs there; the router has no layer range
  for a single net.
- The total power target rests on the macro's placeholder view (DR-23); four mutants of R25 survive (1, 2, 18 and 108) without a better test yet; `rtl` rests compare points on random
  cycles, DRC reads 167 of 832 windows, and the SRAM is modelled at typical only.

## Earlier releases

- Release 1.2, commit `7f0794f` (base `1c5f4df`): spare cells in release 1.1's layout and ECO 1, the region number in
  metal alone. Signed off by R20 and R22 (`runs/017_release_1_2.rst`).
- Release 1.1, commit `18914a4`: clock gating where registers and macros load rarely, power from 131.05 to 96.94 mW.
  Signed off by R19 (`runs/015_power_release_1_1.rst`, `runs/016_release_1_1.rst`).
- Release 1.0, commit `3671413`: the first signed-off layout, R16 (`runs/014_release_1_0.rst`).

Each commit's README gives its targets, what it closed and what it left open, and `git checkout` with `make signoff`
rebuilds it.

## Building and testing

The test command is `make ci`. It lints the RTL, writes the bench cases from the model (`make cases`, about 15 s),
runs the model's tests and the unit benches, runs the sign-off command's bench, mutant and coverage checks and the
region number bench (`make region-bench`), takes the layout through placement, and checks the placed floorplan, scan
chains and spare clusters, the equivalence of the placed netlist with the RTL, and the constraints (`signoff run
--early`). CI run C7 took 17.5 minutes on a fresh clone of commit `8d04763` with an empty HOME.

`make signoff` rebuilds everything from this checkout to GDS with the hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, SDC, scan description), runs the whole sign-off and then the project's own checks (`checks/README.rst`):
a scan shift simulation through all 16 chains as the scan description gives them, a four-state simulation of the
first region after reset, clock insertion delay and skew at SS and FF, the bank read latency, the timing models
against the final netlist, and the SLVT, utilization and chain rules. At three sign-off jobs (`SIGNOFF_JOBS=3`) the release run R25 took 122 minutes, building and the project checks included, beside other runs. `make signoff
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
| `tb/`, `tests/` | top-level testbench, region number bench, SRAM model, unit benches, model tests, locked cases, floorplan and spare checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | layout scripts and make rules, by stage |
| `checks/` | the project's own sign-off checks |
| `views/` | hand-off views: abstract, timing models, SDC of both modes, scan description |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
