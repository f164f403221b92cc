Full-weight lines: two more arithmetic trials, and what they cost
=================================================================

The scale steps of ``1bf2403`` (L4, release 2.1) keep ``r`` off its rails, but 43 regions of the accuracy test still
miss the plan's figure of 7 output LSBs RMS: 39 columns and rows of 255 across weights 50 to 100, the disc of 255 in
weight 40 and a band and a column of 255 in weight 40. We tried two more changes of the arithmetic on copies of the
model of ``97fdb23``, measured them over the 152 regions of ``tests/model/test_accuracy.py``, and synthesized the
dearer part of the second. Neither was built: their area does not fit under the area goal, which L4 meets with
20.9 um2 to spare.

Cause
-----

The line's ends at the border hold the largest ``r``, and the step keeps those within 13 magnitude bits. The rest of
``r`` follows edge weights 14 times smaller and keeps about 4 bits fewer. We first stored ``r`` finer (trial T2
below). The misses that then remained were all at limit 8, and replacing the transform stage by stage with an exact
one on a copy of the model showed where they came from:

.. list-table:: Misses over the 152 regions with ``r`` stored finer and ``q`` 4 bits finer, by what the preconditioner rounds
   :header-rows: 1

   * - Preconditioner
     - Regions over the bound
   * - exact transform and division, ``z`` rounded to 16 bits
     - 9
   * - passes A and B of the engine, the rest exact
     - 8
   * - exact, but pass C's 16-bit output rounded to integers as built
     - 24
   * - passes A and B of the engine, pass C's output with 0 to 4 fraction bits by its column ``l``
     - 8
   * - the same with the eigenvalue scaling as built
     - 13
   * - the engine in every pass with the column fraction bits and one more eigenvalue fine bit
     - 20
   * - the same, DCT-III with 7 fraction bits in a 24-bit datapath (T3 below)
     - 10

The first five rows store ``r`` as a 12-bit mantissa with a 4-bit shift, 8 bits finer; the last two as in T2.

So after ``r``, the precision of pass C's output and of the DCT-III's internal values sets the pace. Pass C's output
is the engine's DCT-III of a column of small, fine coefficients, and its 16-bit integer output rounds away what the
bulk of ``z`` carries.

Eight regions miss at limit 8 whatever the arithmetic. The double-precision PCG with the same preconditioner is
itself 9.9 to 21.2 output LSBs off on the six columns and rows of 255 in weight 50, and 75.1 on the band and 80.5 on
the column in weight 40, and it is within 0.01 at limit 16.

Trials
------

- T1, the scale steps of ``1bf2403``, built as L4.
- T2: ``r`` stored at ``2^-(21 + h)``, 7 bits finer, as a 14-bit mantissa ``m`` and a 2-bit code ``c`` with the value
  ``m << 3c``, each value at the smallest code whose mantissa fits. Values below 2^13 stay exact and larger ones keep
  13 magnitude bits, up to 22 in all. The transform, r.z and r.r read ``rnd(r, 7)``, the step aims at 20 magnitude
  bits, ``q`` is held 4 bits finer (27 bits, p.q rounded by 6) and the update takes ``scale(q, alpha, -1)``.
- T3: T2, and the transform keeps more precision. The eigenvalue scaling keeps one more fine bit (1 to 5, at most 4
  on ``k`` = 0), pass C leaves column ``l`` with 0 to 4 fraction bits by ``l`` (the table of the eigenvalue fine
  bits) and pass D takes them off at its entry, and the DCT-III runs with 7 fraction bits in a 24-bit datapath.

