=======================================================
Run rebudget-1: slice port budgets from the flat record
=======================================================

The slice port budgets were set once from the flat timing record of the
closed layouts of commit ``28fc706``, and both levels were closed again on
them. The flat timing check now also reports, for each slice instance and
port group, the share of the cycle that the context takes outside the slice,
counted from that slice's own register mean, which is the figure a budget
bounds. The record was taken on those layouts rebuilt unchanged (the same
sign-off figures as run make-signoff-3) and is
``runs/reports/flat-timing-budgets-28fc706.txt``.

Each budget became the worst share of the four instances plus the margin of
the specification's section 9.1: 0.3 ns on a maximum at ss_100C_1v60 and
0.17 ns on a minimum at ff_n40C_1v95, for the clock, on-chip variation and
wire. The exchange outputs take the rest of the cycle after the neighbour's
input budget instead, so that the two sides of an exchange path add up to the
period. In ``func`` the slice now holds ``test_mode`` low, and sign-off holds
``scan_en`` low, as at the top. The budgets before and after are listed
below.

.. list-table:: Budgets before and after, ``func`` (``shift`` where it differs)
   :header-rows: 1

   * - Ports
     - Before, max and min
     - Record, max at ss and min at ff
     - After, max and min
     - Why
   * - Cluster
     - 5.6, 0.1 (shift 20.0, 0.0)
     - 6.223, 0.002 (shift 21.223)
     - 6.6, -0.2 (shift 21.6)
     - The contexts took more than the budget both ways
   * - Exchange in
     - 6.0, 0.1 (shift 20.0, 0.0)
     - 2.948, 0.264
     - 3.3, 0.05
     - Unused slack
   * - Exchange out
     - 6.5, 0.0 (shift 20.0, 0.0)
     - 2.249, 0.076
     - 8.8, -0.05 (shift 46.3)
     - The rest of the cycle after the neighbour's input budget
   * - Crossing in
     - 6.0, 0.1
     - 4.012, 0.339
     - 4.4, 0.15
     - Unused slack
   * - Stub credits in
     - 6.0, 0.1
     - 2.084, 0.249
     - 2.4, 0.05
     - Unused slack
   * - Stubs out
     - 6.5, 0.0
     - 4.845, 0.079
     - 5.2, -0.1
     - Unused slack, and the end slices' minimum
   * - Register bus in
     - 6.0, 0.1
     - 3.175, 0.130
     - 3.5, -0.05
     - Unused slack, and a minimum under the old one
   * - Register read data out
     - 6.5, 0.0
     - 2.330, 0.145
     - 2.7, -0.05
     - Unused slack
   * - Reset in
     - 6.0, 0.1 (shift 20.0, 0.0)
     - 5.178, 0.563 (shift 27.031, 1.159)
     - 5.5, 0.35 (shift 27.4, 0.95)
     - Shift took more than 20 ns, through the synchronizer bypass
   * - Scan in
     - 4.99, 0.0 (shift 20.0, 0.0)
     - 7.379, 0.199 (shift 22.389)
     - 7.7, 0.0 (shift 22.7)
     - The contexts took more than the budget
   * - Scan out
     - 4.99, 0.0 (shift 20.0, 0.0)
     - 7.583, 0.297 (shift 22.593)
     - 7.9, 0.1 (shift 22.9)
     - The contexts took more than the budget

The slice rebuilt on these budgets routed at 54.6%, outside its band of
53.5% to 54.5%, because repair now gave the cluster inputs about 0.3 ns more
hold delay and grew the design by 1,300 um2. The growth figures were measured
again on that run (11.2% for repair and stitching, 4.0% for the tree and
routing), and the outline became 428.26 um by 856.80 um (366,930 um2), which
routed at 53.9%. The top, 5.44 um taller with it, was rebuilt on the new
views, with the two changes of run top-eco-3. Both levels gave SIGNOFF PASS
(slice setup +1.077 ns and hold +0.089 ns, top setup +0.115 ns and hold
+0.119 ns), and every own check passed, flat timing at both corners in both
modes among them.

The worst flat slack through each port group, over the four instances, is
compared below. The full table by instance, corner and mode, with the share
each context takes before and after, is
``runs/reports/flat-timing-rebudget-1.txt`` (``scripts/flat_compare.py``).

.. list-table:: Worst flat slack through each port group, ``func`` (ns)
   :header-rows: 1

   * - Group
     - Setup at ss, before
     - Setup at ss, after
     - Hold at ff, before
     - Hold at ff, after
   * - Cluster
     - 3.270
     - 3.669
     - 0.103
     - 0.349
   * - Exchange
     - 7.563
     - 7.813
     - 0.378
     - 0.433
   * - Stub
     - 5.840
     - 6.409
     - 0.300
     - 0.333
   * - Crossing
     - 6.107
     - 6.912
     - 0.563
     - 0.339
   * - Register
     - 7.725
     - 5.875
     - 0.279
     - 0.291
   * - Reset
     - 1.755
     - 3.633
     - 0.697
     - 0.769
   * - Scan
     - 2.603
     - 2.850
     - 0.482
     - 0.543

The whole flat design has setup +0.116 ns at ss_100C_1v60 in ``func``, on the
hit buffer read paths inside the top, and hold +0.114 ns at ff_n40C_1v95.

Three things still bind.

1. The register read data (``cfg_rdata``) of ``u_slice0``, ``u_slice1`` and
   ``u_slice2`` now takes 3.37, 2.83 and 5.08 ns outside the slice against
   the budget of 2.7 ns. The top closes these paths on the slice's view,
   which shows the output early, so the rebuilt top gave them fewer buffers
   and longer wires. The flat slack through the group is still 5.875 ns, but
   the budget no longer bounds what the top takes. A budget for an output
   into the top is stable only as the rest of the cycle after what the
   slice itself needs, as for the exchange outputs, and that would be a
   second rebudget.
2. The reset in shift takes 27.08 ns against 27.4 ns, and the cluster
   minimum at ss -0.15 ns against -0.2 ns. On the first rebuild of the top,
   before the level balance of run top-eco-3, the slices were up to 0.32 ns
   late at ss and the cluster minimum read -0.32 ns, past its budget.
3. The top's setup margin, +0.115 ns in sign-off, lies on the read paths
   from ``u_hit_buf3`` to the tagger, which the routed ECO closes by taking
   out chained slew buffers (run top-eco-3).

The one constraint set holds in all four places: one SDC per mode, no
per-instance constraint, no false or multicycle path added, and one slice
GDS and netlist in every slice instance.
