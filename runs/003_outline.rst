Outline from the 131k-cell netlist
==================================

After the transform engine was rebuilt, run R5 placed 140,197 cells in the outline derived from the 186k-cell netlist,
at 38.7% utilization, with WNS +15.4 ps. The outline was derived again from the new netlist: 22,795 um2 of standard
cells with scan and 12,640 um2 of macros at 46% give a core of 77,068 um2, 310.9 x 247.9 um (1.25:1).

Run R6 placed 138,759 cells in it at 46.8% with WNS +11.9 ps and TNS 0 at SS, and hold slack -10.5 ps before any hold
repair. The worst setup paths are deep arithmetic inside one cycle (the eigenvalue output scaling, the stencil's partial
sums, the transform multipliers' output rounding), with little wire delay.
