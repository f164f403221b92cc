Integration of the phase unwrapper
==================================

The chip top places four instances of ``unwrap``. Each is a hard block of 315.252 x 252.18 um with nine SRAM
macros inside, one clock (``clk_core``, 889 ps), one synchronous reset and two valid/ready streams. The top's clock
spine ends at the southwest corner of each instance, the ingress stream comes from the upstream block on the west
and the egress stream leaves for segmentation on the east. These notes give what the top needs to place, route,
clock, supply and test the instances. The ports and packets are defined in the interface note (Interface of the
phase unwrapper), and the arithmetic and schedules in the plan (Phase unwrapper plan).

Every figure names the layout run it was measured on. These notes describe release 1.2, the layout of ECO 1 (run E1,
``runs/017_release_1_2.rst``): the base layout with spare cells (run S3, rebuilt by the release run R20 at commit
``1c5f4df``) and one change made on it in metal alone, the region number in the status word. The section Release 1.2
gives what changed since release 1.1 and the figures measured on the base and on ECO 1. The other sections give release
1.1's figures, from its release runs R17 and R19 (``runs/016_release_1_1.rst``), where release 1.2 leaves them as they
were or moves them by less than the section Release 1.2 states. Release 1.1 (commit ``18914a4``) and release 1.0
(commit ``3671413``) are described in their own commits' notes.

The hand-off views are made by ``make eco1`` under ``build/unwrap_eco1/handoff`` (``make handoff`` under
``build/unwrap/handoff`` for the base): the abstract LEF, Liberty timing
models at SS and FF, the routed netlist, SPEF at SS and FF, the SDC of the modes ``func`` and ``shift``, and the scan
description (chains, flop order, inversions and test conditions). The abstract, the models, the SDC and the scan
description are kept in ``views/`` (``views/README.rst``), and sign-off holds them to the ones it rebuilds.

Release 1.2
-----------

Release 1.2 keeps release 1.1's RTL, function, outline, pins, modes and views, and adds two things (plan, Spare cells
and ECO 1):

- The base layout carries 92 clusters of spare cells on a 24 um grid over the logic area, each with 19 gates, one scan
  flop and two tie cells. The spare flops hang on the nearest leaf of the clock tree and stay off the scan chains.
- ECO 1 sets the region number into bits 63:61 of the status word: the count of status beats transferred since the
  end of the last reset, modulo 8 (Interface of the phase unwrapper, status word). The base sends 0 there, as release
  1.1 did. The bits change only while a status beat is offered (``out_valid`` and ``out_last`` high); every other bit
  and cycle at both ports is as in release 1.1.

ECO 1 takes 18 spares (three flops and fifteen gates) from seven clusters and routes 46 nets again. No cell is added,
removed, moved or resized, so the base layers and the fill are those of the base. The masks that change are M1 to M7
and V1 to V6; V7, M8, V8 and M9 are held (sign-off ``frozen``). The three count flops move from their leaves to the
leaf of ``u_egress.status_sent`` and join chains 8, 9 and 13, which grow to 2,057 flops; the scan description gives the
new order.

.. list-table:: Spares left after ECO 1, by area of the core
   :header-rows: 1

   * - Area (x by y, um)
     - Clusters
     - Spares left (gates, flops and tie-high cells)
     - Spare flops left
   * - west, 0 to 105, below y = 85
     - 12
     - 252
     - 12
   * - centre, 105 to 210, below y = 85
     - 12
     - 252
     - 12
   * - east, 210 to 311, below y = 85
     - 12
     - 252
     - 12
   * - west, y = 85 to 165
     - 16
     - 336
     - 16
   * - centre, y = 85 to 165
     - 15
     - 315
     - 15
   * - east, y = 85 to 165
     - 16
     - 318
     - 13
   * - east of the macro band, above y = 165
     - 9
     - 189
     - 9

The channels between the macros hold no spares: a change in a bank controller takes spares at the channel mouth, up to
96 um away.

