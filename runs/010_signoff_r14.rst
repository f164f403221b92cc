Clock tree without BUFx4, and the whole sign-off of run R14
===========================================================

The whole sign-off of commit ``f838267`` (``009_signoff_r13.rst``) passed, but the project's clock check read
356.0 ps insertion delay at SS against the limit of 350 ps. The latest clock pin was ``u_xbar.phase_low[18]``,
behind the crossbar's clock gate. Its clock path at SS, taken from the check's extracted SPEF:

::

     1    1.9   14.0   40.4 1042.3 ^ u_cg_xbar.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     4   33.4   29.6   24.5 1066.9 ^ clkbuf_0__034052_/Y (BUFx24_ASAP7_75t_SL)
     6   19.8   61.1   53.4 1120.2 ^ clkbuf_2_1_0__034052_/Y (BUFx4_ASAP7_75t_SL)
    16   33.1   34.6   31.2 1151.5 ^ clkbuf_4_4__f__034052_/Y (BUFx16f_ASAP7_75t_SL)
    39   20.3   35.9   41.0 1192.5 ^ clkbuf_leaf_59__034052_/Y (BUFx8_ASAP7_75t_SL)

The tree builder had chosen a BUFx4 for an inner stage that drives six buffers over 19.8 fF, with a 61 ps slew and
53 ps of delay. The tree's other inner stages use BUFx6f and larger. Run R12, which differs from R10 only by the
M7 power straps, read 348.8 ps where R10 read 329.0 ps, so the straps had already taken most of the margin.

Fix
---

``flow/cts.tcl`` builds the tree from BUFx6f, BUFx8, BUFx12 and BUFx16f, without BUFx4. Run T7 is R13 with this
change alone. Run R14 is the layout of ``make signoff`` at commit ``0a95aa1`` on a clean clone, equal to T7 cell
for cell.

