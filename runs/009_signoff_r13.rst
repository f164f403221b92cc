Whole sign-off of run R13
=========================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit ``f838267``, from synthesis to GDS, the
hand-off views, the whole sign-off (``-j 2``, 8,004 s for the checks) and the project's own checks. The layout equals
run R13 cell for cell (143,284 cells, same slacks in every stage). The verdict is SIGNOFF PASS, and
``runs/signoff.csv`` holds its figures. One of the project's own checks failed: the clock insertion delay at SS.

Sign-off
--------

The verdict lines of the run, as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  placement    4 of 4 items passed, 273 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  crossings    2 of 2 items passed, 744 s
    PASS  equiv        6 of 6 items passed, 886 s
    PASS  macros       7 of 7 items passed, 1179 s
    PASS  power        3 of 3 items passed, 1933 s
    PASS  bench        13 of 13 items passed, 2141 s
    PASS  electrical   13 of 13 items passed, 2545 s
    PASS  parasitics   3 of 3 items passed, 2547 s
    PASS  slack        36 of 36 items passed, 2555 s
    PASS  corners      11 of 11 items passed, 2555 s
    PASS  ir           2 of 2 items passed, 2819 s
    PASS  coverage     3 of 3 items passed, 2821 s
    PASS  rtl          7 of 7 items passed, 3261 s
    PASS  exceptions   3 of 3 items passed, 3507 s
    PASS  constrained  19 of 19 items passed, 3509 s
    PASS  clocks       10 of 10 items passed, 3509 s
    PASS  sdc          20 of 20 items passed, 3509 s
    PASS  routing      6 of 6 items passed, 4631 s
    PASS  gatesim      20 of 20 items passed, 5084 s
    PASS  mutants      2 of 2 items passed, 7938 s
    PASS  drc          3 of 3 items passed, 8004 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unwrap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst items, from the report:

::

    PASS  slack:setup/func/SS  0.019857 ns (at least 0), u_xbar.dz_lane[1]$_DFFE_PP_/QN to u_vector.u_dot.high_s1[3][23]$_DFF_P_/D
    PASS  slack:hold/func/FF  0.008539 ns (at least 0), g_lane[3].u_lane.u_dct.g_converter[4].u_swap.u_line.stage[2][8]$_DFF_P_/QN to ...stage[3][8]$_DFF_P_/D
    PASS  slack:setup/shift/SS  5.1071 ns (at least 0), in_valid to u_ingress.ready$_DFF_P_/D
    PASS  ir:drop/VDD  1.6537 % (at most 3), 11.6 mV at clkbuf_4_12__f__034052_ (225.342, 219.51)
    PASS  ir:drop/VSS  1.3174 % (at most 3), 9.22 mV at u_xbar.u_bank_t0.u_sram.u_mem (88.68, 208.104)
    PASS  power:total  131.6 mW on the run test=workload, mode func, corner TT
    PASS  drc:deck  ran 258 rules; markers in build/signoff/unwrap/drc/violations.txt
    PASS  routing:rules  0 violations
    PASS  lvs:opens  0 of 154191 nets open
    PASS  size:cells  1.3079e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    PASS  coverage:lines  97.8 % (at least 90), 1645 of 1682 covered
    PASS  coverage:branches  96.846 % (at least 90), 952 of 983 covered
    PASS  mutants:all  90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    PASS  mutants:control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
    PASS  clocks:port_skew/func/SS/clk_core  0.0092657 ns (at most 0.04445), g_lane[3].u_lane.u_dct.g_level[4].u_butterfly.out_data[1]$_DFF_P_/CLK at 0.2912, mean 0.3005; 0 of 152 port registers over
    PASS  clocks:slew/func/TT  41.207 ps (at most 60)

The report's figures give 0 DRC violations and 79,889 markers in rules that stock blocks break too. Power is 131.6 mW
at TT on the bench's workload, with 64.9 mW in the nine SRAMs (4 mW each added, as the requirements assume) and
11.2 mW in the clock tree. The DRC deck read 167 of the die's 832 windows, drawn by sign-off; the other
windows were not checked. The rtl check rests 2,298 of 100,007 compare points (multiplier bits of the transform
engines) on 20,000 random cycles instead of a proof.

Own checks
----------

::

    CHECK scan_trace PASS 16 chains as recorded, 32896 flops, 2056 to 2056 a chain
    CHECK scan_shift PASS 16 of 16 chains, 32896 flops, 2203 shift cycles
    scan shift: 6 s for build/unwrap/9_final.v
    CHECK four_state PASS 1025 output beats known and as expected, status at cycle 11292, no unknown control output in 11356 cycles
    CHECK bank_read_latency PASS 5 cycles at most (min 5) from bank address register to lane input register, limit 5, over 1024 reads (512 of r in pass A, 512 of t in pass C) and 8192 samples
    CHECK clock_insertion_ss FAIL 356.0 ps (limit 350) at u_xbar.phase_low[18]$_DFFE_PP_/CLK
    CHECK clock_skew_ss PASS 67.5 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 288.6 ps at u_xbar.u_bank_w.u_sram.u_mem/clk
    CHECK clock_slew_ss INFO 72.6 ps at clkbuf_2_0__f__034057_/A, over 34523 pins of the tree (the constraints set no clock slew limit)
    CHECK clock_insertion_ff PASS 244.1 ps (limit 350) at u_xbar.phase_low[18]$_DFFE_PP_/CLK
    CHECK clock_skew_ff PASS 36.9 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 207.2 ps at u_xbar.u_bank_w.u_sram.u_mem/clk
    CHECK clock_slew_ff INFO 68.1 ps at u_cg_xbar.u_icg/CLK, over 34523 pins of the tree (the constraints set no clock slew limit)
    CHECK slvt_share PASS 13.4 % (limit 35), 19237 of 143284 standard cells
    CHECK utilization PASS 47.4 % of the core (cells 23902 um2, SRAMs 12640 um2, core 77068 um2) in the frozen outline
    CHECK scan_chains PASS 16 chains of 2056 to 2056 flops (spread limit 2), 32896 of 32896 scan flops

The insertion delay at SS misses by 6 ps. The latest clock pin is a register of the crossbar behind its clock gate
(``u_cg_xbar``), taken late with the constraints' 5% derate. The same check read 329.0 ps on R10 and 348.8 ps on
R12, whose only difference from R10 is the power grid's M7 straps (``007_power_grid.rst``), so the straps cost
the crossbar's branch about 20 ps. On R13 the branch runs from the gate through a BUFx4 stage that drives 19.8 fF
with a 61 ps slew and takes 53 ps at SS. The miss stands in ``signoff/pending`` as ``clock_insertion_ss``.
