Hold at the fast corner after routing
=====================================

The first routed layouts met setup at SS but missed hold at FF in sign-off's own timing (extracted parasitics, 5%
derates, 8 ps hold uncertainty). Run R8 missed on 6 endpoints by up to 6.9 ps, and run R9 on 2 endpoints by 2.7 ps:

    hold/func/FF -0.006939 ns (at least 0), u_seq.residual[7]$_DFFE_PP_/QN to
        g_lane[1].u_lane.u_eigen.valid_pipe[4]$_DFF_P_/SI; 6 of 66997 endpoints miss

The worst misses were scan hops (QN to SI), here from the sequencer to a lane, on which the flow's hold repair had left
a few picoseconds too little against sign-off's extraction. The same misses showed in mode ``shift``, since
scan hops are timed in both modes.

Run R10 repairs hold with a margin of 23 ps (``HOLD_SLACK_MARGIN`` in ``flow/flow.mk``) after the clock tree and again
after global routing, and passed sign-off's ``slack``, ``electrical`` and ``clocks`` checks:

.. list-table:: Sign-off figures, runs R9 and R10
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - setup slack, SS
     - +9.1 ps
     - +9.5 ps
   * - hold slack, FF
     - -2.7 ps
     - +1.8 ps
   * - clock latency (SS)
     - 
     - 296 ps
   * - clock skew
     - 
     - 24 ps
   * - cells
     - 148,508
     - 156,233
