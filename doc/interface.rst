Interface of the phase unwrapper
================================

The block ``unwrap`` takes one 64x64 region of wrapped phase at a time, solves the weighted least-squares unwrapping problem
and returns the unwrapped phase followed by one status word. It has one clock, ``clk_core``, one synchronous reset and two
valid/ready streams. This note gives everything that is visible at the ports, fully enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - south, near the southwest corner
     - the only clock, rising edge
   * - ``rst_core_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat is offered on ``in_data`` and ``in_last``
   * - ``in_ready``
     - out
     - 1
     - west
     - the block accepts the beat at this edge
   * - ``in_data``
     - in
     - 48
     - west
     - packet header or two pixels
   * - ``in_last``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``out_valid``
     - out
     - 1
     - east (below the macro band)
     - a beat is offered on ``out_data`` and ``out_last``
   * - ``out_ready``
     - in
     - 1
     - east (below the macro band)
     - the receiver takes the beat at this edge
   * - ``out_data``
     - out
     - 64
     - east (below the macro band)
     - four unwrapped pixels, or the status word
   * - ``out_last``
     - out
     - 1
     - east (below the macro band)
     - marks the status beat that closes a region
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs (inverted data, see the plan)

A beat is transferred at a rising edge of ``clk_core`` at which both valid and ready are high. Once ``out_valid`` is
high, the block holds ``out_data`` and ``out_last`` stable until the beat is transferred. The sender may change or
withdraw an input beat until it is transferred. ``in_ready``, ``out_valid``, ``out_data`` and ``out_last`` come
straight from registers, except bits 63:61 of ``out_data``, which pass one gate that adds the region number (see the
status word) to them while a status beat is offered (``out_valid`` and ``out_last`` high). ``in_valid``, ``in_data``
and ``in_last`` are captured into an input register at the edge. ``out_ready`` is the one input that is used without
a register of its own, because it loads the output register.
``scan_en`` must be low in functional operation.

Packets
-------

Every packet starts with a header beat. Its type is in ``in_data[47:44]``.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Length
   * - 1
     - configuration
     - one beat (the header itself)
   * - 2
     - region
     - a header and 2,048 pixel beats
   * - other
     - unknown, discarded
     - up to and including the beat with ``in_last``

Configuration header fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - type
     - 1
   * - 43:38
     - reserved
     - ignored
   * - 37:32
     - limit
     - iteration limit, 1 to 32
   * - 31:0
     - threshold
     - convergence threshold T, unsigned, in units of 2^-16 turns squared

A configuration takes effect at the next region header. After reset the limit is 32 and the threshold is 0. A limit of 0 or
above 32 rejects the whole packet: limit and threshold keep their values and the next status word flags it.

In a region header only the type field is read. The pixel beats follow in raster order, row 0 first, column 0 first. Pixel
``n`` (0 to 4,095) is at row ``n / 64`` and column ``n % 64``. A beat carries two pixels:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - phase of pixel 2b, unsigned Q0.16 turns (a wrapped phase in [0, 1) turn)
   * - 23:16
     - quality weight of pixel 2b, unsigned, 0 to 255
   * - 39:24
     - phase of pixel 2b+1
   * - 47:40
     - weight of pixel 2b+1

The last pixel beat (b = 2,047) carries ``in_last``.

Output
------

For each region the block sends 1,024 pixel beats and then one status beat. Pixel beat ``b`` carries pixels 4b to 4b+3 of
the unwrapped phase ``x`` in raster order, pixel 4b in bits 15:0, 4b+1 in 31:16, 4b+2 in 47:32 and 4b+3 in 63:48. Each is a
signed Q6.10 number of turns. ``out_last`` is low on pixel beats and high on the status beat.

