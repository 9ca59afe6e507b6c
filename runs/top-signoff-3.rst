=======================================================
Runs slice-signoff-3 and top-signoff-3: both levels signed off
=======================================================

Both levels were rebuilt from an empty build folder with ``make all`` at
four threads, which took about four minutes to the top's GDS. The slice of
commit ``fe8a63f`` was given a whole sign-off run with ``--record`` at 8
jobs, and the top of commit ``7c1b626`` (ECO of top-eco-2) another, one after
the other. Both ended in SIGNOFF PASS. Their result lines stand in
``runs/reports/slice-signoff-3.txt`` and ``runs/reports/top-signoff-3.txt``::

    SIGNOFF PASS spc_slice: 27 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record
    PASS  lvs          13 of 13 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  drc          3 of 3 items passed, 699 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The slice's figures equal those of slice-signoff-2 to the last digit, so the
rebuilt slice is the one signed off before. The top's run took 11 minutes
39 seconds.

.. list-table:: Figures of top-signoff-3
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - +0.148 ns
   * - Hold slack, func and shift, ff_n40C_1v95
     - +0.099 ns
   * - Clock latency, skew, port skew (top registers)
     - 3.580 ns, 0.273 ns, 0.119 ns
   * - Top cells, synthesized
     - 7,910 (1,949 registers)
   * - Power on the saturated workload window, SRAMs at 8 mW
     - 207.7 mW, of which 181.6 mW in the slices and SRAMs
   * - Static IR drop, VGND and VPWR, fed at the met5 strap ends
     - 1.219% and 0.708% (limit 2.0%)
   * - Router violations, DRC markers, opens
     - 0, 0, 0
   * - Coverage, lines and branches
     - 100% (675 lines), 98.9% (185 of 187 branches)
   * - Mutants, all and control logic
     - 26 of 30, 19 of 20

1 Own checks on these layouts
=============================

``make own-checks`` then ran on the netlists and parasitics of both runs. It
passed in 41 seconds at 8 threads. Its summaries stand in
``runs/reports/own-checks-3.txt``.

.. list-table:: Flat timing across both levels, worst slack
   :header-rows: 1

   * - Corner and mode
     - Setup (ns)
     - Hold (ns)
   * - ss_100C_1v60, func
     - +0.147
     - +0.215
   * - ss_100C_1v60, shift
     - +9.145
     - +0.215
   * - ff_n40C_1v95, func
     - +3.637
     - +0.014
   * - ff_n40C_1v95, shift
     - +11.103
     - +0.014

The clock report gives the slice clock pins 0.034 ns apart at ss and
0.039 ns at ff (limit 0.150 ns), and 1.005 ns of latency spread over all
12,810 registers of both levels at ss, the slices' registers arriving
0.6 ns to 0.7 ns after the top's. The scan shift check passed through the 4
slice chains and the 8 top chains, the four-state check found the 42
control outputs known 667 cycles after reset, and both floorplan checks
passed. Each of the five planted faults of these checks made its check fail.

2 Left open
===========

The mutant check passes, but five of the top's mutants and four of the
slice's survive the bench. They are listed in the README.
