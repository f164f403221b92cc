Release 2.0: area recovery in a smaller outline
===============================================

Release 2.0 is a derivative of release 1.2 with 15% less standard-cell area at the same clock and function, and with
the region number of ECO 1 in the RTL. The plan gives the levers, their costs and the budget (plan, Area recovery), the
survey of release 1.2's base gives the starting point (``runs/018_area_survey.rst``), and review rows DR-40 to DR-47
the cases that the plan's first form failed.

RTL levers
----------

Each lever was committed alone with its unit bench, and synthesized against its parent with the project's synthesis
and ``flow/area_survey.py`` (standard-cell LEF area before scan). Synthesis aims at a clock that it estimates to miss
by 85 to 214 ps once the small-drive cells are allowed, and units that a change does not touch move by up to about
100 um2 between builds.

.. list-table::
   :header-rows: 1

   * - Lever
     - Commit
     - Synthesized area, um2
     - Flops
     - Saving, um2
   * - samples in Gray-code order, no order converter
     - ``9ddf51d``
     - 19,877 to 18,986
     - -2,144
     - 891
   * - write buffer only in the ``t`` banks
     - ``45724bb``
     - 19,877 to 19,463
     - -959
     - 414
   * - complemented storage in shift lines
     - ``8e46bb1``
     - 19,463 to 19,278
     - 0
     - 185
   * - no pin data register behind an unbuffered bank
     - ``c8aa315``
     - 19,278 to 18,880
     - -896
     - 398
   * - clock gates for wide enabled registers
     - ``fbb7932``
     - 18,880 to 18,730
     - 0
     - 151
   * - double-buffered transpose tile
     - ``b743644``
     - 16,601 to 17,046
     - +1,028
     - -445
   * - no lane word register
     - ``6f636c5``
     - 16,562 to 16,175
     - -546
     - 388
   * - eigenvalue indices ahead of the coefficient
     - ``60b46cc``
     - 16,175 to 16,296 (lane alone: -139)
     - -472
     - 139 by the lane alone

The later rows start from the small-drive cells and the earlier levers together. The RTL freeze (``86112ef``)
synthesizes to 114,351 cells, 28,910 flops and 16,443 um2, against 128,198 cells, 32,896 flops and 19,877 um2 for
release 1.2. Its region of four iterations takes 32,131 cycles in the workload run against 32,647.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and settings
     - Outline
     - Cell area, um2
     - Setup, ps
     - Hold, ps
     - Overflow, tracks
   * - R20 at 7_grt
     - release 1.2
     - 918 x 5,758
     - 23,310
     - +14.8
     - +6.8
     - 3
   * - A1
     - release 1.2 with the small-drive cells
     - 918 x 5,758
     - 21,659
     - +9.8
     - +7.0
     - 2
   * - A2
     - Gray order, write buffers and complemented storage, small-drive cells
     - 864 x 5,420, derived
     - 19,916
     - +16.1
     - +7.4
     - 2
   * - A4
     - A2 with the pin data registers, the wide-enable gates and the double tile
     - 864 x 5,420, derived
     - 19,936
     - +20.5
     - +6.2
     - 7

A1 decided the small-drive cells: synthesis estimated a miss of 172 ps with them, and the layout's repair closed it.
A2 and A4 judged the same cells in an outline derived from their own netlists at 46%, as the review asked (DR-44). A3,
a power recovery pass with the small cells freed after placement (``repair_timing -recover_power 100``), changed no
cell and was stopped at global route.

Layout L1
---------

L1 is the layout of RTL freeze ``86112ef`` in the working tree, from synthesis to the hand-off views. ``make outline``
sized the core from 18,551 um2 of cells with scan and 12,640 um2 of macros at 46%: 861 rows of 5,401 sites, a core of
291.654 x 232.47 um and a die of 295.974 x 236.79 um (70,084 um2, 12% below 79,500 um2). Detailed routing ended with
no violation, and the final hold repair against the extracted layout added 609 buffers. The flow read setup +15.8 ps
and hold +8.3 ps.

