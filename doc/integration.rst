Integration of the phase unwrapper
==================================

The chip top places four instances of ``unwrap``. Each is a hard block of 295.974 x 236.79 um with nine SRAM macros
inside, one clock (``clk_core``, 889 ps), one synchronous reset and two valid/ready streams. The top's clock spine ends
at the southwest corner of each instance, the ingress stream comes from the upstream block on the west and the egress
stream leaves for segmentation on the east. These notes give what the top needs to place, route, clock, supply and
test the instances. The ports and packets are defined in the interface note (Interface of the phase unwrapper), and the
arithmetic, schedules and floorplan in the plan (Phase unwrapper plan).

These notes describe release 2.1 as laid out in L4, the layout of commit ``c154dbc`` (scale steps, fine eigenvalue
bits and rounded p.q). L4 stands in the outline frozen at RTL freeze and keeps the abstract and pin places of L1, the
layout of the RTL freeze itself (commit ``86112ef``), and of L2, the layout of release 2.0. Every figure names its
source:

- the flow's stage logs and reports of L4
- ``make checks`` on L4 (scan chains, clock tree, design rules and timing models on its netlist, four-state simulation
  and bank read latency on its RTL)
- sign-off's record checks on L4 (bench, size, placement, routing, power, slack, constrained, exceptions), run R32,
  called the record run below, all of which passed
- the release run R33, which rebuilt L4 bit for bit from a clean clone of commit ``da3f968`` and ran every check
  (SIGNOFF PASS), called the release run below
- the hand-off views themselves

``make handoff`` writes the hand-off views under ``build/unwrap/handoff``: the abstract LEF, Liberty timing models at
SS and FF, the routed netlist, SPEF at SS and FF, the SDC of the modes ``func`` and ``shift``, and the scan description
(chains, flop order, inversions and test conditions). The abstract, the models, the SDC and the scan description are
kept in ``views/`` (Hand-off views), where the copies of L4 are byte for byte those that ``make handoff`` wrote, and
sign-off holds them to the ones it rebuilds.

Release 2.1
-----------

Release 2.1 mends the arithmetic of release 2.0 for clean regions whose weights vary and is laid out again in the same
outline. The ports, packets, pin places, abstract (``views/unwrap.lef`` is byte for byte that of release 2.0), supply
grid and cycle counts do not change. A top that placed release 2.0 changes nothing in placement, pins, supply or
clocking, and must change the following:

- **Views.** The timing models, the SDC of both modes, the scan description, the netlist and the SPEF are new. The
  scan description now has 16 chains of 1,818 or 1,819 flops instead of 1,808 or 1,809, so scan patterns must be
  generated again.
- **Output values.** ``r`` and ``q`` are held up to six bits finer, at a scale ``h`` that the block takes from the
  weights for the residual pass and then before every iteration from the magnitude bits of the stored ``r``. p.q sums
  rounded products, and the eigenvalue scaling keeps up to four more fraction bits for the high frequencies (plan,
  Arithmetic, Scale). A ramp at weight 50 with one pixel of 255, which release 2.0 returned 1.5 turns RMS off, now
  comes back at 0.6 output LSB, regions of one weight within 1, and clean regions whose weights vary at 1 to 7 where
  no full-weight line crosses lower weights. Such lines come back 7 to 52 output LSBs off (plan, Accuracy;
  ``runs/023_scale_steps.rst``). The output pixels and the residual of the status word differ from release 2.0's on
  nearly every region, including regions of one weight, and a solve that ends by convergence can end at another
  iteration.
- **Residual.** The residual field (bits 47:0) is ``rnd(r.r, 2h)``, rounded from the internal sum at 2^-(28 + 2h) with
  the scale of the pass that wrote ``r``, so it keeps its unit of 2^-28 turns squared. The converged bit compares that
  field with T x 2^12, so the bit and the field agree for every ``h`` (Interface of the phase unwrapper, status word).
  T keeps its unit. A clean full-weight region now settles near 2e-5 turn2 (release 2.0: 2e-2), so a threshold that
  ended such solves early in release 2.0 may not end them now.

