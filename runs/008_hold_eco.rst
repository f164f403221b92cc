Hold repair by ECO on the routed database
=========================================

Up to run R12 the flow repaired hold with a margin of 23 ps behind the clock tree and on global routes, because
sign-off's extraction read the worst hold at FF up to 14 ps below the flow's estimates (``004_hold_at_ff.rst``).
The margin applied to every endpoint, and it cost about 13,000 hold buffers over a margin of 15 ps (154,106 cells
after the clock tree in R12, 140,903 in R13). Run R11, with the same margin, still missed in sign-off on three scan
hops::

    fail hold/func/FF: -0.003849 ns (at least 0), rst_pipe[1]$_DFF_P_/QN to g_lane[0].u_lane.line_count[2]$_DFFE_PP_/SI;
        3 of 66997 endpoints miss, by 0.005512 ns in all

The miss is a hop from a flop on the ungated root of the tree (clock at 193 ps) into a lane behind its clock gate
(254 ps). Sign-off extracts the routing with resistances on the cuts (17.2 ohm on V1 to V3, down to 6.3 ohm on V8),
which the technology LEF leaves out and the flow's final extraction did not set. On this path the flow read each
trunk buffer about 7 ps faster than sign-off.

Fix
---

- ``flow/lib/stage.tcl`` extracts the routing with the platform's cut resistances and reads the SPEF back, in the
  final stage and in the new ECO stage.
- ``flow/eco.tcl`` runs after detailed routing. It extracts, removes the fill, repairs hold to 10 ps
  (``ECO_HOLD_MARGIN``), refills, and routes again every net on a new or moved cell. The other nets keep their wires.
- ``HOLD_SLACK_MARGIN`` drops from 23 to 15 ps.

Two trials on R12 came first (E1 and E2 in the table). E1 extracted but did not read the SPEF back, so the timer
worked without the extracted wires: it inserted 99 buffers for 3 endpoints and setup fell from +4.8 to -5.0 ps, and it
was discarded. E2 read the SPEF back with the cut resistances and inserted 508 buffers with setup unchanged.

In R13 the ECO added 1,237 buffers in the gaps of the fill without moving any other cell, and routed 2,480 nets again.
The router's 23 markers after the first round were gone after the third.

.. list-table:: Runs R12 and R13 (sign-off ``slack`` and ``electrical``; R12 from the flow's own extraction)
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - hold margin, ECO margin
     - 23 ps, none
     - 15 ps, 10 ps
   * - cells routed
     - 155,577
     - 143,284
   * - utilization
     - 48.3%
     - 47.4%
   * - setup slack, SS
     - +4.8 ps (flow)
     - +19.9 ps
   * - hold slack, FF
     - +16.6 ps (flow)
     - +8.5 ps
   * - router markers
     - 0
     - 0

R12 was not timed by sign-off, since R13 replaced it. The ECO's margin of 10 ps is chosen from the gap between the
flow's extraction and sign-off's seen in R8 to R11. With the cut resistances in the flow, the gap in R13 came to
5.3 ps (worst hold at FF +13.8 ps in the flow, +8.5 ps in sign-off), so the cut resistances explain only part of it.
