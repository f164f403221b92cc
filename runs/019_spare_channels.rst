Spare clusters in the macro channels: trials T1 and T2
======================================================

Release 1.2 left three points of its spare cells open: no cluster stands in a macro channel, so a change in a bank
controller at the top of a channel takes spares up to 96 um away (DR-35); the mix was not derived from likely changes
(DR-36); and nothing holds the placed clusters to their rule (DR-39). The spare stage now adds a cluster on the centre
line of each channel at every grid row that crosses it, reads its keep-out from the database, and takes a second OR2 in
every cluster (plan, Spare cells). ``tests/spare_check.py`` holds the placed clusters to that rule.

Runs
----

Both trials start from a copy of ``4_gpl.odb`` (SHA-256 ``64f231319e7510e9...``) of release 1.2's base build, whose
final netlist has R20's SHA-256 (``3fc3de79...``), in a build folder of their own. Each ran
``make -o build/unwrap/4_gpl.odb THREADS=4 build/unwrap/7_grt.odb``, so that the stages before the spares were not
built again:

- T1: the channel clusters with a flop each, as first written.
- T2: the channel clusters without a flop, commit ``b2a6135``.

The base's figures are from the same build's own logs. The spare stage and placement take seconds and 45 s, the tree
about a minute.

.. list-table:: Stage figures (STAGE lines; slack before the tree on ideal clocks)
   :header-rows: 1

   * - Figure
     - Base (release 1.2)
     - T1
     - T2
   * - clusters (grid, channel)
     - 92, 0
     - 92, 15
     - 92, 15
   * - spare cells
     - 2,024
     - 2,461
     - 2,446
   * - ``5_place`` cells, area
     - 134,914, 22,965 um2
     - 135,222, 22,994 um2
     - 135,002, 22,970 um2
   * - ``5_place`` setup, hold
     - +6.6, -4.8 ps
     - +7.6, -5.9 ps
     - +8.8, -4.8 ps
   * - ``6_cts`` setup, hold
     - +22.5, +6.8 ps
     - +22.1, +6.9 ps
     - +19.2, +5.7 ps
   * - spare flops on leaves, farthest from its leaf's buffer
     - 92, 20.8 um
     - 107, 71.1 um
     - 92, 19.4 um
   * - latest clock pin at ``6_cts``, SS (flow's estimate)
     - 300.5 ps, ``u_xbar.cross_p[70]``
     - 313.0 ps, ``spare_c03_r09_sdfh_0``
     - 303.6 ps, ``u_xbar.u_bank_p1.rd_data[11]``
   * - ``7_grt`` cells, area
     - 137,149, 23,310 um2
     - 137,853, 23,327 um2
     - 137,590, 23,344 um2
   * - ``7_grt`` setup, hold
     - +14.8, +6.8 ps
     - +10.0, +7.5 ps
     - +13.9, +6.5 ps
   * - global-route overflow
     - 0
     - 2 edges by one track, east of ``x1``
     - 1 edge by one track, at (302.1, 87.2) um

In T1 the channel flops had no leaf nearby, and the one at the top of the ``t`` channel became the block's latest
clock pin, 12.5 ps later than the base's. Against the 350 ps limit on insertion at SS, where the base's extracted
figure is 336.0 ps, that was not taken further, and the channel clusters lost their flop. In T2 the spare flops hang
within 19.4 um of their leaves, as in the base.

Legalisation kept every cluster where the stage laid it. The channels hold 236 placed cells besides the 330 spares,
against 227 in the base, and the largest displacement is 17.8 um in both. The single overflowing edge of T2 lies in the
logic area east of the band, not in a channel.

CI's equivalence step, run by hand on T2's ``5_place`` netlist with the checker's threads set to 4, ended::

    Verdict: EQUIVALENT (exit 0)

Distance to the nearest cluster
-------------------------------

The distance report of ``tests/spare_check.py`` measured both placements, the base's with release 1.2's cluster width::

    base  INFO distance u_xbar       8059 registers, 95% within  22.5 um, worst  95.0 um at u_xbar.u_bank_p0.rd_data[7]$_DFF_P_
    T2    INFO distance u_xbar       8059 registers, 95% within  22.2 um, worst  32.7 um at u_xbar.u_bank_p1.rd_data[39]$_DFF_P_
    T2    INFO clusters 107 (92 grid, 15 channel), worst register 34.0 um from its nearest cluster

Every other unit moved by 0.1 um or less (plan, Spare cells, Rule and spread). A register at the top of a channel still
finds its nearest spare flop at the mouth.

The check
---------

On T2's ``5_place`` the check and its self-test passed 16 of 16 in about 20 s, and ``make floorplan-check`` passed
both scripts. A copy of that DEF with the 23 cells of ``spare_c04_r02`` moved 3 um east failed, exit status 1::

    FAIL members: 23: spare_c04_r02_tielo moved to (119856, 65880, 'N', 'FIXED'); ...
    5 passed, 1 failed

Not run
-------

Neither trial was routed in detail or signed off, and the clock was not extracted (``make check-clock``). ECO 1 was
not mapped onto T2's clusters. The spare picture was not drawn, since its script shows only a layout whose spares an
ECO has taken.