Sign-off counts 19,835.1 um2 of standard cells in L4 with its tie cells, which the flow's figure of 19,825 um2
leaves out. The spare stage lays the clusters of L2 at the same places, 2,147 cells with 79 flops and
237.1 um2 of cell area (area survey of L4's final netlist), and no spare is in use.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0 (L2)
     - Release 2.1 (L4)
     - Source for L4
   * - standard cells, um2
     - 19,718
     - 19,835
     - record run, ``size``
   * - utilization of the core
     - 47.7%
     - 47.9%
     - ``make check-rules``
   * - scan flops
     - 28,942 in 16 chains, 79 spare flops
     - 29,100 in 16 chains, 79 spare flops
     - ``make check-scan``
   * - setup at SS, ``func``
     - +20.4 ps
     - +10.8 ps
     - record run, ``slack``
   * - hold at FF
     - +8.2 ps
     - +8.0 ps
     - record run, ``slack``
   * - clock insertion, SS and FF
     - 332.5 and 225.5 ps
     - 326.9 and 229.8 ps
     - ``make check-clock``
   * - clock skew, SS and FF
     - 58.2 and 44.2 ps
     - 58.4 and 49.7 ps
     - ``make check-clock``
   * - power at TT on the workload
     - 86.92 mW
     - 87.94 mW
     - record run, ``power``

Release 2.0
-----------

Release 2.0 is a derivative of release 1.2 with the same ports, clock, modes and port budgets, and 16% less
standard-cell area. It is built from new RTL, which carries samples in Gray-code order through the
crossbar, keeps write buffers only in the two ``t`` banks, drops the pin data register of the seven other banks and
the lanes' word register, gates the clock of wide enabled registers, double-buffers the transpose tile and forms the
eigenvalue indices ahead of their coefficient (plan, Area recovery). Synthesis now takes the small-drive cells. The
outline was derived again at RTL freeze from 46% starting utilization of the new netlist (plan, Floorplan).

Release 2.0 is not a drop-in for release 1.x. A top that placed release 1.2 must change the following:

- **Outline.** The die shrinks from 315.252 x 252.18 um to 295.974 x 236.79 um (70,084 um2 against 79,500 um2), and
  the core from 310.932 x 247.86 um to 291.654 x 232.47 um. The core keeps its margin of 2.16 um on every side.
- **Pins.** The west pins keep the heights of release 1.0. The east pins move 19.278 um west with the new east edge and
  keep their heights. The scan pairs stand along the new south edge, one pair in each sixteenth, and ``scan_en`` moves
  from x = 157.644 um to 147.996 um. ``clk_core`` stays at x = 3.18 um near the southwest corner.
- **Supply.** VDD and VSS have 14 M9 straps each instead of 15, at the same x offsets and pitch, over the new height.
- **Status word.** The region number in bits 63:61 (Interface of the phase unwrapper, status word) is now part of the
  RTL and of every netlist. Release 1.2 carried it as a change in metal on its base layout.
- **Arithmetic.** Every weight is normalized to full scale by a gain, and ``q`` is kept at 2^-14 turn (plan, Weight
  normalization, Stencil results). Clean regions whose weights lie below 255 now come back near two output LSBs, where
  release 1.2 was off by up to 90 (``runs/021_weight_levels.rst``). The output pixels and the residual of the status
  word differ from release 1.2's on nearly every region. The packets, flags and the iteration count's meaning do not
  change.
- **Cycles.** A region of four iterations takes 32,131 cycles at full rate against 32,647 in release 1.2 (Throughput).
  Its beats arrive earlier.
- **Views.** Every view is new: abstract, timing models, SDC, scan description (16 chains of 1,808 or 1,809 flops
  instead of 2,056), SPEF and netlist. Scan patterns must be generated again from the new description.

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs R20, E1 and R21)
     - Release 2.0 (L2)
     - Source for L2
   * - die, um2
     - 79,500
     - 70,084
     - abstract
   * - standard cells, um2
     - 23,360
     - 19,718
     - run R27, ``placement``
   * - utilization of the core
     - 46.7%
     - 47.7%
     - ``make check-rules``
   * - scan flops
     - 32,896 in 16 chains, 92 spare flops
     - 28,942 in 16 chains, 79 spare flops
     - ``make check-scan``
   * - setup at SS, ``func``
     - +19.2 ps
     - +20.4 ps
     - run R27, ``slack``
   * - hold at FF
     - +6.9 ps
     - +8.2 ps
     - run R27, ``slack``
   * - clock insertion, SS and FF
     - 336.0 and 232.6 ps
     - 332.5 and 225.5 ps
     - ``make check-clock``
   * - clock skew, SS and FF
     - 38.2 and 35.7 ps
     - 58.2 and 44.2 ps
     - ``make check-clock``
   * - power at TT on the workload
     - 96.99 mW
     - 86.92 mW
     - run R27, ``power``
   * - static IR drop
     - 0.89% on VSS
     - 0.93% on VSS
     - run R29, ``ir``
   * - cycles of a four-iteration region
     - 32,647
     - 32,131
     - run R27, ``bench``

