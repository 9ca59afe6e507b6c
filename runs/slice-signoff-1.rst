=======================================================
Runs slice-signoff-1: the first whole sign-off runs of the slice
=======================================================

The slice was taken from global placement to GDS (commit ``5951dd3``) and
given three whole sign-off runs of about 12 minutes each, at 8 jobs, with a
largest process of 4.45 GB.

The first run found 16 ``npc.2`` and 2 ``ct.1_b`` markers in DRC::

    fail rule/npc.2: 16 of 'npc.2 : min. npc spacing, should be manually merged
         if less than : 0.27um' at (68.62, 871.89) in spc_slice, ...
    fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
         at (412.97, 694.88) in spc_slice, ...

The ``npc.2`` markers came from ``and2_0`` cells that repair had picked,
because no layout stage barred the kit's excluded cells. Every stage from scan
stitching on now bars them, and 533 were resized. The ``ct.1_b`` markers, ten
after that change, all lay on the ``SET_B`` pin of ``sdfstp`` cells, whose LEF
leaves out a contact that the cell layout has, so the router placed one beside
it. The route and ECO stages now block that spot while routing. DRC has been
clean since.

The third run passed every layout and timing check::

    PASS  routing      6 of 6 items passed, 277 s
    PASS  lvs          9 of 9 items passed, 350 s
    PASS  drc          3 of 3 items passed, 404 s
            note: density was not checked
    PASS  slack        42 of 42 items passed, 666 s
    PASS  ir           2 of 2 items passed, 670 s

.. list-table:: Figures of the third run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - +0.932 ns
   * - Hold slack, func, ff_n40C_1v95
     - +0.106 ns
   * - Hold slack, shift, ff_n40C_1v95
     - +0.006 ns
   * - Clock latency, skew, port skew
     - 2.431 ns, 0.230 ns, 0.159 ns
   * - Utilisation
     - 53.1%
   * - Die
     - 439.76 um by 878.56 um
   * - Power on the workload
     - 18.6 mW
   * - Static IR drop per rail
     - 0.009% (0.16 mV), fed at the met4 pins
   * - Router violations, DRC markers
     - 0, 0

It failed on the bench (the resets run, a bench fault since mended, see
bench-1), on coverage, mutants and gate simulation, which all repeat that
run, on structure (seven unread inputs, now listed with their reason under
``[[allow]]``) and on the run record, which did not exist yet. The hold
slack in ``shift`` is small because the shift constraints give the inputs a
minimum delay of 0, against 0.1 ns in ``func``, and the flow repairs against
the functional file. Density was not checked by the DRC run.
