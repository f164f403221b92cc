Power grid straps on M7
=======================

The sign-off DRC of run R10 (``signoff run ... --only drc``, 167 of the die's 832 windows of 10 um) failed two rules
that stock blocks do not break, both on the power grid:

::

    fail rule/M7.W.2: 143 of 'Max. horizontal width of M7 : 640nm' at (176.96, 78.27) in unwrap, ...
    fail rule/V6.S.1-2-3: 2016 of 'Min. spacing between V6 : 45nm' at (180.32, 78.77) in unwrap, ...

R10's grid joined the M6 mesh to the M9 straps through via stacks, since M6 and M8 both run east to west. Each stack
left an M7 pad as wide as the M9 strap (1.58 um, where M7 allows at most 0.64 um and only the widths of its width
table), and its V6 array took the technology file's cut spacing of 34 nm, where the kit's deck asks for 45 nm.

Fix
---

``flow/pdn.tcl`` now has straps on M7 (0.544 um, the widest width of the table) and joins every pair of layers
directly: M6 to M7 and M7 to M8 with a cut pitch of 0.078 um (46 nm between cuts), M8 to M9 with 0.114 um. No via
stack spans a layer any more.

Run R11 placed the M7 pair 0.544 um apart every 10.8 um. The router then fitted clock trunk wires of the wide rule
(0.16 um) into the 0.544 um gap between the two straps, with tapered ends, and left two ``Rect Only`` markers on M7
that 38 rounds did not clear::

    violation type: Rect Only
        srcs: net:clock_trunk_net_215966
        bbox = (165.5360, 73.7920) - (165.6320, 73.8560) on Layer M7

Run R12 puts the two straps of a pair 0.096 um apart, where no wire fits (wires beside a wide strap need 0.072 um on
each side), and halves the pair pitch to 21.6 um, the pitch of M8 and M9. The router finished with no violation, and
the straps take 5.5% of the M7 tracks.

.. list-table:: Power grid runs (DRC from ``signoff run --only drc``, 167 windows)
   :header-rows: 1

   * - Run
     - M7 straps
     - Router markers
     - DRC rules failed
   * - R10
     - none (M6 to M9 stacks)
     - 0
     - M7.W.2 (143), V6.S.1-2-3 (2016)
   * - R11
     - 0.544 um, 0.544 um apart, every 10.8 um
     - 2 (Rect Only, clock trunk)
     - none of M7.W.2, V6.S.1-2-3, V7.S.1-2-3 in the 78 windows read before the run was stopped
   * - R12
     - 0.544 um, 0.096 um apart, every 21.6 um
     - 0
     - none

On R12 the DRC check failed only on the pending row that R10 had left, which names a fault no longer found, and the
row was removed. The deck read 167 of the die's 832 windows, drawn by sign-off, and 79,858 markers in 14 rules that
stock blocks break too, which it does not judge. The other 665 windows were not checked.