Spare cells are laid by the same rule as in release 1.2, with gate clusters added in the macro channels (plan, Spare
cells). L2 holds 79 grid clusters on a 24 um grid, each with 20 gates, one scan flop and two tie cells, and 15
clusters in the five macro channels with the same gates and ties but no flop. That is 2,147 spare cells with 79 flops
and 237.1 um2 of cell area (the flow's spare stage and the area survey of L2's final netlist). No spare is in use.
The spare flops hang on the nearest leaf of the clock tree and stay off the scan chains.

.. list-table:: Spare clusters of L2 by area of the die (spare stage)
   :header-rows: 1

   * - Area (x by y, um)
     - Grid clusters
     - Channel clusters
     - Spare flops
   * - west, 0 to 100, below the macro band (y < 150.6)
     - 24
     -
     - 24
   * - centre, 100 to 200, below the band
     - 23
     -
     - 23
   * - east, 200 to 296, below the band
     - 23
     -
     - 23
   * - the five macro channels, three each
     -
     - 15
     - 0
   * - east of the macro band (x > 222.7)
     - 9
     -
     - 9

A change in a bank controller takes gates in its channel and a flop of a grid cluster at the channel mouth.

Release history. Release 1.0 (commit ``3671413``) set the pins and the abstract. Release 1.1 (commit ``18914a4``)
added 58 clock gates in the crossbar and its banks, which took power at TT on the workload from 131.05 to 96.94 mW at
the same abstract and cycles. Release 1.2 kept release 1.1's RTL and abstract, laid spare cells on the base layout
(commit ``1c5f4df``) and set the region number into the status word by a change in metal alone (commit ``7f0794f``).
Each release is described in its own commit's notes.

Pins
----

Ingress and ``rst_core_n`` stand on the west edge on M4, egress on the east edge on M4 below the macro band, and
``clk_core``, ``scan_en`` and the scan pairs on the south edge on M5. The pin placer was free within each edge's window
in release 1.0, so the data buses are not in bit order. Release 2.0 places the west pins where release 1.0's abstract
has them and the east pins at the same heights on its own east edge (``flow/pin_positions.txt``). The table below is
written from L4's abstract by ``doc/gen_pin_table.py`` (``make pin-table`` after ``make handoff``).

.. include:: pins.rst

Placement of the instances
--------------------------

Only orientation N (R0) puts ``clk_core`` at the southwest corner with the ingress pins on the west and the egress
pins on the east. FN moves the clock to the southeast corner and swaps the stream edges, FS moves it to the
northwest corner, and S to the northeast. All four instances are therefore placed in N.

- The outline is exactly 877 rows of 0.27 um and 5,481 sites of 0.054 um, so an instance placed on the top's site
  and row grid keeps its own rows aligned. The core holds 861 rows of 5,401 sites.
- The core lies 2.16 um inside the outline on every side. That margin holds no cells, but the abstract obstructs it
  like the rest of the block.
- The top must keep a 2 um halo around each instance, as the block does around its macros, so that the top's cells
  leave the M4 pins free. Beyond that, the west and east channels must be wide enough for the streams. The ingress
  pins and ``rst_core_n`` take 52 M4 pins over 20.9 um of the west edge (y = 113.6 to 134.6 um) and the egress pins
  67 over 6.3 um of the east edge (y = 119.7 to 126.0 um), mostly at the M4 track pitch of 0.096 um.
