Release 1.1: release runs R17 and R19, record run R18
=====================================================

Run R17 is the release run of release 1.1: ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of
commit ``b007fb9``, with ``build/`` empty. It built the layout from the RTL through synthesis, layout, GDS and
hand-off, ran the whole sign-off with the release bars and both planted faults of the timing models, and then the
project checks. It took 127 minutes (``time``), building included; for part of the sign-off the power record of
trial G6 and a CI run shared the machine.

The verdict is SIGNOFF FAIL on the ``record`` check alone. Release 1.1 moves three of the recorded figures
further than 2% from ``runs/signoff.csv``, which still held release 1.0's record: the standard-cell area, the power
and the synthesized cell count, each by design. Every other check passed, both planted faults were caught and every
project check passed. The sign-off command renews the record only in a run with ``--record``, which it keeps apart
from a release run, so the record run had to come first. A first release run on commit ``ba68d89`` was stopped
after ``rebuilt`` failed on the scan description, whose committed copy named a trial's build folder in its header
line (fixed in ``77fe173``).

R17 rebuilt the layout of trial G6 cell for cell: the gate netlist has the same SHA-256, and the six views equal the
committed ones.

Verdict
-------

The sign-off's own lines, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  structure    6 of 6 items passed, 97 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  crossings    2 of 2 items passed, 623 s
    PASS  lvs          7 of 7 items passed, 780 s
    PASS  macros       7 of 7 items passed, 1168 s
    PASS  power        3 of 3 items passed, 1548 s
    PASS  electrical   13 of 13 items passed, 1839 s
    PASS  parasitics   3 of 3 items passed, 1842 s
    PASS  slack        36 of 36 items passed, 1853 s
    PASS  corners      11 of 11 items passed, 1853 s
    PASS  coverage     3 of 3 items passed, 1924 s
    PASS  ir           2 of 2 items passed, 2223 s
    PASS  bench        13 of 13 items passed, 2240 s
    PASS  rtl          7 of 7 items passed, 3022 s
    PASS  exceptions   3 of 3 items passed, 3400 s
    PASS  clocks       10 of 10 items passed, 3402 s
    PASS  constrained  19 of 19 items passed, 3403 s
    PASS  sdc          20 of 20 items passed, 3403 s
    PASS  gatesim      20 of 20 items passed, 3739 s
    PASS  routing      6 of 6 items passed, 4254 s
    PASS  drc          3 of 3 items passed, 6172 s
    PASS  mutants      2 of 2 items passed, 6238 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 482 s
    FAIL  record       12 of 15 items passed, 0 s
            fail cell_area_um2: 23099, recorded as 23756 (within 475)
            fail power_mw: 96.94, recorded as 131.05 (within 2.62)
            fail synth_cells: 1.282e+05, recorded as 1.3113e+05 (within 2.62e+03)
    SIGNOFF FAIL unwrap (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The sign-off's notes in this run: ``mutants`` caught 28 of 30 over all modules (93.3%, survivors 5 and 22) and 19
of 20 in the control logic (95%, survivor 111), as ``tb/README.rst`` lists. DRC ran on 167 of the die's 832
windows. The SRAM's figures are estimates from its typical view.

Project checks
--------------

::

    CHECK scan_description PASS 16 chains, 32896 flops, 2056 to 2056 a chain, equal to the netlist
    CHECK scan_record PASS 16 chains in the order of the stitching record
    CHECK four_state PASS 1025 output beats known and as expected, status at cycle 11292, no unknown control output in 11356 cycles
    CHECK bank_read_latency PASS 5 cycles at most (min 5) from bank address register to lane input register, limit 5, over 1024 reads (512 of r in pass A, 512 of t in pass C) and 8192 samples
    CHECK clock_insertion_ss PASS 344.3 ps (limit 350) at u_xbar.u_bank_t0.rd_data[2]$_DFF_P_/CLK
    CHECK clock_skew_ss PASS 59.2 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 285.1 ps at u_xbar.u_bank_p1.u_sram.u_mem/clk
    CHECK clock_slew_ss INFO 85.6 ps at clkbuf_3_0__f__034056_/A, over 35721 pins of the tree (the constraints set no clock slew limit)
    CHECK clock_insertion_ff PASS 243.8 ps (limit 350) at u_xbar.u_bank_t1.rd_data[3]$_DFF_P_/CLK
    CHECK clock_skew_ff PASS 54.9 ps (limit 80) over 32896 flops and 9 SRAMs, earliest 188.9 ps at u_xbar.u_bank_p1.u_sram.u_mem/clk
    CHECK clock_slew_ff INFO 80.4 ps at clkbuf_3_0__f__034056_/A, over 35721 pins of the tree (the constraints set no clock slew limit)
    CHECK slvt_share PASS 13.7 % (limit 35), 18633 of 135869 standard cells
    CHECK utilization PASS 46.4 % of the core (cells 23097 um2, SRAMs 12640 um2, core 77068 um2) in the frozen outline
    CHECK scan_chains PASS 16 chains of 2056 to 2056 flops (spread limit 2), 32896 of 32896 scan flops
    CHECK timing_model_ss PASS 610 figures, worst +1.04 ps (hold in_data[14] fall) within 3 ps, +0.06 ps (setup out_ready fall) within the 25 ps of a shared net
    CHECK timing_model_ff PASS 610 figures, worst +2.49 ps (period clk_core fall) within 3 ps, +0.03 ps (setup out_ready rise) within the 25 ps of a shared net

The scan shift simulation passed 16 of 16 chains in 2,203 shift cycles, and the model check held both timing
models within 3 ps of the netlist (worst +1.04 ps at SS, +2.49 ps at FF).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R16)
     - Release 1.1 (R17)
   * - setup, SS, ``func`` / ``shift``
     - +16.9 ps / +5.10 ns
     - +17.3 ps / +5.08 ns
   * - hold, FF
     - +8.4 ps
     - +8.1 ps
   * - mean clock arrival at the port registers, SS / TT / FF
     - 306.2 / 246.6 / 215.4 ps
     - 293.1 / 233.7 / 202.3 ps
   * - clock insertion delay, SS / FF (``make check-clock``)
     - 345.3 / 247.9 ps
     - 344.3 / 243.8 ps
   * - clock skew, SS / FF (``make check-clock``)
     - 52.3 / 42.5 ps
     - 59.2 / 54.9 ps
   * - power at TT on the workload
     - 131.05 mW
     - 96.94 mW
   * - standard cells (total less the macros and 36 mW)
     - 66.1 mW
     - 55.43 mW
   * - clock power
     - 11.16 mW
     - 9.19 mW
   * - static IR drop, VDD / VSS
     - 1.58% / 1.60%
     - 0.85% / 0.89%
   * - synthesized cells / placed cells
     - 131,126 / 140,946
     - 128,198 / 135,916
   * - standard-cell area
     - 23,756 um2
     - 23,099 um2
   * - signal wire length
     - 882,097 um
     - 873,765 um
   * - SLVT share
     - 14.7%
     - 13.7%
   * - cycles of a four-iteration region
     - 32,647
     - 32,647

