=======================================================
Run top-eco-2: clock nets split by clones, slice clock pins balanced
=======================================================

The repeater ECO of top-eco-1 (commit ``7b18ca9``) cleared the slew misses,
but its clock repeater on ``clknet_5_8_0_clk`` moved the output port
registers behind it a buffer late, and sign-off's clocks check failed::

    fail port_skew/func/ss_100C_1v60/clk: 0.8446 ns (at most 0.5),
    u_tag.stub_data[41] CLK at 4.524, mean 3.679; 7 of 222 port registers over

That net is driven by a ``clkbuf_16`` at (2460, 645) um, and its far load is
a ``buf_1`` at the bottom die edge, 1,020 um away by the routed wire, which
runs round ``u_hit_buf2``.

1 Clones of the tree buffer
===========================

A clock net over the 0.45 ns target now gets a clone of its tree buffer,
placed beside the original on the same input net, which drives the loads
beyond the cut. Both groups then keep the tree's latency. The first trial
(not committed) also cloned a clone whose net had every load beyond the cut,
and hung two ``clkinv_8`` inputs on ``clknet_3_2__f_clk``. Sign-off's
electrical check then failed on that net::

    fail slew/func/ss_100C_1v60: 6 pins over; worst eco_clone2/A 0.5091 ns
    (at most 0.5), eco_clone1/A 0.5091 ns (at most 0.5)

Where every load lies beyond the cut, the driver is now made one size
stronger instead, and the net above is split in the next round. With five
rounds in place of three the climb ended on ``clknet_3_2__f_clk``, whose
``clkbuf_16`` was cloned for its two far loads, and no pin was left over
0.45 ns (commit ``5833c87``). That layout passed a whole sign-off run with
SIGNOFF PASS (setup +0.153 ns, hold +0.107 ns, port skew 0.112 ns).

2 Slice clock pins
==================

The project's clock report on that layout failed::

    u_slice0/clk              1.966
    u_slice1/clk              1.970
    u_slice2/clk              1.845
    u_slice3/clk              1.709
    slice clock pin skew      0.261 (limit 0.150)

The clone took load off ``clkbuf_3_2__f_clk``, which also drives the leaf
of ``u_slice3``, so that pin arrived earlier. The routed trunk had already
read 0.120 ns against the tree's estimated 0.049 ns.

The ECO stage now ends with a balancing step on the extracted wires. The
earliest slice clock pin gets the size of its own leaf driver that leaves
the pins closest, or a clock buffer ahead of it when that is not enough, and
the touched nets are routed again, until the pins lie within 0.150 ns less
a margin of 0.04 ns. The stage fails if they end over 0.150 ns, as the clock
tree stage does. On this layout ``u_slice3``'s leaf driver went from
``inv_6`` to ``inv_1`` behind a ``clkbuf_4``, and ``u_slice2``'s from
``clkinvlp_4`` to ``clkinvlp_2``, in two rounds (commit ``7c1b626``).

.. list-table:: The top before and after, from sign-off and the clock report
   :header-rows: 1

   * - Figure
     - top-eco-1 (``7b18ca9``)
     - Clones (``5833c87``)
     - Balanced (``7c1b626``)
   * - Port skew, clk, func, ss
     - 0.845 ns (fail)
     - 0.112 ns
     - 0.119 ns
   * - Pins over the 0.5 ns slew limit
     - 0
     - 0
     - 0
   * - Setup at ss, func
     - +0.261 ns
     - +0.153 ns
     - +0.148 ns
   * - Hold at ff
     - +0.107 ns
     - +0.107 ns
     - +0.099 ns
   * - Slice clock pin skew, ss and ff
     - not measured
     - 0.261 ns (fail) and 0.111 ns
     - 0.034 ns and 0.039 ns

The balancing step delays the end slices' clock by up to 0.24 ns, which
moves the margin of their port paths. Flat timing on the balanced layout
still meets every corner and mode (run top-signoff-3), with the smallest
hold margin, +0.014 ns, on the cluster inputs of ``u_slice2`` at ff.
