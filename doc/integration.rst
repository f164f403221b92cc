Integration of the phase unwrapper
==================================

The chip top places four instances of ``unwrap``. Each is a hard block of 295.974 x 236.79 um with nine SRAM macros
inside, one clock (``clk_core``, 889 ps), one synchronous reset and two valid/ready streams. The top's clock spine ends
at the southwest corner of each instance, the ingress stream comes from the upstream block on the west and the egress
stream leaves for segmentation on the east. These notes give what the top needs to place, route, clock, supply and
test the instances. The ports and packets are defined in the interface note (Interface of the phase unwrapper), and the
arithmetic, schedules and floorplan in the plan (Phase unwrapper plan).

These notes describe release 2.3 as laid out in L6, the layout of commit ``a7fb698`` (27-bit ``r`` under a code
rounded to nearest, ``q`` at the scale of ``r`` and a step aim of 21 bits) with the flow of release 2.2 unchanged.
Commit ``edc6513`` changes an assertion only and alters no gate. L6 stands in the outline frozen at RTL freeze and
keeps the abstract and pin places of L1, the layout of the RTL freeze itself (commit ``86112ef``), and of L2, L4 and
L5, the layouts of releases 2.0, 2.1 and 2.2. Every figure names its source:

- the flow's stage logs and reports of L6
- ``make checks`` on L6 (scan chains, clock tree and timing models on its netlist, four-state simulation and bank
  read latency on its RTL)
- the area survey (``flow/area_survey.py``) of L6's synthesized and final netlists
- sign-off's record checks on L6 (bench, size, placement, routing, power, slack, constrained, exceptions), run R36,
  called the record run below, all of which passed
- the hand-off views themselves

The release run R37 (``make signoff`` with ``--release`` on a clean clone of commit ``6fce0ef``) rebuilt L6 with the
same views and gives the IR drop, the design rules and connectivity of the GDS, the electrical limits, the gate-level
runs and the clock arrival at the port registers. It ended SIGNOFF FAIL on the area goal and on one gate-level run of
the final netlist that found no verdict within the check's 20 minutes (Margins and open items).

``make handoff`` writes the hand-off views under ``build/unwrap/handoff``: the abstract LEF, Liberty timing models at
SS and FF, the routed netlist, SPEF at SS and FF, the SDC of the modes ``func`` and ``shift``, and the scan
description (chains, flop order, inversions and test conditions). The abstract, the models, the SDC and the scan
description are kept in ``views/`` (Hand-off views), where the copies of L6 (commit ``c0bd5fe``) are byte for byte
those that ``make handoff`` wrote, and sign-off holds them to the ones it rebuilds.

Release 2.3
-----------

Release 2.3 changes the formats of ``r`` and ``q`` and the aim of the scale step (plan, Arithmetic), and is laid out
again in the same outline with the flow of release 2.2 unchanged. The ports, packets, pin places, abstract
(``views/unwrap.lef`` is byte for byte that of releases 2.0 to 2.2), supply grid and cycle counts do not change. A top
that placed release 2.2 changes nothing in placement, pins or supply, and must change the following:

- **Views.** The timing models, the SDC of both modes, the scan description, the netlist and the SPEF are new. The
  SDC refers the port delays to another register near the mean clock arrival. The scan description has 16 chains of
  1,908 or 1,909 flops, 30,543 scan flops in all, where release 2.2 had 1,892 or 1,893, so scan patterns must be
  generated again.
- **Clock.** The block's clock tree is shorter, by 7.1 to 10.5 ps at SS and 3.6 to 4.9 ps at FF in the models' clock
  tree path (table below). A top that balances ``clk_core`` against the models must do so again with the new ones.