Worst paths
-----------

Setup at SS in ``func`` (+17.3 ps) runs inside lane 1's first butterfly multiplier, from
``u_multiplier.mantissa[4]`` to ``u_multiplier.kept[11]``, arriving at 1.106 ns against 1.124 ns required. In
release 1.0 the worst path was in the stencil (``half_low`` to ``partial``, +16.9 ps).

Hold at FF (+8.1 ps) is the scan hop from ``u_bank_x0.rd_data[70]`` to ``u_bank_x1.pin_wdata[82]``, between two
of the new gate domains, arriving at 224.6 ps against 216.5 ps required. In release 1.0 it was a scan hop inside a lane's
butterfly delay line (+8.4 ps).

The ports keep room at SS: 145.9 ps from ``in_valid`` to ``u_ingress.ready``, 65.3 ps from ``out_ready`` to
``u_egress.out_valid_reg`` and 186.8 ps from ``rst_port_n`` to ``out_valid``. The least port hold slack at FF is
20.5 ps (``out_ready`` into ``u_egress.status_sent``). Paths into the macros keep 454.4 ps of setup at SS and
19.7 ps of hold at FF (``u_bank_w`` write data). These are read from the sign-off's endpoint tables of R17.

Manifest
--------

Sizes in bytes and the first 16 digits of SHA-256, from R17's build. Both SPEF files hold the final stage's
extraction. The GDS and the SPEF carry the date they were written.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/unwrap/9_final.v``
     - 18632477
     - ``5218ee141410b263``
   * - ``build/unwrap/9_final.gds``
     - 178766064
     - ``d2eb627991f60b63``
   * - ``build/unwrap/handoff/unwrap_ss.spef``
     - 207876358
     - ``795bd784fd2ced28``
   * - ``build/unwrap/handoff/unwrap_ff.spef``
     - 207876358
     - ``795bd784fd2ced28``
   * - ``views/unwrap.lef``
     - 25832
     - ``518ea3cd653e3342``
   * - ``views/unwrap_ss.lib``
     - 394005
     - ``40c438b75537c5f8``
   * - ``views/unwrap_ff.lib``
     - 382780
     - ``9ff15abe2eef175c``
   * - ``views/unwrap_func.sdc``
     - 70976
     - ``302bf045c76aa00c``
   * - ``views/unwrap_shift.sdc``
     - 71131
     - ``fb77111702b25487``
   * - ``views/unwrap_scan.txt``
     - 2067153
     - ``13b7ca5eb14c7ef2``

