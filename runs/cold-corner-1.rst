==============================================
Run cold-corner-1: setup at the cold corners
==============================================

Sign-off times setup at ss_100C_1v60 only. At 1.60 V the kit's cells are
slower cold than hot (the clock to output of ``dfxtp_1`` is 0.721 ns at
ss_n40C_1v60 against 0.665 ns at ss_100C_1v60), so ``make cold-corner``
times setup at ss_n40C_1v60 and ss_n40C_1v76, with ss_100C_1v60 timed the
same way as the reference, on the release 1.4 build of run top-eco-4
(commit ``24dd74c``, sign-off PASS at both levels).

1 Method
========

Each level runs in a session of its own per corner and mode: the slice with
its SDC, the top with a slice view written from the routed slice at that
corner in a session of its own, and the flat design with both final
netlists. The SDCs are read as sign-off reads them at its slow corner, with
the same OCV derates, the 0.37 ns setup uncertainty and the high phase bound.
The SRAM late factor of each corner comes from ``scripts/sram_scaling.py`` by
the method of the specification's section 8.3.1: 2.27 at ss_n40C_1v60 and
1.64 at ss_n40C_1v76, against 2.09 at ss_100C_1v60. The parasitics are those
of sign-off's ss_100C_1v60 extraction, the slow (max) rules at 100 C. Metal
resistance falls with temperature, so the wires at -40 C are faster than
these figures assume.

The period met is found by timing each level again at a new ``clk`` period
until the worst path that scales with it reaches zero. A half-cycle path
gains half of a period change, and paths under ``set_max_delay`` or of
``sc_clk`` alone do not scale.

2 Results
=========

The worst setup slack of each level in ``func`` and the period that it
meets are listed below. Slack and periods are in ns.

.. list-table:: Setup in func by corner
   :header-rows: 1

   * - Corner
     - Slice slack
     - Slice period
     - Top slack
     - Top period
     - Flat slack
     - Flat period
   * - ss_100C_1v60
     - +0.682
     - 11.793
     - +0.090
     - 12.303
     - +0.090
     - 12.303
   * - ss_n40C_1v60
     - -0.861
     - 13.336
     - -1.800
     - 14.275
     - -1.800
     - 14.275
   * - ss_n40C_1v76
     - +0.908
     - 11.567
     - +0.705
     - 11.065
     - +0.705
     - 11.065

In ``shift`` every level meets at 50 ns at all three corners except the
slice at ss_n40C_1v60 (-0.056 ns, from ``u_edge_select.right_out[29]`` to
its port against the slice's shift output budget). The top and the flat
design hold at least +8.267 ns in ``shift``.

The three worst paths at ss_n40C_1v60 in ``func``::

    slice  -0.861  u_input.beat_word[133]$_DFF_P_ to u_edge_select.right_out[15]$_DFF_P_/D
           -0.858  u_input.beat_word[97]$_DFF_P_ to u_edge_select.right_out[42]$_DFF_P_/D
           -0.840  u_input.beat_word[97]$_DFF_P_ to u_edge_select.right_out[36]$_DFF_P_/D
    top    -1.800  u_tag.s2_module[3]$_DFF_P_ to u_time_ofs.u_macro/addr1[3] (SRAM, estimate)
           -1.627  bx_number[1]$_DFF_P_ to u_tag.hit_addr0[2]$_DFF_P_/D
           -1.625  bx_number[1]$_DFF_P_ to u_merge.g_fifo[1].g_entry[0].value[21]$_DFF_P_/D
    flat   the same three paths as the top

At ss_n40C_1v60 the top is limited by the address path of ``u_time_ofs``
(14.275 ns, an estimate since the macro's setup value is scaled), and
without SRAM paths by the merger's selection from ``bx_number`` (14.102 ns).
The slice is limited by the edge selection from the input beat register
(13.336 ns). The worst half-cycle path there, into ``u_hit_buf0``, has
-0.898 ns. At ss_n40C_1v76 the top is limited by the same SRAM address path
(11.065 ns) and by the merger without it (10.609 ns). The misses at
ss_n40C_1v60 are spread over many paths (913 endpoints of the top and 128 of
the slice), as the cells' cold slow-down at 1.60 V predicts, rather than
over a few long ones.

The block therefore meets 80.16 MHz (12.475 ns) at ss_100C_1v60 and at
ss_n40C_1v76, and at ss_n40C_1v60 it meets 70.05 MHz (14.275 ns). Closing
at ss_n40C_1v60 is not a target of this release, and no change was made for
it. Temperatures between the corners were not analysed, since the kit has
no views there. The full summary is ``build/checks/cold_corner/summary.txt``
of ``make own-checks``, and ``make test-cold-corner`` failed the analysis on
each damaged input as it should::

    PASS spef_missing: FAIL missing file build/checks/cold_corner_test/spef_missing.spef (SLICE_SPEF)
    PASS truncated: FAIL build/checks/cold_corner_test/truncated/ss_100C_1v60_slice_func.setup.txt ends inside the path from u_edge_select.right_out[29]$_DFF_P_
    PASS unparsed: FAIL build/checks/cold_corner_test/unparsed/ss_100C_1v60_slice_func.setup.txt line 5: unparsed line: Path Gro
    PASS unread: FAIL unread report build/checks/cold_corner_test/unread/ss_100C_1v60_flat_shift.period.tsv: missing or empty
