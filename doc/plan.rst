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
solution is fixed only up to a constant; the preconditioner removes the mean of its output.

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
     - ingress at two pixels a cycle, track the largest weight
     - none
     - ``w``, ``t`` (phase), ``x`` = 0, ``p`` = 0
     - largest weight
   * - R
     - wrapped differences, edge weights, weighted sum: the right-hand side ``b``
     - ``t``, ``w``
     - ``r``
     - r.r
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
     - p.q
   * - F
     - x = x + alpha p, r = r - alpha Q p (``Q p`` formed again)
     - ``x``, ``p``, ``r``, ``w``
     - ``x``, ``r``
     - r.r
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
- After pass F the solve ends as converged when r.r is at or below T x 2^12, or when the iteration count reaches the limit.
- The status word's residual is the r.r of the last pass R or F.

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
     - 16, signed
     - 2^-14 turn
     - saturating
   * - ``t`` after A and B
     - 16, signed
     - scaled DCT coefficients
     - see the transform section
   * - ``z``, ``p``, ``x``
     - 16, signed
     - 2^-10 turn (Q6.10)
     - saturating
   * - ``q`` = Q p
     - 20, signed
     - 2^-10 turn
     - never stored
   * - r.z, p.q, r.r
     - 48, signed
     - 2^-24, 2^-20, 2^-28
     - exact sums
   * - alpha, beta
     - 24-bit mantissa, 8-bit exponent, sign
     - m x 2^-k
     - from the divider

Weight normalization
  Pass I finds the largest weight ``wmax`` of the region. The shift ``s`` is 0 when ``wmax`` is 0, and otherwise the number of
  leading zeros of ``wmax`` in 8 bits, so that ``wmax << s`` lies in [128, 255]. Every use of a weight takes ``w << s``. The
  solution of ``Q x = b`` does not change when all edge weights scale by one factor, so the normalization only keeps
  ``r`` and ``q`` away from the bottom of their formats.

Edge terms
  For an edge between pixel ``a`` and its right or lower neighbour ``n``, ``e = min(w_a << s, w_n << s)^2``. In pass R the
  edge difference is ``d = wrap16(psi_n - psi_a)``, the 16-bit two's-complement difference, held at 17 bits. In passes E
  and F it is ``d = p_n - p_a`` at 17 bits. The edge adds ``-e d`` to pixel ``a`` and ``+e d`` to pixel ``n``. Each edge's
  difference is formed once, so a difference of exactly half a turn (``d`` = -32768) adds opposite amounts to its two pixels.

Stencil results
  ``S_a`` is the exact sum of the edge terms of pixel ``a`` (at most four). Pass R stores ``r_a = sat16(rnd(S_a, 18))``.
  Passes E and F use ``q_a = rnd(S_a, 16)``, which always fits 20 bits.

Dot products
  r.z, p.q and r.r are exact sums of the exact products over the region, in 48 bits, which never overflow.

Step scalars
  The divider returns, for a numerator ``N`` and a divisor ``D`` other than 0, a sign, a mantissa ``m`` and an exponent
  ``k``. For ``N`` = 0 it returns ``m`` = 0. Otherwise ``k`` is the integer for which ``2^23 <= floor(|N| 2^k / |D|) < 2^24``,
  and ``m = floor((floor(|N| 2^(k+1) / |D|) + 1) / 2)``, the quotient rounded to nearest with ties away from zero; if that
  gives 2^24, ``m`` becomes 2^23 and ``k`` falls by one. The value is ``sign x m x 2^-k``. ``scale(v, c, j)`` is
  ``sign x rnd(|...| ...)``, exactly ``rnd(sign x v x m, k + j)``.

Vector updates
  ``p = sat16(z + scale(p, beta, 0))``, ``x = sat16(x + scale(p, alpha, 4))`` and ``r = sat16(r - scale(q, alpha, 0))``.
  The offset of 4 in the update of ``x`` follows from the formats: alpha as computed from r.z (2^-24) and p.q (2^-20) is
  16 times the true step, and ``q`` has 16 times the LSB of ``r``, so the two cancel in the update of ``r`` and not in that
  of ``x``.

Transform and eigenvalues
  The 1-D transforms are the unnormalized DCT-II, ``X[k] = sum_n x[n] cos(pi (2n+1) k / 128)``, and the DCT-III,
  ``y[n] = X[0]/2 + sum_{k>0} X[k] cos(pi (2n+1) k / 128)``, so that the DCT-III of the DCT-II is 32 times the input. The
  eigenvalue of coefficient (k, l) is ``4 - 2 cos(pi k / 64) - 2 cos(pi l / 64)``. The preconditioned residual is
  ``z = DCT-III_2D(DCT-II_2D(r) / lambda) / 1024``, and in integer units (``r`` at 2^-14, ``z`` at 2^-10) the shifts of
  the four transform passes and of the eigenvalue scaling add up to 14. The exact algorithm of the transform engine and
  of the eigenvalue reciprocal, with every rounding point, is given below.

.. list-table:: Scaling of the transform passes
   :header-rows: 1

   * - Pass
     - Operation
     - Output
   * - A
     - DCT-II of each row of ``r``
     - ``sat16(rnd(X, 3))``
   * - B
     - DCT-II of each column, then the eigenvalue scaling
     - ``sat16(rnd(X, 3))``, then ``sat16(rnd(X / lambda, 8))``; coefficient (0, 0) is 0
   * - C
     - DCT-III of each column
     - ``sat16(Y)``
   * - D
     - DCT-III of each row, giving ``z``
     - ``sat16(Y)``