- **Output values.** ``r`` is held at 2^-(21 + h) in 27 bits and stored in 16 bits as a 13-bit mantissa ``m`` and a
  3-bit code ``c`` worth ``m << 2c``, rounded to nearest. Where the rounding carries out of the mantissa, the next
  code holds the value. The transform reads ``r`` saturated to 16 bits. ``q`` is held at the scale of ``r`` in 30
  bits, p.q rounds each product by 9 bits, and the update of ``r`` takes ``scale(q, alpha, 2)``. The step aims ``r``
  at 21 magnitude bits instead of 20 and can step down by up to 6 (plan, Arithmetic, Scale, Stencil results, Dot
  products and Vector updates). The output pixels and the residual of the status word differ from release 2.2's, and
  a solve that ends by convergence can end at another iteration. The packets, flags and the iteration count's meaning
  do not change.
- **Accuracy.** Clean regions of one weight come back within 1.6 output LSBs RMS at every weight level and limit, over
  ramps of up to 0.49 turn a pixel down the rows or across the columns. Clean regions whose weights vary miss the
  plan's bound of 7 output LSBs RMS on full-weight lines in weights 30 to 49 under steep ramps, up to 41.4 at limit 16
  (Margins and open items). The 174 other such regions of the accuracy test come back at 0.4 to 4.3 wherever the
  double-precision PCG has converged. Among them, full-weight columns and rows in weights 50 to 100 come back at 0.8 to 2.4 at limits 8 to 32, those crossed by
  ramps of 0.2 to 0.45 turn a pixel included, and in weight 40 a band of two columns of 255 at 3.0 and a single
  column at 4.3 at limit 16. Over 180 random columns of 255 in one weight of 50 to 70 under 0.1 to 0.25 turn a row
  and 0.2 to 0.4 a column at limit 32, and 40 rows under the same ramps turned, the largest errors are 3.2 and 3.5
  (plan, Accuracy). Full-weight lines on which the double-precision PCG has not converged at limit 8 are given under
  Margins and open items.
- **Residual.** The residual field keeps its unit of 2^-28 turns squared and its rounding ``rnd(r.r, 2h)`` (Interface
  of the phase unwrapper, status word). r.r reads each ``r`` saturated to 16 bits at 2^-(14 + h), so where ``r``
  grows past 22 magnitude bits in pass F, the field and the convergence test read low for that iteration (plan,
  Arithmetic, Dot products). A clean region of one weight settles at 9e-8 to 8e-6 turn2 within eight iterations
  (plan, Accuracy), so a threshold set for release 2.2 can end such a solve at another iteration.
- **Power.** The top must budget 93.63 mW an instance at TT on the workload, 2.41 mW more than for release 2.2, all
  of it in the standard cells (52.05 against 49.64 mW). The SRAMs' figure does not change (Supply).

A top that placed release 2.1 or earlier must also take the changes of release 2.2 (layout L5, commit ``f8f6eb4``),
whose formats of ``r`` and ``q`` release 2.3 supersedes: the transform engine is 24 bits wide with 7 DCT-III fraction
bits, passes A and B shift by 4 and 2, the eigenvalue scaling keeps more fine bits, pass C's output keeps fraction
bits, and the scale step is also bounded by the last ``p``, so the first iteration never steps up (plan, Arithmetic,
Scale, and Transform and eigenvalues). A top that placed release 2.0 must also take the residual field of release 2.1
(layout L4, commit ``c154dbc``): the field is rounded from the internal sum at 2^-(28 + 2h), with the scale ``h`` of
the pass that wrote ``r``, and the converged bit compares it with T x 2^12, so the bit and the field agree for every
``h``. T keeps its unit.

