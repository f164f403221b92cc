Area of the base by unit and by class
=====================================

The plan sized the block at about 50,000 cells from the requirements' estimates by unit, and the base of release 1.2
synthesizes to 128,198. We summed the LEF area of every standard cell of the base's two netlists by unit and by class,
to see where the area lies and what the layout adds to the synthesized netlist.

Run
---

``make area-survey`` (``flow/area_survey.py``, commit ``533e408``) read the final and the synthesized netlist of the
release run R20, which built commit ``1c5f4df`` (``9_final.v`` with SHA-256 ``3fc3de79...``, ``1_synth.v`` with
``858f5785...``). The two files were linked into a build folder of their own, so that the reports stayed out of R20's
folder. The two surveys took 15 s together, with at most 245 MB resident::

    build/r20/9_final.v: 138069 standard cells, 23360.13 um2, 32988 flops; 9 macros, 12640.32 um2, not counted
    build/r20/1_synth.v: 128198 standard cells, 19877.03 um2, 32896 flops; 9 macros, 12640.32 um2, not counted

The totals equal sign-off's figures of R20 (23,360.13 um2 of cell area, 138,069 placed cells, 128,198 synthesized
cells). Taps, fillers and decaps are not in the Verilog, and sign-off's cell area leaves them out as well. The
synthesized area equals synthesis's own report less the macros, which synthesis counts at their Liberty area.

Method
------

