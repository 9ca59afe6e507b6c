=======================================================
Stub-pair correlator integration notes
=======================================================

1 Design
========

The stub-pair correlator (``spc_top``) is a hard block in sky130hd, clocked at
80.16 MHz, 2943.08 um wide and 1846.88 um tall, routed on met1 to met5. It
holds four instances of one hardened slice (``spc_slice``, 423.20 um by
845.92 um, routed on met1 to met4) in a row above six SRAM macros. The slice
is handed to chip integration as layout, abstract, timing, netlist, parasitic
and constraint views. The top is handed over as layout, with the slices and
SRAMs merged in, and as netlist, parasitic and constraint views. It has no
abstract or timing view. Flat timing reports and clock reports of the top
with its slices come with the views. Every view is rebuilt by
``make handoff`` from the committed files. The ports and registers are
specified in the document Stub-pair correlator interface.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds every view and copies it into ``build/handoff/``,
with ``manifest.txt`` listing each file with its view, corner or mode, make
target, size and SHA-256 sum. The views are listed below.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Corner or mode
     - Target
   * - Slice layout
     - ``spc_slice/spc_slice.gds``
     -
     - ``make gds-slice``
   * - Slice abstract
     - ``spc_slice/spc_slice.lef``
     -
     - ``make views-slice``
   * - Slice timing
     - ``spc_slice/spc_slice_<corner>.lib``
     - each corner
     - ``make views-slice``
   * - Slice netlist
     - ``spc_slice/spc_slice.v``
     -
     - ``make final-slice``
   * - Slice parasitics
     - ``spc_slice/spc_slice_<corner>.spef``
     - each corner
     - ``make spef-slice``
   * - Slice constraints
     - ``spc_slice/spc_slice.<mode>.sdc``
     - ``func``, ``shift``
     - ``make sdc-slice``
   * - Top layout, slices and SRAMs included
     - ``spc_top/spc_top.gds``
     -
     - ``make gds-top``
   * - Top netlist
     - ``spc_top/spc_top.v``
     -
     - ``make final-top``
   * - Top parasitics
     - ``spc_top/spc_top_<corner>.spef``
     - each corner
     - ``make spef-top``
   * - Top constraints
     - ``spc_top/spc_top.<mode>.sdc``
     - ``func``, ``shift``
     - ``make sdc-top``
   * - Flat timing reports and slice port group summary
     - ``flat_timing/``
     - ss_100C_1v60, ss_n40C_1v60, ss_n40C_1v76 and ff_n40C_1v95,
       ``func`` and ``shift``
     - ``make flat-timing-handoff``
   * - Clock arrival at the slice pins and registers
     - ``clock_report/<corner>.txt``
     - each corner
     - ``make clock-report-handoff``

The corners and their use are listed below. The extraction rules are the
PDK's minimum, nominal and maximum RC rules, with the PDK's contact and via
resistances.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Use
     - RC rules
   * - ss_100C_1v60
     - Setup, with 5% OCV and 0.37 ns setup uncertainty
     - maximum
   * - ss_n40C_1v60
     - Setup, as ss_100C_1v60
     - maximum
   * - ss_n40C_1v76
     - Setup, as ss_100C_1v60
     - maximum
   * - tt_025C_1v80
     - Typical, the corner of the power and IR analysis
     - nominal
   * - ff_n40C_1v95
     - Hold, with 5% OCV and 50 ps hold uncertainty
     - minimum

2.2 How the views are made
--------------------------

The slice Liberty view of each corner is written in a session with that
corner alone, from the routed slice with its own extraction of that corner
read back, and from the slice SDC without the driving cell, which would
otherwise count into every arc. Its clock tree path carries the slice's clock
insertion (section 4). The slice LEF is the routed abstract. Its outline and
signal pins are those of the placed abstract with which the top was built,
and its obstructions cover each routing layer but for a clear ring of 0.40 um
around every pin. Its pins carry the routed slice's antenna areas.