.. list-table:: Figures of release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (R19)
     - Base (R20)
     - ECO 1
   * - power at TT, total and standard cells
     - 96.94 and 55.43 mW
     - 96.99 and 55.48 mW
     - 96.99 mW (R21)
   * - setup, SS, ``func``
     - +17.3 ps
     - +19.2 ps
     - +19.2 ps (R21)
   * - hold, FF
     - +8.1 ps
     - +8.1 ps
     - +6.9 ps (R21)
   * - clock insertion, SS and FF (``make check-clock``)
     - 344.3 and 243.8 ps
     - 336.0 and 232.6 ps
     - 336.0 and 232.6 ps (E1)
   * - skew, SS and FF (``make check-clock``)
     - 59.2 and 54.9 ps
     - 38.2 and 35.7 ps
     - 38.2 and 35.7 ps (E1)
   * - mean clock arrival at the port registers, SS, TT and FF
     - 293.1, 233.7 and 202.3 ps
     - 291.5, 233.2 and 202.6 ps
     - as the base
   * - static IR drop
     - 0.89%
     - 0.89%
     - 0.89% (R21)

The top balances each instance's ``clk_core`` pin to the mean arrival of the release it places, 291.5 ps at SS for
release 1.2. The least setup slack of release 1.2 is on the new path from ``u_egress.out_valid_reg`` to
``out_data[63]``, 18.8 ps at SS in the flow's timing of E1, where release 1.1's egress pins had more than 280 ps. The
hold slack of 6.9 ps is on a new scan hop into a count flop. The Liberty models carry both.

Pins
----

Ingress and ``rst_core_n`` stand on the west edge on M4, egress on the east edge on M4 in the lower half, and
``clk_core``, ``scan_en`` and the scan pairs on the south edge on M5. The pin placer was free within each edge's
window in release 1.0, so the data buses are not in bit order. Release 1.1 places every pin where release 1.0's
abstract has it (``flow/pin_positions.txt``), so the abstract is unchanged. The table below is written from the abstract by
``doc/gen_pin_table.py`` (``make pin-table`` after ``make handoff``).

.. include:: pins.rst

Placement of the instances
--------------------------

Only orientation N (R0) puts ``clk_core`` at the southwest corner with the ingress pins on the west and the egress
pins on the east. FN moves the clock to the southeast corner and swaps the stream edges, FS moves it to the
northwest corner, and S to the northeast. All four instances are therefore placed in N.

- The outline is exactly 934 rows of 0.27 um and 5,838 sites of 0.054 um, so an instance placed on the top's site
  and row grid keeps its own rows aligned.
- The block's core lies 2.16 um inside the outline on every side. That margin holds no cells, but the abstract
  obstructs it like the rest of the block.
- The top must keep a 2 um halo around each instance, as the block does around its macros, so that the top's cells
  leave the M4 pins free. Beyond that, the west and east channels must be wide enough for the streams. The ingress
  pins and ``rst_core_n`` take 52 M4 pins over 21 um of the west edge and the egress pins 67 over 6.3 um of the
  east edge, mostly at the M4 track pitch of 0.096 um.
- The M9 supply pins must line up with the top's M9 straps (see Supply), which fixes each instance's x offset
  modulo 21.6 um.

The spacing between instances has not been checked against a top-level route.

Routing over the block
----------------------

The abstract is written with ``-bloat_occupied_layers``, so every layer the block uses is obstructed over the whole
outline. The block routes signals on M2 to M7 and its supply grid on M1, M2, M5 to M9, so the LEF obstructs M1 to
M9 (and the threshold implants). The top can route nothing over an instance, not even on M8 or M9. Feedthroughs
between the upstream block, the instances and segmentation go around them, and the top's M9 reaches the block only
on its supply pins.

Clock
-----

``clk_core`` enters on M5 at x = 3.18 um on the south edge, about 1 um east of the core's southwest corner. The tree
inside is built from SLVT buffers, the units' clock gates and 58 gates of single registers and macros in the
crossbar and its banks. Insertion delays count from the port with the port's
driving cell (BUFx2_ASAP7_75t_L), over every flop and SRAM clock pin, on extracted routing with the 5% late
derate.

.. list-table:: Clock insertion delay (run R17)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Skew
     - Mean at the port registers
   * - SS
     - 285.1 ps (SRAM of ``u_bank_p1``)
     - 344.3 ps (``u_bank_t0.rd_data[2]``)
     - 59.2 ps
     - 293.1 ps
   * - FF
     - 188.9 ps (SRAM of ``u_bank_p1``)
     - 243.8 ps (``u_bank_t1.rd_data[3]``)
     - 54.9 ps
     - 202.3 ps

The port budgets count from the mean clock arrival at the registers on port paths, not from the pin. The top must
therefore balance each instance's ``clk_core`` pin as a sink with an insertion delay equal to that mean: 293.1 ps
at SS, 202.3 ps at FF and 233.7 ps at TT (run R17), 13 ps earlier than in release 1.0. The port registers lie within
19.3 ps of the mean at SS (run R17), so the mean stands for each of them. The Liberty models carry the block's clock tree path
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_core``) for a tree builder that reads it. The hand-off
SDC refers the port delays to one register near the mean (``-reference_pin``).

