Release 1.2: spare cells in the base layout, and ECO 1 in metal
===============================================================

Release 1.2 puts clusters of spare cells into the layout of release 1.1 (the base) and then makes one functional change,
ECO 1, in metal alone on the base's routed database: the region number in bits 63:61 of the status word. The plan
gives the spares' rule and ECO 1's cells (plan, Spare cells and ECO 1), and review rows DR-27 to DR-39 its cases.

Spare trials S1 to S3
---------------------

Three placements of the same 92 clusters were built to the final database in the working tree, each taken through
``make check-clock``:

.. list-table::
   :header-rows: 1

   * - Run
     - Spares laid
     - Spare flops clocked
     - Insertion, SS (ps)
     - Skew, SS (ps)
   * - R19 (release 1.1)
     - none
     - none
     - 344.3
     - 59.2
   * - S1
     - before global placement
     - on ``clk_core``, ahead of every gate
     - 370.1
     - 72.9
   * - S2
     - before global placement
     - on the nearest leaf, after the tree
     - 351.8
     - 66.3
   * - S3
     - after global placement
     - on the nearest leaf, after the tree
     - 336.0
     - 38.2

In S1 the root of the tree held 95 flops where release 1.1 had 3, and the builder added a level below the trunk. In S2
the spares, fixed before global placement, moved the crossbar's bank branches, whose registers came out 348 to 352 ps
late at SS. Laid after global placement, the spares leave release 1.1's global placement as it was, and legalisation
moves the cells under them. S3 is the base, and R20 rebuilt it.

Base: release run R20
---------------------

R20 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of commit ``1c5f4df``, with
``build/`` empty, against the record of release 1.1. It built the base from the RTL and ended::

    PASS  faults       2 of 2 items passed, 616 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unwrap: 31 passed; not applicable: frozen, antenna, levels

Every figure of the record lies within 2% of release 1.1's, so no record run was needed. Its project checks passed
but ``check-rules``, whose chain rule at that commit required every scan flop on a chain. The rule was changed to
allow the spare flops off the chains (commit ``bd8e5c6``), and the changed rule passes on R20's build::

    CHECK scan_chains PASS 16 chains of 2056 to 2056 flops (spread limit 2), 32896 of 32988 scan flops, 92 spare flops off the chains

.. list-table:: Base against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1 (R19)
     - Base (R20)
   * - power at TT, total
     - 96.94 mW
     - 96.99 mW
   * - power, standard cells
     - 55.43 mW
     - 55.48 mW, of it 0.063 mW in the spares
   * - setup, SS, ``func``
     - +17.3 ps
     - +19.2 ps
   * - setup, ``shift``
     - +5.08 ns
     - +5.04 ns
   * - hold, FF
     - +8.1 ps
     - +8.1 ps
   * - clock insertion, SS / FF (``make check-clock``)
     - 344.3 / 243.8 ps
     - 336.0 / 232.6 ps
   * - clock skew, SS / FF (``make check-clock``)
     - 59.2 / 54.9 ps
     - 38.2 / 35.7 ps
   * - mean clock arrival at SS (sign-off ``clocks``)
     - 293.1 ps
     - 291.5 ps
   * - static IR drop
     - 0.89%
     - 0.89%
   * - cell area
     - 23,099 um2
     - 23,360 um2
   * - SLVT share
     - 13.7%
     - 13.4%
   * - wire length
     - 873,765 um
     - 876,217 um
   * - mutants caught, all / control
     - 93.3% / 95%
     - 96.7% / 95%

ECO 1: forms E1
---------------

ECO 1 runs as ``make eco1`` on the base's final database and was built in the working tree in four forms before the
one that stands. Each was judged on the extracted final database of its own build folder:

.. list-table::
   :header-rows: 1

   * - Form
     - Port bits set by
     - Taps
     - Result
   * - 1
     - OAI21 of ``out_last_n`` at the port buffers
     - reset pipe's QN
     - routed clean; the field also showed with ``out_valid`` low (DR-27)
   * - 2
     - NAND2 of ``out_valid`` and ``out_last``, AO22 at the port inverters' inputs
     - reset pipe's QN, ``out_valid``'s NOR2 output
     - setup -76.0 ps on ``rst_port_n`` to ``out_data[63]``
   * - 3
     - OR2s of the egress registers' terms and ``port_reset_n`` at the AO22
     - a reset buffer 6 um from the egress, the NOR2's inputs
     - setup +13.2 ps, hold +8.1 ps; sign-off ``equiv`` failed on ``u_egress.out_data[61..63]``, whose inverters also
       feed the registers' hold paths
   * - E1
     - the same terms in an OAI21 at the port buffers
     - as form 3
     - setup +18.8 ps, hold +7.0 ps; ``equiv`` passes

