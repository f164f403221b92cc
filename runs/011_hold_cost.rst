Where the hold buffers go, and the extraction gap at FF
=======================================================

Run R14 grows from 131,126 cells after synthesis to 142,349 standard cells in the final layout, with 47 tie cells and
the 9 SRAMs apart. ``make cell-report`` compares the stage netlists, finds the clock domain of every scan flop and
times the final netlist on its own extraction at SS and FF. Hold buffers are the second largest addition, after the
buffers of timing-driven placement, and 4,486 of the 4,903 sit on scan hops.

.. list-table:: Cells added between synthesis and the final layout, run R14 (``make cell-report``)
   :header-rows: 1

   * - Kind
     - Stage
     - Cells
   * - repair buffers and restructured logic
     - placement (``4_gpl``, ``5_place``)
     - 6,520
   * - repair on the built tree and on global routes
     - ``6_cts``, ``7_grt``
     - 378
   * - clock tree: builder, trunk, SRAM branches
     - ``6_cts``
     - 777, 2, 9
   * - port buffers
     - ``6_cts``
     - 152
   * - hold buffers
     - ``6_cts``, ``7_grt``, ``8_eco``
     - 2,719, 992, 1,192
   * - tie cells
     - ``5_place``
     - 45

Repair removed 1,516 of the synthesized cells. The taps (9,112), decaps and fillers are not counted.

Scan hops
---------

The 32,896 scan flops sit in eleven clock domains: the ten units behind their clock gates and three reset flops
(``rst_port_n``, ``rst_pipe[0]``, ``rst_pipe[1]``) on the ungated root. The chains are stitched by location, so 2,104
of the 32,896 hops run from one domain into another. Those hops carry almost one hold buffer each, against one in
twelve hops within a domain:

.. list-table:: Hold buffers by path, run R14
   :header-rows: 1

   * - Path
     - Hops
     - Hold buffers
     - Per hop
   * - scan hop across domains
     - 2,104
     - 2,027
     - 0.96
   * - scan hop within a domain
     - 30,776
     - 2,431
     - 0.08
   * - scan hop from a scan port
     - 16
     - 28
     - 1.75
   * - functional paths
     -
     - 417
     -

