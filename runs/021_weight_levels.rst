Weight levels and the format of q
=================================

Cause
-----

A clean region whose weights all lay below 255 came back far from its least-squares solution, although the plan
promised about two output LSBs on clean surfaces. The ramp of 0.2 turn a pixel along each row, at one weight over the
whole region, gave these errors in the model and, bit for bit, in the RTL of release 2.0 (``6d8b40f``), limit 8:

.. list-table::
   :header-rows: 1

   * - Weight
     - 255
     - 200
     - 160
     - 144
   * - RMS against least squares, turn
     - 0.0024
     - 0.0135
     - 0.0200
     - 0.0883

The normalization shifted the weights left by a power of two, so the largest weight of a region lay anywhere in 128
to 255 and its edge weight anywhere in a quarter of full scale to full scale. ``r``, ``z``, ``p`` and ``q`` all
shrink with the edge weights. ``q = rnd(S, 14)``, at 2^-12 turn, is 1.27 LSB for a second difference of one LSB of
``p`` at weight 144, which rounds to 1. Most second differences of a smooth search direction are 0 or ±1 LSB, so the
rounding error follows ``p`` and does not average out: p.q came out 2% small, alpha 2% large, and the update of ``r``
used the same ``q`` and hid the error from the later iterations.

Fix
---

Commit ``66e0fe4`` (plan, Weight normalization, Stencil results, Dot products, Vector updates):

- Every weight is normalized by the shift and a gain, ``v = rnd((w << s) g, 7)`` with ``g = floor(32640 / (wmax << s))``
  from a table of 128 entries (``model/gen_weight_gain.py`` writes ``rtl/unwrap_weight_gain.svh``). The largest
  normalized weight of every region is 253 to 255. The stencil normalizes four weights a cycle between the crossbar's weight
  register and its own input register, and its sums are no longer shifted.
- ``q = rnd(S, 12)``, at 2^-14 turn in 23 bits. p.q sums ``floor(p q / 4)``, so it keeps 2^-22 and 48 bits.
- ``r = sat16(r - scale(q, alpha, 2))``.

Neither change adds a pipeline stage, and the region of four iterations still takes 32,131 cycles.

.. list-table:: RMS error against the direct solution, turn, limit 8 before and the larger of limits 8 and 32 after (``tests/model/test_accuracy.py``)
   :header-rows: 1

   * - Surface
     - Weight
     - Before the fix
     - After
   * - ramp 0.2 along rows
     - 128 / 144 / 160 / 200 / 230
     - 0.0090 / 0.0883 / 0.0200 / 0.0135 / 0.0081
     - 0.0017 / 0.0012 / 0.0017 / 0.0017 / 0.0025 at most
   * - ramp 0.2, 0.15
     - 128 / 144 / 200
     - 0.0041 / 0.0088 (0.0156 at limit 32) / 0.0037
     - 0.0010 at most
   * - bump of 6 turns
     - 128 / 144 / 160 / 200
     - 0.0053 / 0.0071 / 0.0051 / 0.0036
     - 0.0019
   * - every surface
     - 255
     - within the bound
     - 0.0010 to 0.0019

The bound of the test is three output LSBs (0.0029 turn). Before the fix 24 of its 36 uniform cases fail, and after
it none; the largest is 2.6 LSBs, the row ramp at weight 230 and limit 32.

What was tried for weights that vary
------------------------------------

Clean ramps with random weights of 180 to 255 come back at 4.0 to 5.5 output LSBs RMS in the test (the table row of
the plan, at 0.0065 turn, is 6.6), and they stand in ``tests/model/test_accuracy.py`` as strict expected failures.
Three further changes were measured with throwaway edits of a copy of the model, limit 8, and none was taken:

- ``q`` unrounded, with weights at full scale: 0.0029 to 0.0055 turn on eight such ramps; with ``r`` and ``x`` also kept
  4 bits finer than their formats, 0.0031 to 0.0055 on three. The update path does not set this error.
- Other splits of the transform's shifts, with the eigenvalue division in floating point: (3, 3, 6, 1, 1) brings
  eight ramps to 0.0023 to 0.0039, but the ramp of 0.2 and 0.15 turn a pixel at weight 255 then saturates and comes
  back 4.6 turns off. (4, 4, 6, 0, 0) gives 0.0030 to 0.0054.
- A gain of 2^g on the residual into the transform in each iteration, with ``g`` from the ratio of the first largest
  residual to the present one, which leaves the iterates of an exact solve unchanged: 0.0014 to 0.0046 on six ramps
  against 0.0028 to 0.0053 for the fix alone, better on some and worse on others.

With the exact Poisson solve in place of the fixed-point transform (``model/measure_error.py --exact-transform``) the
same table row comes to 0.0011 turn. The error with varying weights is therefore set by the fixed-point transform of
the preconditioner, and stays open.

Cases
-----

The cases of ``tests/cases`` are written again from the fixed model and held to ``build/cases`` in every bit. All keep
their inputs and status beats but two: ``low_weights`` takes 0.74 turn instead of 0.75, which now runs three
iterations, so that it ends again after one with a zero divisor, and ``negative_step`` takes seed 524 instead of 407,
which no longer gives a negative divisor. The bench's extra run ``arithmetic`` holds, after the transform-bound region, the
row ramp at weights 144, 160, 200 and 255 and at random weights (status beats 3, 7, 7 and 7 iterations with a zero
divisor, then 8), and 128 regions of limit 1 whose largest weights are 128 to 255, so that every entry of the gain
table is read. A first form had the weight levels as a thirteenth run: CI run C8 failed sign-off's ``design`` check,
which allows 12 runs, and its branch coverage, 86.2% against 90%, since the bench then read 1 of the 128 gain
entries. With one run, sign-off's bench checks on the fixed RTL give 98.1% of lines and 97.3% of branches, and catch
29 of 30 mutants (3 proved equivalent; survivor 21, ``read_pointer[0]`` of the egress FIFO stuck at 0 in
``fifo_empty``) and 20 of 20 in the control logic.

