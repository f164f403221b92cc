Scale steps: the scale of r set before every iteration from its magnitude bits
================================================================================

Cause
-----

Release 2.1's first layout (L3) took the region scale ``h`` from the weights alone, once per region. A region with
most weights well below its largest got ``h`` = 2 or 3 whatever its phase. Where a full-weight line or a steep ramp met
the lower weights, ``r`` then needed more range than 16 bits give at that scale: on column 23 of 255 in weight 68
under the ramp of 0.2 and 0.15 turn a pixel (``h`` = 3), the first update of pass F gave 98,068 at pixel (0, 23),
where the line meets the border, and three more values of the line beyond 16 bits. A saturated ``r`` is no longer
``b - Q x``, so the solve settled on another right-hand side: 1.49 turn RMS at limit 32. Ramps of 0.3 to 0.45 turn a
pixel at random weights 64 to 255 took ``h`` = 2 and saturated ``r`` already in pass R (0.25 to 0.62 turn RMS).

Fix
---

- Passes R and F OR the magnitude bits of every ``r`` they write. Before each iteration the sequencer sets the step
  ``j = 13 - n`` within ``0 <= h + j <= 6``, passes A, D and F read ``r << j`` (or ``rnd(r, -j)`` for ``j`` of -1 or
  -2), and beta's shift takes ``k + j`` (``1bf2403``).
- ``h0``, the scale of pass R, keeps the count from the pair minimums, held to 2 and to a quarter of
  ``L(wmax) - L(mmax)`` in eighths (``1bf2403``).
- The layout's global placement keeps none of its own repairs (``c154dbc``).

Trials on the model
-------------------

All on copies of the model, against the direct least-squares solution, over the 87 regions of the accuracy test of
``a7574a8`` and 36 regions of full-weight lines and steep ramps (123 in all), bound 7 output LSBs where weights vary:

.. list-table::
   :header-rows: 1

   * - Variant
     - Regions over the bound
     - Note
   * - fixed region scale (``a7574a8``)
     - 30, of which 28 lines and steep ramps
     - up to 2,019 LSBs; ``r`` saturates in pass R or F
   * - steps from ``h0`` = 0
     - 21
     - the region at weight 50 with one pixel of 255 7.9 and a bump at weight 75 8.4, both within 7 before
   * - steps from the old ``h0``
     - 26
     - the steep ramps saturate ``r`` in pass R at ``h0`` = 2 (8.6 to 257)
   * - steps from ``h0`` held by the largest pair minimum
     - 21
     - no region of the old test gets worse
   * - the same, ``q`` three bits finer
     - 10
     - not taken: wider stencil output, dot product and update multipliers
   * - the same, held also by the magnitude bits of ``z`` (review DR-48)
     - 66 of 189
     - rows of 255 two to three times worse
   * - preconditioner scaled by ``2^k`` from each pixel's weight on both sides
     - 54 to 55
     - random weights 2,000 to 3,500 LSBs off; not taken
   * - steps from ``h0`` = 0, ``r`` and ``q`` in floating point
     - 2 of the 36
     - column 23 and row 23 of 255 in weight 68 at limit 8 stay at 39 and 35, set by the transform: with the exact
       Poisson solve as well they come to 2.8, the double-precision PCG's figure

The last row shows where the misses that remain come from: the line's ends set the largest ``r``, and the rest of
``r`` and ``q`` follows edge weights 14 times smaller, about 4 bits fewer than the 16-bit ``r`` gives at that scale.

The review of the Scale paragraph (rows DR-48 to DR-53) found a band of 255 in columns 11 and 12 in weight 40 at
``h0`` = 3, which the pair minimums do not see: pass R's ``r`` reached 45,040 and the region came back 374 LSBs off.
Held to 2, ``h0`` gives it 164, without saturation, and no region of the old test gets worse.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Synthesis, um2
     - Global route, um2
     - Setup, hold at global route
   * - G8
     - steps with ``h0`` to 3 (working tree)
     - 16,624 (effort 2)
     - 20,047
     - +15.3, +6.4 ps
   * - G9
     - ``1bf2403`` with the pass decode registered (area study) and no repairs kept in global placement
     - 16,992 (effort 2)
     - 20,124
     - +11.6, +6.6 ps
   * - G10
     - ``c154dbc``
     - 16,470 (effort 3)
     - 19,805
     - +8.5, +7.5 ps

