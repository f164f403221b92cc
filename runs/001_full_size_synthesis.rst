First full-size synthesis
=========================

The first synthesis of the complete RTL at four lanes (commit ``88b2785``, run R1) gave 182,708 cells against the planned
50,000. Every unit was then synthesized alone with the project's synthesis script at 889 ps and the slow corner, before
scan, to find where the cells go.

.. list-table:: Cells by unit, first RTL
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Plan
   * - transform engines, four lanes
     - 96,744
     - 21,424
     - 12,000
   * - eigenvalue scaling, four lanes
     - 13,984
     - 1,976
     - 8,000
   * - stencil
     - 19,620
     - 5,191
     - 9,000 with ingress
   * - vector unit
     - 15,547
     - 1,391
     - 7,000
   * - divider (in the sequencer)
     - 1,827
     - 188
     - 3,000 with the sequencer
   * - egress
     - 1,987
     - 663
     - in ingress
   * - ingress
     - 606
     - 167
     - 9,000 with the stencil

The transform engine dominated: 29-bit words, 125 storage words and six 29 x 23 multipliers a lane, sized to keep every
output within 1 LSB of the exact transform at shift 0. Since the engine is a preconditioner, its accuracy only sets the
convergence speed, so the engine was rebuilt with the even-then-odd coefficient order (94 words), 22-bit saturating words
and 14 to 16-bit secants (``doc/transform.rst``). It now stays within 1 LSB in DCT-II and 3 LSB in DCT-III at the shifts
the passes use, at 11,090 cells a lane.

.. list-table:: Cells by unit after the change (commit ``27ea80a``)
   :header-rows: 1

   * - Unit
     - Cells
   * - lane (transform, eigenvalue scaling, word assembly), each of four
     - 15,479
   * - crossbar with the nine bank controllers
     - 23,147
   * - stencil
     - 18,407
   * - vector unit
     - 16,203
   * - sequencer with the divider
     - 2,940
   * - egress
     - 1,987
   * - ingress
     - 606
   * - whole block, one synthesis
     - 131,135

Lanes stay at four. Eight lanes would double the lanes' 62,000 cells and move further from the planned size, and two
lanes cannot meet the 40,000-cycle target (the design review's DR-7). At four lanes the block is 2.6 times the planned
50,000 cells, and the planned size is corrected to about 131,000. The cause is the multipliers: 24 in the transform
engines, 12 in the eigenvalue scaling, 12 in the vector unit and 8 edge products in the stencil, at about 1,000 cells
each in this library, which the plan's estimates did not carry. Nothing was added or removed to approach 50,000. The
locked size ceiling of 1.5 x 100,000 cells holds.
