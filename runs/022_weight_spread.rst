Weight spread: region scale, fine eigenvalue bits and rounded p.q
=================================================================

Cause
-----

The gain of release 2.0 brings only a region's largest weight to full scale. Where most weights lie below it, ``r``,
``z``, ``p`` and ``q`` follow the edge weights of the region's bulk, and their fixed LSBs left them few bits. p.q
summed ``floor(p q / 4)``, which loses up to 0.75 LSB on each of 4,096 pixels, always downward. In a region at weight
50 with one pixel of 255 (model of ``9252f57``) the floored sum was 780 and 294 in iterations 2 and 3, where the exact
quarter sums were 2,002 and 1,393, so alpha came out 2.6 and 4.7 times too large and the solve diverged. That region
came back 1.49 turn RMS off at limit 8 and 15.1 at limit 32.

Where the weights vary from pixel to pixel, a second limit showed up once ``r`` and ``q`` kept their bits: the
eigenvalue scaling's output at 2^-8 left the small high-frequency coefficients at one LSB or less, and that rounding
stalled the solve. In a copy of the model with p.q rounded, the gain set by the largest edge weight and the region
scale held at 2, the ramp at random weights 64 to 255 (seed 1, limit 16) came to 1.0 output LSB with the exact Poisson
solve in place of the transform and to 10.7 with the fixed-point transform.

Fix
---

- p.q sums ``rnd(p q, 2)`` (``a27b8ae``).
- Region scale ``h`` (``a27b8ae``, ``a7574a8``): pass I accumulates the sum, the nonzero count and the largest of the
  smaller weight of each input pair, and the sequencer compares logs in eighths of a bit. ``r = sat16(rnd(S, 18 -
  h))`` and ``q = rnd(S, 12 - h)`` saturated to 23 bits. The residual is ``rnd(r.r, 2h)`` and the stop test compares it
  with T x 2^12.
- Fine bits (``a27b8ae``, ``439651f``): coefficient (k, l) leaves the eigenvalue scaling with 0 to 4 more fraction
  bits by ``max(k, l)``, and pass C's DCT-III entry takes them off exactly. Exact ties now occur in the eigenvalue
  scaling, which rounds them away from zero.
- No stage was added: a region of four iterations takes 32,131 cycles, as before.

A first form of the region scale, with pairs of zero weight counted, gave a full-weight disc masked by zero weights
region scale 3 and an error of 205 to 1,070 output LSBs. Without the guard, the disc in weight 40 came back 373 to
7,600 LSBs off at scale 3 and 9 to 75 at scale 2.

.. list-table:: RMS error against the direct least-squares solution, output LSBs (2^-10 turn), limit 8 unless stated; model of ``9252f57`` before, of ``439651f`` after
   :header-rows: 1

   * - Region
     - Before
     - After
   * - ramp 0.2, 0.15, weight 50, one pixel of 255
     - 1,521
     - 4.0
   * - the same, limit 32
     - 15,428
     - 4.0
   * - ramp 0.2, 0.15, weight 72, one pixel of 255
     - 35.1
     - 2.0
   * - bump of 6 turns, weight 100, one pixel of 255
     - 14.8
     - 1.7
   * - ramp, random weights 64 to 255 (seed 1), limit 16
     - 12.5
     - 2.2
   * - bump of 6 turns, realistic weights, seeds 1, 2, 3
     - 18.9, 14.4, 13.4
     - 6.9, 5.6, 6.3
   * - ramp 0.2, 0.15, disc of 255 in weight 0
     - 10.9
     - 2.8
   * - ramp 0.2, 0.15, disc of 255 in weight 100
     - 18.8
     - 5.2
   * - ramp 0.2, 0.15, disc of 255 in weight 40
     - 763
     - 10.2
   * - bump of 6 turns, disc of 255 in weight 40
     - 267
     - 15.9
   * - ramp 0.2, 0.15, weight 255
     - 1.0
     - 1.1

``tests/model/test_accuracy.py`` holds 87 regions, 34 of which fail on the model of ``9252f57``. The disc in weight 40
stays a strict expected failure, and ``signoff/pending`` lists it (``accuracy_wide_weight_ratio``). The bench run
``arithmetic`` gains the case ``weight_spread``: the ramp at weight 50 with one pixel of 255 and the realistic bump at
limit 8, a ramp at random weights 64 to 255 at limit 16, and the discs in weight 40 and 0 at limit 1, at region scales
3, 1, 2, 2 and 0.

Synthesis draws
---------------

The layout of the first mended RTL came to 19,899 um2 at global route, against 19,688 for L2. Synthesis draws moved
the figure by more than the RTL changes did, so the settings were tried at global route before the full layout:

.. list-table:: Global route (8 threads), by RTL and synthesis settings
   :header-rows: 1

   * - Run
     - RTL
     - Synthesis
     - Synthesis area, um2
     - Cells
     - Area, um2
     - Setup, ps
   * - G1
     - ``a27b8ae``
     - one build, balanced goal
     - 16,602
     - 125,905
     - 19,899
     - +14.9
   * - G2
     - ``e182c01``
     - one build, balanced goal
     - 16,866
     - 130,960
     - 20,267
     - +10.0
   * - G3
     - ``e182c01``
     - area goal
     - 16,676
     - 126,023
     - 19,930
     - +10.6
   * - G4
     - ``e182c01``
     - area goal, four draws
     - 16,453
     - 122,321
     - 19,889
     - +10.6
   * - G5
     - ``a7574a8``
     - area goal, four draws
     - 16,319
     - 125,112
     - 19,974
     - +15.4
   * - G6
     - ``0220847`` with the lane including every eigenvalue table
     - balanced goal, four draws
     - 16,289
     - 121,901
     - 19,759
     - +12.2
   * - G7
     - ``439651f``
     - balanced goal, four draws; the area goal with four draws chose the same build
     - 16,748
     - 127,917
     - 20,023
     - +10.2

