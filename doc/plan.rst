Phase unwrapper plan
====================

The block ``unwrap`` solves the weighted least-squares phase unwrapping problem for one 64x64 region at a time, by
preconditioned conjugate gradient (PCG) on the weighted discrete Laplacian, as in Ghiglia and Romero's method. The
unweighted Poisson solve (a 2-D DCT-II, division by the Laplacian eigenvalues and a 2-D DCT-III) is the preconditioner. It
runs on one clock, ``clk_core``, at 889 ps, as one flat block of standard cells with nine ``fakeram_256x128`` macros in ASAP7.
The ports, packets and status word are in ``doc/interface.rst``.

Problem
-------

For pixels ``a`` and ``n`` that share an edge, the edge weight ``e`` is the square of the smaller of their normalized quality
weights, and the wrapped phase difference is ``wrap(psi_a - psi_n)``. The unwrapped phase ``x`` minimizes the weighted sum of
squared differences between ``x_a - x_n`` and the wrapped differences over all edges inside the region. Its normal equations
are ``Q x = b``, where ``(Q v)_a = sum_n e_an (v_a - v_n)`` is the weighted Laplacian with no edges beyond the region's border
(Neumann boundary), and ``b_a = sum_n e_an wrap(psi_a - psi_n)``. ``Q`` has the constant vector in its null space, so the
solution is fixed only up to a constant; the preconditioner removes the mean of its output. Each edge's wrapped
difference is formed once (see Edge terms below), so ``b`` sums to zero over the region even where a difference is
exactly half a turn.

Region flow
-----------

A region goes through these passes. A pass streams all 4,096 pixels once. At L = 4 lanes a pass takes 1,024 cycles plus
its pipeline fill.

.. list-table::
   :header-rows: 1

   * - Pass
     - Work
     - Reads
     - Writes
     - Accumulates
   * - I
     - ingress at two pixels a cycle, track the largest weight and the pair minimums
     - none
     - ``w``, ``t`` (phase), ``x`` = 0, ``p`` = 0
     - largest weight, and the sum, nonzero count and largest of the pair minimums
   * - R
     - wrapped differences, edge weights, weighted sum: the right-hand side ``b``
     - ``t``, ``w``
     - ``r``
     - r.r, magnitude bits of ``r``
   * - A
     - DCT-II along rows
     - ``r``
     - ``t`` (row-major)
     - none
   * - B
     - DCT-II along columns, then division by the eigenvalues
     - ``t`` through the read tiles
     - ``t`` (column-major)
     - none
   * - C
     - DCT-III along columns
     - ``t``
     - ``t`` (column-major)
     - none
   * - D
     - DCT-III along rows, giving ``z``
     - ``t`` through the read tiles, ``r``
     - ``t`` (``z``, row-major)
     - r.z
   * - E
     - p = z + beta p, then q = Q p
     - ``t``, ``p``, ``w``
     - ``p``
     - p.q, magnitude bits of ``p``
   * - F
     - x = x + alpha p, r = r - alpha Q p (``Q p`` formed again)
     - ``x``, ``p``, ``r``, ``w``
     - ``x``, ``r``
     - r.r, magnitude bits of ``r``
   * - O
     - egress at four pixels a beat
     - ``x``
     - none
     - none

Passes A to F form one iteration. The sequencer runs I and R once, then iterations 1, 2 and so on, then O and the status
beat.

- beta = (r.z) / (r.z of the previous iteration) is formed after pass D from the second iteration on. In the first
  iteration pass E takes p = z and does not read ``p``.
- alpha = (r.z) / (p.q) is formed after pass E.
- A zero divisor (r.z of the previous iteration, or p.q) ends the solve at once with ``x`` as it stands. The iteration in
  which it happens is not counted.
- The residual is ``rnd(r.r, 2h)`` of the last pass R or F, at 2^-28 turn squared for every scale ``h`` (see
  Arithmetic, Scale). It goes into the status word.
- Before each iteration the scale ``h`` takes its step (see Arithmetic, Scale), which passes A, D and F apply to
  every ``r`` they read and pass E applies to ``p`` through beta.
- After pass F the solve ends as converged when the residual is at or below T x 2^12, or when the iteration count
  reaches the limit.

Pass R is not in the first plan of this block. It was added because pass I cannot know the region's largest weight before
the last pixel arrives (see the design review), and the residual is formed with weights normalized to it.

Arithmetic
----------

All values are two's-complement integers with a fixed binary point. Two operations are used at every stored result:

- ``rnd(v, s)`` is ``v / 2^s`` rounded to the nearest integer, ties away from zero (for ``s`` of 0 or less it is ``v * 2^-s``);
- ``sat16(v)`` clamps ``v`` to [-32768, 32767].

.. list-table:: Stored formats
   :header-rows: 1

   * - Quantity
     - Width
     - One LSB
     - Note
   * - phase ``psi``
     - 16, unsigned
     - 2^-16 turn
     - stored in ``t`` during pass I and R
   * - weight ``w``
     - 8, unsigned
     - 1/256
     - stored raw, normalized on use
   * - edge weight ``e``
     - 16, unsigned
     - 2^-16
     - formed on use, never stored
   * - ``r``
     - 27, signed, stored in 16 as a 13-bit mantissa and a 3-bit code
     - 2^-(21 + h) turn
     - saturating, see Scale
   * - ``t`` after A and B
     - 16, signed
     - scaled DCT coefficients
     - see the transform section
   * - ``z``, ``p``, ``x``
     - 16, signed
     - 2^-10 turn (Q6.10)
     - saturating
   * - ``q`` = Q p
     - 30, signed
     - 2^-(21 + h) turn
     - saturating, never stored
   * - r.z, p.q, r.r
     - 48, signed
     - 2^-(24 + h), 2^-(22 + h), 2^-(28 + 2h)
     - sums of the products (p.q of products rounded by nine bits), ``r`` read at 2^-(14 + h)
   * - alpha, beta
     - 24-bit mantissa, 8-bit signed exponent, sign
     - m x 2^-k
     - from the divider

Weight normalization
  Pass I finds the largest weight ``wmax`` of the region. The shift ``s`` is 0 when ``wmax`` is 0, and otherwise the number of
  leading zeros of ``wmax`` in 8 bits, so that ``wmax << s`` lies in [128, 255]. The gain
  ``g = floor(32640 / max(wmax << s, 128))``, at 2^-7, comes from a table of 128 entries indexed by bits 6 to 0 of
  ``wmax << s``. Every use of a weight takes the normalized weight ``v = rnd((w << s) g, 7)``, which never exceeds 255, and
  the largest normalized weight of a region is 253, 254 or 255.

  The solution of ``Q x = b`` does not change when all edge weights scale by one factor, but the fixed-point solve does:
  ``r``, ``z``, ``p`` and ``q`` all scale with the edge weights, and their rounding errors grow relative to them as the
  weights fall. The normalization therefore brings the largest weight of every region to full scale. Two regions whose
  weights differ by one factor get the same normalized weights, apart from the rounding of ``v``.

Scale
  ``r`` and ``q`` are held ``h`` bits finer than at ``h`` = 0 (see Stencil results), with ``h`` from 0 to 6. ``z``,
  ``p`` and ``x`` keep their formats, so ``z`` and ``p`` carry 2^h times their values at ``h`` = 0, and the rounding
  in the transform is 2^h times smaller against them. Alpha comes out 2^-h times as large, so the updates of ``x``
  and ``r`` keep their form. ``r`` and ``q`` follow the edge weights, so where most weights of a region lie well
  below its largest they lose bits at ``h`` = 0. Where a full-weight line or a steep ramp meets the weights, ``r``
  also needs range, and where ``r`` reaches its rails it is no longer ``b - Q x``. The scale is therefore chosen
  twice: once from the weights for pass R, then before every iteration from the ``r`` and ``p`` that are stored.

  ``r`` itself is held 7 bits finer than the transform reads it, at 2^-(21 + h), in 27 bits. The ends of a
  full-weight line set the largest ``r``, and the bulk of the region follows edge weights many times smaller, so a
  16-bit ``r`` at one scale cannot keep both. Each ``r`` is stored in 16 bits as a 13-bit mantissa ``m`` (bits 12
  to 0) and a code ``c`` (bits 15 to 13), worth ``m << 2c``. The code ``c0`` is the smallest whose mantissa holds
  the magnitude bits of ``v``, and ``m = rnd(v, 2 c0)``, so values of 12 magnitude bits or fewer are stored exactly
  and larger ones keep 11 or 12 significant bits. Where that rounding carries out of the mantissa (``v`` within half
  an LSB of ``4096 << 2 c0``), the next code holds the same value as ``m`` = 1024 (65,535 is stored as 1024 << 6).
  Every stored ``r`` is therefore ``v`` rounded to nearest, ties away from zero, at the scale of its code. Only at
  code 7, which has no next code, does ``m`` saturate at 4095, within 2^13 of the 27-bit rail.

  In pass I the ingress takes the smaller raw weight of each input pair (pixels 2b and 2b + 1, horizontal
  neighbours) and accumulates over the 2,048 pairs their sum ``M``, the count ``C`` of pairs whose smaller weight is
  not 0, and the largest of them, ``mmax``. At the end of the region the sequencer takes ``L(v)``, log2 of ``v`` in
  eighths of a bit: ``8 p + floor(v 2^(3 - p)) - 8``, where ``p`` is the place of the leading one of ``v``, so the
  three bits below the leading one, with zeros below ``v``'s last bit. The scale of pass R, ``h0``, is the number of
  the limits 2 and 6 that ``L(wmax) + L(C) - L(M)`` exceeds, and 0 where ``C`` is 0, held to
  ``floor((L(wmax) - L(mmax)) / 4)``. The limits stand for 2^(j/2 - 1/4), j = 1 and 2, so the count is
  ``log2((wmax C / M)^2)`` rounded to an integer and held to 2: the number of bits by which the square of the largest
  weight lies above a typical edge weight. The hold allows one bit of ``h0`` for each half bit by which every pair
  minimum lies below ``wmax``, so a region with full-weight edges inside its input pairs forms ``r`` at ``h0`` = 0.
  The pairs see no vertical edge and no edge between two pairs, so a full-weight line can run through a region at
  ``h0`` = 2. One edge of full weight then adds at most 65,025 x 32,768 / 2^9, about 2^22, to ``r``, whatever its
  difference, and the four edges of a pixel at most about 2^24, so ``r`` keeps off its 27-bit rails in pass R on
  every region. Pairs with a zero minimum are left out, so that a region masked by zero weights outside its valid
  area keeps ``h0`` = 0.

  Passes R and F also OR together, over every ``r`` they write, ``v`` or ``~v`` for negative ``v``, before its code.
  The bit length ``n`` of that OR is the magnitude bits of the largest ``r``, at most 26. Pass E does the same over
  every ``p`` it writes, giving ``n_p``, at most 15. Before the next iteration the sequencer sets the step
  ``j = min(21 - n, 14 - n_p)``, held so that ``h + j`` stays within 0 to 6, and ``h`` becomes ``h + j``. The first
  iteration has no ``p`` and takes ``n_p`` = 14, so it never steps up. Pass F of the iteration reads every stored
  ``r`` as ``r << j``, or as ``rnd(r, -j)`` for a step below 0, which is at least -6 because ``n`` is at most 26.
  Passes A and D read it once rounded at the transform's scale, ``sat16(rnd(r, 7 - j))``. ``n`` is taken before the
  code, whose rounding can add one bit (16,383 is stored as 1024 << 4), so a step leaves at most 22 magnitude bits,
  which the transform reads as at most 15 and which fit 16 bits. Five bits of ``r`` then stay free for the updates
  of pass F. Where a ramp crosses a full-weight line steeply, ``r`` grows in one update of pass F to
  several times its largest value: column 32 of 255 in weight 50 under a ramp of 0.1 turn a row and 0.3 a column
  takes the ``r`` of -832,239 at the column's top end to 6,230,492, 7.5 times its size, in the first iteration at
  ``h0`` = 2, 23 magnitude bits, and the next step takes ``h`` to 0. Where the step is held at ``-h``, fewer bits
  stay free, and where ``r`` then has more than 22 magnitude bits the transform's read saturates. That only bends the preconditioner for an
  iteration: ``r`` itself stays ``b - Q x`` as long as it keeps off its own rails. No ``r`` reaches its rails and no
  read of the transform saturates on any clean region of ``tests/model/test_accuracy.py``.

  The bound on ``p`` keeps the transform off its rails. Where ``r`` is smooth, ``z`` is many times larger than
  ``r``, because it carries the correction of ``x`` and not the residual. A step from ``r`` alone takes a smooth
  surface to ``h`` = 6 in its first iteration, where ``z`` holds half a turn, and a ramp down the rows lifts each
  row's mean of ``r`` past what coefficient 0 of pass A holds. ``p`` of the last iteration is the best measure of
  the next ``z`` that the block has, and 14 magnitude bits leave it one bit of headroom. No pass of the transform
  saturates on any clean region of ``tests/model/test_accuracy.py``.

  ``p`` of the last iteration is at the old scale, and r.z of the new one is 2^(2j) times as large against the old
  r.z, so the update of ``p`` takes the shift ``k + j`` (see Vector updates). The residual of a pass R or F is
  rounded with the ``h`` at which that pass wrote ``r``.