Layout L2
---------

L2 is the layout of ``66e0fe4`` in the frozen outline, from synthesis to the hand-off views (``make gds handoff``,
8 threads). Synthesis gives 108,863 cells and 16,165 um2 before scan against 16,443 um2 for the RTL freeze of
release 2.0: the four 49-bit shifters of the stencil's sums go, and four 8 by 8 multipliers come in.

.. list-table:: Stage figures of L2 (flow)
   :header-rows: 1

   * - Stage
     - Cells
     - Area, um2
     - Setup, ps
     - Hold, ps
   * - global route
     - 122,217
     - 19,688
     - +14.1
     - +5.8
   * - detailed route
     - 122,217
     - 19,688
     - +58.0
     - -27.5
   * - closure ECO, final
     - 122,547
     - 19,707
     - +20.3
     - +8.2

Global routing ended without overflow (peak 88.9%, ``doc/congestion.png``). Detailed routing left one violation at
the input pin of clock leaf buffer ``clkbuf_leaf_2__030137_``, first Rect Only on M7 and, after the hold repair's
routes, Metal Spacing on M4 against a VDD stripe, where the pin's via stack to M4 lands::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0__030137_
        bbox = (153.7290, 127.7220) - (153.8000, 127.7280) on Layer M4

The closure ECO now reads the router's report, moves each cell with a pin on a net of a left violation within 1 um
of it 8 sites east, legalizes, and routes its nets again (``3782fc3``): one buffer and two nets, after which the
report is empty. The router writes no congestion report for a global route that ends without overflow, which the
congestion picture's rule required; it now reads the reports that exist (``f3e2536``).

.. list-table:: Project checks of L2 (``make checks``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16 of 16 chains, 28,942 flops, 1,808 to 1,809 a chain
   * - four-state simulation
     - 1,025 output beats known and as expected, no unknown control output
   * - bank read latency
     - 5 cycles, limit 5
   * - clock insertion and skew
     - 332.5 ps and 58.2 ps at SS, 225.5 ps and 44.2 ps at FF
   * - SLVT share, utilization
     - 19.3%, 47.7%
   * - timing models
     - 0.94 ps worst at SS and 0.44 ps at FF, within 3 ps

.. list-table:: Area by unit of the routed netlists (``flow/area_survey.py``), um2
   :header-rows: 1

   * - Unit
     - L1 (release 2.0 freeze)
     - L2
   * - stencil and ingress
     - 3,027
     - 3,005
   * - vector unit
     - 2,381
     - 2,458
   * - sequencer, egress, gates, reset
     - 703
     - 716
   * - total
     - 19,751
     - 19,718

Record run R27
--------------

``signoff run signoff/unwrap.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record``
on L2: 8 checks passed and ``runs/signoff.csv`` was written again::

    figures: bench_region_cycles=32131 synth_cells=1.0886e+05 die_area_um2=70084 core_area_um2=67801 cell_area_um2=19718
    wire_length_um=7.8567e+05 power_mw=86.92 period_ns=0.889 setup_slack_ns=0.020394 hold_slack_ns=0.008159

.. list-table:: L1 (R23) against L2 (R27)
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - standard-cell area, um2 (goal 19,856)
     - 19,751.3
     - 19,717.8
   * - power at TT, mW (SRAM placeholder 41.57 in both)
     - 86.89
     - 86.92
   * - standard cells' power, mW (limit 55.48)
     - 45.32
     - 45.35
   * - setup at SS, ``func``, ps
     - +20.5
     - +20.4
   * - hold at FF, ps
     - +8.3
     - +8.2
   * - synthesized cells (sign-off's count)
     - 114,351
     - 108,863
   * - wire length, um
     - 793,717
     - 785,669

Sign-off's ``rtl`` check alone on L2's synthesis passed beside R27 (R27a); 2,347 of 88,153 compare points rest on
random cycles, as in R26.

Release run R29
---------------

R28, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of ``3336ba2``, rebuilt L2 bit for bit
and was stopped after 17 minutes, once CI run C8 had shown that its ``design`` and ``coverage`` checks must fail on
the thirteenth bench run. R29, the same command on a clean clone of ``da89bcf``, rebuilt L2 bit for bit again (final
netlist SHA-256 5671e1ea7691fb56, views equal) and ended::

    PASS  drc          3 of 3 items passed, 5107 s
    PASS  mutants      2 of 2 items passed, 5220 s
            note: survivor 21 (all): rtl/unwrap_egress.sv:39: u_egress.read_pointer[0] stuck at 0 in 'write_pointer == read_pointer', ...
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 336 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unwrap: 31 passed; not applicable: frozen, antenna, levels

Every project check then finished and passed inside R29, with the figures of ``make checks`` above. Among the
sign-off figures: IR drop 0.87% on VDD and 0.93% on VSS, DRC 0 violations in 144 of 720 windows, LVS 7 of 7, gate-level
runs 24 of 24, lines 98.1% and branches 97.3%, mutants 29 of 30 (control 20 of 20), shift setup +5.10 ns. R29 took 107
minutes, beside CI run C9, which passed in 14.5 minutes on ``5ee4d17``.

Mutant 21 sets bit 0 of the egress FIFO's read pointer to 0 in the compare that forms ``fifo_empty``. It is left
without a better test.
