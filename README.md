# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word that carries the region number.

[![Routed layout](doc/layout_small.png)](doc/layout_routed.png)

*Routed layout of release 2.0 (layout L2 of commit `66e0fe4` with the closure ECO of `3782fc3`, rebuilt bit for bit by
the release run R29 from commit `da89bcf`): SRAM band along the north edge in data-flow order, logic below, in a die of
295.974 x 236.79 um. The full-size pictures show the routing (`doc/layout_routed.png`), the cells by unit
(`doc/layout_units.png`), the clock tree (`doc/clock_tree.png`), the global-route congestion (`doc/congestion.png`)
and the spare clusters, with those in the macro channels (`doc/layout_spares.png`).*

**Sign-off: release 2.0 is signed off, SIGNOFF PASS.** Its release run R29, `make signoff SIGNOFF_ARGS=--release` on a
clean clone of commit `da89bcf`, rebuilt layout L2 bit for bit (final netlist SHA-256 5671e1ea7691fb56, views equal)
and passed 31 checks, with frozen, antenna and levels not applicable, and every project check finished and passed
inside it, in 107 minutes (`runs/021_weight_levels.rst`). Release 1.2 (commits `1c5f4df` and `7f0794f`, runs R20 and
R22), release 1.1 (`18914a4`, R19) and release 1.0 (`3671413`, R16) are signed off, SIGNOFF PASS.

## Targets

Figures of release 2.0 are those of its record run R27 on layout L2 and of its release run R29 on a clean clone of
commit `da89bcf`, which rebuilt L2 bit for bit; the project checks' figures are those of `make checks` on L2, which
R29 repeated (`runs/021_weight_levels.rst`). Release 1.2's are those of its base's release run R20 on commit
`1c5f4df`.

| Target | Limit | Release 2.0 | Release 1.2 base (R20) | State |
|---|---|---|---|---|
| Standard-cell area, spares included | at most 19,856 um2, 15% below release 1.2's base | 19,717.8 um2 (sign-off `size`, `goals`) | 23,360.1 um2 | met, 138.2 um2 to spare |
| Outline | frozen at RTL freeze from 46% starting utilization, 1.25:1; die at most 70,083.7 um2 (locked ceiling 79,500.3 um2) | 295.974 x 236.79 um, 70,083.7 um2 (sign-off `goals`) | 315.252 x 252.18 um, 79,500.2 um2 | met |
| Power at TT on the workload | total at most 111.4 mW; standard cells at most 55.48 mW | 86.92 mW, of which 41.57 mW is the SRAM placeholder's (4 mW a macro and its clock-pin energy) and 45.35 mW the standard cells' (sign-off `power`) | 96.99 mW, 55.48 mW | met |
| Setup, SS, modes func and shift | met at 889 ps | +20.4 ps func, +5.10 ns shift (sign-off `slack`) | +19.2 ps, +5.04 ns | closed |
| Hold, FF, both modes | met | +8.2 ps (sign-off `slack`) | +8.1 ps | closed |
| Clock insertion delay | at most 350 ps at SS, with no less than release 1.2's 14.0 ps of margin | 332.5 ps SS, 225.5 ps FF, latest clock pin with 5% derate (`make check-clock`) | 336.0 ps, 232.6 ps | met, 17.5 ps to spare at SS; the aim of 330 ps is missed by 2.5 ps |
| Clock skew | at most 80 ps at SS and FF | 58.2 ps SS, 44.2 ps FF (`make check-clock`) | 38.2 ps, 35.7 ps | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 pass (sign-off `electrical`) | 13 of 13 | closed |
| Static IR drop | 3% per rail at 4 mW a macro | 0.93% on VSS, 0.87% on VDD (sign-off `ir`) | 0.89% | closed |
| DRC, LVS | no class beyond a stock block's | 0 violations in 144 of 720 windows (sign-off `drc`); LVS traced, 7 of 7 (sign-off `lvs`) | 0 violations in 167 of 832 windows; LVS traced | closed |
| Region of four iterations | at most 40,000 cycles | 32,131 cycles (sign-off `goals`) | 32,647 cycles | closed |
| Bit-exact to the model | every beat | bench 15 of 15, gate-level runs 24 of 24, mutants 96.7% (control 100%), coverage 98.1% lines and 97.3% branches (R29); four region runs of their own bench | the same on release 1.2's RTL | met; one mutant survivor has no better test yet |
| Accuracy on clean surfaces | near two output LSBs (plan, Accuracy) | one weight, any level 128 to 255: 1.0 to 2.6 output LSBs RMS; weights that vary: 4 to 7 (`tests/model/test_accuracy.py` and `model/measure_error.py` on the model of `66e0fe4`; plan, Accuracy) | up to 90 LSBs below weight 255 (the same test on the model of `66e0fe4^`) | met at every weight level; open where the weights vary |
| Bank read latency | at most 5 cycles | 5 cycles (`make check-latency`) | 5 cycles | closed |
| SLVT share | at most 35% of cells | 19.3% (`make check-rules`) | 13.4% | closed |
| Hand-off views | equal to the views rebuilt from the layout | 6 of 6 equal (sign-off `rebuilt`, R29) | 6 of 6 | closed |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 15 of 15 within 2% of the record run R27 (R29) | 15 of 15 | closed |