Edge terms
  For an edge between pixel ``a`` and its right or lower neighbour ``n``, ``e = min(v_a, v_n)^2``. In pass R the
  edge difference is ``d = wrap16(psi_n - psi_a)``, the 16-bit two's-complement difference, held at 17 bits. In passes E
  and F it is ``d = p_n - p_a`` at 17 bits. The edge adds ``-e d`` to pixel ``a`` and ``+e d`` to pixel ``n``. Each edge's
  difference is formed once, so a difference of exactly half a turn (``d`` = -32768) adds opposite amounts to its two pixels.

Stencil results
  ``S_a`` is the exact sum of the edge terms of pixel ``a`` (at most four). Pass R stores
  ``r_a = rnd(S_a, 11 - h)``, saturated to 27 bits, under its code. Passes E and F use ``q_a = rnd(S_a, 5 - h)``,
  saturated to 30 bits (for ``h`` of 5 and 6 a left shift). ``|S_a|`` stays below 2^34, so ``q_a`` saturates only
  where ``h`` > 0. ``q`` is kept at the scale of ``r``, 11 + h bits finer than ``p``. Below a full-weight line the
  bulk of the region follows edge weights many times smaller than the line's, and the step keeps ``h`` low for the
  line's ends, so a coarser ``q`` rounds away the bulk's second differences of ``p`` and puts that error into ``r``
  at every update of pass F. On a smooth search direction most second differences of ``p`` are 0 or ±1 LSB, and
  ``alpha`` and the update of ``r`` share the one ``q``.

Dot products
  r.z and r.r are exact sums of the exact products over the region, of ``r`` at 2^-(14 + h). r.z takes ``r`` as the
  transform reads it, ``sat16(rnd(r, 7 - j))`` of the stored value. r.r takes the ``r`` that pass R or F writes,
  before its code, as ``sat16(rnd(v, 7))``, so where ``r`` has more than 22 magnitude bits in the growth of pass F
  r.r lies below its exact value, and the convergence test and the residual of the status word read low for that
  iteration. p.q sums ``rnd(p_a q_a, 9)``, at 2^-(22 + h), because the exact products could overflow 48 bits. The
  products are rounded rather than truncated, because a bias of up to 511/512 LSB on each of 4,096 pixels would
  make alpha too large where p.q is small. Each sum fits 48 bits and never overflows. For p.q the bound is tight:
  4,096 products of 2^15 and 2^29 rounded by 9 give 2^47, one more than the largest value, but that needs ``p`` =
  -32,768 and ``q`` = -2^29 at every pixel, and a constant ``p`` gives ``q`` = 0. r.z and r.r sum products of two
  16-bit values and stay below 2^42.

Step scalars
  The divider returns, for a numerator ``N`` and a divisor ``D`` other than 0, a sign, a mantissa ``m`` and an exponent
  ``k``. For ``N`` = 0 it returns sign 0, ``m`` = 0 and ``k`` = 0. Otherwise ``k`` is the integer for which ``2^23 <= floor(|N| 2^k / |D|) < 2^24``,
  and ``m = floor((floor(|N| 2^(k+1) / |D|) + 1) / 2)``, the quotient rounded to nearest with ties away from zero; if that
  gives 2^24, ``m`` becomes 2^23 and ``k`` falls by one. The value is ``sign x m x 2^-k``, with ``k`` a signed 8-bit
  integer (-24 to 70 for 48-bit sums). ``scale(v, c, j)`` is ``rnd(sign x v x m, k + j)``. Where ``k + j`` is 0 or
  less, a nonzero product is at least 2^23 and lies far outside every result, so it only saturates the update.

Vector updates
  ``p = sat16(z + scale(p, beta, j))`` with the step ``j`` of the iteration, ``x = sat16(x + scale(p, alpha, 2))`` and
  ``r = r - scale(q, alpha, 2)``, saturated to 27 bits and then stored under its code.
  Alpha as computed from r.z (2^-(24 + h)) and p.q (2^-(22 + h)) is 4 times the step along ``p``, so both updates
  take the offset of 2, ``q`` being at the scale of ``r``. A nonzero product with alpha's mantissa is at least 2^23,
  beyond ``p`` and ``x`` but not beyond ``r``, so ``scale(q, alpha, 2)`` is exact down to ``k + 2`` = -3; from -4 the
  product lies beyond twice the range of ``r`` and only saturates the update.

Transform and eigenvalues
  The 1-D transforms are the unnormalized DCT-II, ``X[k] = sum_n x[n] cos(pi (2n+1) k / 128)``, and the DCT-III,
  ``y[n] = X[0]/2 + sum_{k>0} X[k] cos(pi (2n+1) k / 128)``, so that the DCT-III of the DCT-II is 32 times the input. The
  eigenvalue of coefficient (k, l) is ``4 - 2 cos(pi k / 64) - 2 cos(pi l / 64)``. The preconditioned residual is
  ``z = DCT-III_2D(DCT-II_2D(r) / lambda) / 1024``, and in integer units (``r`` at 2^-14 for ``h`` = 0, ``z`` at 2^-10)
  the shifts of the four transform passes and of the eigenvalue scaling add up to 14. The transform engine is defined,
  with every rounding and saturation point, in ``doc/transform.rst`` and bit-exactly by ``model/dct.py``. Its words
  are 24 bits wide, with 1 fraction bit in the DCT-II and 7 in the DCT-III, and every pass output is rounded once from
  them and saturated to 16 bits. It is close
  to the exact transform (1 LSB in DCT-II at shift 4, 2 LSB in DCT-III at shift 0) but not equal to it.

  Coefficient (k, l) leaves the eigenvalue scaling with ``f`` more fraction bits, which depend on ``m = max(k, l)``:
  1 for m of 0 or 1, 2 for m = 2, 3 for m = 3, 4 for m of 4 or 5 and 5 for m of 6 or more, but 0 for (0, 1) and
  (1, 0). Pass C's DCT-III takes them off again at its entry, which is exact (see the transform engine note,
  Arithmetic). The high-frequency coefficients are small after the division, and at 2^-8 they would keep one LSB or
  less, whose rounding would set the error wherever the weights vary. ``f`` is the most that keeps the scaling's
  right shift ``12 - lz - f`` at 0 or more, since ``lambda(0, m)`` has at most ``12 - f`` leading zeros in 24 bits.
  (0, 1) and (1, 0) have 12, and a fine bit there would also halve the range of the smoothest coefficients of a steep
  ramp.

  Pass C's output of column ``l`` keeps ``g`` fraction bits, one fewer than ``f`` from ``l`` = 2 on: 0 for ``l`` of 0
  or 1, 1 for 2, 2 for 3, 3 for 4 or 5 and 4 for 6 or more. Pass D's DCT-III takes them off at its entry for
  coefficient ``l``. Pass C's output is the DCT-III of a column of small, fine coefficients, and as integers it would
  round away what the bulk of ``z`` carries below a full-weight line.

.. list-table:: Scaling of the transform passes
   :header-rows: 1

   * - Pass
     - Operation
     - Output
   * - A
     - DCT-II of each row of ``rnd(r, 7 - j)``
     - ``sat16(rnd(X, 4))``
   * - B
     - DCT-II of each column, then the eigenvalue scaling
     - ``sat16(rnd(X, 2))``, then ``sat16(rnd(X / lambda, 8 - f))``; coefficient (0, 0) is 0
   * - C
     - DCT-III of each column ``l``, coefficient (k, l) entering as ``X / 2^f``
     - ``sat16(rnd(Y 2^g, 0))``, rounded from the engine's 7 fraction bits
   * - D
     - DCT-III of each row, coefficient ``l`` entering as ``X / 2^g``, giving ``z``
     - ``sat16(rnd(Y, 0))``, rounded from the engine's 7 fraction bits

