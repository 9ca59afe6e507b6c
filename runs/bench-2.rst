=======================================================
Run bench-2: tests for the surviving mutants
=======================================================

The mutant check of top-signoff-3 passed on both levels, but nine mutants
survived the bench: five of the top's draw and four of the slice's. Two new
phases at the end of existing runs (commit ``b4d13d7``) kill two of them.
Each phase was first run on a copy of the RTL with its mutant put in by
hand, and failed there.

.. list-table:: Survivors that the new phases kill
   :header-rows: 1

   * - Mutant (slice draw)
     - New phase
     - Failure on the mutated copy
   * - ``spc_pair_lane.sv:19``, lane 3 compare of candidate keys 4 and 5
     - ``pairing``: 144 crossings in which every seed has two partners with
       neighbouring search keys, under a -4 to +4 window with a bend code
       for each bend, rotated over word layout, lane and order
     - wrong bend code at crossings 330 and 331
   * - ``spc_edge_select.sv:56``, ``valid[7]`` stuck at 1 in the low ranks
     - ``boundary``: 48 crossings with four valid words at each slice edge
       and four empty words just beyond them, each exchanged word seen by
       a neighbour seed through a one-bend window
     - missing stub at slice 0, bend 15

The other seven were run in lockstep beside the unmutated design through all
twelve runs. None changed a port, counting ``stub_data`` only in lanes whose
``stub_valid`` bit is set.

.. list-table:: Survivors left
   :header-rows: 1

   * - Mutant
     - Reason
   * - Top 0: ``spc_pair_lane.sv:37``, key bit of candidate 12 in
       ``u_slice0`` lane 4
     - Equivalent. ``u_slice0`` has its left exchange input tied empty, so
       the candidate always carries its out-of-window bit, and its lower
       bits matter only when no candidate is in the window, where the lane
       gives no stub.
   * - Top 1, 14, 15: ``spc_tag.sv:328``, ``spc_sram_hit.sv:28``,
       ``spc_sram_ofs.sv:28``, an extra read on an SRAM port
     - They change ``stub_data`` only in a lane whose ``stub_valid`` is low,
       which the interface leaves undefined. Register port reads capture
       their word before such a read can land.
   * - Top 106: ``spc_pair_lane.sv:93``, ``stage3_valid`` never reset
     - Equivalent under the specified reset of at least 8 cycles. The first
       edge in reset clears it from ``stage2_valid``, which is reset, and
       all that it feeds is held in reset during that cycle.
   * - Slice 27: ``spc_pair_lane.sv:66``, ``stage2_width[1]`` stuck at 1
     - The width field is dropped by the merger, so no port shows it.
   * - Slice 102: ``spc_slice_input.sv:193``, seed clock gate enable held on
     - Equivalent apart from power. The extra loads reload group B values
       that change only while the gate is open anyway, or happen while
       ``seed_valid`` is low.

The mutant checks were run again with ``--only bench,mutants`` at 4 jobs.
The slice now catches 29 of 30 mutants and 19 of 20 in control logic, and
the top 26 of 30 (3 more proved equivalent) and 19 of 20. The twelve runs
take about 2.1 s of simulation in the sign-off command's build and about 7 s
in the four-state simulator.
