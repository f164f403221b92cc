Transform engine
================

Each lane holds one ``unwrap_dct`` (``g_lane[*].u_lane.u_dct``). It takes one 16-bit sample a cycle and gives the unnormalized
64-point DCT-II (``mode`` 0) or DCT-III (``mode`` 1) of every line, scaled down by ``shift`` and saturated to 16 bits.
The samples enter the DCT-II, and leave the DCT-III, in Gray-code order. The coefficients leave the DCT-II, and enter
the DCT-III, with the even ones first. The bit-exact model is ``model/dct.py``, and the secant tables in
``rtl/unwrap_dct_coefficients.svh`` are written from it by ``model/gen_dct_tables.py``.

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

* The samples arrive in Gray-code order, so that slot ``n XOR (n >> 1)`` of a line holds ``x[n]``. In this order
  ``x[n]`` and ``x[M-1-n]`` are exactly M/2 slots apart at every level, and each half of a block is again in
  Gray-code order. The crossbar reads the samples in this order, so the engine needs no order converter.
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
* The DCT-III rounds its results to 16 bits as they leave level 64. They leave in the Gray-code order of the samples,
  and the lane puts each one in its natural place in the word it writes.

.. list-table:: Units in DCT-II order
   :header-rows: 1

   * - Unit
     - Function
     - Words
     - Latency, DCT-II
     - Latency, DCT-III
   * - 0, 2, 4, 6, 8, 10
     - butterflies of 64, 32, 16, 8, 4, 2
     - 32, 16, 8, 4, 2, 1
     - M/2 + 1
     - M/2 + 1
   * - 1, 3, 5, 7, 9, 11
     - secant multipliers of the same levels
     - none
     - 2
     - 2
   * - 12, 14, 15, 19, 20
     - odd sums of index bits 4, 3, 2, 1, 0, partners 1, 2, 1, 2, 1 slots away
     - 1, 2, 1, 2, 1
     - distance + 1
     - 1
   * - 13, 16, 17, 18
     - swaps of slot bits (2, 0), (4, 2), (2, 0), (3, 1)
     - 3, 12, 3, 6
     - 3, 12, 4, 6
     - 3, 12, 4, 6

Butterflies, multipliers, odd sums and swap 17 register their outputs. The other three swaps do not, and no two of them
are neighbours, because that would close a loop through their input selects. An odd sum takes fewer cycles in DCT-III
than in DCT-II, so DCT-III coefficients wait 7 cycles (16 bits wide) before their first unit and both modes have the
same latency.

The flip-flops of the library have only an inverted output. Every delay line therefore stores alternate stages
inverted, its last stage included, so that a line needs no inverters.

Sample and coefficient order
----------------------------

Samples are in Gray-code order in both modes: sample n is in slot ``n XOR (n >> 1)``, so slots 0 to 7 carry samples
0, 1, 3, 2, 7, 6, 4, 5. This holds for the DCT-II input, counted from ``in_first``, and for the DCT-III output, counted
from ``out_first``. Coefficients are in even-then-odd order: slot t of a line carries coefficient
``2 (t mod 32) + t / 32``, which is ``X[0], X[2], ..., X[62]`` in slots 0 to 31 and ``X[1], X[3], ..., X[63]`` in
slots 32 to 63. Coefficient k is in slot ``k / 2 + 32 (k mod 2)``. This holds for the DCT-II output and the DCT-III
input. The model gives the orders as ``sample_order()`` and ``coef_order()``. Its ``dct2`` and ``dct3`` take and return
natural order, and ``engine`` applies the stream orders.

Memory words keep their samples in natural order. Each run of eight slots is one word of the line: slots 8j to 8j + 7
carry word ``P(j)``, where ``P`` undoes the three-bit Gray code (0, 1, 3, 2, 7, 6, 4, 5 for j = 0 to 7), and slot
8j + i carries field ``P(i)`` of that word, inverted (XOR 7) where ``P(j)`` is odd. The crossbar reads the words of
pass A in this order and takes their fields from the lane's word register in it, and the transpose tile of pass B is
loaded in it. The lane writes each DCT-III result into its natural field. The last result of a word belongs in field
5 or 2, so the lane holds all eight fields in registers, where seven served for natural order.

Arithmetic
----------

Internal values are 24-bit two's-complement integers. The DCT-II keeps 1 fraction bit and the DCT-III 7. Every stored
result saturates to 24 bits, and the model saturates at the same points.

