Release 1.0: the whole sign-off of run R16
==========================================

Run R16 is release 1.0: ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of commit ``3671413``,
with ``build/`` empty. It built the layout from the RTL through synthesis, layout, GDS and hand-off, ran the whole
sign-off with the release bars and both planted faults of the timing models, and then the project checks. The verdict
is SIGNOFF PASS, and every project check passes. The run took 107 minutes (``time``), building included, with nothing
else running on the machine. Release 1.0 is commit ``3671413``.

The layout is that of run R15 (``013_release_1_0.rst``), rebuilt cell for cell: the gate netlist has the same SHA-256,
the six views equal the committed ones byte for byte, and every sign-off figure and project-check line equals R15's.
Between R15 and R16 only the configuration of the planted faults (the ``needs`` list of
``model_fast_with_slow_corner``), run records and documents changed.

Verdict
-------

The sign-off's own lines, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 79 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  crossings    2 of 2 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 424 s
    PASS  macros       7 of 7 items passed, 647 s
    PASS  equiv        6 of 6 items passed, 744 s
    PASS  parasitics   3 of 3 items passed, 1456 s
    PASS  electrical   13 of 13 items passed, 1456 s
    PASS  slack        36 of 36 items passed, 1467 s
    PASS  corners      11 of 11 items passed, 1467 s
    PASS  bench        13 of 13 items passed, 1649 s
    PASS  power        3 of 3 items passed, 1835 s
    PASS  coverage     3 of 3 items passed, 2350 s
    PASS  ir           2 of 2 items passed, 2581 s
    PASS  routing      6 of 6 items passed, 3050 s
    PASS  exceptions   3 of 3 items passed, 3176 s
    PASS  constrained  19 of 19 items passed, 3177 s
    PASS  clocks       10 of 10 items passed, 3178 s
    PASS  sdc          20 of 20 items passed, 3178 s
    PASS  rtl          7 of 7 items passed, 3398 s
    PASS  gatesim      20 of 20 items passed, 3440 s
    PASS  mutants      2 of 2 items passed, 4958 s
    PASS  drc          3 of 3 items passed, 5232 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 406 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unwrap: 31 passed; not applicable: frozen, antenna, levels

The sign-off's notes in this run are those of R15, with one difference in ``mutants``: the control draw had 19 of 20
caught (95%, R15 90%), and its survivor was 94 alone. Mutant 100 (``rd_req`` of ``u_bank_p0`` stuck at 0 in the
condition of its write buffer), which survived in R15, was proved equivalent in R16: two control mutants were proved
equivalent in the release run, and the record run's ``mutants.csv`` (below) marks 100 so. Both draws pass their bars
(85% of all modules, 70% of control logic), and ``tb/README.rst`` keeps every survivor seen.
Both faults were caught: ``model_clock_driver`` by ``CHECK timing_model_ss FAIL`` and ``model_fast_with_slow_corner``
by ``CHECK timing_model_ff FAIL`` (406 s). ``record`` compared 13 figures with ``signoff.csv`` and all were within
their tolerance.

Project checks
--------------

``make checks`` after the sign-off::

    CHECK scan_description PASS 16 chains, 32896 flops, 2056 to 2056 a chain, equal to the netlist
    CHECK scan_record PASS 16 chains in the order of the stitching record
    CHECK scan_shift PASS 16 of 16 chains, 32896 flops, 2203 shift cycles
    CHECK four_state PASS 1025 output beats known and as expected, status at cycle 11292, no unknown control output in 11356 cycles
    CHECK bank_read_latency PASS 5 cycles at most (min 5) from bank address register to lane input register, limit 5, over 1024 reads (512 of r in pass A, 512 of t in pass C) and 8192 samples
    CHECK clock_insertion_ss PASS 345.3 ps (limit 350) at u_xbar.u_bank_p0.rd_data[33]$_DFF_P_/CLK
    CHECK clock_skew_ss PASS 52.3 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 293.0 ps at u_xbar.u_bank_p0.u_sram.u_mem/clk
    CHECK clock_slew_ss INFO 87.3 ps at clkbuf_2_0__f__034055_/A, over 34535 pins of the tree (the constraints set no clock slew limit)
    CHECK clock_insertion_ff PASS 247.9 ps (limit 350) at g_lane[1].u_lane.word[0]$_DFFE_PP_/CLK
    CHECK clock_skew_ff PASS 42.5 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 205.4 ps at u_xbar.u_bank_p0.u_sram.u_mem/clk
    CHECK clock_slew_ff INFO 83.8 ps at clkbuf_2_0__f__034055_/A, over 34535 pins of the tree (the constraints set no clock slew limit)
    CHECK slvt_share PASS 14.7 % (limit 35), 20644 of 140899 standard cells
    CHECK utilization PASS 47.2 % of the core (cells 23754 um2, SRAMs 12640 um2, core 77068 um2) in the frozen outline
    CHECK scan_chains PASS 16 chains of 2056 to 2056 flops (spread limit 2), 32896 of 32896 scan flops
    CHECK timing_model_ss PASS 610 figures, worst +0.97 ps (hold in_data[18] fall) within 3 ps, +17.57 ps (hold in_last fall) within the 25 ps of a shared net
    CHECK timing_model_ff PASS 610 figures, worst +1.37 ps (period clk_core fall) within 3 ps, +8.92 ps (hold in_last fall) within the 25 ps of a shared net