With the reset taken at the reset pipe's own QN, that flop's first wires slowed and setup missed by 12 ps in the
lanes. With ``set_routing_layers -signal M2-M5``, to hold M6 and M7, the router's first pass counted 54,463
violations on the routed base and was stopped; a global-route adjustment that closed M6 and M7 left the router
taking them. E1 routes on the base's layers, and the router finished clean in its fourth pass with every other net's
wires as they were. A DEF comparison of the base and E1 finds the 46 touched nets changed and no other, with wires
changed on M1 to M7.

E1's own project checks passed (``make checks BUILD=build/unwrap_eco1`` with the patched RTL)::

    CHECK scan_description PASS 16 chains, 32899 flops, 2056 to 2057 a chain, equal to the netlist
    CHECK scan_shift PASS 16 of 16 chains, 32899 flops, 2204 shift cycles
    CHECK clock_insertion_ss PASS 336.0 ps (limit 350) at u_xbar.u_bank_t1.rd_data[3]$_DFF_P_/CLK
    CHECK clock_skew_ss PASS 38.2 ps (limit 80) over 32988 flops and 9 SRAMs

.. list-table:: ECO 1 against the base (sign-off figures of R21 and R20, flow and project checks of E1 and S3)
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - power at TT, total
     - 96.99 mW
     - 96.99 mW
   * - setup, SS, ``func``
     - +19.2 ps
     - +19.2 ps (sign-off); +18.8 ps at ``out_data[63]`` in the flow's timing
   * - hold, FF
     - +8.1 ps
     - +6.9 ps, on a new scan hop into a count flop
   * - clock insertion and skew, SS (``make check-clock``)
     - 336.0 and 38.2 ps
     - 336.0 and 38.2 ps
   * - cells added, removed, moved, resized (sign-off ``frozen``)
     - 
     - 0, 0, 0, 0
   * - spares used
     - 0 of 1,932
     - 18 (3 SDFHx1, 1 XOR2, 2 XNOR2, 1 NOR2, 1 NOR3, 3 AND2, 4 OR2, 3 OAI21) from 7 clusters
   * - nets routed again
     - 
     - 46 (goal at most 50)
   * - layers changed
     - 
     - M1 to M7 and V1 to V6; V7, M8, V8, M9 and every base layer held
   * - scan chains
     - 16 of 2,056 flops, 92 spare flops off them
     - chains 8, 9 and 13 of 2,057 flops, 89 spare flops off them
   * - synthesized cells (``files.synth``)
     - 128,198
     - 128,544 (the patched copy)

Record run R21
--------------

The sign-off's record held no figures of ``unwrap_eco1``, so R21 ran the checks that give them with ``--record``
(``--only bench,size,placement,routing,power,slack,exceptions,constrained`` and ``frozen,goals,equiv,structure``,
two jobs, in the working tree on the layout of commit ``706e64f``), and wrote 13 rows to ``runs/signoff.csv``::

    PASS  frozen       10 of 10 items passed, 379 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 1451 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=96.992 ... setup_slack_ns=0.019174 hold_slack_ns=0.006945 ...
    SIGNOFF PARTIAL unwrap_eco1 (not signed off): 12 passed; not applicable: record; not run: ...

ECO 1: release run R22
----------------------

R22 is ``make signoff-eco1 SIGNOFF_ARGS=--release SIGNOFF_JOBS=3`` on a clean clone of commit ``7f0794f``, with
``build/`` empty. It built the base and ECO 1 from the RTL and the patched copy; the ECO's netlist has the SHA-256 of
E1's (``9eb10fa3fc8a15a8``) and its six views equal the committed ones. It ended::

    PASS  frozen       10 of 10 items passed, 459 s
    PASS  gatesim      24 of 24 items passed, 5334 s
    PASS  mutants      2 of 2 items passed, 7456 s
    PASS  drc          3 of 3 items passed, 7539 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 634 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS unwrap_eco1: 32 passed; not applicable: antenna, levels

The mutants of the patched copy left survivors 5 and 111, as on release 1.1's RTL. R22's own project checks were
still running when the session ended; the same checks passed on E1's build of the same netlist (section ECO 1).