- The M9 supply pins must line up with the top's M9 straps (see Supply), which fixes each instance's x offset
  modulo 21.6 um. The offset is the one release 1.x needed, since the straps keep their x positions.

The spacing between instances has not been checked against a top-level route.

Routing over the block
----------------------

The abstract is written with ``-bloat_occupied_layers``, so every layer the block uses is obstructed over the whole
outline. The block routes signals on M2 to M7 and its supply grid on M1, M2 and M5 to M9, so the LEF obstructs M1 to
M9 and the threshold implants. The top can route nothing over an instance, not even on M8 or M9. Feedthroughs between
the upstream block, the instances and segmentation go around them, and the top's M9 reaches the block only on its
supply pins.

Inside, the record run finds all 131,724 signal nets routed on M2 to M7 with no open, short or rule violation, in
772.7 mm of wire. On the GDS the release run's design-rule check passes over 144 of the die's 720 windows, with no
class beyond a stock block's, and its layout-versus-schematic check passes 7 of 7 items, tracing the metal and vias to the cells' pins (the kit has
no LVS deck).

Clock
-----

``clk_core`` enters on M5 at x = 3.18 um on the south edge, about 1 um east of the core's southwest corner. The tree
inside is built from SLVT buffers, 1,150 of them from the tree builder (L4's clock tree stage), 86 clock gates and a
BUFx12 at the clock pin of each macro. The gates are the units' own and those of single registers, wide enabled
registers, tile words and macros in the crossbar, its banks and the egress. Insertion delays count from the port with
the port's driving cell (BUFx2_ASAP7_75t_L), over every flop and SRAM clock pin, on extracted routing with the 5% late
derate.

.. list-table:: Clock insertion delay (``make check-clock`` on L4)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Skew
   * - SS
     - 268.6 ps (SRAM of ``u_bank_t0``)
     - 326.9 ps (``u_bank_x0.rd_data[91]``)
     - 58.4 ps
   * - FF
     - 180.1 ps (the same SRAM)
     - 229.8 ps (``u_bank_p0.rd_data[13]``)
     - 49.7 ps

The largest clock transition in the tree is 79.4 ps at SS and 74.0 ps at FF (the same check), where the constraints
set no limit.

The port budgets count from the mean clock arrival at the registers on port paths, not from the pin. The top must
therefore balance each instance's ``clk_core`` pin as a sink with an insertion delay equal to that mean. Sign-off's
timer refers the budgets to a register near the mean. Sign-off's ``clocks`` check gives the mean arrival at the 155
port registers as 286.6 ps at SS, 228.5 ps at TT and 197.9 ps at FF, against 284.8 ps at SS in release 2.0, with
12.0 ps of skew among them at SS (release run). The Liberty models carry the block's clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk_core``) for a tree builder that reads it. The hand-off SDC refers the port delays to one register near the mean
(``-reference_pin``).

Port timing
-----------

.. list-table:: Port budgets (constraints of the modes)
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

Every input is driven by a BUFx2_ASAP7_75t_L and every output loads 4 fF. In ``func`` the top thus has 400 ps of the
cycle for the upstream's clock-to-output and the wire to an ingress pin, and 355 ps from an egress pin to the capturing
register of segmentation, its setup included. Inside, the block has 489 ps after an ingress pin and 534 ps before an
egress pin. The minimum delays are 0, so hold at the ports is met for any data that changes at or after the clock edge
at the block's registers, which a balanced tree gives.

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
     - ``u_egress.out_data[63:61]``, the region count ``region_number``, and ``out_valid_reg``, ``out_last`` and
       ``rst_port_n``
     - the term that adds the region number while a status beat is offered
   * - ``out_ready``
     - none
     - the transfer term, which enables the output register's clock gate and loads the egress's flags (below)
   * - ``scan_en``
     - none
     - scan enable of every flop and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - first and last flop of each chain
     - buffers only

``out_ready`` is not registered. It is ANDed with ``out_valid`` into the transfer term, which goes to the enable of the
output register's clock gate (``u_egress.u_cg_out``), to the loads of ``out_valid_reg``, ``out_last`` and the skid flag
``skid_valid``, and sets ``status_sent``. Release 1.2 selected the output register's load with it instead, so the path
now ends at a gate's enable, which must settle a setup time before the edge at the gate. The skid register loads
whenever it is empty and does not see ``out_ready``. No path runs from an input to an output, so the streams can be
chained without combinational loops.

.. list-table:: Least slack of the port paths (record run, endpoint tables)
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at FF
   * - ``in_data``
     - 111.0 ps (into ``u_ingress.beat_data[4]``)
     - 18.8 ps (into ``u_ingress.beat_data[17]``)
   * - ``in_valid``
     - 123.9 ps (into ``u_ingress.ready``)
     - not in the tables
   * - ``in_last``
     - 182.0 ps
     - 50.4 ps
   * - ``rst_core_n``
     - 249.2 ps (into ``rst_port_n``)
     - 26.1 ps
   * - ``out_ready``
     - 100.6 ps (into the enable of ``u_egress.u_cg_out``)
     - 22.9 ps (into ``u_egress.out_last``)
   * - ``out_data``
     - 176.5 ps (``out_data[62]`` from ``u_egress.out_valid_reg``)
     - 68.6 ps
   * - ``out_valid``
     - 166.4 ps (from ``rst_port_n``)
     - 114.1 ps
   * - ``in_ready``, ``out_last``
     - 122.9 and 206.2 ps
     - 160.5 and 104.4 ps

The least port slack at SS is on ``out_ready`` (100.6 ps). The endpoint tables keep only the worst path of each
endpoint. At SS that path starts at ``u_ingress.state[0]`` for 15 of the 48 bits of ``u_ingress.beat_data`` (95.5 ps
at least), so the ``in_data`` paths into those bits are not in the tables. The worst path into ``out_data[63]`` starts
at ``u_egress.out_valid_reg`` with 192.1 ps, so the path from ``rst_port_n``, which release 1.2 held with 18.8 ps in
the flow's timing of E1, keeps at least that. At FF no endpoint's worst hold path starts at ``in_valid``, whose hold
slack the tables therefore do not give.

Reset
-----

``rst_core_n`` is synchronous and active low. It is a data input with the budget of every other input, sampled at
every rising edge of ``clk_core`` into the port register ``rst_port_n`` and passed through two more stages to the
units. The top may share one reset among the four instances and needs no synchronizer in front of them, as long as
the reset comes from ``clk_core``'s domain. A top that resets an instance without its upstream block and segmentation
must restart the upstream at a packet header and make segmentation drop the region in progress.

The reset must be held low for at least 8 cycles. ``in_ready`` and ``out_valid`` are ANDed with ``rst_port_n``, so
both fall right after the first edge that samples ``rst_core_n`` low and stay low during the reset. The beats
transferred at that edge are handled as the interface note (Reset) says, and a region in progress is abandoned without
its status beat. The region number returns to 0. After release, ``in_ready`` is high from the third edge after the first edge that samples
``rst_core_n`` high, so the first beat can be taken at the fourth. The interface note allows up to 6 cycles.
``out_valid`` stays low until the next region's output. The block then waits for a header with the limit at 32 and
the threshold at 0. The memories are not cleared.

The testbench checks this on every reset that it drives. Its runs ``reset`` and ``idle`` passed on the RTL of
``1bf2403`` in the record run, with resets during ingress, solve and egress. On the synthesized and the final netlist
the release run's gate-level runs give 24 of 24.

Scan
----

The block has 16 scan chains of 1,818 or 1,819 flops, 29,100 scan flops in all (``make check-scan`` and the scan
description of L4). The 79 spare flops are scan flops off the chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and the pairs stand in order from west to east, one in each sixteenth of the south edge. The chains
keep each clock gate's flops together and, within that, the flops of one clock leaf. The kit's scan flop has an
inverting output only, so each chain inverts the data once per flop and once per inverter along it. The scan
description (``views/unwrap_scan.txt``) gives every flop in shift order with its inversion parity, and the test
conditions.

Shift runs at 10 ns (mode ``shift``). A full load or unload takes 1,819 cycles (18.2 us), and the shift simulation of
all 16 chains on L4's final netlist passes in 1,966 cycles (``make check-scan``). ``scan_en`` high selects the scan
input of every flop and opens every clock gate, all 86 of them taking it as their test enable. It must be held low in
functional operation, which the mode ``func`` assumes (case analysis 0). The shift setup slack is +5.06 ns at SS
(record run).

Supply
------

VDD and VSS enter on M9 only. Each has 14 vertical straps of 1.6 um over the full height of the core, at 21.6 um
pitch, VSS and VDD 3.2 um apart (table above). The top's M9 straps must lie on the block's straps, since the abstract
obstructs the rest of M9.

Inside, the grid has rails on M1 and M2, straps on M5 and M6 at 5.4 um pitch, M7 straps at 21.6 um, and a mesh of
1.6 um straps at 21.6 um on M8 (horizontal) and M9 (vertical). M8 and M9 carry supply only. No signal is routed
above M7.

.. list-table:: Power (mode ``func``)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - total at TT on the workload, 889 ps
     - 87.94 mW
     - record run
   * - SRAMs, with 4 mW added to each
     - 41.58 mW
     - record run
   * - clock tree and gates
     - 7.69 mW
     - record run
   * - flip-flops
     - 26.49 mW
     - record run
   * - combinational cells and buffers
     - 12.19 mW
     - record run
   * - leakage at TT (25 C, 0.7 V), the SRAMs' included
     - 1.46 mW
     - record run
   * - leakage at SS and FF
     - not measured on L4
     -
   * - static IR drop on the workload, VDD and VSS
     - 1.01% (7.10 mV) and 1.07% (7.46 mV), limit 3%
     - release run, ``ir``

The SRAM's Liberty is the kit's placeholder, so the power analysis adds 4 mW to each of the nine macros, as the
requirements assume, and 5.57 mW of the SRAMs' figure comes from their view. The IR drop holds only as far as that
assumption does. The activity comes from the workload run without cell delays, so glitch power is left out. The
leakage at SS and FF was read by ``make power-record`` in earlier releases, and that has not been run on L4. Four
instances take about 352 mW at TT on this workload, against 348 mW for release 2.0.

SRAM timing view
----------------

``fakeram_256x128`` has a typical Liberty view only, and it stands in at SS and FF. Its own arcs therefore carry a
derate of 10% early and late (constraints/derates.sdc), where every other cell and net carries 5%. Paths into and out
of the macros are estimates for that reason. In the record run they keep at least 421.5 ps of setup slack at SS and
20.1 ps of hold slack at FF, both on write data (``u_bank_p1`` at SS, ``u_bank_w`` at FF). The least hold slack into
an address is 20.8 ps (``u_bank_r0``). In the seven banks without a write buffer the crossbar's write data register
drives the macro's pins across the channel, which is where both figures lie. Each macro's clock comes from its own gate
at the channel mouth, through a BUFx12 at the clock pin.

Throughput
----------

A region's run time follows from its iteration count ``n``, which the reference model gives (``iterations`` in the
status word). With the ingress always valid and the egress always ready, the cycles from the transfer of the region's
header to the transfer of its status beat are, for a solve that ends by convergence or by the limit:

