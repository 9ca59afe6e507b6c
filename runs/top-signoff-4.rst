=======================================================
Runs top-scan-1 and top-signoff-4: balanced scan chains
=======================================================

The top strung each slice chain index through the four slices in series, so
chains 0 to 3 held 2,736 to 2,740 flops against 620 in the top's own ``clk``
chains. The top's scan stage first took the slice chains apart in layout and
spread them over the seven ``clk`` chains (commit ``11c40d7``). The whole
sign-off run of that layout (top-scan-1) failed on equivalence::

    FAIL  equiv        5 of 6 items passed, 95 s
            fail macros: 16 of 1463 macro inputs differ from the synthesised
            netlist: u_slice3/scan_in[0], u_slice3/scan_in[1], ...
    FAIL  rtl          5 of 6 items passed, 146 s

The RTL now joins the sixteen slice chains, two for each of chains 0 to 4
and three for chains 5 and 6 (commit ``a4a1ea1``), and the layout adds only
the top's own flops after them. The next run failed on structure, because
the net that a scan output port left kept the port's name and the netlist
writer gave it two drivers (``scan_out[0]`` to ``[2]``). The scan stage
renames that net (commit ``38e5c8b``).

1 Whole runs at commit 38e5c8b
==============================

The slice and then the top were given whole sign-off runs with ``--record``
at 8 jobs. Both ended in SIGNOFF PASS. Their result lines stand in
``runs/reports/slice-signoff-4.txt`` and ``runs/reports/top-signoff-4.txt``.

.. list-table:: The top before and after the chain change
   :header-rows: 1

   * - Figure
     - top-signoff-3 (``7c1b626``)
     - top-signoff-4 (``38e5c8b``)
   * - Longest scan chain, shift cycles
     - 2,740
     - 2,053
   * - Chain lengths, ``clk`` and ``sc_clk``
     - 620 to 2,740, and 87
     - 1,740 to 2,053, and 87
   * - Setup slack, func, ss
     - +0.148 ns
     - +0.086 ns
   * - Hold slack, ff
     - +0.099 ns
     - +0.109 ns
   * - Clock latency, skew, port skew
     - 3.580, 0.273, 0.119 ns
     - 3.451, 0.262, 0.139 ns
   * - Slice clock pin skew, ss (clock report)
     - 0.034 ns
     - 0.005 ns
   * - Power, IR drop (VGND)
     - 207.7 mW, 1.219%
     - 206.2 mW, 1.217%
   * - Mutants, slice and top
     - 27 and 26 of 30
     - 29 and 26 of 30

2 Own checks
============

``make own-checks`` on these layouts passed the scan shift (eight chains,
6,208 cycles), the four-state check, the clock report, both floorplan checks
and the five planted faults. Flat timing failed at ss in ``func``::

    FAIL setup slack -0.384 ns at ss_100C_1v60 in func

The path runs from ``rst_n`` to the first stage of ``u_reset_sync`` through
29 repeaters (6.2 ns). The placer put the synchronizer by its loads, 1.7 mm
from the pin at the bottom edge. Sign-off times the same path with +0.25 ns,
because it takes the port's reference from the top's registers alone, while
the flat check takes the mean over all 12,810 registers of both levels,
0.65 ns later. Hold met by +0.007 ns at ff. The summaries stand in
``runs/reports/own-checks-4.txt``.

3 Trials left open
==================

Two trials on this layout were not committed.

A region that kept ``u_reset_sync`` in the centre of the band brought the
synchronizer to 1.1 mm from its pin, and flat setup at ss to +0.608 ns. Flat
hold at ff then missed by 0.019 ns, from ``bus_addr[4]`` to
``u_slice0/u_window_regs.address[4]``, which the top's own sign-off passed
with +0.190 ns.

That gap led to a fault in the slice's timing views. ``flow/views.tcl``
extracts the routed slice but never reads the extraction back, so the views
carry pin loads alone. At ff the slice's first clock buffer then drives
0.010 pF in place of 0.070 pF, and the views put the registers 0.59 ns after
the clock pin, against 0.86 ns in the slice's own sign-off run. The hold
constraint of ``cfg_addr[4]`` rose from 0.513 ns to 0.716 ns once the SPEF
was read back. With the corrected views the top's clock tree moved, its
repair rebuilt 2,157 buffers, and global routing failed at the top edge above
``u_slice3`` (287 nets across 182 tracks). The hand-off views and the top's
figures from the clock tree on therefore rest on slice views whose internal
clock latency is 0.27 ns short at ff, and flat timing is the check that
covers it.
