Sign-off of run R10
===================

``signoff run signoff/unwrap.toml -D build=build/be --only slack,electrical,clocks`` on the routed layout of run R10
(verdict PARTIAL, all three checks passed). The lines below are the worst item of each kind, as the report gives them.

::

    PASS  slack:setup/func/SS  0.00954 ns (at least 0), g_lane[1].u_lane.u_eigen.recip_s7[1]$_DFF_P_/QN to g_lane[1].u_lane.u_eigen.scale_low_s8[26]$_DFF_P_/D
    PASS  slack:hold/func/SS  0.040528 ns (at least 0), g_lane[0].u_lane.word[25]$_DFFE_PP_/QN to g_lane[3].u_lane.word[72]$_DFFE_PP_/SI
    PASS  slack:setup/func/FF  0.28003 ns (at least 0), in_valid to u_ingress.ready$_DFF_P_/D
    PASS  slack:hold/func/FF  0.001798 ns (at least 0), u_seq.rz_old[28]$_DFFE_PP_/QN to g_lane[1].u_lane.u_dct.fall_timer[7]$_DFFE_PP_/SI
    PASS  slack:setup/shift/SS  5.108 ns (at least 0), in_valid to u_ingress.ready$_DFF_P_/D
    PASS  slack:hold/shift/SS  0.040528 ns (at least 0), g_lane[0].u_lane.word[25]$_DFFE_PP_/QN to g_lane[3].u_lane.word[72]$_DFFE_PP_/SI
    PASS  slack:setup/shift/FF  5.291 ns (at least 0), in_valid to u_ingress.ready$_DFF_P_/D
    PASS  slack:hold/shift/FF  0.001798 ns (at least 0), u_seq.rz_old[28]$_DFFE_PP_/QN to g_lane[1].u_lane.u_dct.fall_timer[7]$_DFFE_PP_/SI
    PASS  clocks:tree/func  32905 clock pins
    PASS  clocks:port_skew/func/SS/clk_core  0.0083225 ns (at most 0.04445), u_ingress.beat_data[14]$_DFFE_PP_/CLK at 0.3047, mean 0.2964; 0 of 152 port registers over
    PASS  clocks:slew/func/TT  40.012 ps (at most 60), u_vector.u_update.g_pixel[2].u_q_scale.high_s1[22]$_DFF_P_/CLK; 0 of 32896 pins over
    PASS  electrical:slew/func/SS  0 pins over; worst _153782_/Y 0.2235 ns (at most 0.32)
    PASS  electrical:capacitance/func/SS  0 pins over; worst _200266_/Y 12.34 fF (at most 23.04)
    PASS  electrical:port_buffers  0 ports meet logic with no buffer or pad between

The whole sign-off of the same layout (``-j 2``) passed lock, size, design, structure, grid, placement, equivalence,
crossings, LVS, macros and coverage, and was stopped after 48 minutes while DRC had checked 3 of about 155 windows.
Those windows held markers of M7.W.2 and V6.S.1-2-3 on the power grid's via stacks, and of V1.M2.EN.2, M2.A.1 and
M4.W.5; the open item stands in ``signoff/pending``. Power, IR drop, routing, the gate-level simulations and the
whole run's timing were not reached.
