=====================================================================
Run top-eco-4: delay cells, slice clock edges, hold and clock targets
=====================================================================

The top rebuilt with the balanced scan chains (run scan-balance-1) signed
off at +0.042 ns of setup, but its own final stage read -0.241 ns, and the
flat timing of ``make handoff``, which uses the flow's parasitics, failed at
ss_100C_1v60 in both modes::

    FAIL setup slack -0.106 ns at ss_100C_1v60 in func
    FAIL u_slice0 cluster input max use 6.710 ns over the budget of 6.600 ns at ss_100C_1v60 in func (clu_data[100])
    FAIL u_slice3 config input min use -0.110 ns under the budget of -0.050 ns at ss_100C_1v60 in func (cfg_wr)

Three causes were found in the paths, and each was fixed in the ECO stage.

Delay cells. Hold repair before routing placed delay cells on estimated
wires. On the routed paths from ``u_slice3/cfg_rdata`` to the read data
registers (``slice_rdata[48]`` to ``[63]``) a ``clkdlybuf4s50_1`` and a
``dlygate4sd1_1`` in series took 1.3 ns, where hold needed none of it, and
a ``clkdlybuf4s50_1`` on ``clu0_data[100]`` took 0.92 ns. The stage's setup
repair sizes cells but never takes a delay cell out. The ECO now visits every
endpoint below its sizing target and gives each delay cell on its worst path
the fastest size, down to ``buf_1``, that gains setup while the hold slack
through the cell stays at 0.10 ns or more. 33 cells were traded, for
example::

    ECO: delay cell hold36548 from sky130_fd_sc_hd__clkdlybuf4s50_1 to sky130_fd_sc_hd__buf_1, slice_rdata[60]$_DFF_P_/D setup -0.063 to 0.547 ns, hold 0.227 ns

The hold repair that followed the sizing then padded every endpoint that it
found narrow, the traded ones among them, with 247 buffers, and gave most of
the gain back. That repair now runs only where hold is missed. The sizing
also held ``scan_en`` low, as sign-off times ``func``, because the flow's
SDC leaves it free and its path at the functional period, which no check
times, was the worst path that the sizing worked on.

Slice clock edge. The ECO's slice clock balancing made the earliest slice
pin later by weakening its driver, and drove ``u_slice3/clk`` from a
``clkbuf_1`` with a 0.42 ns edge at ss_100C_1v60, against 0.09 ns at release
1.3. The slice's own tree then runs later than its timing view gives at the
pin, so its registers stood late against the top, and ``cfg_wr``, launched
by ``bus_wr[3]`` beside the slice, arrived too early for its budget. The
balancing (and the tree stage's level balance) now keeps every slice clock
pin within the tree's sink slew of 0.20 ns, and a buffer that must delay a
pin with a driver of its own goes ahead of that driver::

    ECO: u_slice3/clk behind eco_skew55055, sky130_fd_sc_hd__clkbuf_4
    ECO: balance round 1 routes 2 nets again, slice clock pins 0.084 ns apart

Slice input hold. With a sharp edge the flat timing still put the registers
of ``u_slice3`` 0.04 ns later than the budget view at ss_100C_1v60, and the
balancing moves the slice pins after the ECO's hold repair. The ECO ends
with one more hold repair, with 0.10 ns more hold uncertainty on the four
slice clock pins and a margin just under zero, so that it pads no other
endpoint. On an intermediate build it routed 38 nets again and brought
``cfg_wr`` of ``u_slice3`` within its budget. On the final build, after the
clock steps below, every hold check met with the added margins and the
repair did not run.

Clock targets. The clock report of the own checks then failed at
ss_100C_1v60 on this layout, as it did before these changes. The
falling-edge clock pins of ``u_hit_buf0`` and ``u_hit_buf1`` lay +0.32 to
+0.38 ns from the top register mean, and four port registers up to 0.39 ns
early, against 0.30 ns for both (specification, section 6.4). The tree
builder had fed those SRAM inverters through branches of ``clkbuf_1`` cells
of their own, and clocked some port registers from shallow leaves, among
them the inverters of ``u_hit_write``'s gated branches. Sizing the inverter
and its leaf, which the ECO already did, could not reach the target. A new
step sizes each buffer of such a branch and takes a stage out where sizing
falls short. It then puts a sized clock buffer ahead of every leaf whose
port registers lie more than 0.20 ns early. Each change is kept only where
it gains and adds no pin over a slew or load limit::

    ECO: u_hit_buf0.u_macro/clk1 branch buffer clkbuf_10_0__f_clk taken out, +0.196 ns from the register mean, was +0.362 ns
    ECO: leaf clkbuf_leaf_0_u_hit_write__0001_ of 12 port registers behind eco_port_delay55094 at sky130_fd_sc_hd__clkdlybuf4s18_2, worst 0.047 ns from the register mean, was 0.400 ns

Delaying port registers moves hold onto the paths into them, so the last
hold repair adds the repair's margin as uncertainty on every clock pin as
well as the slice margin on the slice pins.

The figures before and after are listed below. Setup is at ss_100C_1v60 and
hold at ff_n40C_1v95.

.. list-table:: Top before and after the ECO changes
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flow's final stage, setup without ``scan_en`` at the functional period
     - -0.221 ns (``clu0_data[100]``)
     - +0.027 ns
   * - Hand-off flat timing (flow's parasitics), setup and hold
     - -0.106 ns, +0.087 ns, two budgets missed
     - +0.027 ns, +0.089 ns, every budget met
   * - ``u_slice3`` config input, least use at ss against -0.050 ns
     - -0.110 ns
     - +0.283 ns
   * - Clock report at ss (sign-off's parasitics), port registers and
       SRAM pins against the register mean
     - -0.394 to +0.283 ns, up to +0.378 ns, five misses
     - -0.280 to +0.211 ns, -0.290 to +0.153 ns, none
   * - Sign-off setup and hold
     - +0.042 ns, +0.109 ns
     - +0.092 ns, +0.079 ns
   * - Sign-off power at the workload
     - 163.03 mW
     - 163.12 mW

The flow's final stage still reports the ``scan_en`` paths at the
functional period (-0.055 ns), which sign-off and the flat check do not time
in ``func``. The 0.10 ns slice hold margin is the largest difference between
the budget view and the flat timing seen on this layout, not a derived
bound.