.. list-table:: Output LSBs RMS against the direct least-squares solution (bound 7)
   :header-rows: 1

   * - Region
     - T1 (built)
     - T2
     - T3
     - double PCG
   * - regions over the bound, of 152
     - 43
     - 22
     - 10
     - 8 at limit 8, 0 at 16
   * - column 23 of 255 in weight 68, ramp 0.2 and 0.15, limit 8
     - 52
     - 37.6
     - 7.9
     - 2.8
   * - the same at limit 32
     - 14
     - within 7
     - within 7
     - 0.0
   * - column 31 of 255 in weight 68, ramp 0.2 and 0.15, limit 8
     - 33.8
     - 31.9
     - 7.7
     - 2.8
   * - columns and rows of 255 in weights 50 to 100 at limit 32
     - 7.2 to 34.5 (17 regions over)
     - within 7
     - within 7
     - 0.0
   * - disc of 255 in weight 40, ramp, limit 8
     - 16.8
     - 17.8
     - within 7
     - 0.06
   * - band of 255 in columns 11 and 12 in weight 40, limit 8 / 16 / 32
     - 164 / 115 / 26.5
     - 206 / 80 / 21.8
     - 110 / 4.7 / 5.4
     - 75.1 / 0.0 / 0.0
   * - column 10 of 255 in weight 40, ramp 0.3, limit 8 / 16 / 32
     - 122 / 65 / 42
     - 119 / 53 / 15.6
     - 78 / 5.7 / 5.4
     - 80.5 / 0.0 / 0.0

T3 leaves the eight regions that the double-precision PCG misses at limit 8, and two at 7.7 and 7.9. Every other
region of the test stays within its bound in T2 and T3. T2 leaves, besides the eight, 13 lines at limit 8 (7.9 to
37.6) and the disc.

Cost
----

We synthesized T3's widest part, the transform engine's datapath at 24 bits with 7 fraction bits in the DCT-III
(``DCT_WIDTH`` and ``DCT_FRACTION_III`` of ``rtl/unwrap_dct_pkg.sv`` changed on ``97fdb23``, run W1, ``make synth``
at 8 threads, area from ``flow/area_survey.py``). The RTL of that run is a width change only, not a working
transform, so its area is a figure of the datapath and nothing more::

    Note: [FLOW-047] unwrap: the build of effort 2 goal balanced stands; effort 3 goal balanced rates 10.6% worse
    build/unwrap/1_synth.v: 122661 standard cells, 17455.99 um2, 30052 flops; 9 macros, 12640.32 um2, not counted
    u_dct               48538   7121.9      12592         3673.4        0.0   40.8%

.. list-table:: Synthesized standard-cell area
   :header-rows: 1

   * - Unit
     - L4 (``1bf2403``, effort 3)
     - W1 (effort 2)
   * - transform engines
     - 6,376.6 um2, 11,640 flops
     - 7,121.9 um2, 12,592 flops
   * - block
     - 16,469.6 um2
     - 17,456.0 um2

The engines alone grow by 745 um2 (+11.7%). The layout of L4 added 20.4% to synthesis's area, which would bring the
block to about 21,000 um2 against the goal of 19,856. T2's changes were not written in RTL, so we did not
synthesize them. They take a code converter on each of the eight pixels of the crossbar's ``r`` word in both
directions, 7 more bits on the update's ``r`` path and 4 more on ``q`` through the stencil's output, the p.q
multipliers and the update's multiplier. Those are more hundreds of um2, and the area levers that the study of
``runs/023_scale_steps.rst`` found (-139 um2 at most, one of them still without a proof) cannot pay for either.

Result
------

The band and the column in weight 40 also miss at limit 16 on the built arithmetic (115 and 65), where the
double-precision PCG has converged, so the accuracy test now holds them at limit 16 as well. It has 154 regions, 45
of them strict expected failures: ``python3 -m pytest tests/model/test_accuracy.py`` gives 109 passed and 45
expected failures in 146 s.

With the three trials the full-weight lines stay a listed miss in ``signoff/pending``, at T1's figures, because T1 is
the one that the block is built with. The plan, Accuracy, states the miss, the eight regions that no arithmetic meets
at limit 8, and what T3 reaches. The block is therefore not signed off against the plan's accuracy figure, though
release 2.1's sign-off run ended SIGNOFF PASS.

Not done: T2 and T3 exist only as copies of the model. Their figures are the model's, and no bench or layout ran them.
T2's area is an estimate from the units it touches, not a synthesis.
