Transform engine
================

Each lane holds one ``unwrap_dct`` (``g_lane[*].u_lane.u_dct``). It takes one 16-bit sample a cycle and gives the unnormalized
64-point DCT-II (``mode`` 0) or DCT-III (``mode`` 1) of every line, scaled down by ``shift`` and saturated to 16 bits.
The coefficients leave the DCT-II, and enter the DCT-III, with the even ones first. The bit-exact model is
``model/dct.py``, and the secant tables in ``rtl/unwrap_dct_coefficients.svh`` are written from it by
``model/gen_dct_tables.py``.

Algorithm
---------

We use Lee's factorization. For a block of size M it splits the DCT-II into two of size M/2:

* ``G[n] = x[n] + x[M-1-n]`` and ``h[n] = rnd((x[n] - x[M-1-n]) s_M[n])`` for n < M/2, with the secant
  ``s_M[n] = 1 / (2 cos(pi (2n+1) / 2M))``.
* ``X[2k] = DCT-II(G)[k]`` and ``X[2k+1] = H[k] + H[k+1]``, where ``H = DCT-II(h)`` and ``H[M/2] = 0``.

The DCT-III is the transpose, with ``X[0]`` at full weight:

* ``E = DCT-III(X[2k])`` and ``O' = DCT-III(X[2k+1] + X[2k-1])``, where ``X[-1] = 0``.
* ``O[n] = rnd(O'[n] s_M[n])``, ``y[n] = E[n] + O[n]`` and ``y[M-1-n] = E[n] - O[n]``.

Six levels (M = 64 down to 2) take 192 secant products a line, which is three a sample. The engine halves ``X[0]`` as it
enters, which gives the DCT-III of the specification, ``y[n] = X[0]/2 + sum_{k>0} X[k] cos(pi (2n+1) k / 128)``.

Pipeline
--------

The units form one delay-feedback pipeline. DCT-II runs through them in the order of the table below and DCT-III through
the same units in the opposite order, so both modes share every register. Every unit takes its input from one
neighbour or the other by the mode.

* The order converter puts the samples in Gray-code order, so that slot ``n XOR (n >> 1)`` of a line holds ``x[n]``.
  Unit i exchanges the halves of every block of 2^(i+1) slots whose slot bit i+1 is set. In this order ``x[n]`` and
  ``x[M-1-n]`` are exactly M/2 slots apart at every level, and each half of a block is again in Gray-code order.
* A butterfly of size M delays the first half of each block by M/2 cycles in a plain delay line. In the second half
  each sample meets its partner at the end of the line. The sum leaves at once, and the difference takes the free place
  and leaves M/2 cycles later. The DCT-III pairs ``E[n]`` with ``O[n]`` in the same way, so the butterfly does not
  depend on the mode.
* A multiplier follows each butterfly in DCT-II order. Over each block it multiplies the first half by 1.0 and slot
  M/2 + u by the secant of index ``n`` with ``u = n XOR (n >> 1)``, in both modes.
* The levels leave the DCT-II in bit-reversed order (slot bit 5-i holds index bit i). Five odd sums form
  ``X[2k+1] = H[k] + H[k+1]`` of all levels on this stream, and four swaps of two slot bits between them keep every
  partner one or two slots later. The DCT-III forms the transposed sums, which add each value to its partner one or two
  slots later.
* The DCT-III rounds its results to 16 bits as they leave level 64, before the order converter, which is therefore 16
  bits wide in both modes.

.. list-table:: Units in DCT-II order
   :header-rows: 1

   * - Unit
     - Function
     - Words
     - Latency, DCT-II
     - Latency, DCT-III
   * - 0 to 4
     - order converter, bits 0 to 4, 16 bits wide
     - 1, 2, 4, 8, 16
     - 2, 2, 5, 8, 17
     - 2, 2, 5, 8, 17
   * - 5, 7, 9, 11, 13, 15
     - butterflies of 64, 32, 16, 8, 4, 2
     - 32, 16, 8, 4, 2, 1
     - M/2 + 1
     - M/2 + 1
   * - 6, 8, 10, 12, 14, 16
     - secant multipliers of the same levels
     - none
     - 2
     - 2
   * - 17, 19, 20, 24, 25
     - odd sums of index bits 4, 3, 2, 1, 0, partners 1, 2, 1, 2, 1 slots away
     - 1, 2, 1, 2, 1
     - distance + 1
     - 1
   * - 18, 21, 22, 23
     - swaps of slot bits (2, 0), (4, 2), (2, 0), (3, 1)
     - 3, 12, 3, 6
     - 3, 12, 4, 6
     - 3, 12, 4, 6

Butterflies, multipliers, odd sums and converter units 0, 2 and 4 register their outputs. The other swaps and converter
units do not, and no two of them are neighbours, because that would close a loop through their input selects. An odd
sum takes fewer cycles in DCT-III than in DCT-II, so DCT-III coefficients wait 7 cycles (16 bits wide) before their first
unit and both modes have the same latency.

The flip-flops of the library have only an inverted output. Every delay line therefore stores alternate stages
inverted, its last stage included, so that a line needs no inverters.

Coefficient order
-----------------

Samples are in natural order in both modes. Coefficients are in even-then-odd order: slot t of a line carries
coefficient ``2 (t mod 32) + t / 32``, which is ``X[0], X[2], ..., X[62]`` in slots 0 to 31 and
``X[1], X[3], ..., X[63]`` in slots 32 to 63. Coefficient k is in slot ``k / 2 + 32 (k mod 2)``. This holds for the
DCT-II output, counted from ``out_first``, and for the DCT-III input, counted from ``in_first``. The model gives the
order as ``coef_order()``. Its ``dct2`` and ``dct3`` take and return natural order, and ``engine`` applies the stream
order.

Arithmetic
----------

Internal values are 22-bit two's-complement integers. The DCT-II keeps 1 fraction bit and the DCT-III 5. Every stored
result saturates to 22 bits, and the model saturates at the same points.

.. list-table:: Rounding and saturation points
   :header-rows: 1

   * - Point
     - Operation
   * - DCT-II entry
     - ``x << 1`` (exact)
   * - DCT-III entry
     - ``X << 5``, and ``X[0] << 4`` (exact)
   * - butterfly sum and difference
     - ``sat22(a + b)``, ``sat22(a - b)``
   * - multiplier output
     - ``sat22(rnd(v m, s))``, with the mantissa m and shift s of the slot
   * - odd sum
     - ``sat22(a + b)``
   * - engine output
     - ``sat16(rnd(v, f + shift))``, with f = 1 in DCT-II and 5 in DCT-III

Here ``rnd(v, s)`` divides by 2^s and rounds to nearest with ties away from zero. It is formed as
``(v + 2^(s-1) - [v < 0]) >> s``.

Each secant is a mantissa m with its top bit set and a shift s, worth ``m / 2^s``, so that every secant of a level has
the same relative precision. The even half of every block is multiplied by ``2^(b-1)`` at shift ``b-1``, which is exact.
The mantissa widths follow the error of the DCT-III, whose levels 64 and 32 act last, so that no later secant amplifies
their coefficient errors.

.. list-table:: Secant coefficients
   :header-rows: 1

   * - Level M
     - 64
     - 32
     - 16
     - 8
     - 4
     - 2
   * - Secants
     - 0.50 to 20.37
     - 0.50 to 10.19
     - 0.50 to 5.10
     - 0.51 to 2.56
     - 0.54 to 1.31
     - 0.71
   * - Mantissa bits b
     - 14
     - 15
     - 16
     - 16
     - 16
     - 16
   * - Shifts s
     - 9, 11 to 14
     - 11, 13 to 15
     - 13, 15, 16
     - 14 to 16
     - 15, 16
     - 15, 16

The multiplier forms the whole product and adds the rounding constant in its first stage, and keeps the bits above the
smallest shift of its level. The second stage shifts by the rest and saturates. Levels 64 and 32 look their table up a
cycle early, and the smaller levels decode it from a registered slot, so that synthesis folds their few constants into
the product.

Inputs to the passes are 16-bit, but nothing saturates for a DCT-II line within ±9,077 or a DCT-III line within
±1,609. These bounds come from the sum of the absolute coefficients of each intermediate value, which reaches 2^6.85
times the input amplitude in the DCT-II and 2^5.35 in the DCT-III. Random lines go much further. White DCT-II lines
start to saturate above half of full scale and white DCT-III lines at about one eighth of full scale.

Control
-------

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``clk``
     - 1
     - lane clock, gated at the lane
   * - ``rst``
     - 1
     - synchronous reset of the control registers
   * - ``mode``, ``shift``
     - 1, 3
     - transform and output shift, held for a pass
   * - ``in_valid``, ``in_first``, ``in_data``
     - 1, 1, 16
     - one sample a cycle, ``in_first`` on slot 0 of each line
   * - ``out_valid``, ``out_first``, ``out_data``
     - 1, 1, 16
     - the same pattern, ``DCT_LATENCY`` cycles later

* ``DCT_LATENCY`` (``unwrap_dct_pkg``) is 155 cycles, from a sample on ``in_data`` to its result on ``out_data``, in
  both modes. The engine checks at elaboration that it matches the unit latencies.
* A pass is 64 n consecutive valid cycles (n = 1 to 16). The next pass, and any change of ``mode`` or ``shift``, must
  wait for at least ``DCT_LATENCY`` cycles with ``in_valid`` low. ``mode`` and ``shift`` may change in the first cycle
  of the new pass.
* A slot counter restarts at every ``in_first``. Each unit decodes its controls a cycle ahead from the counter plus one,
  with a fixed offset per mode. That slot is wrong only in the first cycle of a pass, when no unit but converter unit 0
  holds data of the pass, so that unit alone decodes from the restarted slot and the ``mode`` port.
* ``out_data`` is the output rounding register in DCT-II and the register of converter unit 0 in DCT-III, selected by
  the registered mode.
* ``out_valid`` is ``in_valid`` delayed by ``DCT_LATENCY``, kept by one timer for its rise and one for its fall.
  ``out_first`` marks every 64th valid cycle from the rise.
* ``rst`` clears the slot counter, the timers and ``out_valid`` and ``out_first``. Lines in flight are dropped. A pass may
  start in the first cycle after the reset ends, because the datapath holds no state across lines.

Cost
----

.. list-table:: Storage of one lane
   :header-rows: 1

   * - Group
     - Words
     - Width
   * - butterfly lines
     - 63
     - 22
   * - odd-sum and swap lines
     - 31
     - 22
   * - order converter lines
     - 31
     - 16
   * - DCT-III entry delay
     - 7
     - 16

The engine has six multipliers of 22 bits by 14 to 16 bits. Each spends half of every block on secants, which makes
three secant products a sample. The figures below come from synthesis of ``unwrap_dct`` alone at the slow corner,
against an 889 ps clock with 400 ps input and 355 ps output delays, before scan insertion. The clock was also met at
720 ps, with 12,272 cells.

.. list-table:: Synthesis of one lane
   :header-rows: 1

   * - Cells
     - Flip-flops
     - Cell area (um2)
   * - 11,090
     - 3,463
     - 1,904

The multipliers take about 4,800 of the cells (930 to 950 each for levels 64 to 16, 840, 700 and 460 for levels 8, 4
and 2, synthesized alone) and the butterflies about 2,900 with their lines. Four lanes come to about 7,600 um2.

Accuracy
--------

We measure the error at the shifts of the passes (DCT-II at 3, DCT-III at 0) against the exact transform in double
precision, rounded, over outputs whose exact value fits 16 bits. Each line is the inverse transform of a random result
within ±4096 at that shift, one eighth of full scale, rounded to integers (``python3 model/dct.py 3000``).

.. list-table:: Error at the pass shifts, 3,000 lines a mode
   :header-rows: 1

   * - Mode
     - Largest error (LSB)
     - Outputs above 2 LSB
     - RMS error (LSB)
   * - DCT-II at shift 3
     - 1
     - 0 of 192,000
     - 0.261
   * - DCT-III at shift 0
     - 3
     - 11 of 192,000
     - 0.364

The DCT-III sets the widths. Its largest secants act on values that are already rounded, and the 5 fraction bits keep
that error near 2 LSB. One more bit in every word brings it to 2 LSB at most (RMS 0.307) for about 5% more cells.

Verification
------------

``tests/unit/dct/run.sh`` lints the engine, builds its testbench and replays vectors from ``tests/unit/dct/vectors.py``.
The vectors script first checks the width and fraction bits of ``unwrap_dct_pkg`` against the model. The bench checks
``out_valid`` and ``out_first`` on every cycle and ``out_data`` on every valid one, against ``model/dct.py``. The
vectors hold, in each mode, 160 random lines (120 over the full range and 40 within ±512), 60 lines whose result spans
the 16-bit range at the pass shift, 60 at one eighth of it and 147 directed ones: impulses at every position, full scale
of both signs, alternating and constant lines, the sign pattern of every cosine row and six cosine lines. They run at
shifts 0 and 3, with 24 more lines a mode at another shift, in passes of 1 to 16 lines with flushes of exactly
``DCT_LATENCY`` and longer. More than a quarter of the DCT-II lines and nearly half of the DCT-III lines saturate inside
the engine. A reset in mid-pass is followed at once by a new pass. The script then changes one expected sample and
requires the bench to fail.
