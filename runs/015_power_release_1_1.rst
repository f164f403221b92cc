Power of release 1.1
====================

Release 1.0 (run R16) takes 131.05 mW at TT on the workload by sign-off's ``power`` check, 95.05 mW from the Liberty
views and 36 mW from the 4 mW that the check adds to each macro. Release 1.1 keeps the function, clock, outline,
ports, modes and views, and gates the clocks of the registers and macros that load rarely. This record gives the
power record of release 1.0, the changes and their trials. The release run is recorded in
``016_release_1_1.rst``.

Power record
------------

``make power-record`` writes the block's power by group and by unit (``checks/README.rst``). It simulates the
testbench's ``workload`` run (two regions, 65,375 cycles at 889 ps) on the gate netlist of a layout, reads the
activity of every pin into OpenROAD with the routed parasitics, and reports the workload power at TT and the
leakage at SS and FF, one timer session for each corner. Sequential cells and SRAMs belong to the unit in their
name, and a combinational cell or buffer to the unit of the registers that its outputs reach first. A clock tree
buffer belongs to the unit of most registers behind its gate. The record holds to no limit.

On the layout of release 1.0 (the R16 build, commit ``3671413``) it gives 128.86 mW, 1.7% below sign-off's figure,
with every pin annotated from the activity. The simulation took 1,937 s and the timers 302 s. The gap comes mostly from
the activity: the four-state simulation leaves a net unknown for 7.6% of the run on average (unwritten registers,
the SRAM model's read data after a cycle without a read and the logic behind them), and unknown time counts no
toggles. A trial session that counted it at each net's known toggle rate gave 94.98 mW from the Liberty views against
sign-off's 95.05 mW. The record keeps the activity as simulated. On R16's placement, with estimated parasitics and
ideal clock transitions since no tree exists yet, it gives 124.97 mW, a rough guide only.

.. code-block:: none

    Group                    Count   Internal  Switching    Leakage   Total mW  Leakage SS  Leakage FF
    flip-flops               32896     34.050      3.033     0.0645     37.147      0.4633      0.0416
    SRAM macros                  9     27.245      0.000     1.1601     28.405      1.1601      1.1601
    combinational cells     102920      6.157      8.834     0.1609     15.151      1.1375      0.0996
    clock tree buffers         805      3.167      7.936     0.0263     11.130      0.1760      0.0161
    other buffers             4315      0.177      0.747     0.0773      1.001      0.5088      0.0478
    clock gates                 10      0.018      0.008     0.0004      0.026      0.0024      0.0002
    Liberty total           399205     70.814     20.557     1.4895     92.860      3.4480      1.3653
    SRAM array assumption        9                                      36.000  (4.0 mW for each macro)
    Total                                                              128.860
    Standard cells                                                      64.456  (Liberty total less the SRAM macros)

By unit, the four lanes take 9.3 mW each, the crossbar 11.3 mW outside its banks, each bank 3.6 to 3.8 mW with its
macro, the stencil 5.9 mW and the vector unit 3.9 mW. The macro's view charges 1.345 pJ on each clock edge whatever
``ce_in`` is, and the crossbar's gate is open in 99.9% of the cycles, so 27.2 mW of the SRAM group is clock-pin
energy while the macros are enabled in 7.8% to 32.9% of the cycles (plan, Power). The banks' 3.5 mW of internal
power each is that clock pin. The crossbar's registers outside the banks load every cycle or recirculate their word.

Changes
-------

The plan's Power section gives the changes and their predicted gains, and the review rows DR-20 to DR-26 the
faults that a reading of it found. Commit ``c42c2e5`` builds P1 to P3 with 58 clock gates behind ``clock_gate``,
each with ``scan_en`` as its test enable:

- each bank gates its macro by ``pin_ce``, its write data register by a write to the pins, its write buffer by a
  write that waits and its read capture register by ``read_done``;
- the crossbar gates its five stage 3 word registers by their bank's valid, each tile word by its own write, each
  lane word register by its take and the five raster word registers by their valids.

P4, stopping the transform engines' delay lines, is not built: its gain is 0.8 mW at most (DR-22). No gating is
inferred by synthesis. In the first form (trial G1 below) synthesis gave 122,572 cells instead of 131,126, as the
multiplexers that held the words go. The release form gives 128,207: with the same registers, synthesis kept a build
of a lower effort, whose adders map to more cells (``tools/README.rst``, Synthesis).

The first form (trial G1) put the new gates behind the crossbar's gate. Sign-off's ``power`` check on its routed
layout gave 97.12 mW in total and 55.62 mW for the standard cells. The release form takes the clock ahead of the
crossbar's gate and the crossbar's enable into each new gate, which passes the same edges with one gate less.

Result
------

The power record of the release layout (trial G6, which the release run R17 rebuilt cell for cell) against release
1.0, both from ``make power-record``:

.. list-table:: Power by group, TT, workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.0 (R16)
     - Release 1.1 (G6)
     - Change
   * - flip-flops
     - 37.15
     - 30.40
     - -6.75
   * - SRAM macros (Liberty)
     - 28.41
     - 5.28
     - -23.13
   * - combinational cells
     - 15.15
     - 14.86
     - -0.29
   * - clock tree buffers
     - 11.13
     - 9.07
     - -2.06
   * - other buffers
     - 1.00
     - 0.83
     - -0.17
   * - clock gates
     - 0.03
     - 0.11
     - +0.09
   * - total with 36 mW for the SRAM arrays
     - 128.86
     - 96.55
     - -32.31 (-25.1%)
   * - standard cells
     - 64.46
     - 55.27
     - -9.19 (-14.3%)
   * - leakage at SS and FF
     - 3.45 and 1.37
     - 3.27 and 1.35
     -

Sign-off's ``power`` check in the release run gives 96.94 mW against 131.05 mW in release 1.0 (-26.0%), and 55.43 mW
for the standard cells (total less the nine macros' 5.51 mW and 36 mW) against 66.1 mW (-16.1%). The targets are
111.4 mW and 59.5 mW.

The SRAM group falls by 23.4 mW in sign-off (23.1 mW in the record), all of it clock-pin energy of the macro's
placeholder view. Without it the block would take about 120 mW, above the total target, which is therefore met
only on that view (DR-23). The standard-cell target is met by the flip-flops (-6.8 mW, the banks' and the
crossbar's data registers) and the clock tree behind them (-2.1 mW) alone. By unit, each bank falls from 3.6 to 3.8 mW
to 0.4 to 1.4 mW, and the crossbar outside its banks from 11.3 to 5.2 mW. The lanes, the stencil and the vector unit
are unchanged.

Clock tree
----------

Each macro's gate drives a BUFx12 at the macro's clock pin: the gate alone drove the 25 fF pin with 171 ps and a
329 ps slew at SS (DR-21). The trials below differ in the tree alone. Insertion and skew come from
``make check-clock`` on the routed layout, at SS and FF, over every flop and SRAM clock pin.

.. list-table:: Clock tree trials
   :header-rows: 1

   * - Trial
     - Change
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - R16
     - release 1.0
     - 345.3 / 247.9
     - 52.3 / 42.5
   * - G1
     - new gates behind the crossbar's gate
     - 347.0 / 245.1
     - 42.3 / 40.0
   * - G2
     - new gates on the ungated clock
     - 347.4 / 238.8
     - 42.9 / 33.6
   * - G3
     - G2 with the builder's skew bound at 15 ps instead of 30
     - 373.8 / 252.2
     - 90.3 / 56.8
   * - G4
     - G2 with each late gate moved one level up the built tree
     - 348.5 / 239.1
     - 38.8 / 28.0
   * - G5
     - G2 with sink clusters of up to 32
     - 342.5 / 240.0
     - 49.5 / 45.4
   * - G6
     - G5 with the stream pins at release 1.0's places
     - 344.3 / 243.8
     - 59.2 / 54.9

With the builder's own cluster size, every gate of a 128-bit group got a root buffer and two levels behind it, so
those registers came 20 to 40 ps after the rest, and the latest pins of G1 and G2 lay behind such gates
(``u_bank_w.buf_data[96]`` and ``cross_p[2]``). A bound of 15 ps on skew made the builder delay the whole tree (mean arrival
12 ps later). Moving the late gates up a level after the tree was built moved the latest pin to another group. Clusters
of 32 sinks take one level out behind the small gates. G6 is the layout of release 1.1.

The pin placer had moved 102 of the 155 pins along their edges in G5, since it places by the netlist. The stream and
reset pins are now placed where release 1.0's abstract has them (``flow/pin_positions.txt``), and the abstract
equals release 1.0's.

Open
----

- Insertion delay at SS is 344.3 ps of 350, 5.7 ps to spare against 4.7 ps in release 1.0. The aim of 330 ps is
  missed. The clock enters at the southwest corner and its trunk ends at the centre of the registers. In G2 the
  gates of the banks at the west end of the band hung five and six levels below the trunk, 230 to 290 ps from the
  port, and the tree's mean register arrival was about 320 ps.
- Of the power recovered, the macros' clock pins give about 23 mW, all of it on the clock-pin energy of the
  macro's placeholder view (DR-23).
- The layout has 135,869 cells against 140,899 in release 1.0, and about 5,000 more than G1, which put the new gates
  behind the crossbar's gate. The difference arises in synthesis (5,635 cells, the same registers): for G1 it kept
  its higher-effort build, for the release RTL the lower-effort one, by its own rating (``tools/README.rst``,
  Synthesis). A layout from the higher-effort build of the release RTL was not tried.
