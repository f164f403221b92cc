Resets through one region's solve
=================================

The crossbar assembles each 128-bit word of ``p`` from two 64-bit beats of the vector unit, and a flag
(``asm_p_half``) tells which half comes next. With the reset of that flag removed, every bench run and CI passed,
though the block then writes every ``p`` word of the next region with its halves exchanged after a reset in pass E
at an odd count of its beats.

Cause
-----

- A region writes an even count of ``p`` beats, so the flag is 0 at the end of every pass E, and the simulator
  starts every flop at 0. Only a reset inside pass E leaves the flag at 1.
- No run reset the block inside pass E. The locked bench's reset run cuts reset_a once, 1,500 cycles after its last
  beat. ``mid_reset`` in ``unwrap_region_tb`` was to reset the solve of region 4 after 500 edges of ``in_ready`` low,
  but that count runs on from region 3's solve and egress, so the reset comes at the edge after region 3's status
  beat, before region 4 has a beat in. Its log gives 8,202 beats in, the last beat of region 3 (run B3).

Test
----

``+test=solve_sweep`` in ``unwrap_region_tb`` resets the block at every 127th edge of ``in_ready`` low in the solve of
region 1 of ``ten_regions``, counted from the fall of ``in_ready`` after the region's ingress, until the region's
output begins before the reset point. The case starts again after each reset, so region 0 is checked in full after
every cut. The stride is odd and every pass takes at least 1,024 cycles, so each pass of the iteration is cut several
times, after odd and even counts of its cycles. The run fails below 32 reset points. It is part of ``make
region-bench`` and so of ``make ci``. The locked bench already has the 12 runs that sign-off takes, so sign-off's
mutant check does not run it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - B3
     - solve_sweep and mid_reset pass on the design; 64 reset points, the last 8,002 edges after ``in_ready`` fell,
       about 1.3 million cycles in 12 s
   * - B4
     - on three RTL copies without the reset of the ``p``, ``r`` or ``x`` half flag, the three older runs pass and
       solve_sweep fails on each: on wrong pixel beats for ``p`` (beat 0 of region 0 after a cut) and on the crossbar's
       ``no_write_overflow`` assertion for ``r`` and ``x``
   * - B5, B2
     - ``make region-faults``: the ``p`` fault, a bench copy whose sweep steps 1,023 edges (8 points) and the
       one-region case reset_a are each caught by the check that ``tb/README.rst`` names; every earlier fault is
       still caught
   * - C22
     - ``.ci/run`` on a fresh clone of ``2e0e277`` with an empty HOME passed in 36 minutes

Left as it is
-------------

- ``mid_reset`` still resets at the start of region 4, as the bench notes say. The sweep now cuts the solve.
- The ``r`` and ``x`` faults were run by hand (B4) and are not planted in ``make region-faults``.