Eigenvalue reciprocal
  The eigenvalue comes from one table, ``T[j] = round(2^20 (2 - 2 cos(pi j / 64)))``, read twice:
  ``lambda = T[k] + T[l]``, 24 bits. Its leading one is found (``lz`` leading zeros) and the 23 bits below it form the
  mantissa. Bits 22 to 17 of the mantissa index a seed table ``y0`` (12 fraction bits and the leading one), each entry
  chosen to minimise the worst error of the eigenvalues in its interval. One Newton step with a fixed bias follows:
  ``e = floor((2^36 - mant y0 + 120 x 2^14) / 2^14)`` at 2^-22, and ``y1 = (y0 << 8) + floor(y0 e / 2^14)`` at 2^-20,
  21 bits. The bias centres the step's error, which stays below 2^-15 for every (k, l) other than (0, 0). The output is
  ``sat16(rnd(c y1, 32 - lz - f))``, and coefficient (0, 0) gives 0. Exact ties occur (c = -4096 at (3, 14) is one),
  so the unit detects them and rounds them away from zero. ``model/eigen.py`` is the bit-exact definition.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - Ingress
     - ``u_ingress``
     - input register, packet parser, configuration, flags, fill of a short region, largest weight and pair minimums
   * - Sequencer
     - ``u_seq``
     - pass and iteration control, read address generation, the scale and its steps, the step-scalar divider ``u_div``,
       status word
   * - Crossbar
     - ``u_xbar``
     - nine bank controllers ``u_bank_w``, ``u_bank_r0`` to ``u_bank_x1``, crossbar registers, the code and scale step
       of ``r`` reads, the transpose tile, lane and raster input registers, write assembly with the code of ``r`` and
       the magnitude bits of ``r`` and ``p``
   * - Lanes
     - ``g_lane[0..3].u_lane``
     - DCT engine ``u_dct``, eigenvalue scaling ``u_eigen``, output word assembly
   * - Stencil
     - ``u_stencil``
     - edge weights, edge differences and the stencil sum at four pixels a cycle, with a row of line storage
   * - Vector unit
     - ``u_vector``
     - p, x and r updates (eight multipliers), three dot products into one 48-bit accumulator
   * - Egress
     - ``u_egress``
     - four-word FIFO, output and skid registers, status beat

