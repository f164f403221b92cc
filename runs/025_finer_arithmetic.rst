Release 2.2: the finer arithmetic, layout L5 and its record run
===============================================================

Release 2.1 (L4, RTL of ``1bf2403``) returned two groups of clean regions far from the least-squares solution, and
the RTL matched the model on every one of them. A ramp down the rows at one weight came back up to 72 output LSBs RMS
off, and full-weight lines, the disc in weight 40 and steep ramps at random weights 8 to 25 off. We changed the
arithmetic of the model, measured it over the accuracy test and the failing regions, wrote it in RTL and laid it out
once as L5 in the frozen outline.

Cause
-----

- The scale step lifted ``r`` until its largest value had 13 magnitude bits. Pass A's DCT-II wrote coefficient 0 of a
  row as the row's sum / 8 in 16 bits, so a row of ``r`` whose mean passed 4,095 saturated there. The residual of a
  ramp down the rows is nearly constant along each row, so coefficient 0 of many rows saturated in iterations 3 to 5,
  ``z`` lost its smooth part and ``x`` drifted. The same step took smooth surfaces to ``h`` = 6 in their first
  iteration, where ``z`` holds half a turn, and saturated values in pass B and the eigenvalue scaling.
- The ends of a full-weight line set the largest ``r``. The rest of ``r`` and ``q``, which follows edge weights 14
  times smaller, kept about 4 bits fewer, and pass C's 16-bit integer output and the DCT-III's 5 fraction bits
  rounded away the rest of ``z`` (``runs/024_line_accuracy.rst``).

Fix
---

- ``r`` is held 7 bits finer, at 2^-(21 + h) in 23 bits, and stored in 16 bits as a 14-bit mantissa and a 2-bit code
  worth ``m << 3c``. Passes A and D read ``rnd(r, 7 - j)`` of the stored value, pass F the stepped value at 23 bits,
  and r.r squares ``sat16(rnd(v, 7))`` of the written value.
- ``q`` is 27 bits at 2^-(18 + h), p.q rounds each product by 6, and the update of ``r`` takes ``scale(q, alpha, -1)``.
- Passes A and B shift by 4 and 2. The engine is 24 bits wide with 7 DCT-III fraction bits. The eigenvalue scaling
  keeps one more fine bit, but none at (0, 1) and (1, 0). Pass C's output of column ``l`` keeps 0 to 4 fraction bits,
  which pass D takes off at its entry.
- The step aims ``r`` at 20 magnitude bits and also keeps the ``p`` of the last pass E within 14, and the first
  iteration takes no step up.

Trials on the model
-------------------

Each trial ran the model over the 154 regions of the accuracy test of ``74fbe66`` and 45 regions of the failing
cases (the seven ramps above, 24 ramps of 0.3 to 0.45 turn a row drawn with seed 38 at levels 1 to 255 and limits 8,
16 and 32, the four lines and the two disc regions, six maps of random weights under a ramp of 0.45 turn a row, and
two smooth one-weight surfaces). A region counts as over where it exceeds 7 output LSBs RMS against the direct
solution. The figures below are those of this measurement, with the limit and threshold 0 of each region; the plan's
table comes from ``model/measure_error.py`` and differs from them in the last digit on some rows.

.. list-table:: Trials, of 199 regions
   :header-rows: 1

   * - Trial
     - Over 7 LSBs
     - Saturated values in any pass
     - Notes
   * - release 2.1, ``74fbe66``
     - 70
     - 40 regions
     - ramp 0.4, -0.01 at weight 255: 66.8 at limit 16
   * - the formats above, fine bits 0 at m of 0 and 1, step from ``r`` alone
     - 11
     - B and eigenvalue rails on smooth surfaces
     - column 10 of 255 in weight 40 at limit 16: 8.4, where the double-precision PCG has converged
   * - fine bit 1 at m of 0 and 1
     - 11
     - 58 regions, an eigenvalue rail on every steep one-weight ramp
     - cosine of 6 turns 3.2, column 10 at limit 16 4.6
   * - no fine bit at (0, 1) and (1, 0) only
     - not run in full
     - bump of 6 turns at weight 255: 4 eigenvalue rails
     - column 10 at limit 16 5.3
   * - the same, step also bounded by ``p`` (built)
     - 12
     - none
     - every region over 7 is one where the double-precision PCG is more than 1 LSB off at limit 8

The twelve regions over 7 in the built arithmetic are columns and rows of 255 in weights 50 and 68 and the band and
the column in weight 40, all at limit 8, where the double-precision PCG itself is 1.3 to 80.5 output LSBs off.