The netlists are written by the final stage without fill cells and without
supply connections. Tap cells stay in. The parasitics of ss_100C_1v60 and
ff_n40C_1v95 are the final stage's extraction, and those of tt_025C_1v80 are
extracted from the same final database in a session of their own. The top's
SPEF covers the top's own nets. Flat timing reads it together with the slice
SPEF once for each slice instance (``read_spef -path u_sliceN``).

The slice GDS carries its pin shapes on datatype 20 as well as 16, so that
the top's wires meet them. The top GDS merges the top's routing with the
slice GDS, the SRAMs' GDS and the PDK's cells.

2.3 Constraints
---------------

The project closes each level with one SDC per mode. Those files source a
helper of the sign-off installation that finds the register nearest the mean
clock arrival, so they run only where it is installed. The hand-off SDC
files are written instead from a timing session on the final netlist with
its ss_100C_1v60 and ff_n40C_1v95 parasitics, after the mode's SDC has been
read with the clock tree built, so that every value is resolved. Their
sources are listed below.

.. list-table:: Hand-off constraints and their sources
   :header-rows: 1

   * - Hand-off file
     - Source
   * - ``spc_slice/spc_slice.func.sdc``
     - ``constraints/spc_slice.sdc``
   * - ``spc_slice/spc_slice.shift.sdc``
     - ``constraints/spc_slice.shift.sdc``
   * - ``spc_top/spc_top.func.sdc``
     - ``constraints/spc_top.sdc``
   * - ``spc_top/spc_top.shift.sdc``
     - ``constraints/spc_top.shift.sdc``

Every port budget counts from the clock arrival at one named register of
its clock, the one nearest the mean arrival of the level's registers at both
corners. The files therefore hold only for the final netlists that they were
written from, and only with propagated clocks. In ``func`` the top's file
holds ``scan_en`` and ``test_mode`` low by case analysis, as sign-off does.
In ``shift`` it holds ``test_mode`` high and times ``scan_en`` as an input
of ``clk``, with 40% of the shift period for its latest arrival and 0 ns for
its earliest, like the other shift inputs.
The SRAM timing derates name the SRAM libraries by their library names.
The project's SDC scales the SRAMs per corner (section 5.1), and a hand-off
file, written from one session that holds both corners, carries the slow
corner's late factor, the fast corner's early factor and the fast corner's
added hold uncertainty at the macro clock pins together. A timer
that reads it one corner at a time is therefore more pessimistic than
sign-off on the corner's other side.

3 Slice
=======

3.1 Pins by edge
----------------

The slice pins lie on the edges listed below, taken from the routed LEF.

.. list-table:: Slice pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - Top
     - met2
     - 145
     - ``clu_valid``, ``clu_data``
   * - Left
     - met3
     - 96
     - ``left_in``, ``left_out``
   * - Right
     - met3
     - 96
     - ``right_in``, ``right_out``
   * - Bottom
     - met2
     - 111
     - ``bx_first``, ``bx_id``, ``stub_valid``, ``stub_data``, ``stub_credit``,
       ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``,
       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``

The exchange pins face each other at matching heights, ``left_in`` and
``right_out`` from 330.14 um to 521.90 um and ``left_out`` and ``right_in``
from 332.18 um to 523.94 um, so a neighbour's output pin lies level with the
input pin that it drives across the 40 um channel. ``VPWR`` and ``VGND`` are
met4 straps 1.60 um wide over the whole height of the slice, 11 of ``VPWR``
and 10 of ``VGND``, each net at a pitch of 40.48 um. No signal of the top may
cross a slice below met5.

3.2 Constraint set
------------------

The slice is closed with one SDC per mode, ``constraints/spc_slice.sdc`` for
``func`` and ``constraints/spc_slice.shift.sdc`` for ``shift``, and the same
files hold in all four placed contexts, with no exception for any instance.
Every budget counts from the mean clock arrival at the slice registers. The
budgets are given in the specification, section 9.1. They are rebudgeted
once from flat timing across both levels, and Run rebudget-1 records that
rebudget with the slack of each slice port group before and after. The top
repairs its paths to the slices against copies of the slice views held to
those budgets (specification, section 9.2), and the flat check fails where
any instance takes more than a budget, so every context stays within them.
A chip that places the slice elsewhere must hold the same budgets. The end
slices have a tied ``left_in`` (``u_slice0``) or ``right_in`` (``u_slice3``)
and an open output on their outer edge, so those groups carry no path there.

