Release candidate 1.0: the whole sign-off of run R15
====================================================

Run R15 is the layout of commit ``85aafef``, built from a clean clone by ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=3``. The run passed 30 checks and every project check, and ended SIGNOFF FAIL on ``faults`` alone, so
release 1.0 is not signed off yet. Against R14 it stitches the scan chains within clock-gate domains and groups them by clock leaf
(``011_hold_cost.rst``), extracts the routed layout as sign-off does, repairs hold to 5 ps before the ECO and 6 ps in
it, and fences the x pair's bank controllers at their channel mouth with 20% of the tracks held back
(``012_routing_capacity.rst``). The views in ``views/`` were written from the same layout, built by the flow of
``de9be41``.

The sign-off command refuses to record in a release run ("CI and releases compare figures with the record; write it
in a run of your own"). The figures of ``signoff.csv`` were therefore recorded first, on a clean clone of ``14c3c24``
whose layout is the same cell for cell (``signoff run --record --only
bench,placement,exceptions,slack,power,size,routing,parasitics``, 2,354 s), and the release run compares with them.

Verdict
-------

The sign-off's own lines, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 67 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  structure    6 of 6 items passed, 101 s
    PASS  grid         7 of 7 items passed, 211 s
    PASS  crossings    2 of 2 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 616 s
    PASS  macros       7 of 7 items passed, 1260 s
    PASS  electrical   13 of 13 items passed, 1627 s
    PASS  parasitics   3 of 3 items passed, 1630 s
    PASS  slack        36 of 36 items passed, 1643 s
    PASS  corners      11 of 11 items passed, 1643 s
    PASS  power        3 of 3 items passed, 2345 s
    PASS  coverage     3 of 3 items passed, 2795 s
    PASS  ir           2 of 2 items passed, 2954 s
    PASS  rtl          7 of 7 items passed, 3265 s
    PASS  exceptions   3 of 3 items passed, 3349 s
    PASS  constrained  19 of 19 items passed, 3351 s
    PASS  clocks       10 of 10 items passed, 3352 s
    PASS  sdc          20 of 20 items passed, 3352 s
    PASS  bench        13 of 13 items passed, 3606 s
    PASS  routing      6 of 6 items passed, 3713 s
    PASS  gatesim      20 of 20 items passed, 4389 s
    PASS  mutants      2 of 2 items passed, 6444 s
    PASS  drc          3 of 3 items passed, 6628 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    ERROR faults       1 of 2 items passed, 552 s
            error model_fast_with_slow_corner: the fault's build failed, which is no catch ...
            Error: handoff.tcl, 32 error copying "build/unwrap/9_final.spef": no such file or directory
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL unwrap (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The fault ``model_fast_with_slow_corner`` writes the fast model in a session with both corners loaded, in the
command's copy of the project. Past 3 GB the copy leaves out built files of over 1 MB that the fault does not name
under ``needs``, and since the hand-off began to copy the final stage's SPEF (``flow/handoff.tcl``), the session
stopped on the missing ``build/unwrap/9_final.spef``. A fault whose build fails is no catch, so the check failed.
The fault now names that file too (``signoff/unwrap.toml``). ``signoff run --only faults`` with a copy of the
configuration whose faults are not marked for release only (the command takes no ``--only`` with ``--release``), run
in the same clone after the release run, gave

::

    PASS  faults       2 of 2 items passed, 661 s
          note: the project is over 3 GB, so its copies lack 48 built files of over 1 MB; a fault's needs = [paths] adds some

The release run has to be repeated on the commit that carries the mended list.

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

Figures against R14
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - cells, synthesized / routed (tie cells apart)
     - 131,126 / 142,349
     - 131,126 / 140,899
   * - hold buffers
     - 4,903
     - 613
   * - setup slack, SS, ``func`` / ``shift``
     - +11.1 ps / +5.11 ns
     - +16.9 ps / +5.10 ns
   * - hold slack, FF
     - +7.1 ps
     - +8.4 ps
   * - clock insertion, SS / FF (``make check-clock``)
     - 333.9 / 235.6 ps
     - 345.3 / 247.9 ps
   * - clock skew, SS / FF (``make check-clock``)
     - 48.6 / 34.7 ps
     - 52.3 / 42.5 ps
   * - power, TT, workload
     - 131.1 mW
     - 131.05 mW
   * - wire length
     - 897,631 um
     - 882,097 um
   * - global-route adjustment
     - 30%
     - 20%
   * - utilization
     - 47.3%
     - 47.2%
   * - SLVT share
     - 12.9%
     - 14.7%
   * - clock, mean arrival at SS / sign-off skew
     - 294 / 31 ps
     - 306.2 / 27.9 ps
   * - IR drop, VDD / VSS
     - 1.36 / 1.32%
     - 1.58 / 1.60%
   * - mutants, all / control; coverage, lines / branches
     - 90 / 90%; 97.8 / 96.8%
     - 90 / 90%; 97.8 / 96.8%

Worst paths
-----------

Setup at SS in mode ``func`` (+16.9 ps) runs from ``u_stencil.half_low[1][0]`` through an adder chain of full adders
and majority gates to ``u_stencil.partial[0][1][33]``, both behind the stencil's clock gate::

     2    1.5699    0.0433    0.0260    1.0809 v _224863_/CON (FAx1_ASAP7_75t_L)
     1    0.5721    0.0126    0.0444    1.1253 ^ _224865_/Y (XOR2x2_ASAP7_75t_L)
                    0.0126    0.0000    1.1254 ^ u_stencil.partial[0][1][33]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        1.1254   data arrival time
                                        0.0169   slack (MET)

Hold at FF (+8.4 ps, both modes) is a direct hop of the delay line in lane 0's transform,
``u_butterfly.out_data[3]`` to ``u_butterfly.u_line.stage[6][3]``. Setup in mode ``shift`` (+5.10 ns at SS) runs from
the port ``in_valid`` to ``u_ingress.ready``.

Hand-off manifest
-----------------

``make handoff`` and ``make gds`` of the release run wrote the netlist, the GDS and the SPEF under ``build/unwrap``,
which are not committed. The views are the committed copies in ``views/``, which sign-off's ``rebuilt`` check found
equal to the ones the run built. Both SPEF files hold the final stage's extraction. The GDS and the SPEF carry the
date they were written, so their sums differ from one run to the next; the netlist's does not.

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
     - ``2888ceffa3369b6bb97ed407d67e6d77246c42ea7f8f6b3699e49d59f6c09ec8``
   * - SPEF, SS (``handoff/unwrap_ss.spef``)
     - 213,106,992
     - ``6fed5c34843e11c295c36587153b8624511c34f4aaf5f72f6bf8068928f2cb1e``
   * - SPEF, FF (``handoff/unwrap_ff.spef``)
     - 213,106,992
     - ``6fed5c34843e11c295c36587153b8624511c34f4aaf5f72f6bf8068928f2cb1e``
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

DRC ran on 167 of the 832 windows that sign-off draws, not the whole block. The SRAM's timing and power rest on its typical view
and the 4 mW assumption. The record was written by a run of its own (above), not by the release run. The release run
shared the machine with a CI run for its first half hour and took 136 minutes in all (``time``), building included.
