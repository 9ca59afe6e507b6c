=======================================================
Runs top-signoff-1 and top-signoff-2: the top's whole sign-off runs
=======================================================

The top of commit ``4998c29`` (routed layout, ECO, fill, final and GDS with
the routed slice) was given three whole sign-off runs. The first failed on
structure (54 unread hit slot bits) and crossings (134 crossings of the
register port without an entry), which the configuration now lists with
their reasons, on mutants (19 of 30), which the new bench runs raised to 26,
and on electrical. The last run, with ``--record`` at 8 jobs, took 13
minutes 18 seconds and 5.4 GB::

    PASS  bench        16 of 16 items passed, 103 s
    PASS  crossings    5 of 5 items passed, 112 s
    PASS  gatesim      24 of 24 items passed, 168 s
    FAIL  electrical   15 of 19 items passed, 183 s
            fail slew/func/ss_100C_1v60: 28 pins over; worst load_slew30558/A
            0.8927 ns (at most 0.5), load_slew30548/A 0.8144 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 2 pins over; worst load_slew30558/A
            0.6019 ns (at most 0.5), load_slew30548/A 0.5386 ns (at most 0.5)
    PASS  slack        48 of 48 items passed, 184 s
    PASS  ir           2 of 2 items passed, 327 s
    PASS  lvs          13 of 13 items passed, 534 s
    PASS  mutants      2 of 2 items passed, 547 s
    PASS  drc          3 of 3 items passed, 795 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL spc_top (not signed off): 29 passed; failed: electrical

.. list-table:: Figures of the last run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - +0.230 ns
   * - Hold slack, func and shift, ff_n40C_1v95
     - +0.107 ns
   * - Clock latency, skew, port skew (top registers)
     - 3.670 ns, 0.700 ns, 0.465 ns
   * - Die
     - 2943.08 um by 1879.52 um, 5,531,578 um2
   * - Top cells, synthesized and placed; all levels
     - 7,910 and 19,563; 71,524
   * - Power on the saturated workload window, SRAMs at 8 mW
     - 207.6 mW, of which 181.6 mW in the slices and SRAMs
   * - Static IR drop, VGND and VPWR, fed at the met5 strap ends
     - 1.219% and 0.708% (limit 2.0%)
   * - Router violations, DRC markers
     - 0, 0
   * - Coverage, lines and branches
     - 100% (675 lines), 98.9% (185 of 187 branches)
   * - Mutants, all and control logic
     - 26 of 30, 19 of 20
   * - Stub rate and latency goals
     - 98% (at least 95), 16 cycles (at most 16)

The slew misses lie on nets that cross from one side of ``u_hit_buf2`` to the
other. The ECO stage's slew repair sizes its buffers from estimates, and the
reroute then takes those nets round the macro through the band on met1, about
600 um of met1 and 1.3 mm to 1.8 mm in all, rather than over it on met5. Three
further misses, 0.52 ns to 0.53 ns, are clock buffer inputs that the flow
reads as 0.47 ns. Three ECO variants were tried before this run::

    one slew round, 20% margin (committed)   25 pins left by the flow, setup +0.338 ns
    one slew round, 40% margin               22 pins left, setup +0.138 ns
    a second slew round                      setup -4.5 ns

Power and IR drop rest on the SRAMs' typical-only views and the 8 mW a macro
of the specification, so both are estimates. Density was not checked by the
DRC deck.
