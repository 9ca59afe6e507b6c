=========================================================
Run duty-1: clk high phase bound and macro hold margin
=========================================================

The hit buffers sample at the falling edge of ``clk``, and the read data of
the tables leaves after it, so some paths run between the two edges of
``clk``. Release 1.3 timed them against an ideal 50% high phase. The top's
SDCs now add 5% of the period to the setup and hold uncertainty of every
check between the two edges (0.624 ns in ``func``, 2.5 ns in ``shift``),
which times each such path at the worse end of a 45% to 55% high phase
(specification, section 6.1). At ff_n40C_1v95 the SDC adds 0.022 ns to the
hold uncertainty of the twelve macro clock pins, the pessimism that the
early factor of 0.61 gives the macros' negative hold values (section 8.3).

The flat check now reports the worst path in each direction, and
``test-duty-bound`` fails it with a copy of the SDC that bounds the high
phase at 25%::

    FAIL setup slack -2.001 ns from the rise to the fall edge of clk at ss_100C_1v60 in func
    FAIL setup slack -2.349 ns from the fall to the rise edge of clk at ss_100C_1v60 in func

1 Half-cycle paths before and after
===================================

The release 1.3 layout (``4dc345e``, built again) was timed by the flat
check with the flow's parasitics, once with the SDC's duty margin set to zero
(the 50% timing of release 1.3) and once with the committed SDC. The release
1.4 layout was timed the same way, and by the own checks with sign-off's
parasitics. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in ``func``.

.. list-table:: Worst half-cycle paths (ns)
   :header-rows: 1

   * - Layout, timing
     - Rise to fall setup
     - Fall to rise setup
     - Rise to fall hold
     - Fall to rise hold
   * - Release 1.3, 50%
     - +1.580
     - +1.501
     - +6.498
     - +6.513
   * - Release 1.3, 45% to 55%
     - +0.956
     - +0.877
     - +5.874
     - +5.889
   * - Release 1.4, 45% to 55%, flow's parasitics
     - +0.111
     - +0.352
     - +5.881
     - +5.837
   * - Release 1.4, 45% to 55%, sign-off's parasitics
     - +0.090
     - +0.385
     - +5.870
     - +5.834

On the release 1.3 layout the rise to fall path ends at
``u_hit_buf0.u_macro/din0[25]`` from ``u_hit_write.write_data[25]``, and the
fall to rise path runs from ``u_bend_lut.u_macro/dout0[7]`` to
``u_cfg.result[7]``. Both lose exactly 0.624 ns under the bound. On the
release 1.4 layout the rise to fall path runs from
``u_hit_write.write_data[22]`` to ``u_hit_buf0.u_macro/din0[22]`` and is the
worst path of the top (+0.090 ns with sign-off's parasitics). The ECO of run
top-eco-4 brought that macro's falling-edge clock pin from +0.25 ns to
+0.02 ns of the top register mean to meet the SRAM clock target, which takes
the same time from the paths into it. The fall to rise path runs from
``u_time_ofs.u_macro/dout0[9]`` to ``u_cfg.result[9]`` through five buffers
that the routed repair strung along the 1.3 mm from the SRAM row to the
register port. Every half-cycle path meets at the bound at both levels and in
the flat check, in both modes, so no change of the layout was needed for
the bound itself.

2 Sign-off's constraint check
=============================

The specification's derivation would state the macro hold pessimism as an
early check derate of 0.61 on the macros. Sign-off's constraint check
rejected that form::

    derate/func: ... -early -cell_check ...: the derate helps, by 39%

An early check factor below 1 shrinks the check value. For a negative hold
value, as on these macros (-0.056 ns), that raises the required time and so
adds pessimism, which the check does not weigh. The SDC therefore states the
same 0.022 ns as hold uncertainty at the macro clock pins at ff_n40C_1v95,
and sign-off's constraint check passes that form. The flat check confirms
that the SDC leaves the margin on all twelve pins.

The derate form was tried again on 2026-12-25 with sign-off 1.6d: a copy of
the top's ``func`` SDC with ``set_timing_derate -early 0.61 -cell_check`` on
the three macro kinds at ff_n40C_1v95, in place of the pin uncertainty, run
through the ``sdc`` check alone on the release 1.4 layout, failed with the
same line::

    fail derate/func: sky130_sram_1kbyte_1rw1r_8x1024_8 -early -cell_check,
    sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check,
    sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps,
    by 39%

The committed SDC keeps the pin uncertainty form, which passes. The copy was
scratch and is not part of the repository.