Figures
-------

The figures equal R15's, so the comparison with R14 in ``013_release_1_0.rst`` holds for R16 unchanged: setup +16.9 ps
at SS in ``func`` and +5.10 ns in ``shift``; hold +8.4 ps at FF; clock mean arrival 306.2 ps at SS, 246.6 ps at TT and
215.4 ps at FF, sign-off skew 27.9 ps, port skew 15.4 ps; power 131.05 mW at TT on the workload (leakage 1.49 mW);
IR drop 1.58% on VDD and 1.60% on VSS; 0 DRC violations in 167 of 832 windows; wire length 882,097 um, 0 router
violations; 140,899 routed cells, tie cells apart; region of four iterations 32,647 cycles; lines 97.8% and
branches 96.8% covered. The worst setup and hold paths are those that ``013_release_1_0.rst`` lists, with the same
slack.

Hand-off manifest
-----------------

``make handoff`` and ``make gds`` of run R16 wrote the files below under ``build/unwrap``; they are not committed. The
views are the committed copies in ``views/``, which ``rebuilt`` found equal to those the run built. Both SPEF files hold
the final stage's extraction. The GDS and the SPEF carry the date they were written, so their sums differ from R15's
and from one run to the next; the netlist's and the views' do not.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - gate netlist (``handoff/unwrap.v``)
     - 19,111,177
     - ``56eeea6c32469192e3b77684e5b0781efb9735f365fc00e556b164a94e18c509``
   * - GDS (``9_final.gds``)
     - 184,628,762
     - ``5f50e943924515f3250b49efb94132fb01d072d01673fb0b9bb28b5853702d94``
   * - SPEF, SS (``handoff/unwrap_ss.spef``)
     - 213,106,992
     - ``3566f599df099992062cd860d4e24706247f30b9a1fb73295761e3024cc57d4b``
   * - SPEF, FF (``handoff/unwrap_ff.spef``)
     - 213,106,992
     - ``3566f599df099992062cd860d4e24706247f30b9a1fb73295761e3024cc57d4b``
   * - ``views/unwrap.lef``
     - 25,832
     - ``518ea3cd653e33427583db00c08819182eadf0f2c0bfddb2a1c1110db0ac9ae8``
   * - ``views/unwrap_ss.lib``
     - 391,049
     - ``9a3c63d8ed9f675d91c0c390b2100c7e1264fd261ab8609e622613d4e486008e``
   * - ``views/unwrap_ff.lib``
     - 387,565
     - ``5a5be9bd87ed7a5a203f82b88a8b5a94225c2dd5852165efb20622ef3acfbb49``
   * - ``views/unwrap_func.sdc``
     - 76,144
     - ``e9cb913dbb61283c27389ffeea0f185a52bb25b8752e4028bcaf644dba88f1e9``
   * - ``views/unwrap_shift.sdc``
     - 76,299
     - ``6a06a68af7a5dc9a9c2f34ccb9bc0e149673923c98ccd5599733c491c251238b``
   * - ``views/unwrap_scan.txt``
     - 2,043,052
     - ``655f2dbb80a3e7539252259b896db7ae57425d21f065b0c65e2c86b3253fd869``

Not checked
-----------

DRC ran on the 167 of 832 windows that sign-off draws, not on the whole block. The SRAM's timing and power rest on its
typical view and the 4 mW assumption. Sign-off's ``rtl`` check rests 2,311 of 100,007 compare points on 20,000 random
cycles instead of a proof.

The record run
--------------

The sign-off command records in no release run ("CI and releases compare figures with the record; write it in a run
of your own"). After the release run, in the same clone and build folder, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=3`` ran the whole sign-off again without the release bars, and the project checks, in 90 minutes; the
flow's stages were up to date and were not run again. It ended SIGNOFF PASS and wrote ``signoff.csv`` with the same 13
figures, so the committed file is unchanged. Its project-check lines equal those above, and its verdict reads::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 545 s
    PASS  crossings    2 of 2 items passed, 736 s
    PASS  coverage     3 of 3 items passed, 1106 s
    PASS  parasitics   3 of 3 items passed, 1178 s
    PASS  electrical   13 of 13 items passed, 1178 s
    PASS  slack        36 of 36 items passed, 1185 s
    PASS  corners      11 of 11 items passed, 1185 s
    PASS  macros       7 of 7 items passed, 1324 s
    PASS  power        3 of 3 items passed, 1630 s
    PASS  ir           2 of 2 items passed, 1980 s
    PASS  bench        13 of 13 items passed, 2254 s
    PASS  exceptions   3 of 3 items passed, 2308 s
    PASS  constrained  19 of 19 items passed, 2310 s
    PASS  clocks       10 of 10 items passed, 2310 s
    PASS  sdc          20 of 20 items passed, 2310 s
    PASS  routing      6 of 6 items passed, 3077 s
    PASS  rtl          7 of 7 items passed, 3168 s
    PASS  gatesim      20 of 20 items passed, 3209 s
    PASS  mutants      2 of 2 items passed, 4922 s
    PASS  drc          3 of 3 items passed, 4982 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unwrap: 29 passed; not applicable: frozen, antenna, levels, faults, record