Registers, clock gates and macros take their unit from their names, which keep the RTL hierarchy. Combinational cells
are attributed by cone. A breadth-first walk goes back from every register's D pin, every clock gate's enable and
every macro input at once, and each cell takes the unit of the nearest of these that it feeds. Cells reached by none
are listed as ports and unowned. The macro inputs are walked as well, so that the banks' write data and address logic
counts for the crossbar. The ten unit clock gates (``u_cg_*`` and each lane's ``u_cg``) form a row of their own, and
the crossbar keeps its 58 gates. Classes follow the layout's cell names first, then the master. The scan cost of a
register is its SDFH area less that of the DFFHQN of the same drive. The kit has no DFFHQNx4, so SDFHx4 is set
against DFFHQNx3.

By unit
-------

============================  ========  ===========  =====  =======  =========  =====  =========  =========
Unit                          Estimate  Synthesized  Ratio  Routed   Area, um2  Share  Registers  Scan, um2
============================  ========  ===========  =====  =======  =========  =====  =========  =========
ingress and stencil              9,000       19,387    2.2   19,927    3,321.5  14.2%      5,370      392.4
crossbar (``u_xbar``)           12,000       18,718    1.6   20,442    4,019.6  17.2%      8,059      587.7
transform (``u_dct``, four)     12,000       47,646    4.0   48,584    8,995.1  38.5%     13,828    1,017.3
eigenvalue scaling               8,000       14,382    1.8   14,482    2,141.6   9.2%      2,044      150.1
vector unit                      7,000       19,568    2.8   20,393    2,735.6  11.7%      1,404      102.5
sequencer, with the divider      3,000        3,105    1.0    3,242      443.6   1.9%        449       34.3
lanes, other registers                        3,459           3,681      610.9   2.6%      1,072       78.3
egress                                        1,869           1,973      398.6   1.7%        667       48.6
unit clock gates, reset pipe                     48              59        8.2   0.0%          3        0.2
spares                                                        2,024      229.4   1.0%         92        6.7
ports and unowned                                16           3,262      456.0   2.0%
total                           51,000      128,198    2.5  138,069   23,360.1   100%     32,988    2,418.2
============================  ========  ===========  =====  =======  =========  =====  =========  =========

The estimated units synthesize to 122,806 cells against 51,000. Every unit but the sequencer is beyond its estimate.
The transform engines hold 38.5% of the area and four times their estimate, and their 13,828 registers (3,457 a lane)
make 56% of it. Flops take half of the block's area. The vector unit has few registers and 60% of its area in
arithmetic and AND-OR gates, from its eight multipliers and three dot products.

By class
--------

====================================  ===========  =========  =======  =========  =====
Class                                 Synthesized  Area, um2  Routed   Area, um2  Share
====================================  ===========  =========  =======  =========  =====
flops                                      32,896    9,594.8   32,896   12,021.3  51.5%
clock gates                                    68       17.8       68       32.5   0.1%
arithmetic (FA, HA, XOR, XNOR, MAJ)        15,133    2,876.8   15,110    2,895.3  12.4%
AND-OR (AO, OA, AOI, OAI)                  36,797    4,772.3   36,208    4,708.1  20.2%
simple gates and buffers                   15,262    1,366.9   14,514    1,294.5   5.5%
inverters                                  28,040    1,248.3   27,171    1,226.4   5.2%
of these, on a flop's QN                   15,420      682.7   14,936      673.7   2.9%
timing repair                                                   6,974      634.9   2.7%
hold buffers                                                    1,745      102.2   0.4%
clock tree                                                      1,312      213.5   0.9%
spares and ties                                 2        0.1    2,071      231.4   1.0%
total                                     128,198   19,877.0  138,069   23,360.1   100%
====================================  ===========  =========  =======  =========  =====

The kit's flop has an inverting output only, so 14,936 inverters restore the true output of a register. Of the 36,797
AND-OR gates of synthesis, 10,513 drive a register's D pin directly and 3,629 of those an enabled register's. The rest
lie inside the logic, where the class cannot tell a multiplexer from other AND-OR logic.

The largest rows of the unit x class matrix (routed, um2):

==================  =======  ==========  =======  ======  =========  ======  ====
Unit                Flops    Arithmetic  AND-OR   Simple  Inverters  Repair  Hold
==================  =======  ==========  =======  ======  =========  ======  ====
``u_dct``           5,057.5     1,224.2  1,730.6   517.5      348.0   108.8   8.5
``u_xbar``          2,938.7         2.1    643.1    61.6      221.4    49.3  73.8
``u_stencil``       1,900.4       441.5    407.7   163.3      275.6    21.3   4.3
``u_vector``          513.0       771.2    870.6   307.6      152.2   119.6   1.4
``u_eigen``           748.8       436.5    611.6   183.4      139.1    19.8   0.9
==================  =======  ==========  =======  ======  =========  ======  ====

What the layout adds
--------------------

The layout adds 9,871 cells and 3,483.1 um2 to the synthesized netlist:

- The scan swap costs 2,411.5 um2, 69% of the growth and a quarter of the plain flops' area. Sizing added 15.0 um2
  more, with 876 registers at drive 2 to 4 against 149 after synthesis.
- Timing repair adds 6,974 cells (634.9 um2): 5,719 ``rebuffer`` cells, 3,447 of them inverters, 1,052 ``remap``
  gates and 203 port and slew buffers. The synthesized logic it replaced or resized lost 2,229 cells and 140.0 um2.
- The clock tree adds 1,312 buffers (213.5 um2), and the clock gates were sized up from 17.8 to 32.5 um2.
- Hold repair adds 1,745 buffers (102.2 um2). 1,260 of them lie in the crossbar's cones, 1,003 on paths from a
  register through buffers alone. Why the crossbar takes so many was not traced.
- The spare clusters add 2,024 cells (229.4 um2), as the plan (Spare cells) gives.

Of the 3,262 unowned cells, 1,628 (221.6 um2) form the ``scan_en`` tree, 1,312 the clock tree, 207 lie on scan hops
alone and 115 drive the output ports.

What the attribution cannot tell
--------------------------------

- A cell in the cones of several units counts for one of them, the nearest, and among equally near ones the first
  reached in netlist order. Logic shared by units is credited whole to one, and the survey cannot say how much is
  shared. The figures by unit are therefore not the size each unit would synthesize to alone.
- A repair or hold buffer counts for the unit of the register it feeds, not for the path or unit whose timing called
  for it. Buffers on scan hops, ``scan_en`` and the clock are unowned, whichever unit they serve.
- The survey gives LEF area only. It says nothing of power, timing or placement.

Checks
------

We ran ``make area-survey`` once on a copy of the final netlist with one master renamed. It stopped and removed that
netlist's report::

    area_survey: masters of build/bad/9_final.v not in the LEFs (1): INVx1_ASAP7_75t_Q

The script also stopped, each tried once on a small netlist, on a missing file, a netlist with no cells, a ``reg``
declaration, positional connections and a file of two modules. The survey was not run on ECO 1's netlists.