G2 was stopped after the hold ECO at 20,296 um2. G5 was taken to GDS at ``0220847`` and left one router violation on
M6 between two clock nets, away from any cell pin, which the closure ECO does not move. For the RTL of ``439651f``
every setting stands the medium-effort build at the balanced goal, so the synthesis script went back to its single
build (``016a2dc``). Smaller synthesis builds gave more timing repair: G5 carried 957 um2 of it against about 500 in
release 2.0's first layout. The mend adds about 150 um2 of synthesized logic (region scale in ingress and sequencer
62, stencil 26, fine bits and tie rounding in the four lanes 87, in the synthesis of G5).

Layout L3
---------

L3 is the layout of ``439651f`` in the frozen outline (``make gds handoff``, 8 threads).

.. list-table:: Stage figures of L3 (flow)
   :header-rows: 1

   * - Stage
     - Cells
     - Area, um2
     - Setup, ps
     - Hold, ps
   * - global route
     - 127,917
     - 20,023
     - +10.2
     - +5.8
   * - closure ECO, final
     - 128,335
     - 20,048
     - +11.9
     - +8.0

Global routing ended without overflow, and the closure ECO's detailed route ended with no violation. The
standard-cell area misses the target of 19,856 um2 (15% below release 1.2's base) by 201.9 um2, sign-off's figure
in the record run R30.

.. list-table:: Project checks of L3 (``make checks``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16 of 16 chains, 29,080 flops, 1,817 to 1,818 a chain, 1,965 shift cycles
   * - four-state simulation
     - 1,025 output beats known and as expected, no unknown control output in 11,227 cycles
   * - bank read latency
     - 5 cycles, limit 5
   * - clock insertion and skew
     - 324.0 ps and 29.7 ps at SS, 230.5 ps and 35.9 ps at FF
   * - SLVT share, utilization
     - 20.2%, 48.2%
   * - timing models
     - 0.79 ps worst at SS and 0.43 ps at FF, within 3 ps

The clock insertion at SS is 8.5 ps below L2's 332.5 ps, so the aim of 330 ps is met.

Record run R30
--------------

``signoff run signoff/unwrap.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record``
on L3: 8 checks passed and ``runs/signoff.csv`` was written again::

    PASS  slack        36 of 36 items passed, 1727 s
    PASS  routing      6 of 6 items passed, 2514 s
    figures: bench_region_cycles=32131 synth_cells=1.175e+05 die_area_um2=70084 core_area_um2=67801 cell_area_um2=20058
      wire_length_um=8.141e+05 power_mw=87.863 period_ns=0.889 setup_slack_ns=0.012404 hold_slack_ns=0.00805

.. list-table:: L2 (R27) against L3 (R30)
   :header-rows: 1

   * - Figure
     - L2
     - L3
   * - synthesized cells
     - 108,863
     - 117,504
   * - standard-cell area, um2
     - 19,717.8
     - 20,057.9
   * - wire length, mm
     - 785.7
     - 814.1
   * - power at TT, mW (standard cells)
     - 86.92 (45.35)
     - 87.86 (46.29)
   * - setup at SS, func and shift
     - +20.4 ps, +5.10 ns
     - +12.4 ps, +5.11 ns
   * - hold at FF
     - +8.2 ps
     - +8.1 ps

The worst setup path at SS runs inside the stencil's split multiplier (``edge_e`` to ``half_low``), and the worst
hold at FF is a scan hop into the dot product's carry register.

Release run R31
---------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of ``2f76e30`` rebuilt L3 bit for bit (final
netlist SHA-256 da30848275d7d866, the six views equal to those in ``views/``) and ended SIGNOFF FAIL on the goal of standard-cell area alone::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 708 s
    PASS  slack        36 of 36 items passed, 1156 s
    PASS  gatesim      24 of 24 items passed, 6600 s
    PASS  drc          3 of 3 items passed, 7882 s
    PASS  mutants      2 of 2 items passed, 7936 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail cell_area_um2: 20058 (at most 19856)
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL unwrap (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

The goal is release 2.0's, in ``signoff/unwrap.toml``: at most 19,856 um2 of standard cells, 15% below release 1.2's
base. Every other check passed: IR drop 0.92% on VDD and 0.96% on VSS, DRC with no violation beyond the classes that
stock blocks break in 144 of 720 windows, LVS traced (7 of 7), gate-level runs 24 of 24, mutants 29 of 30 (survivor
21) and 20 of 20 in the control logic, lines 98.1% and branches 97.4%, ``rtl`` with 2,397 of 88,567 compare points on
random cycles, and the mean clock arrival at the 153 port registers 282.6 ps at SS with 17.0 ps of skew.
Every project check finished and passed inside the run, with the figures of ``make checks`` above. The run took 155
minutes beside CI runs C12 and C13.

Release 2.1 is therefore not signed off. Bringing L3 under the goal needs about 210 um2 less standard-cell area.

Not done
--------

- The area goal fails sign-off, as above. No lever of the area recovery was tried again.
- A step that routes the nets of a left violation again from their global routes was written for G5's fault and
  taken out again, since L3's route ended clean; it ran on no layout.
- Mutant 21 of the egress (``read_pointer[0]`` stuck at 0 in ``fifo_empty``) still has no better test.