.. list-table:: Project checks of L1 (``make checks``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16 of 16 chains, 28,910 flops, 1,806 to 1,807 a chain
   * - four-state simulation
     - 1,025 output beats known and as expected, no unknown control output
   * - bank read latency
     - 5 cycles, limit 5
   * - clock insertion and skew
     - 333.0 ps and 47.8 ps at SS, 228.5 ps and 36.5 ps at FF
   * - SLVT share, utilization
     - 21.6%, 47.8%
   * - timing models
     - failed first, then 0.99 ps worst at SS and 0.38 ps at FF, within 3 ps

The first run of ``make check-model`` failed at both corners::

    timing model ss: hold out_ready rise: model 177.77 ps, netlist 163.81 ps (u_egress.out_last$_DFFE_PP_/D)
    timing model ss: period clk_core rise: model 873.17 ps, netlist 868.51 ps (g_lane[1]...kept[23]$_DFF_P_/D)
    CHECK timing_model_ss FAIL 4 figures and 0 other faults, worst hold out_ready rise: model 177.77 ps, ...

The model writer times the inputs of a gate that share a source as switching together. ``out_ready`` reaches one
OAI32 of the egress through two paths about 46 ps apart, and the multiplier paths reach their cells on several inputs
from one register, so the models came out 14.0 ps and 4.7 ps pessimistic. Written with those inputs timed apart, as
sign-off's timer does (``tools/model_hook.tcl``), the models agree with the netlist within 1 ps, and both planted
faults are still caught (a FF model written beside SS gives a period of 868.56 ps against 504.00 ps, and the shifted
SS model moves 606 figures).

CI run C4 on commit ``f945489`` failed the floorplan check: release 1.0's heights put the egress pins above the middle
of the smaller die, where the check asked for the lower half. The pins stay below the macro band, which the check now
asks for, with a self-test that raises an egress pin beside the band (``a378d3b``).

Area by unit and by class
-------------------------

Routed netlists of R20 and L1 (``make area-survey``), in um2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (R20)
     - Release 2.0 (L1)
     - Change
   * - transform engines
     - 8,995
     - 7,502
     - -1,493
   * - crossbar, banks and tiles
     - 4,020
     - 3,414
     - -606
   * - stencil and ingress
     - 3,322
     - 3,027
     - -295
   * - vector unit
     - 2,736
     - 2,381
     - -355
   * - eigenvalue scaling
     - 2,142
     - 1,759
     - -383
   * - lanes' other registers
     - 611
     - 317
     - -294
   * - sequencer, egress, gates, reset
     - 850
     - 703
     - -147
   * - spares
     - 229
     - 237
     - +8
   * - ports and unowned (clock tree, ``scan_en`` tree)
     - 456
     - 412
     - -44
   * - total
     - 23,360
     - 19,751
     - -3,609 (-15.4%)

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (R20)
     - Release 2.0 (L1)
   * - flops (32,896 and 28,910)
     - 12,021
     - 10,559
   * - arithmetic
     - 2,895
     - 2,678
   * - AND-OR
     - 4,708
     - 3,457
   * - simple gates
     - 1,295
     - 1,229
   * - inverters (on a flop's output)
     - 1,226 (674)
     - 726 (273)
   * - timing repair
     - 635
     - 501
   * - hold buffers
     - 102
     - 114
   * - clock tree and gates
     - 246
     - 249
   * - spares and ties
     - 231
     - 239

Record run R23
--------------

The record held release 1.2's figures, which the area recovery moves by more than 2%. R23 ran the checks that give
the recorded figures, with ``--record``, on L1 in the working tree (``--only bench,size,placement,routing,power,slack,
exceptions,constrained``, two jobs), and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 1679 s
    PASS  power        3 of 3 items passed, 2261 s
    figures: bench_region_cycles=32131 synth_cells=1.1435e+05 die_area_um2=70084 core_area_um2=67801
      cell_area_um2=19751 wire_length_um=7.9372e+05 power_mw=86.891 period_ns=0.889 setup_slack_ns=0.020491
      hold_slack_ns=0.008276 timed_endpoints=1.1837e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL unwrap (not signed off): 8 passed; not applicable: record; ...

.. list-table:: Power at TT on the workload (sign-off ``power``)
   :header-rows: 1

   * - Group
     - Release 1.2 (R20), mW
     - Release 2.0 (R23), mW
   * - total
     - 96.99
     - 86.89
   * - macros (4 mW each and the placeholder view's clock-pin energy)
     - 41.51
     - 41.57
   * - standard cells
     - 55.48
     - 45.32
   * - of these, registers and clock gates (sequential)
     - 30.65
     - 25.45
   * - combinational
     - 15.73
     - 11.91
   * - clock tree
     - 9.11
     - 7.95
   * - leakage, within the three groups above
     - 1.47
     - 1.44

The standard cells take 18% less power, about in step with the area. The macros' figure rests on the placeholder view
of the SRAM, as in release 1.2 (DR-23).

Release run R24 was stopped
---------------------------

R24 started on a clean clone of ``f2d39dd``. While it ran, ``make checks`` on L1 showed the four-state run failing on
the new assertion ``tile_read_loaded`` in its first four cycles, before the reset arrives, where its plain boolean reads
unknown inputs. The assertion became an implication on a lane's tile read (``2273d28``). Synthesis of the changed RTL
gave a netlist with the same SHA-256 (``277479fc518ba8fb``), and a copy of the RTL that leaves a tile word marked as
read fails the changed assertion in the workload run. R24 was stopped after 27 minutes.

Release run R25
---------------

R25 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of commit ``80fb428``, with ``build/``
empty. It rebuilt L1 bit for bit (final netlist ``9e2080929897a3c4``) with its six views equal to the committed ones,
and ended::

    PASS  mutants      2 of 2 items passed, 5183 s
    PASS  drc          3 of 3 items passed, 5883 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 506 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL unwrap (not signed off): 30 passed; failed: rtl; not applicable: frozen, antenna, levels

Every project check that ``make signoff`` runs after the sign-off passed inside R25: scan description, record and
shift (16 of 16 chains), the four-state run, bank read latency, clock insertion and skew, SLVT share, utilization,
chains and both timing models.

``rtl`` ended in an error, not a finding::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The egress's four FIFO entries had become an unpacked array written on four gated clocks (the wide-enable lever), and
the check's RTL reader takes such an array for a memory that it cannot map. Release 1.2 wrote the array on one clock.
Commit ``6d8b40f`` makes the entries a packed array, with which the reader finds no memory. Run R26, sign-off's
``rtl`` alone (``--only rtl``) on the synthesis of that commit in the working tree, then passed::

    PASS  rtl          7 of 7 items passed, 1754 s
        note: not a full proof: 2307 of 88057 compare points rest on 20000 random cycles (...)

Its synthesized netlist differs from L1's only in the names of the 512 entry flops (``entry[2][46]`` becomes
``entry[302]``), so release 2.0 needs a new layout, record run and release run, which were not made in this round.

R25's mutants left four survivors (1, 2, 18 and 108), with 90% of all mutants and 95% of the control mutants caught
against 96.7% and 95% in release 1.2; no better test for them was written in this round. Coverage gave 97.9% of lines
and 96.9% of branches.

.. list-table:: Sign-off figures of R25
   :header-rows: 1

   * - Figure
     - Release 1.2 (R20)
     - Release 2.0 (R25)
   * - standard-cell area, um2
     - 23,360.1
     - 19,751.3
   * - die, um2
     - 79,500.2
     - 70,083.7
   * - power at TT, mW (of it the macros')
     - 96.99 (41.51)
     - 86.89 (41.57)
   * - setup at SS, func and shift
     - +19.2 ps, +5.04 ns
     - +20.5 ps, +5.10 ns
   * - hold at FF
     - +8.1 ps
     - +8.3 ps
   * - mean clock arrival at SS, skew
     - 291.5 ps, 31.4 ps
     - 277.4 ps, 34.1 ps
   * - IR drop
     - 0.89%
     - 0.93%
   * - DRC, stock markers not judged
     - 0, 78,402 in 167 windows
     - 0, 70,552 in 144 windows
   * - wire length, um
     - 876,217
     - 793,717
   * - region of four iterations, cycles
     - 32,647
     - 32,131

What was not run
----------------

The layout, record run and release run of commit ``6d8b40f`` were not made. ``make power-record`` was not run on L1,
so leakage at SS and FF is not given. The survivors of R25's mutants were not given better tests.