Not done in this run
--------------------

- The release bars were not met, since the record still held release 1.0's figures.

Record run R18
--------------

A whole ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on the same clone, with the layout already built, ended
SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and record had nothing to judge (the faults are
planted only in a release run, and a record run writes the figures instead of comparing them). It took 106 minutes
until the verdict. It wrote ``runs/signoff.csv`` with the 13 figures of release 1.1: power 96.94 mW, standard-cell area
23,099.4 um2, 128,198 synthesized cells, setup +17.3 ps and hold +8.1 ps, 134,276 timed endpoints and 873,765 um of
signal wire. A release run of the head against this record is the step that signs release 1.1 off.

Release run R19
---------------

Run R19 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of commit ``18914a4``, the head
after the record run, with ``build/`` empty. Between ``b007fb9`` and ``18914a4`` only documents, the power record's
make target and the record changed, so R19 rebuilt the same layout: the gate netlist has the same SHA-256 as R17's,
and the six views equal the committed ones. It took 124 minutes (``time``), building included. A synthesis of 57 s and
the model and unit tests shared the machine for part of it.

The verdict is SIGNOFF PASS, and every project check passed. Release 1.1 is signed off at commit ``18914a4``::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 1309 s
    PASS  slack        36 of 36 items passed, 1370 s
    PASS  power        3 of 3 items passed, 1907 s
    PASS  mutants      2 of 2 items passed, 5722 s
    PASS  drc          3 of 3 items passed, 5868 s
    PASS  faults       2 of 2 items passed, 594 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unwrap: 31 passed; not applicable: frozen, antenna, levels

The other 22 checks passed as in R17. Every figure and item of the sign-off's report equals R17's but the RTL
simulation time, the GDS's sum and the build folder in the report's paths, and every figure of the project checks
equals R17's (above). The record check held power, cell area, synthesized cells, slacks, endpoints and wire length to
R18's record, each within 2%. ``mutants`` left the same survivors as R17 (5, 22 and 111), and DRC ran on the same 167
of 832 windows.

The files of the build that carry a date differ from R17's:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/unwrap/9_final.gds``
     - 178766064
     - ``2f6bba53522022ed``
   * - ``build/unwrap/handoff/unwrap_ss.spef``
     - 207876358
     - ``ad0204ce19666ef1``
   * - ``build/unwrap/handoff/unwrap_ff.spef``
     - 207876358
     - ``ad0204ce19666ef1``
