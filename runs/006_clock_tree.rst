Clock tree trials
=================

Trials T1 to T6 built the clock tree on one synthesized netlist (flow's own extracted figures, routed). The plan asks
for LVT buffers from the southwest corner, at most 350 ps insertion delay and 80 ps skew.

- T1, LVT tree with the platform's wire estimates: insertion 284 to 385 ps at SS. The estimates ran about 90 ps slower
  than extraction, and hold repair added 6,800 buffers that then cost setup.
- T2, estimates from the extraction rules: register insertion 357 to 395 ps at SS with LVT buffers, over 350 ps.
- T4, SLVT tree: 320 to 352 ps. The tree is about 1% of the cells, far inside the 35% SLVT cap, so SLVT was kept
  (design review DR-15).
- T5, trunk hops of 150 um: two SRAM clock pins landed on the root net, about 70 ps early.
- T6, each SRAM branch hung on an inner net of the crossbar's gated branch, about 20 ps ahead of its registers: register
  insertion 292 to 331 ps. Sign-off then found hold at FF 5.9 ps short on 23 endpoints and 63 ports with no buffer;
  port buffers and the hold margins of runs R8 to R10 (``004_hold_at_ff.rst``) followed.

Run R10 measures 329 ps insertion and 20 ps skew at SS, 236 ps and 26 ps at FF (``make check-clock``), and sign-off
reports 296 ps mean arrival and 24 ps skew.