.. math::

   N(n) = 4155 + 6994\,n, \qquad n \ge 1

Each iteration runs passes A to F and two divisions. The sequencer sets the pass lengths: A and C take 1,186 cycles,
B and D 1,196, E and F 1,083 each, and a division 32, so an iteration takes 6,994 cycles. The first has no beta and
takes 6,962. The fixed part of 4,187 cycles is the ingress of 2,049 beats, pass R (1,080), the egress of 1,025 beats,
and 33 cycles of drain and pipeline latency. Against release 1.2 each lane pass is 34 cycles shorter by the Gray-code
order. Passes B and D wait 7 cycles more for the second tile set, which pass B gets back from the early eigenvalue
indices, so an iteration is 129 cycles shorter. The first region after a reset takes one cycle more, because the
egress's read credit (``can_issue``) starts cleared after a reset.

.. list-table:: Cycles at full rate in the record run's bench (RTL of ``1bf2403``)
   :header-rows: 1

   * - Run and case
     - Iterations
     - Measured
     - N(n)
   * - ``workload``, ``FIGURE region_cycles``
     - 4
     - 32,132 (first after reset) and 32,131
     - 32,131
   * - ``half_turn``, case total
     - 2
     - 18,150
     - 18,143

Only the workload run prints the region's own count. The case total in the table is 7 cycles above N(n),
since a case total counts from the start of the case, whose configuration packet comes before the region's header.
The other cases (limit32, early_stop, saturate, zero_weights and limit1) run with random stalls at one port or both
in the bench, so their release 2.1 cycles at full rate were not measured. A solve that ends on a zero divisor stops
early within an iteration, and a division with a zero numerator takes 2 cycles.

