=======================================================
Run top-eco-1: repeaters for the last slew misses of the top
=======================================================

The last run of top-signoff-1 failed on electrical alone::

    fail slew/func/ss_100C_1v60: 28 pins over; worst load_slew30558/A
    0.8927 ns (at most 0.5), load_slew30548/A 0.8144 ns (at most 0.5)

Most of the pins were inputs of buffers that the ECO stage's slew repair had
inserted. The repair sized them on estimated straight wires over
``u_hit_buf2``, and the reroute then took those nets from one SRAM gap up
through the band and down the next gap, 1.0 mm to 1.9 mm in all. Their
drivers were already strong (``clkbuf_16``), so upsizing could not help.
Three of the pins were clock buffer inputs at 0.52 ns to 0.53 ns.

After the first slew round and its reroute, the ECO stage now extracts the
routed wires, finds every pin over 0.45 ns at any corner, follows each such
net along its routed wire and inserts a repeater halfway to its farthest
load (``buf_8`` on data nets, ``clkbuf_8`` on clock nets), legalizes only the
new cells, reroutes only the touched nets and checks again, for at most three
rounds. When hold at the fast corner drops below its margin, the next round
repairs hold as well: the repeater on ``clknet_5_8_0_clk`` had cut hold at
ff to 0.0027 ns on ``u_tag.s4_stub[15]`` to ``u_tag.stub_data[24]``.

Round 1 added 23 repeaters and left 4 pins over 0.45 ns. Round 2 added 2
repeaters and 78 hold buffers and left none.

.. list-table:: Before and after, by the sign-off command's slack and electrical checks
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins over 0.5 ns at ss, func and shift
     - 28
     - 0
   * - Pins over 0.5 ns at tt
     - 2
     - 0
   * - Worst slew at ss (flow's extraction)
     - 0.893 ns
     - 0.432 ns
   * - Setup at ss, func
     - +0.230 ns
     - +0.261 ns
   * - Hold at ff
     - +0.107 ns
     - +0.107 ns

One repeater was moved 166.5 um by legalization, and its net still ended
under the target.
