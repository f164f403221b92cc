ECO 1 of release 1.2
====================

ECO 1 put a region number into bits 63:61 of the status word of release 1.2, as a metal-only change of its routed
layout. Release 2.0 holds the region number in the RTL itself, so main neither builds nor tests these files. They are
kept as they ran, and they run at commit ``7f0794f`` (release 1.2 with ECO 1), where they sit at these paths:

.. list-table::
   :header-rows: 1

   * - File here
     - Path at ``7f0794f``
     - What it did
   * - ``eco1_rtl.patch``, ``eco1_model.patch``, ``eco1_bench.patch``
     - ``eco/``
     - the change to the RTL, the model and the bench, applied to a copy in ``build/eco1/src``
   * - ``eco.mk``, ``eco1_design.py``
     - ``eco/``
     - the make rules of the patched copy and the script that wrote its design file
   * - ``eco1.tcl``, ``eco1.mk``
     - ``flow/``
     - the metal-only change of the routed database, with spare cells, and its make rules
   * - ``unwrap_eco1.toml``
     - ``signoff/``
     - the sign-off configuration of the changed layout

Its run record is ``runs/017_release_1_2.rst``, and the plan keeps it as the worked
case of its section Spare cells.