.. list-table:: Runs R13 and R14 (own clock check on extracted routing; sign-off ``slack``)
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - insertion delay, SS
     - 356.0 ps
     - 333.9 ps
   * - insertion delay, FF
     - 244.1 ps
     - 235.6 ps
   * - skew, SS
     - 67.5 ps
     - 48.6 ps
   * - setup slack, SS
     - +19.9 ps
     - +11.1 ps
   * - hold slack, FF
     - +8.5 ps
     - +7.1 ps
   * - cells routed
     - 143,284
     - 142,349

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` ran the whole sign-off (4,888 s for the checks at three jobs)
and then the project's checks. The verdict is SIGNOFF PASS, every own check passes, and ``runs/signoff.csv`` holds
the figures.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 67 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  grid         7 of 7 items passed, 787 s
    PASS  lvs          7 of 7 items passed, 969 s
    PASS  parasitics   3 of 3 items passed, 1166 s
    PASS  electrical   13 of 13 items passed, 1166 s
    PASS  slack        36 of 36 items passed, 1171 s
    PASS  corners      11 of 11 items passed, 1171 s
    PASS  crossings    2 of 2 items passed, 1311 s
    PASS  macros       7 of 7 items passed, 1418 s
    PASS  equiv        6 of 6 items passed, 1504 s
    PASS  power        3 of 3 items passed, 1722 s
    PASS  bench        13 of 13 items passed, 1938 s
    PASS  ir           2 of 2 items passed, 2264 s
    PASS  rtl          7 of 7 items passed, 2430 s
    PASS  exceptions   3 of 3 items passed, 2437 s
    PASS  constrained  19 of 19 items passed, 2439 s
    PASS  clocks       10 of 10 items passed, 2439 s
    PASS  sdc          20 of 20 items passed, 2439 s
    PASS  coverage     3 of 3 items passed, 2615 s
    PASS  routing      6 of 6 items passed, 3007 s
    PASS  gatesim      20 of 20 items passed, 3155 s
    PASS  mutants      2 of 2 items passed, 4873 s
    PASS  drc          3 of 3 items passed, 4888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unwrap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst items, from the report:

::

    PASS  slack:setup/func/SS  0.0111 ns (at least 0), g_lane[2].u_lane.u_dct.g_level[0].u_multiplier.mantissa[4]$_DFF_P_/QN to g_lane[2].u_lane.u_dct.g_level[0].u_multiplier.kept[19]$_DFF_P_/D
    PASS  slack:hold/func/FF  0.007103 ns (at least 0), u_seq.threshold[25]$_DFFE_PP_/QN to g_lane[3].u_lane.low_samples[39]$_DFFE_PP_/SI
    PASS  slack:setup/shift/SS  5.1127 ns (at least 0), in_valid to u_ingress.ready$_DFF_P_/D
    PASS  ir:drop/VDD  1.3604 % (at most 3), 9.52 mV at clkbuf_4_12__f__034052_ (225.342, 214.11)
    PASS  ir:drop/VSS  1.3179 % (at most 3), 9.23 mV at u_xbar.u_bank_t0.u_sram.u_mem (88.68, 208.104)
    PASS  power:total  131.1 mW on the run test=workload, mode func, corner TT
    PASS  routing:rules  0 violations
    PASS  lvs:opens  0 of 153256 nets open
    PASS  coverage:lines  97.8 % (at least 90), 1645 of 1682 covered
    PASS  coverage:branches  96.846 % (at least 90), 952 of 983 covered
    PASS  mutants:all  90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    PASS  clocks:port_skew/func/SS/clk_core  0.011367 ns (at most 0.04445), u_ingress.beat_data[23]$_DFFE_PP_/CLK at 0.3053, mean 0.294; 0 of 152 port registers over
    PASS  clocks:slew/func/TT  46.928 ps (at most 60), u_xbar.u_bank_p1.rd_data[30]$_DFF_P_/CLK; 0 of 32896 pins over

The report gives 0 DRC violations and 78,388 markers in rules that stock blocks break too, on 167 of the die's 832
windows; the other windows were not checked. The rtl check rests 2,303 of 100,007 compare points on 20,000 random
cycles instead of a proof, as in ``009_signoff_r13.rst``.

Own checks:

::

    CHECK scan_trace PASS 16 chains as recorded, 32896 flops, 2056 to 2056 a chain
    CHECK scan_shift PASS 16 of 16 chains, 32896 flops, 2203 shift cycles
    CHECK four_state PASS 1025 output beats known and as expected, status at cycle 11292, no unknown control output in 11356 cycles
    CHECK bank_read_latency PASS 5 cycles at most (min 5) from bank address register to lane input register, limit 5, over 1024 reads (512 of r in pass A, 512 of t in pass C) and 8192 samples
    CHECK clock_insertion_ss PASS 333.9 ps (limit 350) at u_xbar.u_bank_w.buf_data[105]$_DFFE_PP_/CLK
    CHECK clock_skew_ss PASS 48.6 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 285.2 ps at u_xbar.u_bank_p1.u_sram.u_mem/clk
    CHECK clock_slew_ss INFO 72.0 ps at clkbuf_2_0__f__034056_/A, over 34501 pins of the tree (the constraints set no clock slew limit)
    CHECK clock_insertion_ff PASS 235.6 ps (limit 350) at u_xbar.u_bank_w.buf_data[105]$_DFFE_PP_/CLK
    CHECK clock_skew_ff PASS 34.7 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 200.8 ps at u_xbar.u_bank_t0.u_sram.u_mem/clk
    CHECK clock_slew_ff INFO 63.0 ps at clkbuf_2_0__f__034056_/A, over 34501 pins of the tree (the constraints set no clock slew limit)
    CHECK slvt_share PASS 12.9 % (limit 35), 18318 of 142349 standard cells
    CHECK utilization PASS 47.3 % of the core (cells 23793 um2, SRAMs 12640 um2, core 77068 um2) in the frozen outline
    CHECK scan_chains PASS 16 chains of 2056 to 2056 flops (spread limit 2), 32896 of 32896 scan flops