The bench's limit is 40,000 cycles for a four-iteration region, so up to 5 iterations (39,125 cycles) fit it. At
889 ps a four-iteration region takes 28.6 us, and four instances solve about 140,000 such regions a second.

Margins and open items
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
     - Margin
     - Source
   * - setup, SS, ``func``
     - 0
     - +10.8 ps
     - 10.8 ps
     - record run
   * - setup, SS, ``shift``
     - 0
     - +5.06 ns
     - 5.06 ns
     - record run
   * - hold, FF
     - 0
     - +8.0 ps
     - 8.0 ps
     - record run
   * - clock insertion delay, SS
     - 350 ps
     - 326.9 ps
     - 23.1 ps
     - ``make check-clock``
   * - clock insertion delay, FF
     - 350 ps
     - 229.8 ps
     - 120.2 ps
     - ``make check-clock``
   * - clock skew, SS
     - 80 ps
     - 58.4 ps
     - 21.6 ps
     - ``make check-clock``
   * - static IR drop, worse rail
     - 3%
     - 1.07% on VSS
     - 1.93 points
     - release run, ``ir``
   * - cycles of a four-iteration region
     - 40,000
     - 32,131
     - 7,869
     - record run
   * - timing models against the netlist
     - 3 ps
     - 0.87 ps at SS, 0.46 ps at FF
     - 2.13 ps
     - ``make check-model``
   * - standard-cell area, spares included (goal)
     - 19,856 um2
     - 19,835.1 um2
     - 20.9 um2
     - record run, ``size``
   * - die area (goal)
     - 70,083.7 um2
     - 70,083.7 um2
     - met
     - record run, ``placement``