.. list-table:: Rounding and saturation points
   :header-rows: 1

   * - Point
     - Operation
   * - DCT-II entry
     - ``x << 1`` (exact)
   * - DCT-III entry
     - ``X << (7 - f)``, and ``X[0] << (6 - f)`` (exact), with f the fine bits of the coefficient
   * - butterfly sum and difference
     - ``sat24(a + b)``, ``sat24(a - b)``
   * - multiplier output
     - ``sat24(rnd(v m, s))``, with the mantissa m and shift s of the slot
   * - odd sum
     - ``sat24(a + b)``
   * - engine output
     - ``sat16(rnd(v, 1 + shift))`` in DCT-II, ``sat16(rnd(v, 7 + shift - g))`` in DCT-III, with g the fine bits
       that a line of pass C keeps (0 in pass D)

Here ``rnd(v, s)`` divides by 2^s and rounds to nearest with ties away from zero. It is formed as
``(v + 2^(s-1) - [v < 0]) >> s``.

In pass C the coefficients come from the eigenvalue scaling with up to five more fraction bits (Phase unwrapper plan,
Arithmetic, Transform and eigenvalues), and the DCT-III entry takes them off. With ``fine_on`` high, coefficient k of
column l enters with f = F(max(k, l)), where F is 1, 1, 2, 3, 4 and 4 for indices 0 to 5 and 5 above. Coefficient 1
of column 0 and coefficient 0 of column 1 are the exception and enter with f = 0. The shift is exact because f is at
most 5 and the DCT-III keeps 7 fraction bits. The result of column l keeps G(l) fraction bits, where G is 0, 0, 1, 2,
3 and 3 for indices 0 to 5 and 4 above. Pass D takes them off. With ``fine_on`` low, coefficient k enters with
f = G(k) and the result keeps none. F and G are ``FINE_BY_INDEX`` and ``COLUMN_FINE_BY_INDEX`` in ``model/eigen.py``,
and ``fine_entry`` and ``column_fine_entry`` in ``rtl/unwrap_eigen_fine.svh``.

The engine decodes F(k), or G(k) in pass D, from the slot at the entry, where coefficient k sits in slot
``k / 2 + 32 (k mod 2)``. The lane gives G(l) on ``fine_line`` and the low bit of l on ``fine_odd``. F(l) is G(l) + 1
at every index, and G(l) is 0 only in columns 0 and 1, where ``fine_odd`` selects the coefficient without fine bits.
The engine checks at elaboration that this decoding gives ``fine_bits(k, l)`` of the same include for every k and l.
The lane moves both ports on at the next line's ``in_first``, while the last 7 coefficients of the line still wait in
the entry delay, so the engine takes them when the line's first coefficient reaches the entry and holds them for the
line. Two lines are in flight at a time, so the output shift ``7 + shift - G(l)`` travels with its line. It is set
aside 64 cycles after the line's first coefficient enters and taken up by the output rounding at the line's first
result.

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

Inputs to the passes are 16-bit. The bounds below divide the 24-bit limit of 2^23 - 1 by the largest sum of the
absolute coefficients of an intermediate value, in internal LSB for each input LSB. In the DCT-II that sum is 231.05,
so no intermediate value of a 16-bit line passes 0.903 of the limit, rounding included, and the DCT-II cannot
saturate inside. In the DCT-III the entry shifts set the sum. It is 629.48 in pass D, so nothing saturates for a line
within ±13,326. In pass C it is 442.66 in column 0 and 332.83 in column 1, which give ±18,950 and ±25,204, and at
most 252.84 in the other columns, whose 16-bit lines never saturate. White lines go much further. Those of pass D
start to saturate at about 0.7 of full scale and those of column 0 at about 0.9, and none of 1,000 full-scale white
lines of column 1 saturates.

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
   * - ``fine_on``
     - 1
     - DCT-III lines of pass C (high) or pass D (low), held for a pass
   * - ``fine_line``
     - 3
     - G(l) of the column l on ``in_data``, read 7 cycles after its ``in_first``
   * - ``fine_odd``
     - 1
     - low bit of l, read with ``fine_line``
   * - ``in_valid``, ``in_first``, ``in_data``
     - 1, 1, 16
     - one sample a cycle, ``in_first`` on slot 0 of each line
   * - ``out_valid``, ``out_first``, ``out_data``
     - 1, 1, 16
     - the same pattern, ``DCT_LATENCY`` cycles later
   * - ``early_valid``
     - 1
     - ``out_valid``, ``EARLY_CYCLES`` cycles earlier

* ``DCT_LATENCY`` (``unwrap_dct_pkg``) is 121 cycles, from a sample on ``in_data`` to its result on ``out_data``, in
  both modes. The engine checks at elaboration that it matches the unit latencies.
* A pass is 64 n consecutive valid cycles (n = 1 to 16). The next pass, and any change of ``mode``, ``shift`` or
  ``fine_on``, must wait for at least ``DCT_LATENCY`` cycles with ``in_valid`` low. These three may change in the first
  cycle of the new pass.
