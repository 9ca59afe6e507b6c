========================================================
Run stub-flow-1: stub flow under load, LANES and scan_en
========================================================

Release 2.0 had four faults that changed the RTL or the constraints of the
laid-out design: the merger sent nothing after an overload, one slice
carried at most 3.2 stubs a crossing, ``spc_top`` built with ``LANES`` = 5
had six-lane slices, and no sign-off mode timed ``scan_en``. Each was first
shown by a testbench run on the release 2.0 RTL, then mended, and the design
was laid out once with all four changes and signed off at both levels.

1 Causes and fixes
==================

Merger lock-up. A FIFO head older than 10 crossings was dropped alone, and
its FIFO offered nothing in that cycle. With two or more slices sharing the
stream a stub waited about 24 cycles in the slice queue and the FIFO, came
to the head past the limit and was dropped at one a cycle, the rate at which
its slice sent new ones. The merger now drops, at the edge that steps the
crossing number up by one, a head that the step takes over the limit and
the entry behind it when that entry is of the same crossing, without a
cycle in which the FIFO offers nothing. A head over the limit all the same
leaves with the same partner a cycle later. Entries thus leave a FIFO at
two a cycle, the most that its slice can send.

Credit loop. A credit that came back was registered by the slice, added to
its count at the next edge and spent at the one after: five cycles from
send to reuse, so 8 credits carried 1.6 stubs a cycle. The send decision
now counts the registered returns directly, a loop of four cycles, and both
sides still register the slice ports.

``LANES``. ``spc_top`` built its slices with their default. Passing the
parameter to the four instances (commit ``a378de1``) mended the RTL, but
the slice's sign-off runs its bench through the top and read the four
instance parameters as bench overrides, and its gate-level and mutant
benches could not build against the slice netlist. The lane count is now
the define ``SPC_LANES``, which both levels take, so the top and its slices
can't disagree.

``scan_en``. Both shift SDCs held ``scan_en`` at 1 by case analysis, which
starts no path. It is now an input of ``clk`` in shift at both levels, with
the top's shift budgets (40% of 50 ns and 0 ns) and the slice's scan input
budget (22.7 ns and 0.0 ns).

2 Merger designs tried
======================

The first mend dropped every entry of an ageing crossing at once. Each
FIFO became a circular buffer with a read pointer, so that a group of any
length left by moving the pointer, and the credits of a group went back two
a cycle. It met every bench run, but the layout did not take it. The
builds are listed below, all with the same flow and floorplan as release
2.0; placed slack is at ss_n40C_1v60.

.. list-table:: Merger designs at the top
   :header-rows: 1

   * - Merger
     - Top cells, synthesized
     - Repair buffers at placement
     - Placed setup
     - Global route
   * - Release 2.0 shift FIFOs (reference build)
     - 7,769
     - 2,858
     - +0.020 ns
     - 9 edges over by 9 tracks, 0.2% of the die above 100%
   * - Circular FIFOs of 10 slots, the age of every slot compared
     - 13,522 and 15,885 (two builds)
     - not recorded
     - -1.902 ns
     - failed, too congested
   * - Circular FIFOs of 10 slots, group by compares with the head, step
       prepared from registers
     - 14,100
     - not recorded
     - -1.477 ns
     - stopped before global route
   * - Circular FIFOs of 8 slots, group by compares with the head
     - 11,711
     - not recorded
     - -0.788 ns
     - failed, too congested
   * - Circular FIFOs of 8 slots, neighbour compares (``a378de1``)
     - 10,817
     - 5,505
     - -0.098 ns
     - 1,773 edges over by 2,822 tracks, 2.4% of the die above 100%
   * - The same at placement density 0.40 and 0.30
     - 10,817
     - -
     - -0.207 ns, -5.835 ns
     - failed, 4.9% and 8.4% of the die above 100%
   * - Shift FIFOs, two entries of an ageing crossing at the step
       (``6f2f395``)
     - 8,310
     - not recorded
     - -0.156 ns
     - 12 edges over by 12 tracks, all with free tracks

The congestion of the circular FIFOs stood in a column at x = 800 um to
1,200 um over the whole height of the band, where the merger's cells were
placed, mostly on met1 and met3. The read multiplexers of every slot and
the repair that the paths from ``bx_valid`` and the read pointer called for
added about 5,500 cells there. A lower density spread the merger further
along the band and made the route worse. The design that was kept is the
release 2.0 merger with a change at the head alone: 4,982 cells in
synthesis for the merger against 4,796 at release 2.0 and 7,295 for the
circular FIFOs of 8 slots.

Both designs were measured on the same loads outside the bench: one to
four loaded slices at 2, 4, 6, 8, 9 and 12 matched seeds a crossing, and
random heavy loads, with and without a hit transfer every crossing. Both
gave 100% of the stream wherever the load reached two stubs a cycle. The
kept design drops at most two entries of a FIFO at each edge, so a crossing
with more than two entries left in one FIFO when it ages loses its FIFO's
offers for a cycle per further pair. No load of the bench or the sweep
showed it, but it is not ruled out, and it is listed in the README.