.. list-table:: Output LSBs RMS against the direct least-squares solution
   :header-rows: 1

   * - Region
     - Limit
     - Release 2.1
     - Release 2.2
     - Double-precision PCG
   * - ramp 0.4, -0.01 turn, weight 255
     - 8 / 16 / 32
     - 19.3 / 66.8 / 71.7
     - 1.72 / 1.72 / 1.72
     - 0.00
   * - ramp 0.3635, -0.0089, weight 88
     - 16
     - 26.9
     - 1.39
     - 0.00
   * - ramp 0.15, 0.2, row 5 of 255 in weight 60
     - 32
     - 24.8
     - 4.81
     - 0.00
   * - ramp 0.2, 0.15, disc of 255 in weight 40
     - 8
     - 16.8
     - 4.91
     - 0.06
   * - bump of 6 turns, the same disc
     - 8
     - 8.7
     - 1.74
     - 0.04
   * - ramp 0.3, 0, column 10 of 255 in weight 40
     - 16
     - 65.4
     - 5.29
     - 0.00
   * - ramp 0.2, 0.15, columns 11 and 12 of 255 in weight 40
     - 16
     - 114.8
     - 2.77
     - 0.00
   * - ramp 0.45, 0, random weights 64 to 255, seed 111
     - 16
     - 7.8
     - 1.46
     - 0.01
   * - 0.025 (cos(pi column / 63) + cos(pi row / 63)), weight 255
     - 8
     - 2.01
     - 0.71
     - 0.00
   * - 0.0881 column + 0.0884 row + 0.0227 cos(pi column / 63), weight 255
     - 8
     - 3.66
     - 0.60
     - 0.00

``tests/model/test_accuracy.py`` now holds 199 regions. On the model of ``74fbe66`` it fails 65 of them, and on the
model of ``defaeb8`` it passes all 199 in 7 minutes.

RTL and bench
-------------

The RTL of ``f8f6eb4`` follows the model in every unit that the formats touch: the crossbar's read conversion, code
and magnitude bits, the sequencer's step, the stencil's roundings, the vector unit's update and dot products, and the
transform engine, lanes and eigenvalue scaling. No pass gets longer, and a region of four iterations still takes
32,131 cycles. ``make bench BENCH_JOBS=4``::

    PASS  bench        15 of 15 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 524 s
            note: survivor 22 (all): rtl/unwrap_egress.sv:39: u_egress.read_pointer[0] stuck at 0 ...
            note: survivor 24 (all): rtl/unwrap_dct_pkg.sv:20: bit 0 of 'value[DCT_WIDTH] ? DCT_MIN : DCT_MAX' inverted ...

Mutants 28 of 30 (2 more proved equivalent) and control 20 of 20, lines 98.1% and branches 97.0%. Survivor 24 is new:
release 2.1's transform-bound region drove a DCT-II odd sum past its 22-bit bound, and at 24 bits no 16-bit row can
reach it (``tb/README.rst``, Mutants and coverage).

Layout L5
---------

``make THREADS=8 grt`` and ``make THREADS=8 gds handoff`` on ``f8f6eb4`` with the flow of release 2.1 unchanged::

    STAGE 7_grt cells 136549 area_um2 21431 utilization_pct 50.3 slvt_pct 23.7
    STAGE 7_grt setup_slack_ps 13.5 tns_ps 0.0 hold_slack_ps 7.7
    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    STAGE 8_eco setup_slack_ps 17.2 tns_ps 0.0 hold_slack_ps 8.1
    [INFO DRT-0199]   Number of violations = 0.
    gds: build/unwrap/9_final.gds with 421 cells, 0 faults

The overflow of 4 tracks is that of an intermediate pass of the global router, whose final congestion report shows
none. ``make checks`` on L5: scan shift through 16 chains of 1,892 or 1,893 flops, four-state, bank read latency 5
cycles, clock insertion 344.9 ps at SS and 239.0 ps at FF, skew 60.6 and 51.5 ps, SLVT 23.6%, utilization 50.3%, all
passed. The read latency check first failed on every sample, because its tagged words of ``r`` now reach the lanes
through the code. It decodes them since ``4003588``.

The record run R34, ``signoff run signoff/unwrap.toml --only bench,size,placement,routing,power,slack,exceptions,
constrained --record --out build/signoff/record -j 2`` on L5, passed its 8 checks in 43 minutes::

    figures: bench_region_cycles=32131 synth_cells=1.2689e+05 die_area_um2=70084 core_area_um2=67801 cell_area_um2=21482
    wire_length_um=8.4041e+05 power_mw=91.223 period_ns=0.889 setup_slack_ns=0.017262 hold_slack_ns=0.008113

