=======================================================
Run slice-signoff-2: the slice signed off
=======================================================

The slice of commit ``69fdb45`` (layout from ``5951dd3`` onwards, bench of
twelve runs) was given a whole sign-off run with ``--record`` at 8 jobs. It
ended in SIGNOFF PASS after 4 minutes 41 seconds::

    PASS  structure    7 of 7 items passed, 14 s
    PASS  electrical   13 of 13 items passed, 82 s
    PASS  slack        42 of 42 items passed, 82 s
    PASS  bench        15 of 15 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  lvs          9 of 9 items passed, 187 s
    PASS  gatesim      24 of 24 items passed, 192 s
    PASS  ir           2 of 2 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 274 s
    PASS  drc          3 of 3 items passed, 281 s
    SIGNOFF PASS spc_slice: 27 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - +0.932 ns
   * - Hold slack, func and shift, ff_n40C_1v95
     - +0.106 ns and +0.006 ns
   * - Clock latency, skew, port skew
     - 2.431 ns, 0.230 ns, 0.159 ns
   * - Die
     - 439.76 um by 878.56 um, 386,356 um2
   * - Utilisation
     - 53.1%
   * - Synthesized and placed cells
     - 15,910 and 19,809
   * - Power on the saturated workload window
     - 27.4 mW
   * - Static IR drop per rail, fed at the met4 pins
     - 0.012% (limit 1.0%)
   * - Router violations, DRC markers, met5 wire
     - 0, 0, 0 um
   * - Coverage, lines and branches
     - 100% (202 lines), 100% (53 branches)
   * - Mutants, all and control logic
     - 27 of 30, 19 of 20

The project's scan shift check passed on the final netlist of this run
(four chains of 684 to 685 flops, every bit through), and the four-state
check passed on the RTL (42 controls known from reset on). The density rules
of the DRC deck were not checked by the command.
