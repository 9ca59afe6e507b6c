=======================================================
Run bench-netlist-1: latency on the final netlists
=======================================================

1 What ran
==========

The testbench ran on the final netlists of both levels with ``make
bench-final``. The top's ``build/spc_top/final.v`` was simulated with its four
slice instances taken from ``build/spc_slice/final.v``, the kit's cell models
without timing and the SRAM simulation models of ``tb/models``. The layouts
are those that the top sign-off at commit ``8fb9add`` read (same
``final.def``). The flow's netlists hold 30,589 tap cells at the top and 4,665
in the slice that sign-off's exported netlists leave out, and every other
cell matches by type and count. The scan inputs stay at 0 as the bench drives
them.

The twelve runs took 14 s to 26 s of wall time on 4 threads in three
repeats, depending on the machine's load, and the latency run alone 1.1 s.
All twelve pass. The logs are in ``build/checks/bench_final/``.

With ``LANES`` at 6, the latency run before this change measured group B in
lanes 0 to 3 of every slice and in lane 5 of slice 3, and group A in lanes 0
to 3 of slice 2 and in lane 0 of slice 0. Lane 4, a pair across a slice edge
and a table access while stubs pass were not measured. The three new parts
of the run are listed below.

.. list-table:: New latency cases
   :header-rows: 1

   * - Part
     - Crossings
     - Stimulus
   * - Every lane
     - 12
     - Each paired seed of each slice, four seeds a crossing
   * - Edge pairs
     - 4
     - Four seeds of group B in one slice with no correlation cluster of its
       own, each paired with one of the two words that a neighbour sends
       across the edge (slice 0 all right, slice 3 all left, slices 1 and 2
       two each way), bends -7 to +7 with their own bend words
   * - Table access in flight
     - 27
     - Four seeds of group B in one slice, with a bend table read or an
       offset table write whose request rises from 6 cycles before to 6
       cycles after beat 0, every offset tried for both

2 Results
=========

The figures of the latency run on the final netlists are listed below. They
equal those of the RTL for every case except the count of table accesses
that cost a cycle (section 3).

.. list-table:: Latency on the final netlists, in cycles
   :header-rows: 1

   * - Case
     - Final netlists
     - RTL
   * - Four stubs of group B in one slice, each slice
     - 16
     - 16
   * - Every lane, group A and group B
     - 14 to 15 and 15 to 16
     - 14 to 15 and 15 to 16
   * - Worst stub of each slice
     - 16
     - 16
   * - Edge pairs, each slice
     - 16
     - 16
   * - Table access, access not in the crossing's merger cycles
     - 16
     - 16
   * - Table access, access in the crossing's merger cycles
     - 17 (4 of 27)
     - 17 (5 of 27)
   * - ``latency_cycles``
     - 16
     - 16

Among its lines, the run on the final netlists prints these::

    latency: lane 0, group A 14, group B 15 cycles
    latency: lane 5, group A 14, group B 16 cycles
    latency: worst case of one slice 16, spread over four slices 16, edge pairs 16
    latency: table access in flight 17, 4 of 27 crossings lost a merger cycle to it
    FIGURE latency_cycles 16

The sign-off command's bench and gate-level checks pass with the changed
bench at both levels (``--only bench,gatesim``). Its gate-level check runs
every bench run from three random starts and from all ones, in two builds
that each hold one level as a netlist. At the top it simulates the top's
final netlist with the slices from their RTL. At the slice it simulates the
top's RTL with all four slices from the slice's final netlist. Its figure
``bench_latency_cycles`` comes from the RTL run alone, while a netlist run
only passes or fails, and the latency run fails itself above 16. ``make
bench-final`` is the only run with both levels as netlists.

3 Table access in flight
========================

A register port access to the bend or offset table takes one merger cycle with
no stub (specification, section 3.5, rule 6). When that is a cycle that the
crossing's four stubs need, its last stub leaves one cycle later, 17 cycles
port to port. This is seen when the request rises 0 to 2 cycles after beat 0.
Earlier or later accesses pass through the tagger beside the stubs and cost
nothing. RTL and netlists differ in one trial, an offset table write with its
request 2 cycles after beat 0. With cell models of zero delay the netlists
give 5 of 27 like the RTL, so the difference comes from the 1 ns flop delay of
the models, which shifts the handshake against the clock edges.

The bench counts the lost cycle as contention. It holds each such crossing
to at most one cycle more than the same four stubs without an access and
keeps it out of ``latency_cycles``, which the specification bounds without
contention. Whether a register port access counts as contention for the
16-cycle bound is not settled by the requirements. If it does not count,
the bound is missed by one cycle in this case.

4 Merger run
============

The first run of all twelve failed the merger run on the netlists, with
``test mode: stub_valid 11 0.5 ns into rst_n`` and a like message for
``cfg_ack``. In test mode both resets act asynchronously, and the bench
judged the outputs 0.5 ns and 1 ns after the reset pin. The cell models give
every flop a delay of 1 ns, so the outputs clear at 1 ns. The bench now
judges them 2 ns after the pin, still before the next clock edge, and the
run passes. It passed at the old times with cell models of zero delay.

5 Checks of the target
======================

The target was run on three bad inputs and failed on each, with the
messages below.

.. list-table:: Target on bad inputs
   :header-rows: 1

   * - Input
     - Message
   * - Missing slice netlist
     - ``FAIL no netlist .../missing.v``
   * - Top netlist with the ``stub_valid[0]`` output buffer fed from the
       lane 1 net
     - ``ERROR cycle 3069: latency: no stub of last paired seed of slice 3
       alone``, then ``FAIL bench latency on the final netlists``
   * - Runs without the latency run
     - ``FAIL no latency_cycles figure in .../latency.log``

The simulator exits with status 0 on a run that prints ``BENCH FAIL``, so
the target judges every run by the bench's verdict line as well.

6 Not run
=========

Mutants and coverage were not run again on the changed bench. ``LANES`` 5 and
7 were run only on copies of the RTL, where all cases pass with
``latency_cycles`` 16 and the table access gives 17. The netlist runs start
from unknown values only and carry no cell or wire delay beyond the 1 ns of
the flops, so they do not show timing. ``make bench-final`` is not part of
``make own-checks``.