The trial of the fault report that also dropped the second entry of an
expired crossing reached 91% at full load. It dropped the pair in the
cycle after the head had aged, with no offer from that FIFO in that
cycle, in every FIFO at once since the heads age together. The kept
design drops the pair at the edge of the step itself, prepared from
registers, so the FIFO offers its next entries in the cycle after.

3 Tests before and after
========================

Each fault got a test of the project's testbench, written from the
specification and the fault report, which failed on the release 2.0 RTL and
passes on the mended one. The lines below are the runs' own.

.. list-table:: New tests on the RTL
   :header-rows: 1

   * - Test (run)
     - Release 2.0 RTL
     - Release 2.1 RTL
   * - ``recovery`` (``overload,recovery``)
     - 0% of the stream after the first 35 cycles with two and with four
       slices overloaded; 22 of 600 stubs left after the load fell
     - 100% with two and with four slices; 600 of 600 stubs left, oldest
       stub at the output 10 crossings; ``stream_full_load_pct`` 100
   * - ``slice_rate`` (``merger,slice_rate``)
     - 976 of 1200 stubs in each slice (81%)
     - 1200 of 1200 in each slice
   * - ``lanes`` (``make bench-lanes5``)
     - seeds 10 and 11 gave stubs, seed 5 left at 14 cycles
     - seeds 10 and 11 give none and count as unpaired, seed 5 leaves at 15
   * - ``bx_numbers`` (``merger,slice_rate,bx_numbers``), added for mutant
       survivor 94
     - not run (written after the mend)
     - passes; a copy of the RTL with the step detection stuck true fails
       it (4 stubs of crossing 227 missing)

The saturation part of ``saturate`` now runs 7,700 crossings of full load
instead of 6,700: the slice queues drop fewer stubs, about 9.2 a crossing
each against more before, and the counters need the longer load to reach
65,535.

4 Layout and sign-off
=====================

The layout was built once from the RTL of ``14a994a`` with the flow of
release 2.0 and two later flow changes: the ECO's clock buffer ahead of an
early hit buffer inverter (``02a4dd6``) and the slice shift budgets of
``scan_en`` and ``rst_n`` (``67fa019``), which change no layout. The
figures below are sign-off's, against release 2.0.

.. list-table:: Release 2.0 and release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Slice setup, ss_100C_1v60 / ss_n40C_1v60 / ss_n40C_1v76
     - +1.058 / +0.486 / +1.288 ns
     - +0.872 / +0.351 / +1.150 ns
   * - Top setup, same corners
     - +0.951 / +0.226 / +1.628 ns
     - +0.761 / +0.142 / +1.681 ns
   * - Flat setup, same corners
     - +0.950 / +0.224 / +1.628 ns
     - +0.792 / +0.123 / +1.681 ns
   * - Hold at ff_n40C_1v95, slice / top / flat
     - +0.089 / +0.064 / +0.064 ns
     - +0.090 / +0.056 / +0.056 ns
   * - Top setup in ``shift``, ss_n40C_1v60, ``scan_en`` timed
     - not timed
     - +8.444 ns
   * - Synthesized cells, slice / top
     - 14,938 / 7,769
     - 15,060 / 8,310
   * - Global route of the top after repair
     - 8 edges over by 8 tracks
     - 12 edges over by 12 tracks, all with free tracks
   * - Power, slice / top / top's own cells
     - 17.48 / 167.93 / 26.07 mW
     - 17.61 / 169.32 / 26.94 mW
   * - Mutants, top all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20 (18 of 20 before ``bx_numbers``)

The ECO's first run on this layout left ``u_hit_buf0``'s ``clk0`` pin
0.353 ns ahead of the top register mean at ss_100C_1v60 in the clock report,
against 0.3 ns. Its inverter was the smallest already and no leaf size moved
it. With a clock buffer ahead of the inverter every SRAM clock pin lies
within -0.229 ns and +0.290 ns of the mean at ss_100C_1v60 on sign-off's
parasitics. With ``scan_en`` timed, the flat check found it at the slice pins
at up to 32.640 ns (sign-off's extraction) and 33.078 ns (the flow's), and
``u_slice3``'s ``rst_n`` at 27.798 ns, at ss_n40C_1v60, over the slice
budgets of 22.7 ns and 27.4 ns, which now read 33.4 ns and 28.1 ns.

5 Misses and what was not run
=============================

The hand-off's own checks on the flow's extraction find setup -0.001 ns at
ss_n40C_1v60 in ``func`` (``bx_valid`` to ``u_merge.head_old[2]``) and
``u_hit_buf1``'s ``clk0`` pin 0.320 ns late at ss_100C_1v60, where sign-off's
parasitics give +0.123 ns and 0.290 ns. The flow's final report shows the
same worst setup (-0.002 ns, ``u_slice1`` ``stub_data`` to
``u_merge.head_old[1]``), through a hold delay cell that the ECO's hold
repair inserted after its setup sizing. No further layout run was made for
them. The merger's drop of at most two entries a FIFO at an edge leaves the
case of a crossing with more entries in one FIFO when it ages, which no load
showed and no test provokes. Temperatures between the corners and the
SRAMs' SPICE views were not analysed, as at release 2.0.
