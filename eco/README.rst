ECO 1
=====

ECO 1 puts a region number into bits 63:61 of the status word, which release 1.1 leaves 0: the count of status beats
transferred since the end of the last reset, modulo 8 (``doc/interface.rst``). The frozen RTL, model and cases stay as
they are. The change is held in patches, which make applies to a copy in ``build/eco1/src``, in this order:

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``eco1_rtl.patch``
     - ``rtl/unwrap.sv``
     - the count and the field at the port
   * - ``eco1_model.patch``
     - ``model/unwrap_model.py``, ``model/gen_cases.py``, ``tests/model/test_model.py``
     - the region number in every status word, ``Unwrapper.reset()``, and their tests
   * - ``eco1_bench.patch``
     - ``model/gen_eco1_cases.py``, ``tb/unwrap_eco1_tb.sv``, ``tests/model/test_eco1_cases.py``, all new
     - the ECO's cases, its own bench and the tests of its cases

The model numbers the status beats of one ``Unwrapper`` from 0, as after a reset, and ``reset()`` returns the count
to 0 with the configuration and the pending flags. Each case is written from a new ``Unwrapper``, and both benches
reset the block before each case, so a case's expected beats count from 0 and a case abandoned by a reset is run
again from its start.

Patched copy
------------

``make eco1-src`` copies ``rtl/``, ``model/`` and ``tests/model/`` into ``build/eco1/src``, applies the patches with
no fuzz, and lets the patched model write ``tests/cases``, ``tests/extra_cases`` and ``tests/eco1_cases`` there. The
three generators run side by side, in 12 to 16 s. ``eco/eco1_design.py`` then writes ``build/eco1/src/design.json``,
with every path from the repository root. Its RTL, model and bench data are those of the copy, and its bench files are
the locked ``tb/models/fakeram_256x128.sv`` and ``tb/unwrap_tb.sv``. Each locked run reads its cases from the copy,
and one run of the locked bench is added, which makes the 12 runs that sign-off allows. ``signoff/unwrap_eco1.toml``
reads this file.

The copy is built again only when the content of an input changes: the RTL, the model, its tests, ``design.json``,
the patches, ``eco/eco1_design.py`` or ``eco/eco.mk``. Their sums stand in ``build/eco1/src.sum``, as for the stages
of the flow. A patch that does not apply stops the build, and a failed build leaves the old copy in place.

To change a patch, apply the patches before it to two copies of the files, and that patch to the second. Edit the
second copy, then write the patch again file by file with ``diff -u --label a/PATH --label b/PATH`` between the two.

Runs
----

``tb/README.rst`` (ECO 1 runs) describes the new runs, which are:

- ``+test=stalls +seed=1 +cases=build/eco1/src/tests/eco1_cases/region_count``, a run of the locked bench: ten
  regions, so the count wraps, then two cases of two regions, each after a reset, with random stalls on both streams;
- ``+test=status_hold``, ``+test=mid_reset`` and ``+test=status_reset`` of ``unwrap_eco1_tb``: every status beat held
  on ``out_ready``, resets in ingress, solve and egress after 3, 4 and 6 status beats, and resets while the status beat
  of region 2 or 5 waits on ``out_ready``.

The locked bench resets the block after status beats only between cases, so the resets in the middle of a region and
during a held status beat need the second bench. ``unwrap_eco1_tb`` is not in the design JSON, whose 12 runs are the
most that sign-off takes. Sign-off's bench check runs no ``[[extra_bench]]`` either, which counts for mutants and
coverage alone.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
     - Time
   * - ``eco1-src``
     - builds the patched copy
     - 16 s
   * - ``eco1-lint``
     - lints the patched RTL as ``make lint`` does
     - 2 s
   * - ``eco1-model-test``
     - the copy's model tests, without those that hold its cases to the model that has just written them
     - 10 s
   * - ``eco1-bench``
     - the 12 runs of the copy's design JSON on the locked bench and the three runs of ``unwrap_eco1_tb``, each of
       which must pass
     - 48 s
   * - ``eco1-release``
     - the four new runs on release 1.1's RTL, each of which must fail, and the three runs of ``unwrap_eco1_tb``
       with ``+ignore_region``, each of which must pass with the port digest of the patched copy
     - 1 min with ``eco1-bench``
   * - ``eco1-faults``
     - faults planted in copies of the patched RTL, and faulty cases, each of which a named check must catch
       (``tb/README.rst``)
     - 3 min with ``eco1-bench``
   * - ``eco1-ci``
     - ``eco1-lint``, ``eco1-model-test`` and ``eco1-bench``, in ``make ci``
     - 1 min 20 s with the copy

Times are wall-clock times on the development machine, with Verilator building on four threads.