Status word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - residual
     - r.r after the last residual update, unsigned, in units of 2^-28 turns squared, rounded from the internal sum
       at 2^-(28 + 2h) as ``rnd(r.r, 2h)``
   * - 53:48
     - iterations
     - PCG iterations completed, 0 to 32
   * - 54
     - converged
     - the residual fell to or below T x 2^12 after an iteration
   * - 55
     - zero divisor
     - a step scalar had a zero divisor and the solve ended with ``x`` as it stood
   * - 56
     - short
     - ``in_last`` came before pixel beat 2,047
   * - 57
     - long
     - pixel beat 2,047 came without ``in_last``
   * - 58
     - unknown type
     - a packet of unknown type was discarded since the previous status word
   * - 59
     - rejected configuration
     - a configuration with a limit out of range was discarded since the previous status word
   * - 60
     - long configuration
     - a configuration header came without ``in_last``; it was applied (unless its limit was out of range, when bit 59 is
       set too) and the beats after it up to ``in_last`` were discarded
   * - 63:61
     - region number
     - count of status beats transferred since the end of the last reset, modulo 8

Here ``h`` (0 to 6) is the scale of the last pass R or F, which the block derives from the weights of the region and,
before each iteration, from the residual and the search direction of the last one (Phase unwrapper plan, Arithmetic,
Scale). r.r sums the squares of ``r`` at 2^-(14 + h) turn as the block writes it, and ``rnd`` rounds to nearest with
ties away from zero.

A region whose residual is exactly zero after the residual pass (a region with no weight, or a flat phase) has nothing
to solve: its first step scalar has a zero divisor, so it returns ``x`` = 0 with 0 iterations and bit 55 set.

The status beat of the first region after a reset carries region number 0, the next one 1, and the ninth 0 again. A
reset returns the count to 0, also in the middle of a region or while a status beat waits on ``out_ready``. A region
that a reset abandons sends no status beat and is not counted. Release 1.1 sends 0 in bits 63:61 and is otherwise the same at the ports, bit for bit
and cycle for cycle.

The results are bit-exact to the reference model (``model/``). The arithmetic is defined in the plan.

Flow control
------------

``in_ready`` is high while the block waits for a header, while it takes pixel beats and while it discards beats. It is low
from the cycle after the last beat of a region until that region's status beat is transferred, and it is high again at
the second rising edge after the edge that transfers the status beat. A configuration packet sent during a region
therefore waits at the input, and takes effect at the next region.

An early ``in_last`` (on pixel beat b below 2,047, or on the region header itself) ends the region at once. The pixels not
sent are taken as phase 0 and weight 0, and the status word flags the region as short. Because the input is registered,
``in_ready`` falls one cycle late in this case: a beat offered in the cycle after the early ``in_last`` can be transferred.
That beat is kept in the input register and parsed, as the first beat of the next packet, after the status beat. If
it is a region header that carries ``in_last`` itself, that region too ends early, so ``in_ready`` again falls one cycle
late and one more beat can be taken and kept.

When pixel beat 2,047 has no ``in_last``, the region is solved as it stands and flagged long. After its status beat the block
discards beats up to and including the next one with ``in_last``.

Both streams may stall at any cycle. Stalls on the input only delay the region. Stalls on the output only delay the output
beats; the solve of the next region does not start before the status beat is transferred. Each cycle without an input
beat between a region's header and its last beat, and each cycle in which ``out_valid`` is high and ``out_ready`` low,
delays that region's status beat by one cycle. The order of output beats never depends on timing.

Reset
-----

``rst_core_n`` is sampled at every rising edge. From the first edge that samples it low until the reset has left every
stage, ``in_ready`` and ``out_valid`` are low. A beat transferred on the input at that first edge is dropped. On the
output, the beat taken at that edge is the next one owed. A status beat taken there closes its region for the
receiver, but it is not counted in the region number. A region in progress is abandoned without a status beat. The
reset must be held low for at least 8 cycles. ``in_ready`` rises at the latest 6 cycles after the first edge that
samples ``rst_core_n`` high. After reset the block waits for a header with the limit at 32, the threshold at 0, no
flag pending and the region number at 0. The contents of the memories are undefined after reset and are never read
before a region writes them.

After a reset the sender starts again with a packet header. The rest of a packet that the reset cut is not allowed.
The receiver drops the pixel beats of a region that no status beat closed.

Throughput
----------

With ingress always valid and egress always ready, a region solved with exactly four iterations takes at most 40,000
cycles from the transfer of its header to the transfer of its status beat.
