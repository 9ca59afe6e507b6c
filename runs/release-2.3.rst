==============================================================
Run release-2.3: uncertainty at the macro clock pins
==============================================================

The top's SDCs in ``func`` and ``shift`` set a hold uncertainty of
0.072 ns on the twelve SRAM clock pins at ff_n40C_1v95 and in the flow, the
0.022 ns of the macros' derived hold margin on top of the clock's 0.05 ns
(specification, section 8.3), and no setup uncertainty there. By the kit's
rules a pin's uncertainty gives both sides, and a statement with one side
leaves the other to the timer. The hand-off SDCs, which the flow writes from
the same files, carried the same statements.
Release 2.3 keeps the RTL and the layout of release 2.2 and changes the
constraints of commit ``b901142``.

1 Changes
=========

* Both top SDCs set the clock's 0.37 ns setup uncertainty on the twelve
  SRAM clock pins beside their hold value, wherever they set the hold
  value.
* The top's ECO, which raises the hold uncertainty at the four slice clock
  pins for its last hold repair and sets it back afterwards, sets the
  clock's 0.37 ns setup uncertainty on those pins in both statements.
* Specification 8.3 and the integration notes, section 5.1, say so.

2 Effect
========

The timer had taken the clock's setup uncertainty at a pin with a hold
value alone. On the routed top, timed in one session with each SDC in turn
on the flow's extraction, the worst setup into the SRAM pins was
+1.774 ns, +0.736 ns and +3.892 ns at ss_100C_1v60, ss_n40C_1v60 and
ff_n40C_1v95, and the worst hold +0.811 ns, +0.939 ns and +0.281 ns, with
the old SDC and with the new one alike; the path's report shows 0.370 ns
of setup uncertainty and 0.072 ns of hold uncertainty at the pin in both.
That comparison was a probe outside the flow and is not committed.

A build of commit ``b901142`` from an empty build folder (``make gds-top
views-slice THREADS=4``, after which a change to the ECO's comments ran the
ECO and the final stage again, to the same databases) and a build of
release 2.2 (commit ``bbe5e0e``) from another empty folder gave the same
top byte for byte in the files compared (final DEF, netlist and GDS, the
routed and ECO databases and the ss_n40C_1v60 SPEF), and the same slice
final DEF and GDS. The sign-off figures below are those of release 2.2.

3 Runs
======

On the working build above, the sign-off command ran each level with
``--record`` (runs/signoff.csv, whose figures came out unchanged), ``make
own-checks`` ran the project's checks on sign-off's parasitics, and ``make
handoff`` wrote the hand-off views and ran its flat timing and clock report
on the flow's extraction. Both levels are timed at ss_100C_1v60, ss_n40C_1v60,
ss_n40C_1v76, tt_025C_1v80 and ff_n40C_1v95.

.. list-table:: Runs on the release 2.3 layout
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/spc_slice.toml --record``
     - SIGNOFF PASS spc_slice: 28 passed; not applicable: frozen, macros,
       rebuilt, levels, faults, record
     - last check at 212 s
   * - ``signoff run signoff/spc_top.toml --record``
     - SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, rebuilt,
       faults, record
     - last check at 811 s
   * - ``make own-checks THREADS=4``
     - every check passed, its planted faults failing it
     - 680 s
   * - ``make handoff THREADS=4``
     - every view written, the flat timing and clock report passed
     - 79 s

The figures of release 2.2 hold for release 2.3: top setup +0.750 ns,
+0.118 ns and +1.690 ns at the three slow corners, hold +0.056 ns; slice
+0.872 ns, +0.351 ns and +1.150 ns, hold +0.090 ns; flat on sign-off's
parasitics +0.750 ns, +0.118 ns and +1.689 ns; hand-off flat on the flow's
extraction +0.628 ns, +0.043 ns and +1.663 ns, hold +0.057 ns. The worst
paths are those of run release-2.2, section 5, and ``runs/reports/`` holds
their excerpts (``make path-excerpts`` and ``make handoff-excerpts`` wrote
them again unchanged).

4 Hand-off constraints
======================

The hand-off SDCs of the top, ``spc_top.func.sdc`` and
``spc_top.shift.sdc``, are written from a session that names no corner,
so they carry the statements that the SDCs make at ff_n40C_1v95 and in the
flow. Each now holds 24 statements on the twelve SRAM clock pins,
``-setup 0.3700`` and ``-hold 0.0720`` on each, beside the clocks' own
0.37 ns and 0.05 ns. The slice's hand-off SDCs set no uncertainty on a pin.

5 Clean clone
=============

Release 2.3 is commit ``0e9d3a2``. ``make signoff THREADS=4`` was run in a
fresh clone of that commit with an empty build folder and no other folder
beside the clone, then ``make handoff THREADS=4`` on that build, and CI in
another fresh clone with an empty ``HOME``, beside the first. On the clean
build the sign-off command's release run was made at each level, each into
a folder of its own, with the locked limits beside the clone so that its
lock check could compare them.

.. list-table:: Runs of the release commit
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make signoff THREADS=4``, fresh clone, empty build folder
     - SIGNOFF PASS spc_slice: 28 passed; SIGNOFF PASS spc_top: 30 passed;
       every own check passed, PASS make signoff. The lock check was not
       applicable, since no lock reference stood beside the clone.
     - 3,364 s, with CI beside it
   * - ``make handoff THREADS=4`` on that build
     - every view written, the flat timing and clock report passed
     - 100 s
   * - ``bash .ci/run``, fresh clone, empty ``HOME``
     - 9 passed, 0 failed
     - 942 s
   * - ``signoff run signoff/spc_slice.toml --release`` on that build, the
       locked limits beside the clone
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - last check at 501 s
   * - ``signoff run signoff/spc_top.toml --release`` on that build
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - last check at 1,438 s

The clean build's final DEF, GDS and netlist of both levels and the top's
parasitics at ss_100C_1v60, ss_n40C_1v60 and ff_n40C_1v95 equal those of the
working build byte for byte, and its hand-off folder differs from the working
build's only in the run logs' times and the manifest's sums of those logs.
The sign-off figures of the clean build's ``make signoff`` equal those of
the working build's runs, and the release runs' record check found every
figure equal to runs/signoff.csv.

6 Not run
=========

No stage of either level was changed by this release, so nothing was laid
out again beyond the builds above. Temperatures between the corners, other
RC rules at the cold corners and SPICE characterization of the SRAMs were
not analysed.