Port timing
-----------

.. list-table:: Port budgets (constraints/ports.sdc, mode SDC)
   :header-rows: 1

   * - Mode
     - Period
     - Input delay, max and min
     - Output delay, max and min
   * - ``func``
     - 889 ps
     - 400 ps and 0
     - 355 ps and 0
   * - ``shift``
     - 10 ns
     - 4.5 ns and 0
     - 4.0 ns and 0

Every input is driven by a BUFx2_ASAP7_75t_L and every output loads 4 fF. In ``func`` the top thus has 400 ps of
the cycle for the upstream's clock-to-output and the wire to an ingress pin, and 355 ps from an egress pin to the
capturing register of segmentation, its setup included. Inside, the block has 489 ps after an ingress pin and
534 ps before an egress pin. The minimum delays are 0, so hold at the ports is met for any data that changes at or
after the clock edge at the block's registers, which a balanced tree gives.

.. list-table:: Boundary registers
   :header-rows: 1

   * - Port
     - First or last register
     - Logic between
   * - ``in_data``, ``in_last``
     - input register ``u_ingress.beat_data``, ``beat_last``
     - none, the register loads whenever it is free
   * - ``in_valid``
     - ``u_ingress.beat_valid``, ``u_ingress.ready``
     - the transfer term ``in_valid & in_ready`` and the parser's next state
   * - ``rst_core_n``
     - port register ``rst_port_n``
     - none
   * - ``in_ready``
     - ``u_ingress.ready``
     - AND with ``rst_port_n``
   * - ``out_valid``
     - ``u_egress.out_valid_reg``
     - AND with ``rst_port_n``
   * - ``out_data[60:0]``, ``out_last``
     - ``u_egress.out_data``, ``out_last``
     - none
   * - ``out_data[63:61]``
     - ``u_egress.out_data[63:61]``, and the region count, ``out_valid_reg``, ``out_last`` and ``rst_port_n``
     - one OAI21 that sets the region number into the status beat (release 1.2)
   * - ``out_ready``
     - none
     - drives 68 load enables combinationally (below)
   * - ``scan_en``
     - none
     - scan enable of every flop and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - first and last flop of each chain
     - buffers only

``out_ready`` is not registered. It is ANDed with ``out_valid`` into the transfer term, which selects the load of
the output register ``out_data[63:0]`` and ``out_last``, of ``out_valid_reg`` and of the skid flag ``skid_valid``,
and sets ``status_sent``. The skid register itself loads whenever it is empty and does not see ``out_ready``. No
path runs from an input to an output, so the streams can be chained without combinational loops.

The port paths have room at SS (run R17): 145.9 ps from ``in_valid`` to ``u_ingress.ready``, 65.3 ps from
``out_ready`` to ``u_egress.out_valid_reg`` and 186.8 ps from ``rst_port_n`` to ``out_valid``. The least port hold
slack is 20.5 ps at FF (``out_ready`` into ``u_egress.status_sent``). These are read from the sign-off's endpoint
tables.

Reset
-----

``rst_core_n`` is synchronous and active low. It is a data input with the budget of every other input, sampled at
every rising edge of ``clk_core`` into the port register ``rst_port_n`` and passed through two more stages to the
units. The top may share one reset among the four instances and needs no synchronizer in front of them, as long as
the reset comes from ``clk_core``'s domain.

The reset must be held low for at least 8 cycles. ``in_ready`` and ``out_valid`` are ANDed with ``rst_port_n``, so
both fall right after the first edge that samples ``rst_core_n`` low and stay low during the reset. A beat
transferred at that edge is dropped on either stream, and a region in progress is abandoned without its status beat.
After release, ``in_ready`` is high from the third edge after the first edge that samples ``rst_core_n`` high, so
the first beat can be taken at the fourth. The interface note allows up to 6 cycles. ``out_valid`` stays low until
the next region's output. The block then waits for a
header with the limit at 32 and the threshold at 0. The memories are not cleared.

The testbench checks this on every reset that it drives, in its runs ``reset`` and ``idle`` on the RTL
(``tb/README.rst``). ``in_ready`` and ``out_valid`` must be low from the edge after the first edge in reset until the
first edge out of reset, and ``in_ready`` must have risen at the latest six cycles after the first edge out of reset.
The reset run interrupts regions during ingress, solve and egress.