* A slot counter restarts at every ``in_first``. Each unit decodes its controls a cycle ahead from the counter plus one,
  with a fixed offset per mode. That slot is wrong only in the first cycle of a pass, when no unit but the butterfly of
  level 64 (unit 0) holds data of the pass, so that unit alone decodes from the restarted slot and the ``mode`` port.
* ``out_data`` is the output rounding register in both modes.
* ``out_valid`` is ``in_valid`` delayed by ``DCT_LATENCY``, kept by one timer for its rise and one for its fall.
  ``out_first`` marks every 64th valid cycle from the rise.
* ``early_valid`` rises and falls when the same timers reach ``EARLY_CYCLES + 1``, so it leads ``out_valid`` by the
  parameter ``EARLY_CYCLES`` (0 to ``DCT_LATENCY - 3``). The lane sets it to 7 and counts the coefficients on it, so
  that the eigenvalue scaling has the indices of each coefficient 7 cycles before the coefficient itself.
* ``rst`` clears the slot counter, the timers, ``early_valid``, ``out_valid`` and ``out_first``. Lines in flight are
  dropped. A pass may start in the first cycle after the reset ends, because the datapath holds no state across lines.

Cost
----

.. list-table:: Storage of one lane
   :header-rows: 1

   * - Group
     - Words
     - Width
   * - butterfly lines
     - 63
     - 24
   * - odd-sum and swap lines
     - 31
     - 24
   * - DCT-III entry delay
     - 7
     - 16

The engine has six multipliers of 24 bits by 14 to 16 bits. Each spends half of every block on secants, which makes
three secant products a sample. Taking the samples in Gray-code order saves an order converter, whose 31 words of 16
bits, three output registers and controls take 553 flip-flops and 192 um2 a lane.

Accuracy
--------

We measure the error at the shifts of the passes (DCT-II at 4, DCT-III at 0) against the exact transform in double
precision, rounded, over outputs whose exact value fits 16 bits. Each line is the inverse transform of a random result
within ±4096 at that shift, one eighth of full scale, rounded to integers, and the DCT-III coefficients carry no fine
bits (``python3 model/dct.py 3000``).

.. list-table:: Error at the pass shifts, 3,000 lines a mode
   :header-rows: 1

   * - Mode
     - Largest error (LSB)
     - Outputs above 2 LSB
     - RMS error (LSB)
   * - DCT-II at shift 4
     - 1
     - 0 of 192,000
     - 0.125
   * - DCT-III at shift 0
     - 2
     - 0 of 192,000
     - 0.287

The DCT-III sets the widths. Its largest secants act on values that are already rounded, and the 7 fraction bits keep
that error within 2 LSB.

Verification
------------

``tests/unit/dct/run.sh`` lints the engine, builds its testbench and replays vectors from ``tests/unit/dct/vectors.py``.
The vectors script first checks the width and fraction bits of ``unwrap_dct_pkg`` against the model. Its lines are
drawn in natural order and enter the engine in the stream orders above. The bench checks
``out_valid`` and ``out_first`` on every cycle and ``out_data`` on every valid one, against ``model/dct.py``, and
``out_valid`` against ``early_valid`` 7 cycles before, with ``EARLY_CYCLES`` at 7 as in the lanes.

The vectors hold, in each mode, 160 random lines (120 over the full range and 40 within ±512), 60 lines whose result
spans the 16-bit range at the pass shift, 60 at one eighth of it and 147 directed ones: impulses at every position, full
scale of both signs, alternating and constant lines, the sign pattern of every cosine row and six cosine lines. The
DCT-II lines run in thirds at shifts 4, 2 and 0, and the DCT-III lines two thirds at shift 0 and one third at 3, with
24 more lines a mode at one of the shifts 1, 5, 6 and 7. They run in passes of 1 to 16 lines with flushes of exactly
``DCT_LATENCY`` and longer.

Most DCT-III passes run with ``fine_on`` high, on columns drawn so that every value of G has at least 20 lines, and at
least 20 lines run with ``fine_on`` low. Two passes of 26 lines hold every ordered pair of G values on consecutive
lines and drive the right ``fine_line`` and ``fine_odd`` only in the cycle they are read. The 16 lines of pass C of each
lane follow. At least 10 lines of each of columns 0 and 1 must come out differently from f = F(max(k, l)) without the
exception. No DCT-II line can saturate inside, and the script requires internal saturations on lines of pass C and of
pass D and output saturations in all three. A reset in mid-pass is followed at once by a new pass. The script then
changes one expected sample and requires the bench to fail.
