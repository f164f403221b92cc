Design review
=============

The plan was worked through case by case against the requirements: ordinary operation, limits, errors and mode changes,
and the budgets. Rows DR-12 and DR-13 come from a second reading of the plan, rows DR-14 to DR-16 from the first
synthesis, layout and error study, rows DR-17 to DR-19 from the closure of the signed-off layout, rows DR-20 to DR-26 from a review of the power changes of release 1.1 (plan, Power) by a reviewer who had only the requirements and the plan, rows DR-27 to DR-39 from a review of the spare cells and ECO 1 (plan, Spare cells and ECO 1) by another reviewer who had only the requirements and the plan, rows DR-40 to DR-47 from a review of the area recovery of release 2.0 (plan, Area recovery) by a third reviewer with the same two documents, rows DR-48 to DR-53 from a review of the scale steps (plan, Arithmetic, Scale) by a fourth reviewer with the same two documents, rows DR-54 to DR-61 from a review of the finer arithmetic of release 2.2 (plan, Arithmetic and Accuracy) by a fifth reviewer with the same two documents, made after L5 was laid out, rows DR-62 to DR-66 from clean regions on which release 2.2 missed the plan's Accuracy figures, and row DR-67 from clean regions on which release 2.3 misses them. Each row gives a failing case that the plan had, its severity, what was done about it, and the test or run
that covers it. Bench runs are named as in ``tb/README.rst``; sign-off checks by their ``signoff`` item.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A unit whose clock gate opens only in its own passes sees no edge while reset is asserted, so from a random start
       ``out_valid`` can stay high through reset and the lanes start with random control state.
     - serious
     - Every gate's enable includes its unit's reset. The minimum reset length (8 cycles) covers the port register, two
       pipeline stages and the gate.
     - bench runs ``reset`` and ``idle``; sign-off ``gatesim`` from random and all-ones starts; the four-state
       simulation of the first region after reset.
   * - DR-2
     - With the reset registered at the port and one pipeline stage, ``in_ready`` and ``out_valid`` clear only at the third
       edge after ``rst_core_n`` falls, so beats are transferred while the parser is resetting.
     - serious
     - ``in_ready`` and ``out_valid`` are ANDed with the port's reset register. A beat transferred at the first edge that
       samples the reset is dropped (``doc/interface.rst``, Reset).
     - bench run ``reset`` (reset in mid-traffic on both ports, access in the first cycle after reset).
   * - DR-3
     - A registered ``out_ready`` sends a beat twice or skips one.
     - serious
     - ``out_ready`` is the one unregistered input. It loads the output register and a one-entry skid register, so the
       read pipeline sees only registered state.
     - bench run ``stalls`` (random backpressure on both ports); sign-off timing of the ``out_ready`` input budget.
   * - DR-4
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the gates, and scan hops between gated branches get no
       hold repair.
     - serious
     - The flow's constraints leave ``scan_en`` free. Sign-off's modes hold it by case analysis.
     - sign-off ``slack`` hold in mode ``shift`` at FF; the scan shift simulation of the routed netlist.
   * - DR-5
     - The kit's model of ``fakeram_256x128`` ORs the written word into the stored one, so in-place passes merge old and new
       data.
     - serious
     - The project's own model (``tb/models/fakeram_256x128.sv``) replaces the word, returns the old word during a write
       and gives unknown data after an idle cycle. Sign-off names it as the macro's model.
     - every in-place pass of every bench run; ``tests/unit/sram`` (fails against an OR-ing write).
   * - DR-6
     - Nothing writes ``p`` before the first pass E, so ``0 x X`` spreads unknowns in four-state simulation.
     - serious
     - Pass I clears ``p`` and ``x``. The first pass E takes p = z and does not read ``p``.
     - the four-state simulation of the first region after reset.
   * - DR-7
     - At L = 2 a four-iteration region needs at least 52,224 cycles against 40,000.
     - serious
     - L is 4 or 8. The RTL is built at L = 4.
     - bench run ``workload`` (``FIGURE region_cycles``, goal ``bench_region_cycles``).
   * - DR-8
     - The unit budgets are low at L = 4 (the transform alone would hold 8,192 flip-flops at 128 words a lane).
     - serious
     - The transform holds one line in flight. Cells and flip-flops are counted by unit at every synthesis.
     - the cell count by unit in ``runs/``.
   * - DR-9
     - The size check allows 1.5 times the locked 100,000 cells.
     - reviewed, no change
     - The locked figure is a ceiling. The count against 50,000 is reported by unit at every synthesis.
     - the runs table.
   * - DR-10
     - A wrapped difference of exactly half a turn biases ``r``, because both pixels of the edge see -0.5 turn.
     - minor
     - Each edge's difference is formed once and applied with opposite signs at 17 bits.
     - bench run ``half_turn``; ``tests/model`` (the stencil sum of that case is zero).
   * - DR-11
     - With registered inputs, a header that follows an early ``in_last`` at once is accepted while ``in_ready`` should be low.
     - minor
     - That beat stays in the input register and is parsed after the status beat.
     - bench run ``malformed``.
   * - DR-12
     - All weights 16 and rows of 0.75 cos(2 pi (j + 0.5)/64) turns: every edge weight is 0.0039, every ``r`` rounds to 0,
       p.q is 0 and the region returns flat. Pass I stores ``r`` before the largest weight is known.
     - serious
     - Pass I stores the phase in ``t`` and finds the largest weight. A new pass R forms ``r`` with every weight normalized
       to the region's largest (plan, Weight normalization); passes E and F use the same normalized weights.
     - bench run ``weights`` (case ``low_weights``); the error table in the plan.
   * - DR-13
     - In mode ``shift``, ``scan_en`` = 1 holds every gate's test enable high, which OpenSTA treats as passing no edge, so
       scan hops behind gates could go untimed.
     - none: the case does not hold
     - Sign-off's timer reaches registers behind a gate whose test enable is held at 1. Its early run on the placed
       design (run R4) lists all 40,460 flip-flops as sinks of ``clk_core`` in mode ``shift`` at SS, and its
       ``constrained`` check passes there. The flow's own constraints leave ``scan_en`` free (DR-4), so shift paths get
       hold repair as well.
     - sign-off ``constrained`` and ``slack`` in mode ``shift`` at SS and FF on the routed layout; the scan shift
       simulation of the routed netlist.
   * - DR-14
     - The plan's cell budget (50,000) at four lanes: synthesis gave 182,708 cells, 96,744 of them in the four transform
       engines, whose 29-bit datapath held every output within 1 LSB of the exact transform.
     - serious
     - The engine was rebuilt with 22-bit saturating words and the even-then-odd order (11,090 cells a lane). Being a
       preconditioner, it changes only the convergence. The block is 131,135 cells; the planned size is corrected
       (``runs/001_full_size_synthesis.rst``).
     - the cell count by unit in ``runs/``; ``tests/unit/dct``; the error table of the plan.
   * - DR-15
     - A clock tree of LVT buffers from the southwest corner reached 355 to 395 ps of insertion delay at SS, over the
       350 ps limit.
     - serious
     - The tree is built of SLVT buffers (about 1% of the cells, inside the 35% cap): 296 ps mean arrival at SS and
       24 ps of skew in sign-off, 329 ps and 20 ps in the project's own check.
     - sign-off ``clocks``; ``make check-clock`` at SS and FF.
   * - DR-16
     - Rounding ``q = Q p`` to the 2^-10 turn of ``p`` left 0.052 turn RMS of error on the cosine-rows surface of DR-12.
     - minor
     - ``q`` is kept finer than ``p`` (plan, Stencil results), and the step scalar's offset in the update of ``x`` is 2.
     - ``tests/model``; the error table of the plan.
   * - DR-17
     - Scan chains stitched in strips across the core ran 14,431 of 32,860 hops between two leaves of the clock tree,
       2,104 of them between two clock-gate domains, and the flow's own extraction read hold at FF 7 ps better than
       sign-off's. Hold repair spent 4,903 buffers (4,464 on scan hops) and the flow carried margins of 15 and 10 ps
       (R14).
     - minor
     - The chains are stitched within clock-gate domains and their inner flops grouped by clock leaf after the tree,
       and the flow extracts the routed layout as sign-off does, so the margins fall to 5 ps before the ECO and 6 ps in
       it (kept for the chip top's flat timing). The ungated root holds only the three reset flops and was left as it
       is.
     - ``make cell-report``; ``runs/011_hold_cost.rst``; sign-off ``slack`` of the release run.
   * - DR-18
     - Global routing held back 30% of every layer from M2 to M7 for one hot spot at the north end of the x pair's
       channel, so every route in the block was planned on 70% of the tracks.
     - minor
     - The hot spot came from the x pair's 256 read capture registers, which settled east of ``x1`` so that every
       read-data net crossed ``x1`` on M6. The x pair's controllers are fenced at their channel mouth, and global
       routing holds back 20% of every layer, which the r and p channel mouths still need (93 to 94% with it, 95 to 98%
       without). The layout grows by about 1,400 cells and setup gains 5 ps.
     - ``runs/012_routing_capacity.rst``; the router's violation count; ``doc/congestion.png``.
   * - DR-19
     - The layout pictures (520 and 439 pixels wide) did not show the floorplan, the units' regions or the clock tree.
     - minor
     - ``make pictures`` draws the cells by unit, the routing, the clock tree and the congestion map at 2,600 pixels
       with legends, from the final database.
     - ``make pictures``; the pictures in ``doc/`` name the run that made them in the README.
   * - DR-20
     - Balanced with its bank's registers, a macro clock pin behind its new gate sees clock-to-output of 37 to 61 ps
       from the scan flops at FF against the macro's flat 50 ps hold time and 8 ps of uncertainty: down to -21 ps on
       1,242 pins, with hold buffers in channels that already run full.
     - serious
     - The macro's branch keeps its target of 20 ps ahead of the crossbar's mean register arrival at SS, now with the
       registers behind the new gates in the mean. In R17 the macro pins keep 19.7 ps of hold at FF (16.6 ps in
       release 1.0).
     - sign-off ``slack`` hold at FF in both modes; the clock tree stage's log of each macro's arrival.
   * - DR-21
     - The kit's ICGx1 drives the macro's 25 fF clock pin with 171 ps and a 329 ps slew at SS, beyond the 227 ps that
       the macro's view covers, and a 128-bit group's clock pins exceed the gate's 46 fF load limit.
     - minor
     - Each macro's gate drives a BUFx12 at the clock pin, and the tree builder puts a buffer level behind every gate of
       a 128-bit group. The plan names both and keeps the insertion aim of 330 ps.
     - sign-off ``electrical``; ``make check-clock`` at SS and FF.
   * - DR-22
     - Samples stay in flight through about 96% of each lane pass, so stopping the delay lines while none is in flight
       (P4) saves 0.8 mW at most, not 2 to 3 mW.
     - minor
     - P4 is dropped from the plan.
     - the power record (``make power-record``) by unit.
   * - DR-23
     - The total target is met only through the clock-pin energy of the macro's placeholder view: without P1 the
       block takes about 121.8 mW against 111.4 mW, and no other change closes that gap.
     - minor
     - The plan and the README give the figures as estimates on the placeholder view and state the share that rests on
       it.
     - sign-off ``power``; the power record with and without the macros' clock pins.
   * - DR-24
     - Read loosely, the write data enable would follow ``pin_we`` and write the previous write's data, and the
       capture enable would follow the read at the pins and take the previous read's word.
     - minor
     - The plan gives both enables by cycle, and two assertions in the bank (``write_data_loaded``,
       ``read_data_loaded``) fail on either reading, as runs of the workload on each wrong enable showed.
     - bench runs (assertions); sign-off ``equiv`` and ``rtl``.
   * - DR-25
     - The fence of the x pair's bank controllers was described as holding 810 cells, while the gated banks hold at
       least 808 flops with their gates and buffers.
     - minor
     - The 810 were the fence's flops. R16's fence held 835 cells at 57.3% of its 520 um2, and the gated banks put 927
       cells (818 flops and gates) there at 59.9%, read from the final layouts.
     - the release 1.1 run record.
   * - DR-26
     - The crossbar's gated registers save 3.4 mW by the banks' rate, not 4.5 mW, and the tile words load in 3.1% of
       the cycles, not 4%.
     - minor
     - The plan lists each group's width and duty and predicts 98.7 mW in total and 56.8 mW for the standard cells.
     - the power record by group and unit before and after.
   * - DR-27
     - The field was to be ORed in while ``out_last`` is high, but ``out_last`` is also high with ``out_valid`` low
       while the egress waits for the status word, and in the first cycles of a reset while a status beat was offered.
       Bits 63:61 would then differ from release 1.1 outside any beat.
     - major
     - The field is ORed in only while ``out_valid`` and ``out_last`` are both high, in the RTL patch and in ECO 1's
       gates. ``out_valid`` comes late from the port's reset register, so it enters at the last gate of each bit.
     - sign-off ``equiv`` and ``rtl`` of ECO 1 against the patched RTL, which hold the gates to the RTL's gating;
       the ECO bench's port digest, which folds bits 63:61 while ``out_last`` is high and no beat is offered and
       equals release 1.1's (``make region-release``). Gated by ``out_last`` alone, the field moves the digest of
       ``status_reset`` (``make region-faults``).
   * - DR-28
     - ``status_sent`` and the egress clock were not tied down: if the count's clock were closed in the cycle of
       ``status_sent``, or ``status_sent`` held high across a closed clock, a region could be counted twice or not
       at all.
     - major
     - ``status_sent`` is the egress register of ``transfer && out_last``, reset by ``rst``. The egress gate's enable is
       ``pass == PASS_O || rst``, and the sequencer leaves pass O at the edge that sees ``status_sent``, so the gate is
       open through that cycle and ``status_sent`` is a one-cycle pulse. The count and ``status_sent`` share the egress
       leaf in the layout.
     - the region-count run of ten regions with stalls, and the ECO bench's ``mid_reset`` and ``status_reset`` runs,
       each against the patched model.
   * - DR-29
     - The gate list assumed the polarity of every tapped net. A register stored in its complement, or a tap on the
       wrong side of an inverter, would invert a bit of every pixel beat.
     - major
     - Synthesis keeps every register in its own polarity, so a flop's QN is the complement of its RTL register. The
       ECO stage finds each tap by register name and checks the structure it relies on (the inverter ahead of each port
       buffer, the NOR2 of ``out_valid`` and its two registers), and stops otherwise. A first form moved the port
       inverters' inputs, which also changed the output registers' hold paths; sign-off's ``equiv`` failed it on the
       three registers, and the gates now drive the port buffers. ``rst_n`` is taken from the reset
       tree with its inversions counted.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` of ECO 1.
   * - DR-30
     - Equivalence of the ECO's netlist with the patched RTL was not set up: spare flops carry cluster names, and idle
       spares have no RTL counterpart.
     - major
     - The patch ORs the field after the output register, as the gates do. ``files.synth`` of the ECO configuration is
       the synthesis of the patched copy, and the sign-off's equivalence matches renamed registers. Idle spares drive
       nothing that an output or register reads.
     - sign-off ``equiv``, ``rtl`` and ``structure`` of ECO 1.
   * - DR-31
     - Rerouting a touched net that has wires on M6 or M7 changes those masks, and new long nets can take them too, so
       "M1 to M5" could not hold.
     - major
     - ECO 1 taps the reset tree at a buffer near the egress, so that its long first wires are not touched. The nets
       to the port buffers run on M6 and M7 and the router takes those layers for some of the 46 nets, so the masks
       held are V7 to M9, with every base layer. The router has no layer range of its own for
       a net; a global range of M2 to M5 left 54,463 violations in the first pass.
     - sign-off ``frozen`` (layers V7 to M9, ``base_layers``) and the goal ``nets_rerouted``.
   * - DR-32
     - A check of layers alone would miss a moved, resized or added cell or filler.
     - major
     - ``[frozen]`` keeps ``base_layers`` (every cell and filler in its place) besides the layers, and the goals bound
       cells added, removed, resized and moved at 0. The ECO stage runs no placement, repair or filler command.
     - sign-off ``frozen`` and ``goals`` of ECO 1.
   * - DR-33
     - Moving three flops onto the egress leaf was unquantified, and the clock tree's sink check was to be dropped.
     - major
     - ``clock_tree`` stays in ``[frozen]`` with the three taken flops as its only exception. The egress leaf gains
       three pins, and insertion and skew are measured on the ECO's layout.
     - ``make check-clock`` on ECO 1 (run E1); sign-off ``clocks`` and ``frozen``.
   * - DR-34
     - The base's power, SLVT share and IR drop were not measured.
     - major
     - They are measured on the base by its own sign-off.
     - sign-off ``power``, ``ir`` and ``placement`` of the base (run R20); ``make check-rules``.
   * - DR-35
     - No cluster stands in the macro channels. A change in a bank controller at the top of a channel takes spares up
       to 96 um away, on at least three nets.
     - major
     - Not fixed in release 1.2. For release 2.0 every grid row that crosses a channel gives a cluster of gates on the
       channel's centre line, without a flop (plan, Spare cells). On release 1.2's global placement (run T2) the
       channels' own cells stayed in place beside the 15 channel clusters, and global routing found no overflow in a
       channel. Detailed routing of T2 was not run.
     - run T2; ``tests/spare_check.py`` (``channels``) in ``make floorplan-check``.
   * - DR-36
     - The mix is asserted rather than derived from likely changes, with one flop a cluster and no clock driver.
     - minor
     - Kept for release 1.2. For release 2.0 the mix is derived from a list of likely changes (plan, Spare cells, Mix
       from likely changes), which adds a second ``OR2x2``. One flop a cluster stays, and no clock driver is needed,
       since a taken flop moves to a leaf of its domain.
     - run E1's spare use; ``tests/spare_check.py`` (``members``) on run T2.
   * - DR-37
     - Stitching the count flops changes the chains' lengths and parities, so the scan description and the chain
       record would no longer hold.
     - minor
     - Each count flop enters a different chain, so the chains stay within 2 flops. The ECO stage writes the new chain
       record, and the hand-off regenerates the scan description from the netlist.
     - ``make check-scan`` and ``make check-rules`` on ECO 1.
   * - DR-38
     - Timing figures of the new paths were estimates.
     - minor
     - The ECO's paths are timed on its extracted layout. With the reset and ``out_valid`` taps first taken at their
       registers, setup missed by 12 and 113 ps, which led to the taps of DR-27 and DR-31.
     - sign-off ``slack`` of ECO 1; the ECO stage's reports.
   * - DR-39
     - Nothing shows that the spares' rule came before ECO 1 was mapped.
     - minor
     - The rule's stage was committed before the ECO stage, and the stage writes every cluster's place to
       ``spares.txt``. From release 2.0 ``tests/spare_check.py`` derives the points again from a placed DEF and fails
       on a missing, misplaced or altered cluster, and CI runs it on the placed design.
     - the commit order; ``make floorplan-check`` and its self-test.
   * - DR-40
     - The levers of area recovery reach 15% only at the top of a synthesis figure for the small-drive cells, with
       136 um2 of margin and no line for the repair that those cells need.
     - major
     - Each lever is measured by synthesis of its own commit, and the small-drive cells at global route in the
       outline derived from the netlist (trials A2 and A4). Four more levers were found in the crossbar's write path,
       the egress, the lanes' word registers and the eigenvalue scaling. The budget of the plan gives the measured
       figures, and the release run's goal holds the routed area to 19,856 um2.
     - trials A1, A2 and A4; sign-off ``goals`` (``cell_area_um2``) of the release run.
   * - DR-41
     - The transpose tile is one set of eight word registers, each overwritten as the last lane reads it, so it is not
       double-buffered as the requirements ask, while the plan rejects the shared engine on that requirement.
     - major
     - The tile has two sets of eight words from release 2.0: one is loaded while the lanes read the other, at a cost
       of 445 um2 in synthesis and 7 cycles in passes B and D.
     - assertions ``tile_overwrite`` and ``tile_read_loaded`` in ``u_xbar``, each seen to fail on a wrong load order
       or start; every bench run.
   * - DR-42
     - With samples in Gray-code order, a tile word is needed again before the last lane has read it, and the ``t``
       banks' tile reads no longer alternate, so a buffered write can wait two cycles and meet a second write.
     - major
     - The order is defined in the plan (Pass schedules). Tile words are held by the lanes' step, in two sets, and
       each tile is loaded in an order that alternates the two ``t`` banks on every cycle, so a buffered write waits
       one cycle at most.
     - assertions ``tile_overwrite`` and ``no_write_overflow``; every bench run.
   * - DR-43
     - The reasons for not taking a shared engine hold only in part: the base's own tile was single-buffered, the
       engine that the requirements' words describe (one sample from each lane a cycle) is not weighed, the saving of
       the one-line engine is not shown net of its transposer, and two lanes are not weighed.
     - minor
     - The plan's paragraph is rewritten. The one-line engine is out because four samples of one column a cycle need a
       64-row transposer, and its named parts save about 2,300 um2 net against the 4,500 um2 of the first count. An
       engine that takes one sample of each lane a cycle holds every line in flight and needs four multipliers a
       level, so it saves only the control. Two lanes take about 49,100 cycles a region, over the 40,000 allowed.
     - none; a design decision.
   * - DR-44
     - The small-drive cells were judged in release 1.2's outline, about 14% roomier than the one release 2.0 gets.
     - minor
     - Trials A2 and A4 placed and routed globally in the outline derived from their own netlists at 46%: 7 tracks of
       overflow at the end of global routing in A4 against 3 in the base, and setup +20.5 ps.
     - trials A2 and A4; the release layout's detailed routing.
   * - DR-45
     - The plan gave the in-place margin as at least 110 cycles, where its own formula gave 105, and the changes
       shorten it.
     - minor
     - The margin is derived again for the new order and the double tile: 54 cycles, in pass D for group 7 at lane 0.
     - assertion ``in_place_order``, seen to fail on a copy that writes into the next tile pair; every bench run.
   * - DR-46
     - The chains hold 2,056 flops each in the plan, and the new flop count changes that.
     - minor
     - The plan's Scan and test section gives the chains of the frozen netlist.
     - ``make check-scan`` and ``make floorplan-check`` on the release layout.
   * - DR-47
     - Two figures stand for the base's cell area, 23,360 um2 and 23,350 um2.
     - minor
     - The plan names the run of each: 23,350 um2 in trial S3 and 23,360 um2 in the release run R20, which the goal
       is taken from.
     - R20's sign-off ``size``.
   * - DR-48
     - The step looks at ``r`` alone. On a smooth surface ``z`` is many times ``r``, so a step to 6 asks more than 16
       bits of ``z``: a cosine surface of 2 turns at weight 255 steps from 0 to 6 and would need 64,994.
     - major
     - The bit-exact model saturates two values in pass B and two in the eigenvalue scaling, and the cosine
       surfaces of 2 and 6 turns come back at 0.44 and 0.57 output LSB, because alpha and the update of ``r`` use
       ``Q p`` of the ``p`` that the transform gave. A step also held by the magnitude bits of ``z`` was tried, and
       it made lines of 255 two to three times worse (row 31 in weight 50, limit 32: 21.7 to 43.4 LSBs), so it was
       not taken. The plan's Scale paragraph states the saturation.
     - ``tests/model/test_accuracy.py``, cosine surfaces of 2 and 6 turns (held to the one-weight bound of 1.6 output LSBs).
   * - DR-49
     - The pair minimums see no vertical edge and no edge between two pairs. A band of 255 in columns 11 and 12 in
       weight 40 takes ``h0`` = 3, and pass R's ``r`` then reaches 45,040 at the band's ends.
     - major
     - ``h0`` is held to 2, where one full-weight edge adds at most about 2^22 whatever its difference, and the
       band's ends leave at least four of ``r``'s 27 bits free.
     - ``test_full_weight_band_between_the_pairs_stays_off_the_rails_in_pass_r``; bench run ``half_turn`` on
       ``extra_cases/arithmetic`` (case ``scale_steps``, the band at ``h0`` = 2); the accuracy test's band and
       column in weight 40 (listed misses).
   * - DR-50
     - Where a zero divisor ends the solve after a step, the plan left open which ``h`` rounds the residual.
     - minor
     - The residual is rounded with the ``h`` at which its pass R or F wrote ``r``.
     - ``test_residual_is_reported_at_2_to_the_minus_28``; bench run ``weights`` (case ``low_weights``, a zero
       divisor after two steps).
   * - DR-51
     - ``L(v)`` was not defined for ``v`` below 8, where fewer than three bits follow the leading one.
     - minor
     - The plan defines ``L(v) = 8 p + floor(v 2^(3 - p)) - 8``.
     - ``test_region_scale_limits`` (``L`` of 1, 2 and 3).
   * - DR-52
     - Where the step is held at ``-h`` (``r`` of more than 21 magnitude bits at ``h`` = 0), fewer than five bits stay
       free for the growth of ``r`` in pass F, and above 22 magnitude bits the transform's read of ``r`` saturates.
     - minor
     - The plan says so. A saturated read bends only the preconditioner of one iteration; ``r`` keeps ``b - Q x``
       while it stays off its own rails. A scale below 0 would need a signed scale in the stencil and in the
       residual's rounding, and it was not taken.
     - ``tests/model/test_accuracy.py`` (no clean region reaches the rails of ``r`` or of its read); otherwise a
       listed weakness.
   * - DR-53
     - The Accuracy section still described the fixed region scale.
     - minor
     - The Accuracy section is measured again on the model with the scale steps.
     - ``python3 model/measure_error.py``.
   * - DR-54
     - The code of ``r`` held ``m`` at its largest value where the rounding carried out of the mantissa: 65,535 was
       stored as 65,528, where 65,536 is nearest, against the requirements' round to nearest at every stored result.
       On 4x4 squares of 0x8000 at weight 255 and limit 4 the status residual was 85,134,628 where the nearest code
       gives 86,236,946, and 2,210 pixels differed by up to 3 output LSBs.
     - major
     - Changed: where the rounding carries out, the next code holds the value (``m`` = 1024), so every stored ``r``
       is rounded to nearest with ties away from zero. Only the top code saturates, at the rail of ``r``.
     - ``test_encode_r_rounds_to_nearest``; bench run ``arithmetic`` (part ``steep_lines``, its third region, the
       squares).
   * - DR-55
     - ``n`` is taken before the code, whose rounding can add a bit: 32,767 written at ``h`` = 0 gives ``j`` = 5, is
       stored as 32,768 and is read by pass A as 8,192, 14 magnitude bits, where the plan said 13.
     - minor
     - The plan says 14. Every value still fits 16 bits.
     - none beyond every bench run; the bound is argued from the code.
   * - DR-56
     - The plan said a threshold of 1 never ends a clean solve early, but 1 is 1.5e-5 turn2, above every clean
       residual of the Accuracy table (2e-7 to 7e-6).
     - minor
     - The plan says that such a threshold ends those solves before the limit, and that the error at that point was
       not measured.
     - none; a listed weakness.
   * - DR-57
     - The Accuracy text gave "1 to 7 output LSBs" where its own figures start at 0.4, counted the realistic weight
       maps among the converged regions where the double-precision PCG is 1.8 to 2.1 off, and rounded 2.76 to 2.7.
     - minor
     - The text says "at most 7", the maps move to the table of unconverged regions, and 2.8 is given.
     - ``tests/model/test_accuracy.py`` (holds the maps to 7 all the same).
   * - DR-58
     - The bias of a truncated ``p q`` by 6 bits is up to 63/64 LSB, where the plan gave 3/4.
     - minor
     - Corrected.
     - ``test_pq_rounds_each_product``.
   * - DR-59
     - The plan did not state the engine's 24-bit words and 7 DCT-III fraction bits, on which the exact removal of
       ``f`` and ``g`` rests, nor the rounding of pass C's and D's outputs.
     - minor
     - The plan states both, and the pass table gives the rounding.
     - unit bench ``tests/unit/dct``; ``test_dct3_fine_bits_are_exact``.
   * - DR-60
     - The 48-bit bound of p.q is tight: 4,096 products of 2^15 and 2^29 rounded by 9 give 2^47, and the plan gave no
       argument.
     - minor
     - The plan gives it: the bound needs ``p`` = -32,768 and ``q`` = -2^29 everywhere, and a constant ``p`` gives
       ``q`` = 0.
     - ``test_q_fits_its_width`` (the full-scale checkerboard, saturated ``q`` at ``h`` = 3).
   * - DR-61
     - The divider's exponent can be negative (-24 for ``|N|`` = 2^47 - 1 and ``D`` = 1), and ``scale`` then shifts
       left by up to 26; the plan named neither the exponent's sign nor what a shift of 0 or less does.
     - minor
     - The plan names ``k`` a signed 8-bit integer and says that a nonzero product at a shift of 0 or less saturates
       the updates of ``p`` and ``x``, and the update of ``r`` from a shift of -4, where the product lies beyond twice
       the range of ``r``; the update of ``r`` is exact for shifts of -3 to 0.
     - ``test_scale_array_keeps_saturated_results``; unit bench ``tests/unit/vector`` (q shifts below 0).
   * - DR-62
     - Where a ramp crosses a full-weight line steeply, one update of pass F grows ``r`` to several times its largest
       value, and the first iteration cannot step down ahead of it. Column 32 of 255 in weight 50 under 0.1 turn a
       row and 0.3 a column took ``r`` at the column's top end from -832,239 at ``h0`` = 2 to beyond the 23-bit rail,
       and the region came back 1,170 output LSBs RMS off, where the double-precision PCG is within 0.005. Of 180
       such columns in weights 50 to 70, 75 came back 9 to 1,760 off, each with ``r`` at its rails.
     - serious
     - ``r`` is held in 27 bits, stored under a 3-bit code worth ``m << 2c``, so five bits stay free above the step's
       aim of 21 magnitude bits and four above pass R's largest ``r``. The region comes back at 1.3 output LSBs, and
       none of the 180 columns reaches the rails of ``r``.
     - ``tests/model/test_accuracy.py`` (columns and rows of 255 in weights 50 to 100 crossed at 0.2 to 0.45 turn a
       pixel, limits 16 and 32; no clean region at the rails of ``r``); bench run ``arithmetic`` (part
       ``steep_lines``, its first region); ``python3 model/measure_error.py --draws``.
   * - DR-63
     - Below a full-weight row, ``q`` 3 bits coarser than ``r`` rounded away the second differences of ``p`` in the
       bulk of the region, whose edge weights are about 23 times smaller, and the error entered ``r`` at every update
       of pass F. Row 50 of 255 in weight 53 under 0.29 turn a row and 0.11 a column came back 12.4 output LSBs RMS
       off without ``r`` reaching its rails.
     - serious
     - ``q`` is held at the scale of ``r``, 2^-(21 + h), in 30 bits; p.q rounds each product by 9 bits and the
       update of ``r`` takes ``scale(q, alpha, 2)``. The region comes back at 1.6.
     - the accuracy test's rows of 255; bench run ``arithmetic`` (part ``steep_lines``, its second region).
   * - DR-64
     - With 27 bits, ``r`` can exceed what ``sat16(rnd(v, 7))`` holds in the growth of pass F, so r.r reads it
       saturated and lies below its exact value for that iteration.
     - minor
     - Kept: the residual and the convergence test read low only while ``r`` has more than 22 magnitude bits, which
       only the first iterations of a steeply crossed line reach, and widening the squares would widen the dot
       unit's multipliers. The plan states it.
     - none; a listed weakness.
   * - DR-65
     - The saturation of r.r's operand and the wider ``q`` put the decode of the pass, the operand multiplexers and
       the dot unit's multipliers on one path of 892 ps at global route, and the sequencer's mantissa of the step
       scalar reached the 30-bit ``q`` multipliers across the block at 894 ps.
     - minor
     - The stencil and the update register r.r's operand with each ``r``; the dot unit's operands are chosen by the
       pass of the cycle before, since every source's valid is low in the first cycle of a pass; and the update
       takes the mantissa from a register of its own, since the sequencer writes the scalar at least one cycle
       before the pass's first beat.
     - assertions ``dot_select_current`` in the crossbar, seen to fail with the choice of pass F held low, and
       ``scalar_settled`` in the update; unit bench ``tests/unit/vector`` (r.r's operand of every new ``r``, seen to
       fail without its saturation); unit bench ``tests/unit/stencil`` (r.r's operand of every ``r`` of pass R);
       every bench run.
   * - DR-66
     - With ``q`` at the scale of ``r`` and the step's aim of 20 magnitude bits, column 10 of 255 in weight 40 (ramp
       of 0.3 turn a row) and columns 11 and 12 of 255 in weight 40 (ramp of 0.2 and 0.15) came back 11.9 and 14.1
       output LSBs RMS off at limit 16, where the double-precision PCG is within 0.01: the fixed-point solve lagged
       the double-precision one by a few iterations while ``h`` stayed low for the lines' ends. At limit 32 they came
       back at 2.3 and 3.4.
     - serious
     - The step aims at 21 magnitude bits, which the transform still reads within 16 bits, so ``h`` rises a step
       sooner. The two regions come back at 4.3 and 3.0 at limit 16.
     - ``tests/model/test_accuracy.py`` (the column and the band in weight 40 at limit 16).
   * - DR-67
     - Full-weight columns and rows in a weight of 30 to 49 under ramps that cross them at 0.2 to 0.49 turn a pixel
       come back far off where the double-precision PCG is within 0.013: row 15 of 255 in weight 31 under -0.39 turn
       a row and 0.068 a column at 41.4 output LSBs RMS at limit 16, row 36 of 255 in weight 31 under -0.4337 and
       -0.0054 at 9.5 at limit 32. The line's ends set ``h``, and the read of ``r``, every pass of the transform,
       ``z`` and ``p`` are 16 bits at that scale, so the residual of the bulk keeps a few LSBs and the solve departs
       from the double-precision one after about eight iterations. No ``r`` reaches its rails.
     - serious
     - Open. The mend needs more fraction bits through the transform path, ``z``, ``p`` and ``q`` while every
       stored value keeps 16 bits in the banks, and a new layout. Trials on a copy of the solver met the figure on
       84 random such lines at 4 more bits under a 12-bit floating code (``runs/027_steep_lines.rst``).
     - ``tests/model/test_accuracy.py``: 36 such regions at limits 16 and 32, of which the 11 beyond 7 are listed
       misses that must still exceed it; ``python3 model/measure_error.py`` (the two regions) and ``--draws``
       (seed 48).