Scan
----

The block has 16 scan chains of 2,056 flops each, 32,896 scan flops in all (run R17). Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and the pairs stand in order from west to east, one in each sixteenth of the
south edge. The chains keep each clock gate's flops together and, within that, the flops of one clock leaf. The kit's
scan flop has an inverting output only, so each chain inverts the data once per flop and once per inverter along it.
The scan description (``views/unwrap_scan.txt``) gives every flop in shift order with its inversion parity, and the
test conditions.

Shift runs at 10 ns (mode ``shift``). A full load or unload takes 2,056 cycles (20.6 us), and the shift simulation
of all 16 chains passes in 2,203 cycles (run R17). ``scan_en`` high selects the scan input of every flop and opens
every clock gate. It must be held low in functional operation, which the mode ``func`` assumes (case analysis 0).
The shift setup slack is +5.08 ns at SS (run R17). The 58 new clock gates of release 1.1 take ``scan_en`` as their
test enable like the units' gates, and the chains keep each gate's flops together.

Supply
------

VDD and VSS enter on M9 only. Each has 15 vertical straps of 1.6 um over the full height of the core, at 21.6 um
pitch, VSS and VDD 3.2 um apart (table above). The top's M9 straps must lie on the block's straps, since the
abstract obstructs the rest of M9.

Inside, the grid has rails on M1 and M2, straps on M5 and M6 at 5.4 um pitch, M7 straps at 21.6 um, and a mesh of
1.6 um straps at 21.6 um on M8 (horizontal) and M9 (vertical). M8 and M9 carry supply only. No signal is routed
above M7.

.. list-table:: Power (mode ``func``)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total at TT on the workload, 889 ps
     - 96.94 mW
     - R17
   * - SRAMs, with 4 mW added to each
     - 41.5 mW
     - R17
   * - clock tree
     - 9.2 mW
     - R17
   * - leakage at TT (25 C, 0.7 V)
     - 1.47 mW
     - R17
   * - leakage at SS (100 C, 0.63 V) and FF (0 C, 0.77 V)
     - 3.27 mW and 1.35 mW
     - G6
   * - static IR drop at 96.94 mW, VDD and VSS
     - 0.85% (5.9 mV) and 0.89% (6.2 mV), limit 3%
     - R17

.. list-table:: Power by group at TT on the workload (``make power-record``, G6)
   :header-rows: 1

   * - Group
     - Instances
     - mW
   * - flip-flops
     - 32,896
     - 30.40
   * - SRAM macros, from their view
     - 9
     - 5.28
   * - combinational cells
     - 97,520
     - 14.86
   * - clock tree buffers
     - 1,340
     - 9.07
   * - other buffers
     - 4,092
     - 0.83
   * - clock gates
     - 68
     - 0.11
   * - the SRAMs' arrays, 4 mW each
     - 9
     - 36.00
   * - total
     -
     - 96.55

The SRAM's Liberty is the kit's placeholder, so the power analysis adds 4 mW to each of the nine macros, as the
requirements assume. The IR drop holds only as far as that assumption does. The placeholder charges its clock-pin
energy on every edge whatever its enable is, and release 1.1 gives each macro an edge only in a cycle with an
access, which saves 23.4 mW of the 34.1 mW that the release gained. A real macro that draws little clock energy while
disabled would leave the block near 120 mW. The leakage at SS and FF was read from the kit's Liberty of each corner on
the routed layout, and includes the SRAMs' typical leakage (0.129 mW each, 1.16 mW in all) at every corner, which
understates SS. The power record gave 96.55 mW in total, 0.4% below sign-off's figure.
Four instances take about 388 mW at TT on this workload.

SRAM timing view
----------------

``fakeram_256x128`` has a typical Liberty view only, and it stands in at SS and FF. Its own arcs therefore carry
a derate of 10% early and late (constraints/derates.sdc), where every other cell and net carries 5%. Paths into and
out of the macros are estimates for that reason. At run R17 they kept at least 454.4 ps of setup slack at SS, and
19.7 ps of hold slack at FF (write data of ``u_bank_w``; 20.7 ps into an address). Each macro's clock now comes from
its own gate at the channel mouth, through a BUFx12 at the clock pin, and is aimed about 20 ps ahead of the
crossbar's registers for the macro's 50 ps hold time.

Throughput
----------

A region's run time follows from its iteration count ``n``, which the reference model gives (``iterations`` in the
status word). With the ingress always valid and the egress always ready, the cycles from the transfer of the
region's header to the transfer of its status beat are, for a solve that ends by convergence or by the limit:

.. math::

   N(n) = 4155 + 7123\,n, \qquad n \ge 1

Each iteration runs passes A to F and two divisions. The pass lengths are set by the sequencer: A and C take 1,220
cycles, B 1,230, D 1,223, E and F 1,083 each, and a division 32, so an iteration takes 7,123 cycles. The first has no
beta and takes 7,091. The fixed part of 4,187 cycles is the ingress of 2,049 beats, pass R (1,080), the egress of
1,025 beats, and 33 cycles of drain and pipeline latency. The first region after a reset takes one cycle more,
because the egress's read credit (``can_issue``) starts cleared after a reset. A solve that ends on a zero divisor
stops early within an iteration. A division with a zero numerator takes 2 cycles.

.. list-table:: Cycles per region from the testbench at full rate (RTL)
   :header-rows: 1

   * - Case
     - Iterations
     - Measured
     - N(n)
   * - limit1
     - 1
     - 11,278
     - 11,278
   * - half_turn, reset_a
     - 2
     - 18,401
     - 18,401
   * - early_stop
     - 3
     - 25,524
     - 25,524
   * - workload
     - 4
     - 32,648 and 32,647
     - 32,647
   * - saturate
     - 8
     - 61,139
     - 61,139
   * - limit32
     - 32
     - 232,091
     - 232,091
   * - zero_weights
     - 0, zero divisor
     - 10,163
     - 4,187 + A to E (5,976)

The cases ran back to back after one reset, each with its own configuration packet. The first workload region
is the first after the reset. Sign-off records 32,647 cycles for the workload's four-iteration regions (run R17)
against a limit of 40,000, so up to 5 iterations (39,770 cycles) fit the limit. At 889 ps a four-iteration region
takes 29.0 us, and four instances solve about 138,000 such regions a second.

Margins and open items
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
     - Margin
     - Run
   * - setup, SS, ``func``
     - 0
     - +17.3 ps
     - 17.3 ps
     - R17
   * - setup, SS, ``shift``
     - 0
     - +5.08 ns
     - 5.08 ns
     - R17
   * - hold, FF
     - 0
     - +8.1 ps
     - 8.1 ps
     - R17
   * - clock insertion delay, SS
     - 350 ps
     - 344.3 ps
     - 5.7 ps
     - R17
   * - clock insertion delay, FF
     - 350 ps
     - 243.8 ps
     - 106.2 ps
     - R17
   * - clock skew, SS
     - 80 ps
     - 59.2 ps
     - 20.8 ps
     - R17
   * - static IR drop, VSS
     - 3%
     - 0.89%
     - 2.11 points
     - R17
   * - cycles of a four-iteration region
     - 40,000
     - 32,647
     - 7,353
     - R17

Hold and the insertion delay at SS have little margin; the insertion delay at SS keeps only 5.7 ps. A top-level tree
that reaches ``clk_core`` with a slower slew than the BUFx2 drive assumed here adds to the block's insertion delay and
eats into the SS figure first.

Open:

- The spacing between instances and the top's channels on the west and east edges are not checked against a top
  route.
- The SRAM timing and power are estimates from its typical view and the 4 mW assumption, and the power gained on the
  macros' clock pins rests on that view.
- The IR drop was computed for one instance with ideal supplies at its M9 pins. The drop of the top's grid comes
  on top of it.

Changes since release 1.0
-------------------------

- Power at TT on the workload falls from 131.05 to 96.94 mW, and the standard cells' from 66.1 to 55.43 mW, by 58 new
  clock gates in the crossbar and its banks. The ports see the same beats in the same cycles.
- The mean clock arrival at the port registers, which the top balances each instance's ``clk_core`` pin to, moves from
  306.2 to 293.1 ps at SS, from 246.6 to 233.7 ps at TT and from 215.4 to 202.3 ps at FF. The timing models carry the
  new figures.
- The insertion delay at SS is 344.3 ps (345.3 ps), and the skew 59.2 ps at SS and 54.9 ps at FF (52.3 and 42.5 ps).
- The least port slacks change (Port timing): ``out_ready`` keeps 65.3 ps of setup at SS instead of 91.3 ps, and
  the least port hold slack is 20.5 ps instead of 26.3 ps.
- The abstract, its pins and the supply pins are unchanged. The scan chains keep 16 x 2,056 flops on the same pins,
  in a new order, which the scan description gives.
- The static IR drop falls from 1.60% to 0.89% on VSS.