Hold at FF keeps the least margin, 8.0 ps on a scan hop in a transform multiplier's table
(``g_lane[2].u_lane.u_dct.g_level[4].u_multiplier``), and setup at SS keeps 10.8 ps in another of them
(``g_lane[1]``, level 5, ``direction`` to ``kept[8]``). The insertion delay at SS keeps 23.1 ps. A top-level tree that reaches ``clk_core`` with a slower slew than the BUFx2
drive assumed here adds to the block's insertion delay and eats into the SS figure first. The release run's
electrical check gives 13 of 13 pass against the kit's slew and capacitance limits.

Open:

- A column or row of 255 across weights of 50 to 100 comes back at 7 to 52 output LSBs, above the bound of 7 for
  varying weights, and a full-weight disc, band or column inside weight 40 at 8.7 to 164 (plan, Accuracy). The
  arithmetic that would meet the bound on nearly all of them costs more area than the goal leaves
  (``runs/024_line_accuracy.rst``), so the block is not signed off against the plan's accuracy figure.
- The standard-cell area keeps 20.9 um2 under its goal, so a change that adds logic will miss it.
- The spacing between instances and the top's channels on the west and east edges are not checked against a top
  route.
- The SRAM timing and power are estimates from its typical view and the 4 mW assumption.
- The IR drop was computed for the block alone, fed at its M9 pins. The drop of the top's grid comes on top
  of it.
- The cycles at full rate of the cases other than the workload and half_turn were not measured on release 2.1's RTL.