.. list-table:: L5 against L4
   :header-rows: 1

   * - Figure
     - L4 (release 2.1)
     - L5 (release 2.2)
   * - synthesis, standard cells
     - 111,965 cells, 16,469.6 um2
     - 126,892 cells, 17,900.6 um2
   * - flops
     - 29,100
     - 30,277
   * - standard cells, sign-off's count
     - 19,835.1 um2
     - 21,482 um2
   * - setup at SS, hold at FF
     - +10.8 ps, +8.0 ps
     - +17.3 ps, +8.1 ps
   * - clock insertion at SS
     - 326.9 ps
     - 344.9 ps
   * - power at TT on the workload
     - 87.94 mW
     - 91.22 mW

Area
----

The finer arithmetic adds 1,431 um2 in synthesis (``flow/area_survey.py``, standard cells by unit): the transform
engines 6,376.6 to 7,134.8 um2, the vector unit 2,210.5 to 2,602.2, the crossbar 2,769.6 to 2,893.9, the stencil
2,521.1 to 2,591.8 and the eigenvalue scaling 1,583.7 to 1,642.5. L5 misses release 2.0's goal of 19,856 um2 by 1,626
um2. Three attempts at synthesis, each on ``f8f6eb4`` with a copy of the synthesis script changed in one setting and
judged by ``flow/area_survey.py`` on its netlist, did not win it back:

.. list-table:: Area attempts (runs A1 to A3)
   :header-rows: 1

   * - Attempt
     - Result
   * - the area goal in place of the balanced one
     - the area builds of efforts 2 and 3 rated 3.6% and 4.6% worse by the estimate, so the balanced build of
       effort 2 stood, equal to L5's
   * - three seeds at effort 3
     - rated 9.1% to 19.1% worse, so the balanced build of effort 2 stood
   * - the longest effort
     - 119,178 cells, 17,489.6 um2, 411 um2 below L5's synthesis, the clock missed by 4 ps instead of 68 by the
       estimate

The third was taken to global route with the flow of L5 (``make BUILD=... THREADS=8 grt`` on its netlist)::

    STAGE 7_grt cells 128366 area_um2 20874 utilization_pct 49.4 slvt_pct 20.9
    STAGE 7_grt setup_slack_ps 9.9 tns_ps 0.0 hold_slack_ps 7.7

That is 557 um2 below L5 at the same stage and still 1,018 um2 over the goal, with 9 tracks of overflow where L5 has
none, so it was not routed. The levers that ``runs/023_scale_steps.rst``
found give 139 um2 at most. ``signoff/pending`` lists the goal, so the release run ends open on it.

Release run R35
---------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of ``cdae0f9`` rebuilt L5 in 145 minutes. Its
final netlist has the SHA-256 992deca3ad080aa4, the same as the working tree's, and the six views equal those in
``views/``::

    FAIL  goals        3 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 405 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL unwrap (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, antenna, levels

The one failed item is the standard-cell area, 21,482 um2 against the goal of 19,856. ``signoff/pending`` lists it,
which would make an ordinary run end open, but the release bars admit no open item. Every other check passed: IR drop
0.93% on VSS and 0.87% on VDD, DRC and LVS (0 opens of 147,853 nets), 13 of 13 electrical items, 24 of 24 gate-level
runs (the arithmetic run now takes 2.81 million cycles and 16 minutes a start at gate level), mutants 93.3% and control
100%, lines 98.1% and branches 97.0%, and ``rtl`` with 27,780 of 30,286 registers' next states proved and the rest over
64 random runs. The project checks inside it all passed, with the same figures as ``make checks`` on L5, and the
timing models are within 0.42 ps of the netlist at FF.

A first start of the release run on ``3102cdc`` was stopped after about two minutes, because its clone lacked the
pending row of the area goal. Two runs of ``signoff run --only clocks`` on L5 were stopped by a 20-minute time-out
before a result and not repeated; R35 passed ``clocks`` with 10 of 10 items.

Not done or not met
-------------------

- Clock insertion at SS is 344.9 ps against the limit of 350, 5.1 ps of margin where release 1.2 had 14.0 and the
  plan aims at 330. The clock tree was not built again for it.
- Survivor 24 has no better test.
- The release run ends SIGNOFF FAIL on the area goal alone, so release 2.2 is not signed off.
- The longest synthesis effort was taken to global route only.