The area study behind ``c154dbc`` (runs H1 to H11 of the table) measured four levers on L3's RTL at global route: no repairs kept in global
placement (-93 um2), ``scan_en`` timed with the shift budget in the layout's constraints and small-drive cells in
the layout's repairs (-139 um2 together), and the pass decode registered in the sequencer (-178 um2, from the
synthesis build it let stand). On the new RTL the registered decode moved synthesis's worst path to the update's
operand select and the effort-2 build stood (G9), so it was left out. The ``scan_en`` budget needs a multicycle
inside ``clk_core`` with a proof, and it was left out with the small drives that depend on it.

L4 is G10 routed: 121,250 cells, 19,825 um2 in the flow's count, setup +10.4 ps and hold +8.0 ps after the closure
ECO, no router violation.

.. list-table:: Project checks of L4 (``make checks``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16 of 16 chains, 29,100 flops, 1,818 to 1,819 a chain, 1,966 shift cycles
   * - four-state simulation
     - 1,025 output beats known and as expected, no unknown control output in 11,227 cycles
   * - bank read latency
     - 5 cycles, limit 5
   * - clock insertion and skew
     - 326.9 ps and 58.4 ps at SS, 229.8 ps and 49.7 ps at FF
   * - SLVT share, utilization
     - 19.3%, 47.9%
   * - timing models
     - 0.87 ps worst at SS and 0.46 ps at FF, within 3 ps

Record run R32
--------------

``signoff run signoff/unwrap.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record``
on L4: 8 checks passed and ``runs/signoff.csv`` was written again::

    PASS  power        3 of 3 items passed, 1664 s
    PASS  routing      6 of 6 items passed, 2220 s
    figures: bench_region_cycles=32131 synth_cells=1.1196e+05 die_area_um2=70084 core_area_um2=67801 cell_area_um2=19835
      wire_length_um=7.7267e+05 power_mw=87.942 period_ns=0.889 setup_slack_ns=0.01076 hold_slack_ns=0.007991

.. list-table:: L3 (R30) against L4 (R32)
   :header-rows: 1

   * - Figure
     - L3
     - L4
   * - synthesized cells
     - 117,504
     - 111,965
   * - standard-cell area, um2
     - 20,057.9
     - 19,835.1
   * - wire length, mm
     - 814.1
     - 772.7
   * - power at TT, mW (standard cells)
     - 87.86 (46.29)
     - 87.94 (46.36)
   * - setup at SS, func and shift
     - +12.4 ps, +5.11 ns
     - +10.8 ps, +5.06 ns
   * - hold at FF
     - +8.1 ps
     - +8.0 ps

The worst setup path at SS runs inside a transform multiplier (``g_lane[1]``, level 5, ``direction`` to ``kept[8]``),
and the worst hold at FF is a scan hop between two table registers of another.

Release run R33
---------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of ``da3f968`` rebuilt L4 bit for bit (final
netlist SHA-256 c5f4f8c340752d83, the working tree's) and ran every check and then the project checks, in 146
minutes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unwrap: 31 passed; not applicable: frozen, antenna, levels

- goals: ``cell_area_um2`` 19835 (at most 19856), ``bench_region_cycles`` 32131 (at most 40000)
- ir: 1.01% on VDD and 1.07% on VSS; clocks: 12.0 ps of skew over the 155 port registers at SS, mean 286.6 ps
- mutants 29 of 30 (survivor 21) and control 20 of 20; lines 98.1%, branches 97.5%; gate-level runs 24 of 24
- rtl: 2,397 of 88,627 compare points rest on random cycles, as in R31
- the project checks gave the figures of ``make checks`` on L4 above