Size is a correction of the plan, not a target met. The plan counted about 50,000 cells for the block, and the locked
limits hold a ceiling of 1.5 x 100,000 (review row DR-9). The first synthesis gave 182,708 cells, 96,744 of them in the
four transform engines, which were rebuilt to 11,090 cells a lane (DR-14, `runs/001_full_size_synthesis.rst`).
Release 1.2 synthesized to 128,198 cells and release 2.0 to 108,863 (sign-off's count); the routed layout has 122,782
with its 2,147 spare and tie cells.

The clock tree uses SLVT buffers, where the plan named LVT: an LVT tree missed the insertion delay limit (DR-15,
`runs/006_clock_tree.rst`). The DRC deck reads only the windows that sign-off draws. A flat block has no hierarchy, so
flat timing across levels does not apply.

## Release 2.0

Release 2.0 is a derivative of release 1.2 with 16% less standard-cell area at the same clock, in an outline derived
again from its own netlist, and with the weight normalization and the format of `q` mended. It is not a drop-in for
release 1.x: the abstract, the east and south pin places, the cycle count of a region and the output values change
(`doc/integration.rst`, Release 2.0). RTL freeze of the area recovery is commit `86112ef`; the mended arithmetic is
commit `66e0fe4`, laid out as L2 in the frozen outline. `make signoff` on this checkout rebuilds and signs off L2.
Release 1.2 stays buildable from its own commit.

Closed for this release:

- Clean regions whose weights lie below 255 came back up to 90 output LSBs off, because the power-of-two
  normalization left the edge weights as low as a quarter of full scale and `q` was rounded at 2^-12 turn. Every
  weight is now normalized to full scale by a gain from a table, and `q` is kept at 2^-14 turn with p.q summing
  floored products (plan, Weight normalization, Stencil results, Dot products). The RTL, the model and the plan
  changed together, and the cases in `tests/cases`, no longer locked, were written again from the model. A model test
  holds clean surfaces at uniform weights 128 to 255 and limits 8 and 32 to three output LSBs against the direct
  least-squares solution; on the model before the change 24 of its 36 cases fail. The bench run `arithmetic` adds the
  weight levels and a region for every entry of the gain table (`runs/021_weight_levels.rst`).
- The region number of release 1.2's ECO 1 is part of the RTL, model and bench. The four runs of the region number
  fail on release 1.1's RTL (`make region-release`), and planted faults fail them (`make region-faults`). The scripts
  and patches of ECO 1 stay in `eco/`, outside the build and CI; they run at commit `7f0794f` (`eco/README.rst`).
- Seven RTL levers, each committed alone with its unit bench and the synthesized area it gained (plan, Area recovery):
  samples in Gray-code order, so each engine loses its order converter; write buffers only in the two `t` banks; no
  pin data register behind the seven other banks; complemented storage in the stencil's shift lines; clock gates in
  front of wide enabled registers; no word register in the lanes; and the eigenvalue indices seven cycles ahead of
  their coefficient, so its delay line goes. The transpose tile became double-buffered, as the requirements ask (DR-41),
  at a cost of 445 um2. Synthesis uses the kit's small-drive cells. The freeze synthesized to 16,443 um2 against
  19,877 um2, and the mended RTL to 16,165 um2.
- The survey of release 1.2's base by unit and by class (`make area-survey`, `runs/018_area_survey.rst`) and the plan's
  levers, with the shared transform engine weighed, were reviewed from the requirements and the plan alone (rows DR-40
  to DR-47).
- Spare clusters by the same rule in the new outline, with 15 gate clusters in the macro channels (DR-35), a mix
  derived from likely changes (DR-36), and a check of the placed clusters against the rule in CI, seen to fail on ten
  planted faults (DR-39, `tests/spare_check.py`, `runs/019_spare_channels.rst`). The plan says which layers a typical
  change touches and how a later change can keep to fewer masks.
- The timing models agree with the netlist within 1 ps: the model writer times the inputs of a gate that share a source
  apart, as sign-off's timer does (`tools/model_hook.tcl`).
- The closure ECO moves a cell off a violation that the router leaves at its pin and routes its nets again, which
  cleared the one violation of L2 at a clock buffer beside a VDD stripe.
- The interface note says what the sender must do after a reset of the block alone, what happens to an output beat
  taken at the first edge in reset, that an input beat may change until it is transferred, and what a stall costs;
  the transform note's saturation bounds are 9,076 and 1,608.
- Views, pictures, pin table, integration notes and run record are those of L2.

Open:

- With weights that vary over a clean region the error is 4 to 7 output LSBs RMS, against the plan's two. The
  fixed-point transform of the preconditioner sets it: with the exact Poisson solve in its place the same ramp comes
  back within about one LSB. Three further changes were measured and not taken (`runs/021_weight_levels.rst`), and
  the model test holds these cases as strict expected failures. `signoff/pending` lists this row.
- The area goal is met with 138.2 um2 to spare (0.7%). Synthesis aims at a clock that it estimates to miss by about
  130 ps with the small-drive cells, and moves units that a change does not touch by up to 100 um2 between builds.
- The clock insertion aim of 330 ps is missed by 2.5 ps at SS.
- The channel clusters hold no flop, so a new register for a bank controller at the top of a channel comes from a
  cluster at the channel's mouth, up to 95 um away.
- A metal-only change still changes M6 and M7 where it reroutes a net that runs there; the router has no layer range
  for a single net.
- The total power target rests on the macro's placeholder view (DR-23); mutant 21 of R29 (`read_pointer[0]` of the egress FIFO stuck at 0 in its empty compare) survives without a better test yet; `rtl` rests 2,347 of 88,153 compare
  points on random cycles, DRC reads only the windows that sign-off draws, and the SRAM is modelled at typical only.

## Earlier releases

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
region number bench (`make region-bench`), takes the layout through placement, and checks the placed floorplan, scan
chains and spare clusters, the equivalence of the placed netlist with the RTL, and the constraints (`signoff run
--early`). CI run C10 took 15.6 minutes on a fresh clone of commit `ff2f1ca` with an empty HOME.

`make signoff` rebuilds everything from this checkout to GDS with the hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, SDC, scan description), runs the whole sign-off and then the project's own checks (`checks/README.rst`):
a scan shift simulation through all 16 chains as the scan description gives them, a four-state simulation of the
first region after reset, clock insertion delay and skew at SS and FF, the bank read latency, the timing models
against the final netlist, and the SLVT, utilization and chain rules. At three sign-off jobs (`SIGNOFF_JOBS=3`) the release run R29 took 107 minutes, building and the project checks included, beside CI run C9. `make signoff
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