.. list-table:: Clock arrival by domain, run R14 (late rise at the flop clock pins, flow's extraction)
   :header-rows: 1

   * - Domain (clock gate)
     - Flops
     - SS mean
     - FF min
     - FF mean
     - FF max
   * - root (ungated)
     - 3
     - 295.0 ps
     - 191.4 ps
     - 191.5 ps
     - 191.6 ps
   * - ``g_lane[0].u_lane``
     - 4,236
     - 312.9 ps
     - 197.0 ps
     - 202.0 ps
     - 206.3 ps
   * - ``g_lane[1].u_lane``
     - 4,236
     - 309.8 ps
     - 193.1 ps
     - 198.0 ps
     - 203.5 ps
   * - ``g_lane[2].u_lane``
     - 4,236
     - 321.9 ps
     - 195.9 ps
     - 204.4 ps
     - 210.8 ps
   * - ``g_lane[3].u_lane``
     - 4,236
     - 317.2 ps
     - 196.4 ps
     - 203.0 ps
     - 207.7 ps
   * - ``u_cg_egress``
     - 667
     - 315.0 ps
     - 199.3 ps
     - 202.7 ps
     - 205.8 ps
   * - ``u_cg_ingress``
     - 167
     - 318.2 ps
     - 204.7 ps
     - 207.4 ps
     - 209.0 ps
   * - ``u_cg_seq``
     - 449
     - 322.3 ps
     - 194.7 ps
     - 199.7 ps
     - 208.1 ps
   * - ``u_cg_stencil``
     - 5,203
     - 314.9 ps
     - 196.1 ps
     - 204.5 ps
     - 209.2 ps
   * - ``u_cg_vector``
     - 1,404
     - 315.5 ps
     - 198.5 ps
     - 202.2 ps
     - 205.5 ps
   * - ``u_cg_xbar``
     - 8,059
     - 318.6 ps
     - 191.4 ps
     - 205.5 ps
     - 215.5 ps

The root itself costs little. Its three flops see the clock at 191.5 ps (FF, late rise) against 198.0 to 207.4 ps for
the means of the gated domains, but they start only three hops, with six hold buffers. The mean skew between two
gated domains stays within 9 ps for every pair. A hop across domains pays instead for the clock path it does not
share. The two ends part at the trunk, so the pessimism removed for the common path drops from about 26 ps on a hop
within a domain to 11.5 ps on this one (sign-off's extraction, FF)::

    25.71  106.22 ^ g_lane[1].u_lane.u_cg.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
    ...
    46.01  234.92 v g_lane[1].u_lane.word_line[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    18.44  253.35 v hold24079/Y (HB1xp67_ASAP7_75t_R)
    ...
    32.62  124.65 ^ u_cg_xbar.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     2.85  225.32 ^ u_xbar.beat_count[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -11.52  221.80   clock reconvergence pessimism
           21.78   slack (MET)

Extraction gap
--------------

The flow's final extraction read the worst hold at FF 5.3 ps better than sign-off in R13 (+13.8 against +8.5 ps) and
7.2 ps better in R14 (+14.3 against +7.1 ps). The timing setups do not cause it. With the two SPEF files of R13
swapped, the flow's session read +8.56 ps on sign-off's file, and a session set up as sign-off's read +13.80 ps on the
flow's file. The libraries, derates, uncertainty, propagated clocks, CRPR and the SRAM's view agree. The 0.02 ps that
remain were not traced. The sessions still differ in the mode (``scan_en`` held at 0 in sign-off), in the corners
loaded together, and in sign-off's copies of the flop libraries, which leave out the ``when`` conditions of the clock
gates.

The files differ because the layout tool extracts with an engine of its own, while sign-off runs OpenROAD's
extraction on the written DEF, with the same rules file and cut resistances. On R14 the flow's SPEF holds 10.8% more
capacitance (13.2% on the median signal net), 2% less resistance, and 1.25 million couplings against 3.05 million. The
inner clock nets on the wide rule differ most, with 1.64 times the capacitance and 0.52 times the resistance. The
clock reached the register clock pins of R13 16.8 ps earlier at FF on average (6.5 to 26.5 ps), and the skew between
gated branches was misread. Every one of sign-off's ten worst hold endpoints in R14 is a scan hop across domains that
the flow read 12 to 16 ps better::

    g_lane[3].u_lane.low_samples[39]$_DFFE_PP_/SI    flow +22.09 ps    sign-off extraction +7.08 ps
    u_stencil.input_v[43]$_DFF_P_/SI                 flow +22.10 ps    sign-off extraction +8.06 ps
    u_xbar.lane_in_data[51]$_DFF_P_/SI               flow +24.26 ps    sign-off extraction +8.66 ps

None of the layout tool's extraction settings that we tried (its older engine versions, a coupling reach of 20
tracks, no context layers, couplings kept by pairs, a 0.1 fF coupling threshold) read within 4 ps of sign-off.

Fix
---

``read_extracted_parasitics`` in ``flow/lib/stage.tcl`` writes the DEF, runs OpenROAD's extraction on it in a
session of its own (``flow/extract.tcl``: the LEFs, the DEF, the platform's cut resistances and
``rcx_patterns.rules``), and reads the SPEF back. On the final database of R13 the SPEF equals sign-off's byte for
byte but for its date line, and the flow then reads what sign-off reads:

.. list-table:: Final timing of the flow against sign-off
   :header-rows: 1

   * - Figure
     - R14, flow's extraction
     - R14, OpenROAD's extraction
     - R14, sign-off
   * - hold slack, FF
     - +14.3 ps
     - +7.08 ps
     - +7.1 ps
   * - setup slack, SS
     - +10.1 ps
     - +10.98 ps
     - +11.1 ps
   * - extraction time
     - 3 s
     - 73 s
     -

On R13 the same change read +8.56 ps hold at FF and +19.83 ps setup at SS, against +8.54 and +19.86 ps in sign-off.

The chains are now stitched within each clock gate's domain, and once the tree is built the inner flops of every
chain are grouped by the leaf net that clocks them (``flow/scan.tcl``, ``flow/cts.tcl``). With the extraction equal
to sign-off's, the ECO keeps a margin of 6 ps for the chip top, whose flat timing can read hold inside a block 4 to
6 ps worse, and the stages before it repair to 5 ps.

Changes and their effect
------------------------

Each trial changes one thing on the one before it (``table.csv``). Flow figures come from the final stage. The hold
buffers are counted by ``make cell-report``, the hops between clock leaves in the final netlist (hops through a hold
buffer count once), the clock figures by ``make check-clock``, and the sign-off figures by ``signoff run --only
slack,electrical`` on the trial's layout, or by the whole sign-off for R14 and R15.

.. list-table:: Hold closure, R14 to R15
   :header-rows: 1

   * - Figure
     - R14
     - T10: chains by domain and leaf
     - T13: sign-off's extraction, margins 5 and 6 ps
     - R15: x pair fenced, 20% held back
   * - cells routed
     - 142,349
     - 140,500
     - 139,537
     - 140,899
   * - hold buffers (on scan hops)
     - 4,903 (4,486)
     - 2,477 (1,114)
     - 1,452 (98)
     - 613 (81)
   * - scan hops between clock leaves
     - 14,431
     - 708
     - 708 (the tree of T10)
     - 810
   * - setup slack, SS, flow / sign-off
     - +10.1 / +11.1 ps
     - +12.2 / +13.5 ps
     - +11.1 / +11.13 ps
     - +16.8 / +16.9 ps
   * - hold slack, FF, flow / sign-off
     - +14.3 / +7.1 ps
     - +14.2 / +7.8 ps
     - +8.3 / +8.28 ps
     - +8.4 / +8.4 ps
   * - clock insertion, SS / FF
     - 333.9 / 235.6 ps
     - not measured
     - 343.0 / 252.0 ps
     - 345.3 / 247.9 ps
   * - clock skew, SS / FF
     - 48.6 / 34.7 ps
     - not measured
     - 35.9 / 43.0 ps
     - 52.3 / 42.5 ps
   * - power, TT, sign-off
     - 131.1 mW
     - not measured
     - not measured
     - 131.05 mW

Hold buffers fell from 4,903 to 613 and the cells by 1,450, while design repair grew by about 1,600 cells from R14 to
R15, most of it in placement and behind the tree. The fence of R15 (``012_routing_capacity.rst``) adds about 1,400
cells to T13 and 5.7 ps of setup. The insertion delay at SS grew from 333.9 to 345.3 ps, 4.7 ps inside the 350 ps
limit: the latest pin is a read capture register of ``p0``, at the far end of the crossbar's gated branch along the
macro band. It was not reduced.

Not measured
------------

The power of the trials before R15 was not run. The clock arrivals by domain above come from the flow's own
extraction of R14. Mode ``shift`` and the TT corner were timed only by sign-off. The hold buffers that a scan hop
shares with functional loads are counted as on the hop.
