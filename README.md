# unwrap: least-squares DCT phase unwrapper

`unwrap` unwraps one 64x64 region of wrapped phase at a time by weighted least squares: preconditioned conjugate
gradient on the weighted discrete Laplacian, with an unweighted Poisson solve by a 2-D DCT as the preconditioner. It
is one flat ASAP7 block with nine `fakeram_256x128` macros, clocked by `clk_core` at 889 ps. Regions arrive as a
48-bit valid/ready stream of two pixels a beat (16-bit wrapped phase, 8-bit weight) and leave as a 64-bit stream of
four unwrapped pixels a beat (Q6.10 turns), closed by a status word that carries the region number.

[![Routed layout](doc/layout_small.png)](doc/layout_routed.png)

*Routed layout of release 2.1 (layout L4 of commit `c154dbc`, rebuilt by the release run R33 from commit
`da3f968`): SRAM band along the north edge in data-flow order, logic below, in a die of 295.974 x 236.79 um.
The full-size pictures show the routing (`doc/layout_routed.png`), the cells by unit (`doc/layout_units.png`), the
clock tree (`doc/clock_tree.png`), the global-route congestion (`doc/congestion.png`) and the spare clusters, with
those in the macro channels (`doc/layout_spares.png`).*

**Sign-off: release 2.1 ended SIGNOFF PASS, but the block is not signed off against the plan's accuracy figure.** Its
release run R33, `make signoff SIGNOFF_ARGS=--release` on a clean clone of commit `da3f968`, rebuilt layout L4 (final
netlist SHA-256 c5f4f8c340752d83, the same as the working tree's, views equal) and ended SIGNOFF PASS with 31 checks
passed and frozen, antenna and levels not applicable, every project check finished and passed inside it, in 146
minutes (`runs/023_scale_steps.rst`). Clean regions with a full-weight line or area across lower weights still miss
the plan's 1 to 7 output LSBs. Three arithmetic changes were tried for them: the scale steps that L4 is built with,
and two on copies of the model, the better of which leaves ten regions over the bound, eight of them regions that the
double-precision PCG misses too. Neither of the two fits under the area goal, so the misses stay listed in
`signoff/pending` (`runs/024_line_accuracy.rst`).
Releases 2.0 (commit `da89bcf`, R29), 1.2 (commits `1c5f4df` and `7f0794f`, runs R20 and R22), 1.1 (`18914a4`, R19)
and 1.0 (`3671413`, R16) are signed off.

## Targets

Figures of release 2.1 are those of its record run R32 on layout L4 and of its release run R33 on a clean clone of
commit `da3f968`; the project checks' figures are those of `make checks` on L4, which R33 repeated
(`runs/023_scale_steps.rst`). Release 2.0's are those of its record run R27 and release run R29 on layout L2.

| Target | Limit | Release 2.1 | Release 2.0 (R27, R29) | State |
|---|---|---|---|---|
| Standard-cell area, spares included | at most 19,856 um2, 15% below release 1.2's base | 19,835.1 um2 (sign-off `size`, `goals`) | 19,717.8 um2 | met, 20.9 um2 to spare |
| Outline | frozen at RTL freeze from 46% starting utilization, 1.25:1; die at most 70,083.7 um2 (locked ceiling 79,500.3 um2) | 295.974 x 236.79 um, 70,083.7 um2 (sign-off `goals`) | the same | met |
| Power at TT on the workload | total at most 111.4 mW; standard cells at most 55.48 mW | 87.94 mW, of which 41.58 mW is the SRAM placeholder's (4 mW a macro and its clock-pin energy) and 46.36 mW the standard cells' (sign-off `power`) | 86.92 mW, 45.35 mW | met |
| Setup, SS, modes func and shift | met at 889 ps | +10.8 ps func, +5.06 ns shift (sign-off `slack`) | +20.4 ps, +5.10 ns | closed |
| Hold, FF, both modes | met | +8.0 ps (sign-off `slack`) | +8.2 ps | closed |
| Clock insertion delay | at most 350 ps at SS, with no less than release 1.2's 14.0 ps of margin | 326.9 ps SS, 229.8 ps FF, latest clock pin with 5% derate (`make check-clock`) | 332.5 ps, 225.5 ps | met, 23.1 ps to spare at SS; the aim of 330 ps is met |
| Clock skew | at most 80 ps at SS and FF | 58.4 ps SS, 49.7 ps FF (`make check-clock`) | 58.2 ps, 44.2 ps | closed |
| Slew, capacitance, fanout | Liberty and SDC | 13 of 13 pass (sign-off `electrical`) | 13 of 13 | closed |
| Static IR drop | 3% per rail at 4 mW a macro | 1.07% on VSS, 1.01% on VDD (sign-off `ir`) | 0.93% on VSS, 0.87% on VDD | closed |
| DRC, LVS | no class beyond a stock block's | passes in 144 of 720 windows, no class beyond a stock block's (sign-off `drc`); LVS traced, 7 of 7 (sign-off `lvs`) | 0 violations in 144 of 720 windows; LVS traced, 7 of 7 | closed |
| Region of four iterations | at most 40,000 cycles | 32,131 cycles (sign-off `goals`) | 32,131 cycles | closed |
| Bit-exact to the model | every beat | bench 15 of 15, gate-level runs 24 of 24, mutants 96.7% (control 100%), coverage 98.1% lines and 97.5% branches (R33); four region runs of their own bench | the same on release 2.0's RTL, 97.3% branches | met; one mutant survivor has no better test yet |
| Accuracy on clean surfaces | near two output LSBs for one weight, 1 to 7 where weights vary (plan, Accuracy) | one weight, any level 128 to 255: within 1 output LSB RMS; weights that vary: 0.6 to 6.4 where no full-weight line crosses lower weights; columns and rows of 255 across weights 50 to 100 7.2 to 52, full-weight areas inside weight 40 8.7 to 164 (`tests/model/test_accuracy.py` and `model/measure_error.py` on the model of `1bf2403`; plan, Accuracy) | one weight within 2.6; weights that vary: up to 1,521 (the same test on the model of `9252f57`) | met at every weight level and for most spreads; missed for full-weight lines and a wide weight ratio after three trials (`runs/024_line_accuracy.rst`) |
| Bank read latency | at most 5 cycles | 5 cycles (`make check-latency`) | 5 cycles | closed |
| SLVT share | at most 35% of cells | 19.3% (`make check-rules`) | 19.3% | closed |
| Hand-off views | equal to the views rebuilt from the layout | 6 of 6 equal (sign-off `rebuilt`, R33) | 6 of 6 | closed |
| Sign-off record | figures within 2% of `runs/signoff.csv` | 15 of 15 within 2% of the record run R32 (R33) | 15 of 15 | closed |

Size is a correction of the plan, not a target met. The plan counted about 50,000 cells for the block, and the locked
limits hold a ceiling of 1.5 x 100,000 (review row DR-9). The first synthesis gave 182,708 cells, 96,744 of them in the
four transform engines, which were rebuilt to 11,090 cells a lane (DR-14, `runs/001_full_size_synthesis.rst`).
Release 1.2 synthesized to 128,198 cells, release 2.0 to 108,863 and release 2.1 to 111,965 (sign-off's count);
the routed layout has 121,250 with its 2,147 spare and tie cells.

The clock tree uses SLVT buffers, where the plan named LVT: an LVT tree missed the insertion delay limit (DR-15,
`runs/006_clock_tree.rst`). The DRC deck reads only the windows that sign-off draws. A flat block has no hierarchy, so
flat timing across levels does not apply.

## Release 2.1

Release 2.1 mends the arithmetic of release 2.0 for clean regions whose weights vary. It keeps the ports, packets,
outline, pin places, abstract, supply grid and cycle counts of release 2.0; the output pixels, the residual of the
status word and every view but the abstract change (`doc/integration.rst`, Release 2.1). The arithmetic is that of
commits `a27b8ae` to `439651f` with the scale steps of `1bf2403`, laid out as L4 in the frozen outline with the flow
of `c154dbc`. Release 2.0 stays buildable from its own commit.

Closed for this release:

- A clean region whose weights mostly lie below the largest came back far off in release 2.0: a ramp at weight 50 with
  one pixel of 255 by 1,521 output LSBs RMS at limit 8 and 15,428 at limit 32, ramps at random weights 64 to 255 by
  12 to 14, the bump on the realistic weight maps by 13 to 19. The gain normalized only the largest weight, so `r`,
  `z`, `p` and `q` of the region's bulk kept few bits, and p.q summed floored products. p.q now sums products rounded
  to nearest, `r` and `q` are held up to six bits finer at a scale that the block sets from the weights for pass R
  and then before every iteration from the magnitude bits of the stored `r`, and the eigenvalue scaling keeps up to
  four more fraction bits on the high-frequency coefficients, which pass C's transform takes off exactly (plan,
  Scale, Stencil results, Dot products, Transform and eigenvalues). The same regions now come back at 0.6, 4.0 to 4.8
  and 2.4 to 4.1 LSBs, and regions of one weight within 1 LSB (2.6 before). L3's fixed region scale ran `r` into its
  rails where a full-weight line or a steep ramp met lower weights (up to 2 turns RMS); the scale steps keep `r` off
  its rails there (`runs/023_scale_steps.rst`). The RTL is bit-exact to the model, and the region of four iterations
  still takes 32,131 cycles.
- `tests/model/test_accuracy.py` holds 154 regions against the direct least-squares solution: uniform weights and
  cosine surfaces to three output LSBs; regions of one weight from 50 to 110 with a pixel of 255, random weights 64 to
  255 and 180 to 255, steep ramps of 0.3 to 0.45 turn a pixel at random weights, the realistic weight maps, a
  full-weight disc masked by zero or in weight 100, and columns and rows of 255 in weights 50 to 100 to seven. Model
  tests cover the rounding of p.q, the region scale and its hold, the magnitude bits, the scale step and the shifted
  read, the residual and stop test at any scale, and the eigenvalue ties and fine bits. The unit benches drive the new
  inputs, the bench run `arithmetic` gains cases of both kinds, and `tests/cases` was written again from the model.
- The plan's Accuracy table was measured again with these rows (`model/measure_error.py`).
- The standard-cell area goal of release 2.0 is met: 19,835.1 um2 against at most 19,856 (R32, R33). Global placement
  keeps none of its own repairs, and the arithmetic's synthesis took the effort-3 build.
- The clock insertion aim of 330 ps is met: 326.9 ps at SS (`make check-clock`).
- Views, pictures, integration notes and run record are those of L4; the abstract and pin table are unchanged.

Open:

- Clean regions with a column or row of 255 across lower weights: 33 such regions in weights 50 to 100 come back 7.2
  to 52 output LSBs RMS off, against 1 to 7, with the double-precision PCG within 2.8; six in weight 50 at limit 8 come
  back 31 to 52, where the double-precision PCG is itself 10 to 21 off. The line's ends set the largest `r`, and the
  rest of `r` and `q`, which follows edge weights 14 times smaller, keeps about 4 bits fewer than the 16-bit `r` gives
  at that scale. The model test keeps them as strict expected failures, and `signoff/pending` lists the row
  `accuracy_full_weight_lines`.
- Full-weight areas inside weight 40 (edge weights 40 times apart): the disc of radius 20 comes back 8.7 and 16.8
  output LSBs RMS off, a band of two columns 164 and a single column 122 at limit 8, where the double-precision PCG is
  itself 75 and 80 off, and the band and the column 115 and 65 at limit 16, where it has converged. The model test
  keeps the six as strict expected failures, and `signoff/pending` lists the row `accuracy_wide_weight_ratio`.
- Two trials on copies of the model mend most of both (`runs/024_line_accuracy.rst`). Storing `r` 7 bits finer with a
  per-pixel shift code and holding `q` 4 bits finer leaves 22 of the test's 152 regions of `97fdb23` over
  their bound. Adding a 24-bit
  DCT-III with 7 fraction bits and fraction bits on pass C's output leaves 10: the eight that the double-precision
  PCG misses at limit 8, and two at 7.7 and 7.9. The wider transform engines alone synthesized 745 um2 larger (run
  W1), against 20.9 um2 left under the area goal, so neither was built.
- The channel clusters hold no flop, so a new register for a bank controller at the top of a channel comes from a
  cluster at the channel's mouth, up to 95 um away.
- A metal-only change still changes M6 and M7 where it reroutes a net that runs there; the router has no layer range
  for a single net.
- The total power target rests on the macro's placeholder view (DR-23); mutant 21 (`read_pointer[0]` of the egress
  FIFO stuck at 0 in its empty compare) survives without a better test yet; `rtl` rests 2,397 of 88,627 compare points on
  random cycles, DRC reads only the windows that sign-off draws, and the SRAM is modelled at typical only.

## Earlier releases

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
region number bench (`make region-bench`), takes the layout through placement, and checks the placed floorplan, scan
chains and spare clusters, the equivalence of the placed netlist with the RTL, and the constraints (`signoff run
--early`). CI run C15 took 20.6 minutes on a fresh clone of commit `acf3153` with an empty HOME.

`make signoff` rebuilds everything from this checkout to GDS with the hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, SDC, scan description), runs the whole sign-off and then the project's own checks (`checks/README.rst`):
a scan shift simulation through all 16 chains as the scan description gives them, a four-state simulation of the
first region after reset, clock insertion delay and skew at SS and FF, the bank read latency, the timing models
against the final netlist, and the SLVT, utilization and chain rules. At three sign-off jobs (`SIGNOFF_JOBS=3`) the release run R33 took 146 minutes, building and the project checks included. `make signoff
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