Sign-off counts 21,710.5 um2 of standard cells in L6 with its tie cells, which the flow's figure of 21,700 um2 leaves
out. That is 228.9 um2 more than L5 and misses release 2.0's area goal of 19,856 um2 by 1,854.5 um2 (Margins and open
items). Synthesis grows by 175 um2 over L5's, most of it in the vector unit (2,819.2 against 2,602.2 um2), while the
transform engines shrink (7,054.2 against 7,134.8 um2). The spare stage lays 79 grid and 15 channel clusters by the
rule of release 2.0, 2,147 cells with 79 flops and 237.1 um2 of cell area (area survey of L6's final netlist), and no
spare is in use.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1

   * - Figure
     - Release 2.2 (L5)
     - Release 2.3 (L6)
     - Source for L6
   * - synthesized netlist
     - 126,892 cells, 17,900.6 um2
     - 127,891 cells, 18,075.5 um2
     - area survey of ``1_synth.v``
   * - standard cells, um2
     - 21,482
     - 21,711
     - record run, ``placement``
   * - utilization of the core
     - 50.3%
     - 50.6%
     - the flow's final stage (``9_final``)
   * - scan flops
     - 30,277 in 16 chains, 79 spare flops
     - 30,543 in 16 chains, 79 spare flops
     - ``make check-scan``, area survey of ``9_final.v``
   * - setup at SS, ``func``
     - +17.3 ps
     - +5.8 ps
     - record run, ``slack``
   * - hold at FF
     - +8.1 ps
     - +8.2 ps
     - record run, ``slack``
   * - clock insertion, SS and FF
     - 344.9 and 239.0 ps
     - 338.9 and 235.6 ps
     - ``make check-clock``
   * - clock skew, SS and FF
     - 60.6 and 51.5 ps
     - 62.6 and 51.8 ps
     - ``make check-clock``
   * - clock tree path in the model at SS, min and max (rising, 20 ps at ``clk_core``)
     - 254.2 and 320.8 ps
     - 243.7 and 313.7 ps
     - ``views/unwrap_ss.lib``
   * - the same at FF
     - 170.6 and 224.8 ps
     - 165.7 and 221.2 ps
     - ``views/unwrap_ff.lib``
   * - signal wire
     - 840.4 mm
     - 989.5 mm
     - record run, ``routing``
   * - power at TT on the workload
     - 91.22 mW
     - 93.63 mW
     - record run, ``power``
   * - cycles of a four-iteration region
     - 32,131
     - 32,131
     - record run, ``bench``

Release 2.0
-----------

Release 2.0 is a derivative of release 1.2 with the same ports, clock, modes and port budgets, and 16% less
standard-cell area. It is built from new RTL, which carries samples in Gray-code order through the crossbar, keeps
write buffers only in the two ``t`` banks, drops the pin data register of the seven other banks and the lanes' word
register, gates the clock of wide enabled registers, double-buffers the transpose tile and forms the eigenvalue
indices ahead of their coefficient (plan, Area recovery). Synthesis takes the small-drive cells from this release on.
The outline was derived again at RTL freeze from 46% starting utilization of the new netlist (plan, Floorplan).

Release 2.0 is not a drop-in for release 1.x. A top that placed release 1.2 must change the following:

- **Outline.** The die shrinks from 315.252 x 252.18 um to 295.974 x 236.79 um (70,084 um2 against 79,500 um2), and
  the core from 310.932 x 247.86 um to 291.654 x 232.47 um. The core keeps its margin of 2.16 um on every side.
- **Pins.** The west pins keep the heights of release 1.0. The east pins move 19.278 um west with the new east edge and
  keep their heights. The scan pairs stand along the new south edge, one pair in each sixteenth, and ``scan_en`` moves
  from x = 157.644 um to 147.996 um. ``clk_core`` stays at x = 3.18 um near the southwest corner.
- **Supply.** VDD and VSS have 14 M9 straps each instead of 15, at the same x offsets and pitch, over the new height.
- **Status word.** The region number in bits 63:61 (Interface of the phase unwrapper, status word) is part of the RTL
  and of every netlist from this release on. Release 1.2 carried it as a change in metal on its base layout.
- **Arithmetic.** Every weight is normalized to full scale by a gain (plan, Weight normalization), and ``q`` was kept
  at 2^-14 turn. Clean regions whose weights lie below 255 came back near two output LSBs, where release 1.2 was off
  by up to 90 (``runs/021_weight_levels.rst``). The output pixels and the residual of the status word differed from
  release 1.2's on nearly every region. The packets, flags and the iteration count's meaning did not change.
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
and 237.1 um2 of cell area (the flow's spare stage and the area survey of L2's final netlist). No spare was in use.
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
``clk_core``, ``scan_en`` and the scan pairs on the south edge on M5. The pin placer was free within each edge's
window in release 1.0, so the data buses are not in bit order. Release 2.0 places the west pins where release 1.0's
abstract has them and the east pins at the same heights on its own east edge (``flow/pin_positions.txt``). The table
below is written from the abstract by ``doc/gen_pin_table.py`` (``make pin-table`` after ``make handoff``).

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

Inside, the record run finds all 149,480 signal nets routed on M2 to M7 with no open, short or rule violation, in
989.5 mm of wire. The release run's design-rule check passed 3 of 3 and its layout-versus-schematic check 7 of 7, with
0 of 149,482 nets open and no short. The kit has no LVS deck, so the latter traces the metal and vias to the cells' pins.

Clock
-----

``clk_core`` enters on M5 at x = 3.18 um on the south edge, about 1 um east of the core's southwest corner. The tree
inside is built from SLVT buffers, 1,259 of them from the tree builder (L6's clock tree stage), 86 clock gates and a
BUFx12 at the clock pin of each macro. The gates are the units' own and those of single registers, wide enabled
registers, tile words and macros in the crossbar, its banks and the egress. Insertion delays count from the port with
the port's driving cell (BUFx2_ASAP7_75t_L), over every flop and SRAM clock pin, on extracted routing with the 5% late
derate.

.. list-table:: Clock insertion delay (``make check-clock`` on L6)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Skew
   * - SS
     - 276.3 ps (SRAM of ``u_bank_p1``)
     - 338.9 ps (``u_xbar.u_bank_t0.rd_data[90]``)
     - 62.6 ps
   * - FF
     - 183.9 ps (the same SRAM)
     - 235.6 ps (the same flop)
     - 51.8 ps

The largest clock transition in the tree is 76.4 ps at SS and 65.9 ps at FF (the same check), where the constraints
set no limit.

The port budgets count from the mean clock arrival at the registers on port paths, not from the pin. The top must
therefore balance each instance's ``clk_core`` pin as a sink with an insertion delay equal to that mean. Sign-off's
timer refers the budgets to a register near the mean. Sign-off's ``clocks`` check gives that mean and the skew among
the port registers. In R37 the mean is 284.7 ps at SS, 227.1 ps at TT and 196.7 ps at FF, and the port registers
lie within 20.1 ps of it at SS (limit 44.5 ps) over 154 registers. The Liberty models carry the
block's clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_core``, Release 2.3) for a tree
builder that reads it.
The hand-off SDC refers the port delays to one register near the mean (``-reference_pin``).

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
     - 174.7 ps (into ``u_ingress.beat_data[0]``)
     - 8.3 ps (into ``u_ingress.beat_data[41]``)
   * - ``in_valid``
     - 112.8 ps (into ``u_ingress.ready``)
     - 29.8 ps (into ``u_ingress.beat_valid``)
   * - ``in_last``
     - 231.0 ps
     - 28.3 ps
   * - ``rst_core_n``
     - 181.4 ps (into ``rst_port_n``)
     - 36.8 ps
   * - ``out_ready``
     - 121.5 ps (into the enable of ``u_egress.u_cg_out``)
     - 19.6 ps (into ``u_egress.out_last``)
   * - ``out_data``
     - 169.6 ps (``out_data[61]`` from ``rst_port_n``)
     - 66.8 ps
   * - ``out_valid``
     - 196.9 ps (from ``rst_port_n``)
     - 98.0 ps
   * - ``in_ready``, ``out_last``
     - 170.5 and 256.5 ps
     - 131.6 and 92.0 ps

The least port slacks at SS are on ``in_valid`` and ``out_ready``, the two inputs whose paths pass logic before a
register or gate (Boundary registers). At FF the least is on ``in_data``, within 0.1 ps of the block's least hold
slack (Margins and open items). The endpoint tables keep only the worst path of each endpoint. At SS that path starts
at ``in_data`` for each of the 48 bits of ``u_ingress.beat_data``, so no ``in_data`` path is hidden behind another,
and at ``rst_port_n`` for ``out_data[63:61]``, which carry the region number.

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
its status beat. The region number returns to 0. After release, ``in_ready`` is high from the third edge after the
first edge that samples ``rst_core_n`` high, so the first beat can be taken at the fourth. The interface note allows
up to 6 cycles. ``out_valid`` stays low until the next region's output. The block then waits for a header with the
limit at 32 and the threshold at 0. The memories are not cleared.

The testbench checks this on every reset that it drives. Its runs ``reset`` and ``idle`` passed on the RTL of
``a7fb698`` with the assertion of ``edc6513`` in the record run, with resets during ingress, solve and egress. The
gate-level runs in R37 passed on the synthesized netlist, and on the final netlist for every run but ``arithmetic``,
which found no verdict within 20 minutes, and ``region_count``, which was therefore not started.

Scan
----

The block has 16 scan chains of 1,908 or 1,909 flops, 30,543 scan flops in all (``make check-scan`` and the scan
description of L6). The 79 spare flops are scan flops off the chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and the pairs stand in order from west to east, one in each sixteenth of the south edge. The chains
keep each clock gate's flops together and, within that, the flops of one clock leaf. The kit's scan flop has an
inverting output only, so each chain inverts the data once per flop and once per inverter along it. The scan
description (``views/unwrap_scan.txt``) gives every flop in shift order with its inversion parity, and the test
conditions.

Shift runs at 10 ns (mode ``shift``). A full load or unload takes 1,909 cycles (19.1 us), and the shift simulation of
all 16 chains on L6's final netlist passes in 2,056 cycles (``make check-scan``). ``scan_en`` high selects the scan
input of every flop and opens every clock gate, all 86 of them taking it as their test enable. It must be held low in
functional operation, which the mode ``func`` assumes (case analysis 0). The shift setup slack is +5.12 ns at SS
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
     - 93.63 mW
     - record run
   * - SRAMs, with 4 mW added to each
     - 41.58 mW
     - record run
   * - clock tree and gates
     - 8.59 mW
     - record run
   * - flip-flops
     - 28.96 mW
     - record run
   * - combinational cells and buffers
     - 14.50 mW
     - record run
   * - leakage at TT (25 C, 0.7 V), the SRAMs' included
     - 1.54 mW
     - record run
   * - leakage at SS and FF
     - not measured on L6
     - ``make power-record``, not run on L6
   * - static IR drop on the workload, VDD and VSS, limit 3%
     - 0.96% (6.7 mV) on VDD and 1.05% (7.4 mV) on VSS
     - release run R37, ``ir``

The SRAM's Liberty is the kit's placeholder, so the power analysis adds 4 mW to each of the nine macros, as the
requirements assume, and 5.58 mW of the SRAMs' figure comes from their view. The IR drop holds only as far as that
assumption does. The activity comes from the workload run without cell delays, so glitch power is left out. The
leakage at SS and FF was read by ``make power-record`` in earlier releases. Four instances take about 375 mW at TT
on this workload, against 365 mW for release 2.2.

SRAM timing view
----------------

``fakeram_256x128`` has a typical Liberty view only, and it stands in at SS and FF. Its own arcs therefore carry a
derate of 10% early and late (constraints/derates.sdc), where every other cell and net carries 5%. Paths into and out
of the macros are estimates for that reason. In the record run they keep at least 456.9 ps of setup slack at SS, on
write data (``u_bank_p0``), and 18.2 ps of hold slack at FF, on an address (``u_bank_x1``). The least hold slack into
write data is 18.9 ps (``u_bank_w``). In the seven banks without a write buffer the crossbar's write data register
drives the macro's pins across the channel, which is where the setup figure and the least write-data hold lie. Each
macro's clock comes from its own gate at the channel mouth, through a BUFx12 at the clock pin.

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

.. list-table:: Cycles at full rate in the record run's bench (RTL of ``a7fb698`` with the assertion of ``edc6513``)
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

Only the workload run prints the region's own count. The case total in the table is 7 cycles above N(n), since a case
total counts from the start of the case, whose configuration packet comes before the region's header. The other cases
(limit32, early_stop, saturate, zero_weights and limit1) run with random stalls at one port or both in the bench, so
their release 2.3 cycles at full rate were not measured. A solve that ends on a zero divisor stops early within an
iteration, and a division with a zero numerator takes 2 cycles.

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
     - +5.8 ps
     - 5.8 ps
     - record run
   * - setup, SS, ``shift``
     - 0
     - +5.12 ns
     - 5.12 ns
     - record run
   * - hold, FF
     - 0
     - +8.2 ps
     - 8.2 ps
     - record run
   * - clock insertion delay, SS
     - 350 ps
     - 338.9 ps
     - 11.1 ps
     - ``make check-clock``
   * - clock insertion delay, FF
     - 350 ps
     - 235.6 ps
     - 114.4 ps
     - ``make check-clock``
   * - clock skew, SS
     - 80 ps
     - 62.6 ps
     - 17.4 ps
     - ``make check-clock``
   * - static IR drop, worse rail
     - 3%
     - 1.05% on VSS
     - 1.95%
     - release run R37, ``ir``
   * - cycles of a four-iteration region
     - 40,000
     - 32,131
     - 7,869
     - record run
   * - timing models against the netlist
     - 3 ps
     - 0.86 ps at SS, 0.46 ps at FF
     - 2.14 ps
     - ``make check-model``
   * - standard-cell area, spares included (goal)
     - 19,856 um2
     - 21,710.5 um2
     - missed by 1,854.5 um2
     - record run, ``placement``
   * - die area (goal)
     - 70,083.7 um2
     - 70,083.7 um2
     - met
     - record run, ``placement``

Setup at SS keeps the least margin, 5.8 ps, in the eigenvalue reciprocal of lane 3, from the seed into the Newton
step's product of its high bits (``g_lane[3].u_lane.u_eigen.seed_s4[7]`` to ``step_high_s5[24]``). Hold at FF keeps
8.2 ps on a scan hop in a transform engine, from a multiplier's decoded table into the equalizer
(``g_lane[1].u_lane.u_dct.g_level[3].u_multiplier.g_table_decoded.slot[0]`` to
``g_lane[1].u_lane.u_dct.u_equalize.stage[3][14]``). The clock insertion delay at SS keeps 11.1 ps, at
``u_xbar.u_bank_t0.rd_data[90]``. A top-level tree that reaches ``clk_core`` with a slower slew than the BUFx2 drive
assumed here adds to the block's insertion delay and eats into that figure. The kit's slew and capacitance limits
are checked by sign-off's electrical check, which passed 13 of 13 in R37.

Open:

- The standard-cell area misses release 2.0's goal. Release 2.2's three attempts at synthesis did not win it back
  (``runs/025_finer_arithmetic.rst``), none was made on release 2.3's RTL, and the block is not signed off against
  that goal. The frozen outline is met.
- Full-weight columns and rows in a weight of 30 to 49 under ramps that cross them at 0.2 to 0.49 turn a pixel come
  back up to 41.4 output LSBs RMS off at limit 16 and 9.5 at limit 32, where the double-precision PCG is within 0.013
  and the plan's bound is 7. Over 84 random such lines, 33 miss it at limit 16 and one at limit 32. The 16-bit read
  of ``r`` and the 16-bit passes of the transform, ``z`` and ``p`` round away the residual below the line (plan,
  Accuracy). The output pixels of such a region are wrong, and the top must not rely on the bound there.
- At limit 8, clean regions with full-weight columns or rows in weights 40 to 68 come back 1.8 to 96.1 output LSBs
  RMS off, where the double-precision PCG itself is 1.3 to 80.5 off. The plan measures such lines within its bounds
  at limits 16 and 32 (plan, Accuracy).
- The spacing between instances and the top's channels on the west and east edges are not checked against a top
  route.
- The SRAM timing and power are estimates from its typical view and the 4 mW assumption.
- The IR drop is computed for the block alone, fed at its M9 pins. The drop of the top's grid comes on top of it.
- The cycles at full rate of the cases other than the workload and half_turn were not measured on release 2.3's RTL.