Every unit has its own clock gate (``clock_gate``, the kit's ICG cell), enabled in the passes that use the unit and
whenever the unit's reset is asserted. The memories sit behind ``sram_256x128``.

Memories
--------

Each ``fakeram_256x128`` holds 256 words of 128 bits and takes one access a cycle. A vector word holds eight pixels of
16 bits, pixel ``8g + u`` of a row in bits ``16u + 15`` to ``16u``. A weight word holds sixteen weights of 8 bits.

.. list-table::
   :header-rows: 1

   * - Vector
     - Macros
     - Word of row ``i``, group ``g``
   * - ``w``
     - ``u_bank_w``
     - address ``4i + h`` for columns 16h to 16h+15
   * - ``r``, ``t``, ``p``, ``x``
     - two each (bank 0 and bank 1)
     - bank ``(i + g) mod 2``, address ``4i + floor(g / 2)``

Consecutive words of a row, and the same group of consecutive rows, lie in different banks.

A read takes five register stages from the bank's address register to the consumer's input register: the address
register drives the macro, the macro reads, the capture register at the channel mouth takes the data, the crossbar
register selects the bank, the lane word, tile or raster word register takes the word, and the lane or raster input
register takes one sample or four pixels. An assertion in ``u_xbar`` checks this on every lane read. A read always wins its
bank. Only the two ``t`` banks, which the lane passes read and write in place, have a one-entry write buffer, where a
write that meets a read waits for the next free cycle. The schedules below never bring a second write to these banks
while one waits, and an assertion checks that too. The seven other banks have no buffer, since no schedule brings a
write and a read to them in the same cycle, and each of them asserts this on every cycle. These banks have no write data
register either. The crossbar's data register of the vector drives their macro's data pins, because the writes of
``w``, ``r``, ``p`` and ``x`` come at least two cycles apart and the register holds its word through the access cycle.
Each of them asserts that the word at the pins in the access cycle is the word that came with the request.

Pass schedules
--------------

Every pass starts with ``tau`` = 0 at its first read. Raster passes (R, E, F, O) read words in row-major order, one word
of a vector every two cycles and one weight word every four, and feed four pixels a cycle to the stencil and the vector
unit. Lane passes (A to D) give each lane one line of 64 samples at a time. Lane ``l`` starts each line ``2l`` cycles after
lane 0, so the lanes' reads and writes never fall in the same cycle.

A lane has no output word register. It gives each word to the crossbar in the cycle of the word's last sample, from the
registers that hold the other seven samples, and the crossbar takes it into the write data register of ``t``. In pass D
the dot product reads each ``z`` word from that register, one half in each of the two following cycles, and the ``r``
reads are timed to meet it. The next lane word comes two cycles later at the earliest, and the assertion
``dz_word_held`` in ``u_xbar`` checks that no lane writes in the first of the two cycles.

The transform engines take samples in passes A and B, and give them in passes C and D, in Gray-code order (see the
transform engine note, Sample and coefficient order). Slots ``8j`` to ``8j + 7`` of a sample line carry word ``P(j)``
of the line, where ``P`` undoes the three-bit Gray code (0, 1, 3, 2, 7, 6, 4, 5 for ``j`` = 0 to 7), and slot
``8j + i`` carries field ``P(i)`` of that word, inverted (XOR 7) where ``P(j)`` is odd. ``G(j) = j XOR (j >> 1)`` is
the inverse, the slot of word ``j``. Coefficient lines keep the engine's even-then-odd order, in which ``t`` holds
them.

.. list-table::
   :header-rows: 1

   * - Pass
     - Read streams (read ``s`` at ``tau``)
     - Writes
   * - R
     - ``t`` word ``s`` at ``2s``; ``w`` word ``s`` at ``4s``
     - ``r`` from the stencil output, in raster order
   * - A
     - ``r`` row ``4m + l``, group ``P(j)`` to lane ``l`` at ``64m + 8j + 2l``
     - ``t`` row ``4m + l``, group ``g``, from lane ``l``
   * - B
     - ``t`` slot (row ``8 P(j) + u``, group ``floor(c / 2)``) to tile word ``i`` at ``64c + 8j + p``, where ``u`` is
       field ``P(i)`` of word ``P(j)`` as above, and ``p`` is ``i`` with its low bit inverted where
       ``i2 + i1 + floor(c / 2) + P(j)`` is odd
     - ``t`` column word (column ``4c + l``, rows ``8h`` to ``8h + 7``) into slot (row ``8h + 4 (c mod 2) + l``,
       group ``floor(c / 2)``)
   * - C
     - ``t`` column word (column ``4c + l``, block ``h``) to lane ``l`` at ``64c + 8h + 2l``
     - the same slot, in place
   * - D
     - ``t`` slot (row ``8 floor(m / 2) + u``, group ``g``) to tile word ``u`` at ``64m + 8g + (u XOR (g mod 2))``;
       ``r`` row ``4m + l``, group ``P(j)`` at ``64m + 8j + 2l + L_DCT + 15``
     - ``t`` (``z``) row ``4m + l``, group ``g``, from lane ``l``
   * - E
     - ``t`` and ``p`` word ``s`` at ``2s`` (``p`` not in the first iteration); ``w`` word ``s`` at ``4s + L_UPD``
     - ``p`` from the update output
   * - F
     - ``p`` word ``s`` at ``2s``; ``w`` word ``s`` at ``4s``; ``x`` and ``r`` word ``s`` at ``2s + L_ST``
     - ``x`` and ``r`` from the update output
   * - O
     - ``x`` word ``s`` whenever the egress has room for it
     - none

``L_DCT`` (121), ``L_EIG`` (3), ``L_ST`` (22) and ``L_UPD`` (3) are the latencies of the transform engine, the
eigenvalue scaling, the stencil and the update path. ``L_EIG`` counts from the coefficient. The eigenvalue scaling
forms the reciprocal from the indices ``(k, l)`` alone, and the lane gives them 7 cycles ahead of the coefficient,
because its coefficient counter runs on the engine's ``early_valid``, which the engine's timers raise and drop 7 cycles
before ``out_valid``. The assertions ``index_lead`` and ``early_fall`` in each lane check the lead.

The transpose tile has two sets of eight word registers, and each word's clock is gated by its own load. Tile ``n`` of
a pass, the reads at ``8n`` to ``8n + 7``, goes into set ``n mod 2``, and tile word ``i`` holds the lanes' step ``i``
(slot ``8j + i`` of the line in pass B, row ``u = i`` in pass D). Lane 0 takes step 0 of the first tile in the cycle
after the tile's last load, so the lanes read one set while the other is loaded. This puts the lanes of passes B and D
7 cycles (``TILE_WAIT``) later than a single set did, and the ``r`` reads of pass D and the ends of both passes move
with them. In pass B lane ``l`` takes field ``4 (c mod 2) + l`` of each tile word, and in pass D field
``4 (m mod 2) + l``. Four lanes use half of every tile, so every tile is loaded twice.

The load order of a tile is chosen for the banks and for the second set's timing:

- The bank of row ``8h + u``, group ``g`` is ``(u + g) mod 2``. Every tile starts in ``t0`` and alternates, so the tile
  reads at even ``tau`` go to ``t0`` and those at odd ``tau`` to ``t1``. In pass B, whose step order does not alternate,
  a tile swaps steps ``i`` and ``i XOR 1`` where needed (``p`` in the table). In pass D, tiles of odd groups load their
  rows in pairs swapped. A lane write that meets a read therefore waits one cycle in the bank's buffer.
- Counted from the load of position 0 of tile ``n``, lane 0 reads step ``i`` at ``8 + i`` cycles and lane 3 at
  ``14 + i``, and tile ``n + 2`` loads the same word of the same set at ``16 + p``. Both orders keep ``p >= i - 1``, so
  lane 3 reads every word at least one cycle before it is loaded again. Row order, which also alternates the banks,
  fails in the odd blocks of pass B: step 7 is then loaded at position 2, three cycles before lane 3 reads the word it
  replaces.

The assertion ``tile_overwrite`` in ``u_xbar`` checks at every tile load that all four lanes have read the word that
it replaces, and ``tile_read_loaded`` checks that every lane read finds a word loaded since that lane last read it.

In-place slot map
  After pass B, ``t`` holds column words: the word of column ``8g + u`` and rows ``8h`` to ``8h + 7`` lies in the slot
  that held row ``8h + u``, group ``g``. Each 8x8 tile is thus stored transposed in its own place. Pass C reads and writes
  each column word in its own slot. Pass D reads these slots as tiles and writes the rows of ``z`` back in row-major
  order. A slot is written in pass B or D only after the second of its two reads: the slot that lane ``l`` writes for an
  even line ``c`` or ``m`` is read for the last time by the next set of four lines. Counted between the bank's read and
  write requests, the write follows that read by

  - ``L_DCT + L_EIG - 43 + 2l + 8 (h - G(h)) - p`` cycles in pass B, for coefficient word ``h`` with low bit ``h0``,
    where ``p`` is the load position of step ``G(l XOR 7 h0)``, at least 60 (``h`` = 5, lane 0, odd group);
  - ``L_DCT - 43 + 2l - (l XOR (g mod 2)) + 8 (G(g) - g)`` cycles in pass D, for group ``g``, at least 53 (``g`` = 7,
    lane 0).

  The in-place margin is therefore 53 cycles. The assertion ``in_place_order`` in ``u_xbar`` checks at every write of
  pass B and D that the slot's second read has been issued, dated by the count of tile reads of the pass, and every
  bench run also checks the in-place passes through its bit-exact output.

Cycle budget
  Pass I takes 2,048 cycles at two pixels a cycle. Passes R, E and F take about 1,085 cycles, A and C about 1,190, B and D
  about 1,200, each division 30 cycles and pass O 1,024 cycles plus the status beat. The workload run measures a
  four-iteration region (``FIGURE region_cycles``) at 32,131 cycles.

Reset
-----

``rst_core_n`` is registered at the port, then passes two pipeline stages to the units' reset inputs; physical buffering
of the reset net is left to the layout. ``in_ready`` and ``out_valid`` are ANDed with the port register, so they fall at
the first edge that samples the reset. Every clock gate opens while its unit's reset is asserted. A unit therefore sees
its reset from the fourth edge after ``rst_core_n`` is first sampled low, and 8 cycles of reset leave every unit at least
four reset edges. Control registers (valid bits, counters, state) are reset; datapath registers are not. After the
reset is released, the units leave reset three edges later and ``in_ready`` rises one edge after that.

Scan and test
-------------

Full scan with 16 chains of 1,806 or 1,807 flops in release 2.0 (28,910 flops; 2,056 in releases 1.0 to 1.2). The chains are stitched after the first global placement, with the flops of
each clock gate's domain kept together: a domain's flops are walked up and down 32 strips of the core from west to east,
the domains follow each other by their mean x, and the walk is cut into 16 runs of equal length, each on the pair of pins
nearest to it. Once the clock tree is built, the inner flops of every chain are grouped by the leaf of the tree that
clocks them, so that nearly every hop stays under one leaf and sees no skew. The kit's scan flop has an inverting output
only, so every hop inverts. ``scan_en`` also drives the test enable of every clock gate, so all flops are clocked
during shift. The scan ports stand in the RTL with ``scan_out`` tied low until the chains are stitched.

Floorplan
---------

The outline is fixed at RTL freeze (commit ``86112ef`` for release 2.0) from a starting utilization of 46%. Synthesis
gives 114,351 cells and 16,443 um2; swapping every flip-flop for its scan twin brings the standard-cell area to
18,551 um2, and the nine macros add 12,640 um2 (16.72 x 84 um each). At 46% the core holds 67,801 um2, which at 1.25:1
and the kit's row and site pitch (0.27 and 0.054 um) gives 861 rows of 5,401 sites. Releases 1.0 to 1.2 had 918 rows
of 5,758 sites (core 310.93 x 247.86 um, die 79,500 um2), from release 1.0's netlist.

.. list-table:: Outline of release 2.0
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 291.654
     - 232.47
     - 67,801
   * - die (core plus 2.16 um on every side)
     - 295.974
     - 236.79
     - 70,084

- The macros stand in one band along the north edge of the core, west to east ``w``, ``r0``, ``r1``, ``t0``, ``t1``,
  ``p0``, ``p1``, ``x0``, ``x1``. ``w`` and the west macro of each pair are turned R180 and the east macro of each pair
  is mirrored (MX), so that each pair's pins face a shared channel and ``w`` faces its own. Nine macros and five
  channels of 14 um take 220.5 um of the 291.7 um core width; the rest, east of ``x1``, is logic area. The band is
  84 um tall, 36% of the core height.
- Rows stop 2 um short of every macro (the halo), which keeps the M4 pins free. Soft blockages cover the channels, so
  only the bank controllers and the buffers of their nets settle there. Global routing of the first placements found
  one track of overflow with the channels at 14 um.
- The bank controllers of the x pair (927 cells with 818 flops and gates, 256 of them read capture registers) are
  fenced into a 26 x 20 um box at the mouth of their channel before global placement, at 60% of its area. Left free, they settled east of ``x1``, the last macro
  of the band, and the 256 read-data nets crossed ``x1`` on M6. The other pairs have a macro to their east and settle
  at their mouths unaided. Global routing then holds back 20% of every layer (``runs/012_routing_capacity.rst``).
- Ingress and ``rst_core_n`` pins sit on the west edge below the band, egress pins on the east edge below the band,
  scan pins in pairs along the south edge (one pair in each sixteenth, the chains taken from west to east), and
  ``clk_core`` on the south edge 1 um from the southwest corner of the core.
- Signals route on M1 to M7 (clock on M4 to M7). The supply grid has rails on M1 and M2, straps on M5 (5.4 um pitch)
  and M6, and 1.6 um straps at 21.6 um pitch on M8 and M9, with the block's supply pins on M9. The M5 straps cross the
  macros and join their M4 supply bars.
- Taps are placed every 25 um, inside the kit's 30 um limit.

Power
-----

Release 1.0 (run R16) takes 131.05 mW at TT on the workload, 95.05 mW from the Liberty views and 36 mW from the 4 mW
that sign-off adds to each macro. The table gives R16's power by group, as sign-off's ``power`` check gives it per
instance. The duties are the share of the workload's 65,375 cycles in which a signal is high, from an RTL run of the
bench's ``workload`` test.

.. list-table:: Power of R16 by group
   :header-rows: 1

   * - Group
     - Instances
     - mW
   * - flip-flops
     - 32,896
     - 38.35 (35.02 internal)
   * - SRAM macros
     - 9
     - 28.94 (27.25 internal)
   * - combinational cells
     - 102,920
     - 15.50
   * - clock tree buffers
     - 796
     - 10.93
   * - other buffers
     - 4,324
     - 1.31
   * - clock gates
     - 10
     - 0.03

Most of the power is clock power: the flip-flops' internal power is that of their clock pins, and the macro's view
charges 1.345 pJ on each edge of its clock whatever ``ce_in`` is, about 3.0 mW a macro at 889 ps. The crossbar's clock
gate is open in 99.9% of the cycles, so every macro and every register of the crossbar and the banks sees nearly every
edge, while a macro is enabled in 7.8% (``w``, ``x0``, ``x1``), 9.4% (``p0``, ``p1``), 13.3% (``r0``, ``r1``) and 32.9%
(``t0``, ``t1``) of the cycles.

Release 1.1 gates clocks where the registers load rarely, in the order of the gain. Cycle ``k`` below is the
cycle in which a bank takes a request, so ``pin_ce`` and ``pin_we`` are high in cycle ``k + 1`` and the macro is
clocked at the end of it.

.. list-table:: Power changes of release 1.1
   :header-rows: 1

   * - Change
     - Predicted gain
     - Cost
   * - P1. Each bank gates its macro's clock with ``pin_ce``.
     - 23.1 mW, the macro's clock pin at 1.35 enabled macros on average instead of 9. All of it rests on the clock-pin
       energy of the macro's placeholder view.
     - 9 clock gates, each with a BUFx12 at the macro's clock pin, since the gate alone drives the 25 fF pin with a
       329 ps slew at SS. The branch is aimed 20 ps ahead of the crossbar's mean register arrival, as before, for the
       macro's 50 ps hold time.
   * - P2. Each bank gates its write data register (128 bits, enable in cycle ``k``: no read and a buffered or new
       write), its write buffer (136 bits, enable: a write that must wait) and its read capture register (128 bits,
       enable ``read_done``, high in cycle ``k + 2`` after a read).
     - 4.4 mW of the banks' 5.2 mW of flip-flop power (duties 1% to 20%), and the tree's leaves behind them.
     - 27 clock gates. The write data enable is a few gates from the read and write requests.
   * - P3. The crossbar gates its stage 3 registers by bank valid (5 x 128 bits, duties 7% to 39%), each of the eight
       tile words by its own write (128 bits, 3.1%), each lane word register by its take (129 bits, 3.1%) and the
       raster word registers by their valids (5 x 128 bits, 7% to 39%).
     - 3.4 mW of the crossbar's 6.25 mW of flip-flop power, by the banks' 1.33 uW saved for each gated flop.
     - 22 clock gates, enables one register and a small decode deep.
   * - P4. The transform engines' delay lines stop while no sample is in flight inside a lane pass.
     - 0.8 mW at most: a lane holds samples in flight in about 96% of the cycles that its gate is open.
     - a valid count per lane. Not planned.

Every new gate is instantiated as the kit's ICGx1 behind ``clock_gate``. The layout sizes the gates of the 128-bit
groups up (to ICGx8DC for most) and builds a buffer level behind each, since the group's clock pins exceed the
gate's load limit. The macros' gates stay ICGx1 and drive a BUFx12 each. P1 to P3 predict 131.05 - 23.1 - 4.4 - 3.4 - (about
1.5 from the tree) = 98.7 mW in total (target 111.4 mW) and 66.1 - 9.3 = 56.8 mW for the standard cells (target
59.5 mW). These figures are estimates on the macro's placeholder view, which has one typical corner and charges the
same clock energy with ``ce_in`` low as high. Without P1, the total falls to about 121.8 mW only, so the total target
is met through the placeholder's clock-pin energy alone. No other change in this list closes that gap, and with a
macro view whose clock energy is small while ``ce_in`` is low, the total target would stay open at that figure.

Release 1.1's release run R17 measured 96.94 mW in total and 55.43 mW for the standard cells, and the SRAM group
fell by 23.4 mW (``runs/015_power_release_1_1.rst``).

Every new gate's test enable is ``scan_en``, so all flops are clocked in shift. A gated register keeps its word between
loads where it reloaded an unread word before, so the ports see the same beats in the same cycles. Two assertions in
the bank check that the write data register holds the word of the write at the pins and that the capture register
holds the word that the macro read. The chains are stitched by gate domain as before, and the clock tree is built again
with the new gates near their registers, aiming at an insertion delay of 330 ps or less at SS.

Spare cells
-----------

Release 1.1 has no spare cells, so a functional change after tape-out would need new base layers. From release 1.2 the
base layout carries clusters of spare cells, and a change that they can serve is made in the metal and via layers
alone.

A cluster on the grid holds 20 gates, one scan flop and two tie cells, all RVT, whose leakage is the lowest of the three
flavours. A cluster in a macro channel holds the same gates and ties without the flop (see Rule and spread). The kit has
no multiplexer cell, so an AO22 with an inverter on the select stands in for one.

.. list-table:: Cluster of spare cells
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2``, ``BUFx2``
     - 2, 1
     - inversion, buffering of a new load
   * - ``HB1xp67``
     - 1
     - hold delay on a new short path
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - simple gating
   * - ``NAND3x1``, ``NOR3x1``, ``AND2x2``
     - 1 each
     - wider terms, true-polarity gating
   * - ``OR2x2``
     - 2
     - true-polarity gating, the hold term of a field bit
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``AOI22x1``, ``AO22x1``
     - 1 each
     - and-or terms, a multiplexer with an inverter
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - counters, comparators, parity
   * - ``SDFHx1``
     - 1 (none in a channel)
     - a register bit
   * - ``TIEHIx1``
     - 1
     - a new constant 1
   * - ``TIELOx1``
     - 1
     - holds every spare input low

A grid cluster is 9.56 um wide and 2.58 um2 in area, a channel cluster 8.21 um and 2.22 um2, each in one row. Every
spare input sits on the cluster's tie-low net, every output is free, and the gates are dont_touch.

Mix from likely changes
~~~~~~~~~~~~~~~~~~~~~~~

The mix is derived from the changes that this block is most likely to need after tape-out. The table gives each on one
bit, in the kit's cells. The scan flop has an inverting output only, so a new register's value arrives complemented and
the gates are chosen for that.

.. list-table:: Likely changes and the cells each takes on one bit
   :header-rows: 1

   * - Change
     - Cells
   * - status or configuration field bit, set by an event and shown on a status beat (ECO 1's form)
     - ``SDFHx1``; ``AND2x2`` for the reset; two ``OR2x2`` for the qualifier and the hold term; ``OAI21x1`` into the
       port
   * - configuration bit loaded on a write strobe
     - ``SDFHx1``; ``AO22x1`` to load or hold; two ``INVx2`` for the strobe and the flop's output
   * - counter bit, incremented on an event, with synchronous reset
     - ``SDFHx1``; ``XNOR2x1`` for the sum; ``NOR2x1`` (``NOR3x1`` from the second bit) for the carry; ``AND2x2`` for
       the reset
   * - comparator of a 2-bit field with another
     - ``XOR2x1``, ``XNOR2x1``, ``INVx2``, ``NOR2x1``
   * - comparator of a 4-bit field with a constant
     - two ``INVx2`` for the zero bits, two ``NAND2x1``, ``NOR2x1``
   * - decode of a 3-bit state
     - ``NAND3x1`` or ``NOR3x1``, ``INVx2``
   * - gating term on an enable or valid
     - ``AND2x2``, or ``NAND2x1`` and ``INVx2``, or one of ``AOI21x1``, ``OAI21x1``, ``AO21x1`` into an existing term
   * - pipeline register on a late path
     - ``SDFHx1``; ``INVx2`` to restore the polarity; ``BUFx2`` for the old loads; ``HB1xp67`` where the new short path
       misses hold
   * - inversion of a signal
     - ``INVx2``
   * - multiplexer on a data bit
     - ``AO22x1`` and ``INVx2`` on the select, or ``AOI22x1`` and ``INVx2`` on the output
   * - new constant 1
     - ``TIEHIx1``

A cluster must make any one change of the list on one bit from its own cells, so each kind is held at least as often
as one change takes it. The list asks for two ``OR2x2``, two ``INVx2`` and two ``NAND2x1``, and one of every other
kind. Release 1.2's mix held one ``OR2x2`` and fitted everywhere else, so the mix gains a second ``OR2x2`` (0.32 um,
0.09 um2) and is otherwise kept, including the second ``NOR2x1``, which the list takes only once. A change of more
than one bit takes the next clusters, 24 um apart: ECO 1's three bits took 18 spares from seven clusters. One flop a
cluster is kept, because every change with state takes one flop a bit and the grid puts one within 24 um of most
registers. No spare clock driver is needed: a spare flop is clocked by moving its clock pin to a leaf of the domain
that it joins (see Flops).

Rule and spread
~~~~~~~~~~~~~~~

The clusters stand on a square grid of 24 um pitch, centred on the core, 12 columns by 10 rows in release 1.2's
outline. The keep-out is read from the database: every macro grown by its halo and 1 um, every placement blockage (the
macro channels) and every placement region grown by 1 um (the fenced mouth of the x pair's channel). A grid point is
kept where the row under it holds a run of the cluster's width, with a site of room on each side, clear of the keep-out
and no more than half a cluster and 0.5 um from the point. Taps and end caps do not count for this. The cluster of a
kept point then takes the free run of sites nearest the point, up to four rows away and within the same distance in x,
that no tap, end cap or other cluster holds.

Every grid row that crosses a macro channel gives a cluster on the channel's centre line, where the keep-out is lifted
but for the macros' halos. The 84 um band is crossed by three or four grid rows, depending on where the grid falls, so
each channel holds three or four clusters, 24 um apart along it, the lowest at most 24 um above the mouth. A channel
cluster takes the name of the nearest grid column, whose own point lies on the channel or on a macro and is dropped.
The channel clusters hold no flop, because the channels hold few registers and no leaf of the clock tree. With a flop
in each (run T1), the tree stage hung the farthest spare flop 71.1 um from its leaf's buffer, and the flop at the top
of the ``t`` channel became the block's latest clock pin, at 313.0 ps at SS against 300.5 ps in the base, in the flow's
estimate after the tree. A change in a bank controller that needs a register takes the flop of a grid cluster at the
channel mouth.

The clusters are laid by their own flow stage (``flow/spares.tcl``) after global placement and before repair and
legalisation, which move the placed cells off the FIRM clusters. The spread is fixed before any change is mapped onto
it, and no cluster is placed for a particular change. Release 2.0's outline is derived again at RTL freeze, and the
stage derives the grid and the channel clusters from it by the same rule. Runs T1 and T2 take a copy of the global
placement of release 1.2's base build through the spare stage to global routing. In T2 the rule keeps 92 of the 120 grid
points and adds 15 channel clusters, for 107 clusters and 2,446 cells, where release 1.2 has 92 clusters and 2,024
cells. In T2 legalisation kept every cluster in its place, and the channels hold 236 placed cells besides the spares
against 227 in the base, with the same largest displacement (17.8 um).

``tests/spare_check.py`` holds a placed DEF to the rule after the fact. It derives the grid and channel points again
from the DEF and the stage's settings, and fails when a kept point or a channel lacks its cluster, a cluster stands
where no point is kept, off its point by more than the rule allows or in the keep-out, or when a member is missing,
moved, resized or not dont_touch, a spare input is off the cluster's tie net or an output drives a net. It also
reports the distance from the registers of each unit to the nearest cluster. ``make floorplan-check``, which CI runs
on the placed design, runs it with a self-test of ten broken copies.

The pitch follows from the registers of release 1.1 (run R19), read from its final layout by
``flow/spare_survey.py``. Most units hold 200 to 950 flops per 1,000 um2 of their box, so a 24 um cell of the grid
(576 um2) covers 120 to 550 flops. Measured from the nearest cluster, 95% of the flops of every unit lie within 22 um,
and the worst is 38 um in the lanes and 96 um in the crossbar, for bank controllers at the top of a macro channel.

.. list-table:: Flops of release 1.1 by unit and their distance to the nearest cluster
   :header-rows: 1

   * - Unit
     - Flops
     - Flops per 1,000 um2
     - 95% within (um)
     - Worst (um)
   * - lanes
     - 16,944
     - 398
     - 22.1
     - 37.8
   * - ``u_xbar``
     - 8,059
     - 954
     - 21.7
     - 95.6
   * - ``u_stencil``
     - 5,203
     - 820
     - 21.2
     - 28.5
   * - ``u_vector``
     - 1,404
     - 207
     - 20.0
     - 23.5
   * - ``u_egress``
     - 667
     - 823
     - 20.8
     - 23.4
   * - ``u_seq``
     - 449
     - 56
     - 20.2
     - 23.1
   * - ``u_ingress``
     - 167
     - 119
     - 17.7
     - 22.2

The channel clusters close the crossbar's long tail. The table compares the two rules on the same global placement,
each after legalisation, as ``tests/spare_check.py`` measures it (from a register's origin to the nearest cluster's
centre, so its figures differ slightly from the survey's above).

.. list-table:: Registers' distance to the nearest cluster, release 1.2's rule against the channel rule (T2)
   :header-rows: 1

   * - Unit
     - Registers
     - 95% within, 1.2 (um)
     - Worst, 1.2 (um)
     - 95% within, T2 (um)
     - Worst, T2 (um)
   * - lanes
     - 16,944
     - 21.5
     - 34.0
     - 21.5
     - 34.0
   * - ``u_xbar``
     - 8,059
     - 22.5
     - 95.0
     - 22.2
     - 32.7
   * - ``u_stencil``
     - 5,203
     - 23.8
     - 33.5
     - 23.7
     - 33.4
   * - ``u_vector``
     - 1,404
     - 20.8
     - 23.5
     - 20.8
     - 23.5
   * - ``u_egress``
     - 667
     - 20.9
     - 23.8
     - 20.9
     - 23.8
   * - ``u_seq``
     - 449
     - 19.7
     - 22.0
     - 19.7
     - 21.9
   * - ``u_ingress``
     - 167
     - 19.7
     - 21.7
     - 19.7
     - 21.7

At 889 ps a 24 um wire costs little. On M2 to M5 a net of 30 um adds about 5 ps at SS, and the 96 um from a channel's
top to the mouth about 25 ps on M4 and M5. A gate for a bank controller is now found in its channel, and only a new
register for it pays that wire, to a flop at the mouth up to 95 um away, on one net. A change that needs more than one
flop, or more of one gate than a cluster holds, takes the next clusters, 24 um apart.

Layers of a change
~~~~~~~~~~~~~~~~~~

A spare's pins are on M1. The router reaches them through V1 and routes short new nets on M2 to M5, so a typical change
touches M1 to M5 and V1 to V4. It also touches M6, M7, V5 and V6 when a net that it changes runs on M6 or M7 in the
base, since the router takes up the net's wires and routes it again, and when it routes a long new net there. ECO 1
did both: the nets to the port buffers run on M6 and M7 in the base, and it changed 13 masks (M1 to M7, V1 to V6),
although its stage closes M6 and M7 to global routing. The detailed router took them all the same (run E1).

A later ECO can keep to fewer masks in these ways, none of which has been tried on this block:

- Tap a net where its wires stay on M2 to M5, as ECO 1 took the reset from a buffer near the egress rather than from
  the reset pipe.
- Route the changed nets alone in a scratch session, with every other net turned into a special net that the router
  treats as fixed, a layer range of M2 to M5 for the session, and the new wires copied back into the base. A range of
  M2 to M5 for the router on the whole base left 54,463 violations in the first pass (Region number, Masks).
- Give the changed nets a layer range of their own, once the router can take one. Today it takes only one range for
  every net.

The masks that an ECO keeps are listed in its sign-off configuration and held by sign-off's ``frozen`` check, so a
change that strays onto another layer fails there.

Flops
~~~~~

The spare flops stay off the scan chains and are clocked in the base. Each hangs on the leaf of the clock tree whose
buffer stands nearest, at most 20.8 um away in release 1.2 and 19.4 um in run T2, and joins that leaf once the tree is
built. Its D and SI inputs are tied low and its SE input is on ``scan_en``. Two other schemes were built first, as runs
S1 and S2:

- Spares laid before global placement, with their flops on ``clk_core`` ahead of every clock gate, put 95 flops on the
  root of the tree where release 1.1 had 3. The tree builder added a level below the trunk, and insertion rose to
  370.1 ps at SS, over the 350 ps limit.
- The same spares with their flops hung on leaves gave 351.8 ps. Laid before global placement, the spares changed the
  placement of the crossbar's bank branches, which then came out 4 to 8 ps late.

A flop hung on a leaf arrives with that leaf's registers, so it adds no level to the tree and no skew. It is clocked
only while that leaf's gate is open, so an ECO that takes a flop moves its clock pin to a leaf of the domain that the
new logic needs, and stitches it into the chain at a hop near it. That touches the leaf nets and the chain hop, never a
cell, so the flop ends up clocked within the tree's skew and on a scan chain. An ECO configuration keeps
``clock_tree`` with the moved flops as its only exception.

Cost
~~~~

The spares cost 229 um2 of cell area, 1.0% of release 1.1's 23,097 um2. The base had 23,350 um2 (+1.1%) in its trial
S3 and has 23,360 um2 in its release run R20, with utilization at 46.7% against 46.4%. The gates leak only. The flops are clocked behind their leaves' gates and add 92
pins to 1,182 leaves, about 0.1 mW by the flops' clock energy. The chains are unchanged, and the scan description lists
92 flops off the chains. Insertion at SS is 336.0 ps and skew 38.2 ps at SS and 35.7 ps at FF in the base (run S3).

The channel rule and the second ``OR2x2`` bring the spares to 271 um2 on release 1.2's outline (run T2), 41 um2 more,
with the same 92 flops. In release 2.0's outline the rule keeps 79 grid clusters and 15 channel clusters, 2,147 spare
cells with 79 flops, and 237 um2 of cell area, 1.2% of the routed layout of RTL freeze ``86112ef``.

Region number
-------------

Bits 63:61 of the status word carry the region number (``doc/interface.rst``). The count is a 3-bit register at the
top (``region_number`` in ``rtl/unwrap.sv``) on the egress clock, reset by ``rst`` and incremented by ``status_sent``,
the egress register of ``transfer && out_last``. The field is ORed into bits 63:61 behind the output register while
``out_valid`` and ``out_last`` are both high, so that every other cycle of the port is as in release 1.1. The egress
gate's enable is ``pass == PASS_O || rst``, and the sequencer leaves pass O at the edge that sees ``status_sent``, so
the count sees every reset edge and every ``status_sent`` pulse.

Release 1.2 made this change as ECO 1, in metal alone on the routed base with 18 spare cells (commit ``7f0794f``,
``runs/017_release_1_2.rst``). From release 2.0 it is part of the RTL. The rest of this section records how ECO 1 was
mapped, as a worked case for later metal-only changes.

Cells and nets
~~~~~~~~~~~~~~

The scan flop has an inverting output only, so the logic works on complements: ``status_sent_n``, ``count_i_n``,
``out_last_n`` and ``out_valid_reg_n`` from the flops' QN, ``rst_n`` from a buffer of the reset tree near the egress,
and ``port_reset_n``, the late input of the NOR2 that makes ``out_valid``. Each port bit of 63:61 runs from its
register's QN (``word_n``) through an inverter to the port's buffer. The inverter also feeds the register's own hold
path, so it stays, and ECO 1 drives the port buffer from a new gate.

.. list-table:: ECO 1
   :header-rows: 1

   * - Function
     - Spares
   * - ``count0``, ``count1``, ``count2``
     - three ``SDFHx1``, moved to the leaf of ``status_sent``, each stitched into a different chain
   * - ``sum0 = count0_n ^ status_sent_n``
     - ``XOR2x1``
   * - ``carry1 = !(status_sent_n | count0_n)``
     - ``NOR2x1``
   * - ``carry2 = !(status_sent_n | count0_n | count1_n)``
     - ``NOR3x1``
   * - ``sum1 = !(count1_n ^ carry1)``, ``sum2 = !(count2_n ^ carry2)``
     - two ``XNOR2x1``
   * - ``next_i = rst_n & sum_i``
     - three ``AND2x2``
   * - ``not_offered = out_valid_reg_n | out_last_n``
     - ``OR2x2``
   * - ``held_i = not_offered | count_i_n``
     - three ``OR2x2``
   * - port buffer input ``= !((held_i | port_reset_n) & word_n)``
     - three ``OAI21x1``

The port bit is then ``word | (out_valid & out_last & count_i)``. Each function takes the free spare of its kind
nearest the pins it joins, 5 to 54 um away. ECO 1 takes 18 of the 1,932 spares (the tie-low cells aside) from seven clusters.

Masks
~~~~~

No cell is added, removed, moved or resized, fill included, so every base layer is kept. The touched nets (46: the
spares' inputs and outputs, their tie nets, four clock leaves, three chain hops, the nets from the three inverters to
the port buffers and the taps) lose their wires and are routed again, and every other net keeps its wires. The reset
is taken at a buffer 6 um from the egress rather than at the reset pipe, whose long first wires would be touched. The
nets to the port buffers run on M6 and M7 in the base, and the router takes those layers for some new nets too, so ECO
1 changes M1 to M7 and V1 to V6 and holds V7 to M9. A layer range of M2 to M5 for the whole router left 54,463
violations in its first pass. Its sign-off configuration held ``base_layers``, V7 to M9, the pins and the outline,
kept the clock tree but for the three flops that moved, and bounded the rerouted nets at 50.

Timing without new cells
~~~~~~~~~~~~~~~~~~~~~~~~

- ``out_valid`` arrives at about 590 ps at SS from the port's reset register at the west edge, and a NAND2 of it ahead
  of the port gates missed setup by 76 ps. Its late input ``port_reset_n`` therefore enters at the OAI21, the last
  gate, and the egress registers' terms go through the OR2s.
- Taken at the reset pipe's own QN, ``rst_n`` slowed the reset tree's first wires and missed setup by 12 ps in the
  lanes. The buffer near the egress carries it with no loss.
- The count's paths run from egress flops through three gates to flops on the same leaf.
- The three chain hops into the count flops cross from neighbouring leaves, which the tree keeps within 38 ps.
- On the extracted ECO layout setup is met with 18.8 ps and hold with 7.0 ps at the flow's corners (run E1). Where hold
  had fallen short, a cluster's ``HB1xp67`` or ``BUFx2`` would have gone into the short path.

Area recovery
-------------

Release 2.0 is a derivative of release 1.2 with less standard-cell area at the same clock, the same function and the
region number of ECO 1 in the RTL. The routed base of release 1.2 has 23,360 um2 of standard cells (run R20), and the
goal is at most 19,856 um2, 15% less, spares included. The outline is derived again at RTL freeze from 46% starting
utilization of the new netlist and its macros, as release 1.0's was, so every square micron saved in the cells is
saved again in the die.

Where the area is
~~~~~~~~~~~~~~~~~

The survey of R20's netlists (``runs/018_area_survey.rst``) gives the starting point. Flops are half of the area, the
four transform engines 38.5%, and the layout adds 3,483 um2 to the synthesized netlist, 2,412 um2 of it in the scan
swap.

.. list-table:: Routed area of release 1.2 by unit (R20)
   :header-rows: 1

   * - Unit
     - Area, um2
     - Of it in flops
   * - transform engines, four lanes
     - 8,995
     - 5,058
   * - crossbar, banks and tile
     - 4,020
     - 2,939
   * - ingress and stencil
     - 3,322
     - 1,962
   * - vector unit
     - 2,736
     - 513
   * - eigenvalue scaling, four lanes
     - 2,142
     - 749
   * - other (lanes' word assembly, sequencer, egress, spares, unowned)
     - 2,145
     - 843

Levers
~~~~~~

No unit loses any of its function. Each RTL lever was committed alone, and its saving is the synthesized area of
its commit against the commit before, from ``flow/area_survey.py`` (standard cells, LEF area, before scan). Synthesis
varies by up to about 100 um2 in units that a change does not touch, since it aims at a clock that it estimates to
miss, so the small savings are also given for the changed units alone. A flop costs 0.2916 um2 in synthesis and
0.3645 um2 once swapped for its scan twin.

.. list-table:: Levers
   :header-rows: 1

   * - Lever
     - Saving, um2
     - Timing
     - Cycles
     - Power
     - Verification
   * - Samples in Gray-code order through the crossbar, so each engine loses its order converter (31 words of 16
       bits a lane)
     - 891 in synthesis, 2,144 flops fewer
     - the lane's sample select gets a Gray index, one level of logic
     - 34 fewer a lane pass, about 540 fewer a region
     - less, 2,000 fewer flops clocked in lane passes
     - new read and write order of passes A to D, new in-place margin with an assertion, engine bench in the new
       sample order
   * - Write buffer only in the two ``t`` banks. In every other bank a write never meets a read (below), so its
       128-bit buffer, its select and its gate go
     - 414 in synthesis, 959 flops fewer
     - the write path loses a select
     - none
     - less
     - an assertion in each bank without a buffer that a write never meets a read, in every bench run
   * - No write data register in the seven banks without a buffer. The crossbar's data register drives the macro's
       pins, and the bank's 128 flops and their gate go
     - 398 in synthesis (7 x 128 flops)
     - the path from the crossbar's register to the macro's pins crosses the channel, longer than from the pin
       register at the channel mouth
     - none
     - less
     - an assertion in each such bank that the word at the pins is the word of the request, in every bench run
   * - Clock gates in front of wide enabled registers, which lose their hold selects: the crossbar's write data
       registers with their addresses (5 x 128 bits), assembly registers (3 x 64) and ingress word parts (3 x 32 and
       7 x 16, one gate each), and the egress FIFO entries (4 x 128), output and skid registers (2 x 64)
     - 151 in synthesis, with 24 new gates. The ten gates of the ingress word parts give 27 of it
     - each enable must reach its gate, which sits higher in the tree than the flops, a setup time before the edge.
       The egress output register's enable comes from ``out_ready`` through one gate
     - none
     - less in the flops, 24 more gates in the tree
     - unit benches and every bench run, the egress bench with its unit behind a gate as in the block
   * - No output word register in the lanes. The crossbar takes each word from the lane's held samples in the cycle
       of its last sample, and pass D reads its ``z`` words from the write data register of ``t`` (4 x 136 flops
       and the lane select of the dot product)
     - 388 in synthesis, 546 flops fewer. The lanes and the crossbar give 222 of it, and the rest is the variation
       of synthesis in units that did not change
     - the word runs from the output register of the engine or of the eigenvalue scaling through the lane's field
       select and the crossbar's lane select to the write data register
     - none, the lane writes and the ``r`` reads of pass D come one cycle earlier
     - less, 544 fewer flops clocked in lane passes
     - in-place margin 53 cycles, an assertion that no lane word replaces a ``z`` word before the dot product has
       read both halves, every bench run
   * - Eigenvalue reciprocal formed ahead of its coefficient. The lane counts coefficients on the engine's
       ``early_valid``, 7 cycles ahead of ``out_valid``, so the reciprocal of ``(k, l)`` is ready when the coefficient
       comes and its 7 x 16-bit delay line goes (4 x 118 flops)
     - 139 for the four lanes by synthesis of the lane alone. Synthesis of the block gives 472 flops and 103 um2 fewer
       in the eigenvalue scaling, but 121 um2 more in total, by variation in units that did not change
     - the coefficient enters the scaling multipliers from the engine's output register, as it did from the delay
       line
     - 7 fewer a pass B, 28 fewer in the workload's four-iteration region
     - less, 472 fewer flops clocked in pass B
     - unit benches of the engine and of the scaling with the early indices, two assertions on the lead in each lane,
       in-place margin of pass B 60 cycles, every bench run
   * - Complemented storage in shift lines: the stencil's line buffer and row of partial sums and the eigenvalue
       coefficient pipe (which the lever above then removed) hold alternate stages inverted, so the flop's inverting
       output needs no inverter
     - 185 in synthesis, 4,247 inverters fewer
     - one inverter less on each path from these registers
     - none
     - about neutral
     - unit benches; the registers take new names in a common delay line module
   * - Double-buffered transpose tile, which the requirements ask for (review row DR-41): two sets of eight words
     - a cost of 445 in synthesis, 1,028 flops more
     - the lanes' sample select gets a set select
     - 7 more a pass B and D
     - more, 1,028 flops more clocked in passes B and D
     - two assertions on the tile's loads and reads, every bench run
   * - Small-drive cells (``*xp*``), which the platform bars to ease congestion
     - 1,650 at global route (7.1%, trial A1)
     - synthesis estimates a miss of 172 ps with them, and repair closes it: +9.8 ps setup at global route against
       +14.8 ps
     - none
     - less
     - none beyond the flow's
   * - A smaller outline: shorter wires, fewer repair buffers and a smaller ``scan_en`` tree
     - measured in the release layout
     - shorter wires
     - none
     - less
     - none beyond the flow's

Budget
~~~~~~

The small-drive cells were judged first, at global route of release 1.2's RTL and outline (trial A1): 21,659 um2
against the base's 23,310 um2 at the same stage, setup +9.8 ps and hold +7.0 ps, and 2 tracks of overflow against 3.
Trials A2 and A4 then took the RTL levers as they landed, with the small cells, through global routing in an outline
derived from their own netlists at 46% (``runs/table.csv``). A4, with every lever but the last two of the lanes, had
19,936 um2 at global route, 7 tracks of overflow at the end of global routing, setup +20.5 ps and hold +6.2 ps.

.. list-table:: Area from release 1.2 to release 2.0's RTL freeze
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Area, um2
   * - release 1.2, synthesized (R20)
     - 128,198
     - 32,896
     - 19,877
   * - release 1.2, routed (R20)
     - 138,069
     - 32,988
     - 23,360
   * - release 2.0 at RTL freeze, synthesized
     - 114,351
     - 28,910
     - 16,443
   * - the same with scan flops, which sizes the outline
     - 
     - 
     - 18,551

Layout added 1,192 um2 from the scan netlist to global route in A4 (repair 563, clock tree 196, spares 239, hold 71,
and sizing), and routing about 50 more in release 1.2. On that count the release layout comes to about 19,800 um2,
within 1% of the goal of 19,856 um2. The release run's ``goals`` check holds the figure.

Weighed and not taken
~~~~~~~~~~~~~~~~~~~~~

- **One transform engine on one line at a time.** A 4-parallel engine built from delay-switch-delay exchanges with a
  spatial butterfly at every level needs about 68 words of butterfly lines and 12 multipliers against 252 words and
  24 in four engines. It needs four samples of one column in every cycle of passes B and D. A column is 64 samples
  across eight tiles, and the ``t`` banks give one row word a cycle, so the engine needs a transposer of exchange
  stages of 3,072 bits and 48 cycles of latency in place of the tiles, and new read, write and in-place orders. The
  named parts save about 1,073 um2 in lines and at most about 1,970 um2 in multipliers, less the transposer's
  1,120 um2 in flops, about 2,300 um2 net. A first count that added the butterfly adders and selects gave up to
  4,500 um2. For a saving of the size of the cheaper levers above, it would redesign the whole lane datapath.
- **One engine that takes one sample from each lane a cycle.** Fed by the tiles as today, it holds every line in
  flight and needs four multipliers a level to keep up, so its storage and arithmetic are those of four engines, and
  it saves only their slot counters and decoders.
- **Two engines, each shared by two lanes.** About 3,800 um2 by the first count, with a 2,048-bit transposer and the
  same new orders.
- **Two lanes.** A four-iteration region takes about 49,100 cycles, over the 40,000 allowed.
- **Coefficients in bit-reversed order between DCT-II and DCT-III.** The swaps place each odd-sum partner one or two
  slots away. Without them the partners lie up to 29 slots apart, which needs at least 50 words of taps against 31.
- **One multiplier for two levels of an engine.** The secant halves of neighbouring levels overlap in time.
- **Narrower engine words.** They move the saturation points, so the outputs are no longer bit-exact.
- **Synthesis for area** (0.2% less) and **free register policy** (0.9% less, and registers that the rtl check can no
  longer pair). Both measured by synthesis of release 1.2's RTL and not taken.

Write buffers
~~~~~~~~~~~~~

A write meets a read in the same bank only where a bank is read and written in one pass. The ``w`` banks are written
only in pass I, where nothing is read, and pass O only reads. In passes R to F the cycle of every read and write is
fixed by the pass and the pipeline latencies and depends on no input data, so a run that goes through every pass type
meets every pattern of reads and writes that the schedules can make. A probe of each bank counted, over the eleven
bench runs of release 1.2, the writes that met a read: 28,896 and 30,739 in ``t0`` and ``t1``, where the lane passes
read and write in place, and none in the seven other banks. The banks without a buffer check on every cycle that no
write meets a read, so a schedule change that breaks this fails the bench.

Order of the work
~~~~~~~~~~~~~~~~~

The Gray-code order came first, since it changes the crossbar, the sequencer's addresses, the lanes and the engine.
The write buffers, the complemented storage, the pin data registers, the wide-enable gates, the double tile, the lane
word registers and the early eigenvalue indices followed, each committed alone with its unit bench and the synthesized
area it gained. The small-drive cells were judged at global route before the freeze, in the derived outline.

Accuracy
--------

The fixed-point solver was run against a double-precision PCG with the same preconditioner (exact transforms, exact
division) and against a direct least-squares solution, on known surfaces, with an iteration limit of 8 where the row
gives no other and a threshold of 0. Errors are of ``x`` in turns, after the mean is removed. Figures from
``python3 model/measure_error.py`` on the model of ``aaee548``. No value saturates in any pass on any of these surfaces.

.. list-table:: Fixed-point error
   :header-rows: 1

   * - Surface
     - Iterations
     - r.r (turn2)
     - RMS against float PCG
     - RMS against least squares
     - Largest against least squares
   * - ramp 0.05, 0.03 turn a pixel
     - 8
     - 2.3e-06
     - 0.00046
     - 0.00046
     - 0.0014
   * - ramp 0.2, 0.15
     - 8
     - 6.2e-06
     - 0.00091
     - 0.00091
     - 0.0027
   * - bump of 6 turns
     - 8
     - 7.9e-06
     - 0.00049
     - 0.00049
     - 0.0015
   * - saddle of 8 turns
     - 8
     - 1.7e-06
     - 0.00042
     - 0.00042
     - 0.0010
   * - noisy bump
     - 8
     - 1.8e-03
     - 0.00089
     - 0.00367
     - 0.0553
   * - low-quality disc
     - 8
     - 2.9e-03
     - 0.00122
     - 0.05055
     - 0.8318
   * - cosine rows, all weights 16
     - 5 (zero divisor)
     - 8.6e-08
     - 0.00042
     - 0.00042
     - 0.0009
   * - ramp 0.2 along rows, all weights 144
     - 8
     - 2.6e-07
     - 0.00055
     - 0.00055
     - 0.0012
   * - ramp 0.2, 0.15, all weights 160
     - 8
     - 6.2e-06
     - 0.00091
     - 0.00091
     - 0.0027
   * - bump of 6 turns, all weights 200
     - 8
     - 7.9e-06
     - 0.00049
     - 0.00049
     - 0.0015
   * - ramp 0.2, 0.15, random weights 180 to 255
     - 8
     - 2.0e-06
     - 0.00062
     - 0.00062
     - 0.0020
   * - ramp 0.2, 0.15, weight 50, one pixel 255
     - 8
     - 1.7e-06
     - 0.00071
     - 0.00071
     - 0.0024
   * - ramp 0.2, 0.15, weight 50, one pixel 255
     - 32, limit 32
     - 1.5e-06
     - 0.00071
     - 0.00071
     - 0.0024
   * - bump of 6 turns, weight 100, one pixel 255
     - 8
     - 2.3e-06
     - 0.00050
     - 0.00050
     - 0.0015
   * - ramp 0.2, 0.15, random weights 64 to 255
     - 16, limit 16
     - 3.4e-06
     - 0.00132
     - 0.00132
     - 0.0041
   * - ramp 0.45, 0, random weights 64 to 255, seed 101
     - 16, limit 16
     - 3.6e-06
     - 0.00188
     - 0.00188
     - 0.0056
   * - ramp 0.2, 0.15, column 23 of 255 in weight 68
     - 8
     - 2.4e-04
     - 0.00257
     - 0.00218
     - 0.0092
   * - ramp 0.2, 0.15, column 23 of 255 in weight 68
     - 32, limit 32
     - 1.2e-06
     - 0.00126
     - 0.00126
     - 0.0041
   * - bump of 6 turns, realistic weights, seed 1
     - 8
     - 1.0e-04
     - 0.00082
     - 0.00196
     - 0.0210
   * - bump of 6 turns, realistic weights, seed 2
     - 8
     - 2.1e-04
     - 0.00081
     - 0.00209
     - 0.0312
   * - bump of 6 turns, realistic weights, seed 3
     - 8
     - 3.6e-04
     - 0.00079
     - 0.00216
     - 0.0401
   * - ramp 0.2, 0.15, disc of 255 in weight 0
     - 8
     - 1.4e-06
     - 0.00069
     - 0.00069
     - 0.0021
   * - ramp 0.2, 0.15, disc of 255 in weight 100
     - 8
     - 3.5e-05
     - 0.00097
     - 0.00097
     - 0.0033
   * - ramp 0.2, 0.15, disc of 255 in weight 40
     - 8
     - 2.1e-04
     - 0.00295
     - 0.00295
     - 0.0140
   * - bump of 6 turns, disc of 255 in weight 40
     - 8
     - 5.1e-05
     - 0.00152
     - 0.00152
     - 0.0059
   * - ramp 0.4, -0.01, weight 255
     - 8
     - 2.8e-06
     - 0.00081
     - 0.00081
     - 0.0025
   * - ramp 0.4, -0.01, weight 255
     - 16, limit 16
     - 1.9e-06
     - 0.00081
     - 0.00081
     - 0.0025
   * - ramp 0.4, -0.01, weight 255
     - 32, limit 32
     - 1.7e-06
     - 0.00081
     - 0.00081
     - 0.0025
   * - ramp 0.3635, -0.0089, weight 88
     - 16, limit 16
     - 1.9e-06
     - 0.00058
     - 0.00058
     - 0.0018
   * - 0.025 (cos(pi c / 63) + cos(pi r / 63)), weight 255
     - 8
     - 1.8e-06
     - 0.00070
     - 0.00070
     - 0.0022
   * - 0.0881 c + 0.0884 r + 0.0227 cos(pi c / 63), weight 255
     - 8
     - 3.5e-06
     - 0.00060
     - 0.00060
     - 0.0019
   * - ramp 0.15, 0.2, row 5 of 255 in weight 60
     - 32, limit 32
     - 1.1e-06
     - 0.00111
     - 0.00111
     - 0.0040
   * - ramp 0.45, 0, random weights 64 to 255, seed 110
     - 16, limit 16
     - 4.0e-06
     - 0.00135
     - 0.00134
     - 0.0045
   * - ramp 0.3, 0, column 10 of 255 in weight 40
     - 8
     - 1.8e-02
     - 0.00826
     - 0.07530
     - 0.2436
   * - ramp 0.3, 0, column 10 of 255 in weight 40
     - 16, limit 16
     - 2.7e-05
     - 0.00422
     - 0.00422
     - 0.0139
   * - ramp 0.2, 0.15, columns 11 and 12 of 255 in weight 40
     - 16, limit 16
     - 1.0e-05
     - 0.00295
     - 0.00295
     - 0.0108
   * - ramp 0.43, 0, weight 255
     - 8
     - 1.4e-07
     - 0.00050
     - 0.00050
     - 0.0011
   * - ramp 0.1, 0.3, column 32 of 255 in weight 50
     - 32, limit 32
     - 9.3e-07
     - 0.00129
     - 0.00129
     - 0.0048
   * - ramp 0.29, 0.11, row 50 of 255 in weight 53
     - 32, limit 32
     - 1.1e-06
     - 0.00151
     - 0.00151
     - 0.0053
   * - ramp -0.39, 0.068, row 15 of 255 in weight 31
     - 16, limit 16
     - 5.4e-05
     - 0.04045
     - 0.04045
     - 0.0753
   * - ramp -0.4337, -0.0054, row 36 of 255 in weight 31
     - 32, limit 32
     - 1.1e-06
     - 0.00924
     - 0.00924
     - 0.0188

On clean surfaces of one weight the error stays within 1.6 output LSBs (2^-10 turn) RMS at every weight level and
every limit. The normalized weights of such a region are 253 to 255 whatever its level, so the weight level changes
nothing, and the preconditioner is exact but for its rounding. Over 1,200 ramps of 0.2 to 0.49 turn a pixel down
the rows or across the columns, drawn at random at levels 1 to 255 and limits 8, 16 and 32 (seeds 46 and 47), the
largest error is 1.58 and the mean 0.75 (``python3 model/measure_error.py --draws`` on the model of ``aaee548``); the ramp of 0.43 turn a row at
weight 255 comes back at 0.5, and smooth surfaces such as ``0.025 (cos(pi column / 63) + cos(pi row / 63))`` and
``0.0881 column + 0.0884 row + 0.0227 cos(pi column / 63)`` at 0.7 and 0.6. The one-weight regions of
``tests/model/test_accuracy.py`` come back at 1.15 at most.

Where the weights vary over a clean region, the error is at most 7 output LSBs wherever the double-precision PCG comes
within one output LSB of the least-squares solution, but for full-weight lines in weights below 50 under steep ramps
(below). On 174 of the 210 such regions of ``tests/model/test_accuracy.py`` it is 0.4 to 4.3 (``python3
model/measure_error.py --test-regions`` on the model of ``aaee548``): a region of one low weight with
a single pixel of 255 at 0.4 to 1.4, ramps at random weights 64 to 255 at 0.9 to 2.3, the disc of 255 in weight 100
at 0.9 to 1.0 and in weight 40 at 1.6 (bump) and 3.0 (ramp), full-weight columns and rows in weights 50 to 100 at 0.8
to 2.4 at limits 8 to 32, among them the 68 crossed by ramps of 0.2 to 0.45 turn a pixel at 1.0 to 2.4, and in weight
40 a band of two columns of 255 at 3.0 and a single column at 4.3 at limit 16. Over random draws at limit 32 of a
column of 255 in one weight of 50 to 70 under 0.1 to 0.25 turn a row and 0.2 to 0.4 a column (180 regions), and of a
row of 255 under the same ramps turned (40 regions), the largest errors are 3.2 and 3.5 and no ``r`` reaches its
rails (``--draws``).

Full-weight columns and rows in a weight of 30 to 49 under ramps that cross them at 0.2 to 0.49 turn a pixel miss the
figure of 7 (design review, DR-67). The line's ends set the largest ``r`` and so ``h``, and the transform reads ``r``
and hands ``z`` and ``p`` on in 16 bits at that scale. The bulk of the region follows edge weights up to 68 times
smaller, so its residual keeps only a few LSBs of the read, and the solve departs from the double-precision PCG after
about eight iterations. Row 15 of 255 in weight 31 under -0.39 turn a row and 0.068 a column comes back 41.4 output
LSBs RMS off at limit 16 (77 at worst), and row 36 of 255 in weight 31 under -0.4337 and -0.0054 comes back 9.5 off at
limit 32 (table above), where the double-precision PCG is within 0.01. Over 84 such lines drawn at random at index 1
to 62 (seed 48), 33 come back more than 7 off at limit 16, up to 27.6, and one at limit 32, at 7.9, while the
double-precision PCG is within 0.013 on each. The 36 such regions of ``tests/model/test_accuracy.py`` come back at
1.1 to 41.4. No ``r`` reaches its rails and no read of the transform saturates on any of them.

At limit 8 the double-precision PCG has not converged on some lines and on the realistic weight maps, and the plan
gives both figures:

.. list-table:: Regions where the double-precision PCG is more than one output LSB off (output LSBs RMS against least squares)
   :header-rows: 1

   * - Region
     - Limit
     - Fixed point
     - Double-precision PCG
   * - ramps of 0.2 and 0.15 turn a pixel, column or row 23 of 255 in weight 68
     - 8
     - 2.2 and 3.5
     - 2.8
   * - ramps of 0.05 to 0.2 turn a pixel, column or row 31 of 255 in weight 68
     - 8
     - 1.8 to 4.2
     - 1.3 to 2.8
   * - the same in weight 50
     - 8
     - 8.4 to 20.6
     - 9.9 to 21.2
   * - ramp 0.2, 0.15, columns 11 and 12 of 255 in weight 40
     - 8
     - 96.1
     - 75.1
   * - ramp 0.3, 0, column 10 of 255 in weight 40
     - 8
     - 77.1
     - 80.5
   * - bump of 6 turns, realistic weight maps of seeds 1 to 3
     - 8
     - 2.0 to 2.2
     - 1.8 to 2.1

``tests/model/test_accuracy.py`` holds 302 clean regions to these figures: ramps, a bump and cosine surfaces at one
weight from 1 to 255 at limits 8, 16 and 32 to 1.6 output LSBs, and to seven the regions of one weight from 50 to 110
with a pixel of 255, ramps at random weights 180 to 255 and 64 to 255, ramps of 0.3 to 0.45 turn a pixel at random
weights 64 to 255, a bump at random weights 128 to 255, the realistic weight maps of seeds 1 to 3, full-weight discs
of radius 20 masked by zero weights or in weights 100 and 40, columns and rows of 255 in weights 40 to 100, and
columns and rows of 255 in weights 50 to 100 crossed by ramps of 0.2 to 0.45 turn a pixel of both signs at limits 16
and 32, and the same in weights 30 to 49 crossed by ramps of 0.2 to 0.49. Eleven of the last, 9 at limit 16 and 2 at
limit 32, are listed misses, which the test holds beyond seven output LSBs so that a mend must remove them from the
list. For twelve regions at limit 8 of the table above, eight of which exceed seven output LSBs, the test holds that
the double-precision PCG is more than one output LSB off. It also holds that no clean region takes ``r``, its read by
the transform or a pass of the transform to its rails.

The formats that these figures rest on are those of Arithmetic. A 16-bit ``r`` at one scale lost the bulk of a region
below a full-weight line, since the line's ends set its largest value and the rest follows edge weights 14 times
smaller. Pass C's 16-bit integer output and a DCT-III with 5 fraction bits rounded away the rest of ``z`` in the same
way. A step from ``r`` alone lifted the rows of a steep ramp past the 16 bits of pass A's coefficient 0. A 23-bit
``r`` ran into its rails where a ramp crosses a full-weight line steeply, a ``q`` 3 bits coarser than ``r`` rounded
away the bulk below a full-weight row, and a code that held its mantissa at the top of a code rounded some values
away from nearest. The finer and wider ``r``, ``q`` at the scale of ``r``, the nearest code, the finer transform, the
bound on ``p`` and the step's aim of 21 bits remove each of these.

On noisy and low-quality regions the error is set by the 16-bit ``z`` and ``p`` and, against least squares, by the
eight iterations. The residual on clean regions of one weight falls to 9e-8 to 8e-6 turn2 within eight iterations, below a
threshold of 1 (in units of 2^-16 turn2, 1.5e-5 turn2), so that threshold ends such a solve before its limit. The
error at the iteration where it stops was not measured.