4 Clock insertion
=================

``clk`` enters the top at the middle of the bottom edge. The top's tree clocks
each slice clock pin ahead of the top's registers by about the slice's own
insertion. The slice's own insertion, from its clock pin to its registers, is
carried by each slice Liberty view as the clock tree path of ``clk``, and
``runs/reports/handoff-liberty.txt`` keeps the opening lines of those views.
The figures of the release 2.2 layout are listed below, in ns, from the
clock report of the project's checks, timed flat with OCV and sign-off's
parasitics (run release-2.2). The hand-off's own clock report, on the
flow's extraction, meets the same targets, and
``runs/reports/handoff-clock.txt`` keeps it.

.. list-table:: Clock insertion by corner (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` pin to slice clock pins
     - ``clk`` pin to slice registers, mean of each slice
     - ``clk`` pin to top registers, mean
   * - ss_100C_1v60
     - 1.740 to 1.862
     - 4.303 to 4.425
     - 4.554
   * - ss_n40C_1v60
     - 2.056 to 2.171
     - 5.075 to 5.191
     - 5.259
   * - ss_n40C_1v76
     - 1.563 to 1.666
     - 3.825 to 3.928
     - 3.986
   * - ff_n40C_1v95
     - 0.661 to 0.709
     - 1.574 to 1.621
     - 1.655

The four slice clock pins lie within 122 ps of each other at ss_100C_1v60,
115 ps at ss_n40C_1v60 and 47 ps at ff_n40C_1v95, inside the 150 ps that
the slice's minimum input budgets allow (specification, section 6.4). The
register mean of each slice lies at most 0.251 ns ahead of the top's
register mean at ss_100C_1v60, 0.184 ns at ss_n40C_1v60 and 0.081 ns at
ff_n40C_1v95, inside the 0.3 ns of the same section.

5 Top
=====

The top's cluster and crossing pins are on the top edge, above the slice
that reads them. The timing-hit, stub and register port pins are on the
right edge, and the clocks, resets and scan pins on the bottom edge, with
``clk`` and ``rst_n`` at the middle, below the gap between the two tables.
Wires of the chip must not cross the block below met5.

The top is timed with the slice views and the PDK's SRAM views. The flow and
sign-off read run-time copies of the SRAM views, in which the Liberty files
lack the 0.04 ns slew limit on address and mask pins that no cell meets, and
the LEF inputs carry a gate area of 0.06 um2 for antenna repair. The SDC
holds every pin to 0.5 ns of slew instead.

5.1 SRAM timing
---------------

The SRAM macros have typical views only. The SDC scales their delays and
setup checks by 2.09 at ss_100C_1v60, 2.27 at ss_n40C_1v60 and 1.64 at
ss_n40C_1v76, and their delays by 0.61 early at ff_n40C_1v95, the ratios of
the kit's ``dfxtp_1`` clock to output at those corners, and by 10% on the
other side of each corner (specification, section 8.3). It picks the factors
by the corner's name from ``SIGNOFF_CORNER``, since three slow corners share
one role, and a timer that sets no corner name gets the largest late and the
smallest early factor. The same factor would bring the macros' hold values from -0.056 ns to
-0.034 ns at ff_n40C_1v95. The SDC states that pessimism as 0.022 ns of added
hold uncertainty at the twelve macro clock pins at ff_n40C_1v95 alone, because
the sign-off command's constraint check rejects an early check derate below 1
as one that helps. The same pins carry the clock's 0.37 ns setup uncertainty
in a statement of their own, so that no timer is left to choose a setup value
at a pin that has a hold value of its own. A timer that reads the SDC therefore gets the derived hold
margin on every macro hold check. These factors rest on standard cells, not
on a characterization of the macros, so every slack on a path that starts or
ends at a macro is an estimate. A chip that has corner views of the macros
from their maker or a SPICE characterization should time the block with those
and may then remove the derates and the added hold uncertainty.

The four hit buffers sample their inputs at the falling edge of ``clk``
through a clock inverter at each clock pin, and their read data leaves after
the rising edge. The tables' read data leaves after the falling edge. The
block is signed off for a high phase of ``clk`` from 45% to 55% of the period
at the ``clk`` port, in both modes. The SDC adds 5% of the period to the setup
and hold uncertainty of every check between the two edges of ``clk``
(specification, section 6.1), so each such path is timed at the worse end of
that range. The clock source must keep the high phase within it.

5.2 Flat timing
---------------

The hand-off's flat timing reads both final netlists, the top's parasitics and
the slice parasitics for each instance, with the top's constraints of each
mode (section 2.3). The excerpt ``runs/reports/handoff-flat-timing.txt`` gives
its summary by slice port group and its worst paths. It reads the
parasitics before the top's SDC and again after it, since the SDC finds the
register that stands for the mean clock arrival when it is read. With the
hand-off's own parasitics the release 2.2 layout gives flat setup slack of
+0.628 ns at ss_100C_1v60, +0.043 ns at ss_n40C_1v60 (``bx_valid`` to
``u_merge.head_old[2]``) and +1.663 ns at ss_n40C_1v76 in ``func``, and
flat hold slack of +0.057 ns at ff_n40C_1v95. With sign-off's extraction
the same checks give +0.750 ns, +0.118 ns, +1.689 ns and +0.056 ns (run
release-2.2). The worst paths between the two edges of ``clk`` are the
tightest at ss_n40C_1v60 (+0.509 ns from ``u_time_ofs`` read data to
``u_cfg.result`` on sign-off's parasitics).

5.4 Operating conditions
------------------------

The block is signed off at 80.16 MHz on the slow process at 1.60 V from
-40 C to 100 C (ss_n40C_1v60 and ss_100C_1v60) and at 1.76 V and -40 C
(ss_n40C_1v76) for setup, and at ff_n40C_1v95 for hold, with the high phase of
``clk`` from 45% to 55%. At 1.60 V the kit's cells are slowest cold, so the
cold corner sets the clock. The three slow corners take the maximum RC
rules, which the kit gives at one temperature, so the cold figures carry the
warm metal resistance. Temperatures between the corners were not analysed,
since the kit has no views there. The slice's Liberty views and the
parasitics of the hand-off cover every corner of section 2.1.

5.3 Spare cells and metal-only changes
--------------------------------------

Both levels carry clusters of spare cells (specification, section 7.4), 210
in each slice and 420 at the top, with their inputs tied low through a tie
cell of their own and their outputs open. All of them are free, since the
test-mode gating of the SRAM selects, which release 1.2 made from 11 spares
in metal alone, is part of the RTL from release 1.3 on. A later metal fix
can use them: ``runs/spares-slice.png`` and ``runs/spares-top.png`` show
where they stand.

6 Power
=======

The slice is signed off with its supply fed over its met4 pins along their
whole length, which gives a static drop of about 0.01% against its share of
1.0% per rail (run release-1.3). At the top, met5 straps 1.60 um wide,
each net at a pitch of 27.20 um, cross the slices and join their met4 straps,
so each slice strap is fed once every 27.20 um along its height. The top's
own analysis feeds each rail at both ends of its met5 straps, on the left
and right die edges, and gives a static drop of about 1.2% against its share
of 2.0% per rail (1.205% in run top-eco-4). The chip grid must feed the met5
straps at those die edges, or more densely, for the sum to stay within 3% per
rail.

The top's power includes 8 mW for each SRAM macro, a figure that the
specification sets for the analysis. At the workload of the sign-off
analysis (tt_025C_1v80, the saturated window of the testbench run
``workload``), a slice takes 17.61 mW and the top 169.32 mW, of
which 26.94 mW is its own standard cells, 70.43 mW the four slices and the
rest the SRAMs (run release-2.2). Glitch power is not counted.

7 Clocks and resets
===================

``clk`` (80.16 MHz, high phase 45% to 55% of the period) and ``sc_clk``
(10 MHz) are asynchronous to each other in functional operation and meet only
in the register port's handshake synchronizers. In ``shift`` they must come
from one tester edge (section 8). Both resets
are active low and may be asserted at any time. Each passes through its own
synchronizer inside the block, which passes assertion and release on the
second rising edge of its clock after the pin changes. Each reset must stay
low for at least 8 cycles of its own clock (specification, section 6.3), and
no ``clk`` port accepts a transfer before the third rising edge of ``clk``
after ``rst_n`` rises. The slices take the synchronized reset from
the top and never see the pin.

``test_mode`` must be held low in functional operation, because it makes
each reset pin drive its domain's reset directly, around the synchronizers.
In ``shift`` the ``rst_n`` pin reaches the slices through that bypass
without a delay cell, and arrives within the slices' ``shift`` budget for it
(specification, section 9.1).

8 Scan
======

In ``shift`` both clocks run at 20 MHz, with ``scan_en`` and ``test_mode``
high, and must be driven from the same tester edge. The clock gates take
``scan_en`` as their test enable. The top has eight chains (``scan_in[7:0]``,
``scan_out[7:0]``). Each slice has four chains of its own, and the top puts
two of them on each of its chains, in order along the slice row, followed by
an equal share of the top's own registers. Chain 7 ends with the ``sc_clk``
registers behind a lockup latch that is clocked by ``clk``, so it starts in
the ``clk`` domain and ends in the ``sc_clk`` domain. The latch leaves about
half a shift period for any skew between the two clock pins, and the shift
SDC times the crossing with the clocks in phase. The chains are listed below.

.. list-table:: Top scan chains
   :header-rows: 1

   * - Chains
     - Scan-in clock
     - Scan-out clock
     - Registers a chain
   * - 0 to 6
     - ``clk``
     - ``clk``
     - 1,334 to 1,336
   * - 7
     - ``clk``
     - ``sc_clk``
     - 1,336

While ``test_mode`` is high, no port of any of the six SRAM macros is
selected, so shift and capture neither read nor write them and draw no
access current from them. The bend and offset tables and the hit buffers keep
the words written before a scan test. Both resets must be applied after a
scan test, before the block is used again, because the test leaves every
register at random. A table write through the register port while
``test_mode`` is high is not stored.

9 Estimates and unchecked items
===============================

The items below rest on an estimate or were not checked.

* The SRAMs have typical views only, scaled per corner by factors derived
  from the kit's standard cells (section 5.1). Slack on paths through the
  SRAMs and the top's power are estimates, and no SPICE run confirms the
  factors.
* The IR figures of the top rest on 8 mW for each SRAM macro, which the
  specification sets for the analysis, and are estimates.
* The hand-off parasitics and its flat timing come from the flow's own
  extraction. Sign-off's extraction of the same slice reads its clock 15 ps
  to 35 ps later at ss_100C_1v60 and 11 ps to 16 ps later at ff_n40C_1v95
  (run slice-views-1), and flat hold at the top's ports read 17 ps less than
  sign-off's (run make-signoff-3, not measured again).
* Both sign-off configurations time all five corners of section 2.1. The
  hand-off's own flat timing leaves out tt_025C_1v80, so the hand-off
  parasitics of that corner are read only by its clock report.
* The drop along a slice's met4 straps between two met5 crossings was not
  analysed at either level, since the slice's analysis feeds the straps
  along their whole length.
* The hand-off SDC files were not read back into another timer, and the
  views were not read by any tool other than the flow's.
* ``make handoff`` runs no DRC, LVS or sign-off check of its own. Those
  results are the sign-off runs' (run rebudget-1 and the release runs).
