=======================================================
Design review
=======================================================

The plan was reviewed before design work by working concrete cases through it.
A second review of the plan added R11 to R14. A third review, of the seed
width removal, the SRAM gaps and the top clock distribution, added R16 to
R21. A review of the release 1.0 constraints added R22 and R23, and a review
of the changed hit buffer clocking, by working its cases through as before,
added R24 to R31. A review of the release 1.2 plan (spare cells, the gating
of the SRAM selects in test mode and the metal-only change that applies it)
added R32 to R38, and a review of the release 1.3 power plan (section 11 of
the specification) and its RTL added R39 to R47. A review of release 1.3 as
an integrator reads it added R48 to R55, and a review of the release 2.0
plan for ss_n40C_1v60 (section 12 of the specification, its RTL and flow)
added R56 to R73, five of them for cases that the plan named. The findings, their fixes and the test or run that covers
each are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four stubs from the second seed group of one slice, every queue empty,
       reach the output register at edge 16, 17 cycles port to port.
     - Serious
     - Edge selection in one stage, empty bypass in the slice queue and the
       merger FIFO. The worst case ends at edge 14, 15 cycles port to port.
     - Bench run ``latency`` (figure ``latency_cycles``, 16 after the
       merger selection register, see R15)
   * - R2
     - A register port access to the offset table uses port 0 in the same
       cycle as a lane 1 read.
     - Serious
     - The access travels as a marker in a cycle with no stub and uses port 0
       at each table's read stage.
     - Bench run ``tables``
   * - R3
     - With variable latency a stub word cannot be matched to its crossing.
     - Serious
     - A 4-bit crossing tag in every tagged stub, and an age limit of 10
       crossings at the merger.
     - Bench runs ``workload`` and ``overload``
   * - R4
     - The top registers ``bx_valid`` but feeds the cluster port through, so
       ``bx_first`` arrives with beat 1. A slice built to the top port's
       meaning swaps the layers.
     - Minor
     - ``bx_first`` is defined to accompany the seed beat at the slice pins.
     - Assertion in ``spc_slice_input``, every bench run
   * - R5
     - Stale hit buffer words after reset, or after a missing transfer, are
       taken as valid hits.
     - Serious
     - Freshness rule from the first and last accepted crossings, missing
       crossings counted.
     - Bench runs ``hits`` and ``resets``
   * - R6
     - An asynchronous reset near an SRAM clock edge clears part of an address
       and writes a wrong entry.
     - Minor
     - Registers that reach an SRAM pin take a synchronous reset.
     - Floorplan check script (no asynchronous reset in the SRAM fan-in),
       bench run ``resets``
   * - R7
     - A stub read 412 crossings after its own meets the write of the next
       lap.
     - Minor
     - The age limit of 10 crossings keeps every read within 411.
     - Bench run ``overload``
   * - R8
     - About 600 wires along a 60 um channel below the slices.
     - Serious
     - A band of standard-cell rows between the slice row and the SRAM row,
       sized from its wire count.
     - Top global route and its congestion map (runs top-route-1 and
       top-congestion-1). The overflow in the gaps beside the hit buffers'
       port 0 data edges is still open (17 edges at run make-signoff-3, 176
       after repair at run rebudget-1, 26 after repair at release 1.1, 11 at
       release 1.2 and 9 at release 1.3, by 10 tracks, all with free
       tracks). It comes from wires that cross the
       hit buffers on met5 and rise in the gaps, and from repair buffers on
       the data nets placed in the gaps. Gaps sized from the pins (run
       top-gaps-1, R17) or from the read data (run top-gaps-2), a met5
       blockage over the SRAM row, which cleared the gaps but overflowed the
       band (run top-gaps-3), and gaps without rows, which left the SRAM
       outputs over their capacitance limit (run top-gaps-4), were not
       adopted
   * - R9
     - Hit buffer data cannot cross 2 mm and the nearest-hit logic in one
       cycle.
     - Serious
     - Tables and tagger at the centre, hit data captured beside the tagger on
       the half cycle.
     - Placed timing of the top at ss, worst paths of that stage in run
       record top-place (+0.682 ns placed, +0.516 ns routed)
   * - R10
     - Turned hit buffers at the slice pitch leave 43 um gaps and no tapped
       row outside ``u_hit_buf0``.
     - Serious
     - The SRAM row is laid out for itself, with 60 um gaps and 20 um strips.
     - Floorplan check script, top global route
   * - R11
     - A bend table write through port 0 in the empty lane 1 slot meets a lane
       0 read of the same word on port 1, and the stub leaves with undefined
       data.
     - Serious
     - A table access takes a cycle with no stub in either lane.
     - Bench run ``collide``
   * - R12
     - Crossings alternating between 3 and 5 stubs leave an odd stub alone
       when stubs are paired only within a crossing, so the output reaches
       80% of the input.
     - Serious
     - All four hit buffers are written in one cycle. In the other cycles
       lane 1 reads through port 0 at its own crossing, and in a write cycle
       the merger may send two stubs of the next crossing first.
     - Bench run ``pairing``
   * - R13
     - ``rst_n`` falling near a clock edge clears the registers that feed an
       SRAM while the write is sampled, so a table word is written at a wrong
       address.
     - Serious
     - Assertion of the ``clk`` reset is synchronised too, so the domain
       enters reset just after an edge, and the registers in the SRAM fan-in
       take a synchronous reset.
     - Bench run ``resets`` (table read-back), floorplan check script
   * - R14
     - ``sc_rst_n`` alone clears the held address and data while the ``clk``
       side is still carrying out a write, which then lands on another
       register.
     - Serious
     - The held address, data and write enable have no reset and load only
       for a new request. The minimum ``sc_rst_n`` length covers completion
       of a running access.
     - Bench run ``resets`` (reset in every cycle of a transfer)
   * - R15
     - The merger's selection, about 11.5 ns of cells at ss, drove the SRAM
       address pins in the same cycle, so the first top placement missed the
       clock by 8.9 ns.
     - Serious
     - The selection is registered beside the merger, which takes the stage
       that the latency plan held in reserve. The worst case is 16 cycles,
       the bound.
     - Bench run ``latency``, run record top-place
   * - R16
     - The slice carries the seed width from the width cut through the lane
       stages, the queue and ``stub_data``, and the merger drops it, so 144
       flops a slice serve no function (surviving slice mutant 27). The plan
       lists the width among the slice stub fields.
     - Minor
     - The field is removed behind the width cut (RTL change after the
       freeze). No output needs the width, and the merger's entry is bit for
       bit the same.
     - All bench runs, slice mutants (30 of 30), run record width-removal-1
   * - R17
     - The gap sizing counts only the macro pins that face a gap, not the
       22 bottom ports nor the 69 macro pins that face the strip below the
       row, so the gap between the tables came out at 22 um.
     - Serious
     - The bottom ports are counted in that gap. The derived row was built,
       widened the die to the area goal and missed setup on the outer hit
       buffer read paths, so it is not used and R8 stays open.
     - Run record top-gaps-1, floorplan check (gap widths)
   * - R18
     - Slice registers early or late against the top's registers take the
       margin of the cluster paths, which have no top register, and the one
       trial on the corrected views failed global routing above the slices.
     - Serious
     - The clock tree stage brings each slice's registers within 0.10 ns of
       the top register mean at ss by clock buffers ahead of early slice pins,
       and holds the cluster port buffers in place.
     - Run record top-congestion-1, project clock report (level offset per
       corner), flat timing on the cluster groups
   * - R19
     - Of the clocking targets, only the slice pin spread is checked.
     - Minor
     - The clock report fails on each target of section 6.4 at the corners
       that it names: slice pin spread, level offset, port registers and
       SRAM clock pins.
     - Project clock report and its four planted faults
   * - R20
     - The specification named a routed LEF at the top, where the flow reads
       the placed abstract's LEF in every stage.
     - Minor
     - Section 7.3 names the LEF that the flow reads.
     - None beyond sign-off's LVS and DRC of the top
   * - R21
     - Figures derived from the slice before the width removal (chain
       lengths, cell counts, outlines) went stale.
     - Minor
     - Refreshed from the closing run.
     - Scan shift check, slice sign-off run
   * - R22
     - The SRAMs have a typical view only, derated by 10% at every corner and
       with their setup and hold unscaled. The kit's clock-to-output stage is
       2.1 times slower at ss_100C_1v60, and with that scaling the hit
       buffer read data, captured on the half cycle beside the tagger, misses
       by 0.32 ns on the release 1.0 layout.
     - Serious
     - Delays and checks of the macros scaled per corner from the kit's
       standard cells (section 8.3). Both ports of the hit buffers sample at
       the falling edge, so the read data has a full cycle and the half cycle
       moves to the select, address and write data (section 8.2). RTL change
       after the freeze, with this finding as its reason. Latency stays 16
       cycles.
     - All bench runs (``latency``, ``collide``, ``resets``), mutants and the
       equivalence proof on the new RTL, top sign-off slack, run record
       release-1.1
   * - R23
     - The top closes its paths into the slices on the slices' timing views,
       which show each port with the slack that the slice leaves, so
       ``cfg_rdata`` of three slices took up to 5.08 ns of its 2.7 ns budget.
     - Serious
     - The top's flow times the slices by copies of their views held to the
       port budgets, and the read data capture registers stand under each
       slice's pins (section 9.1).
     - Flat check (fails on any budget overrun, planted fault), run record
       release-1.1
   * - R24
     - The quick bench carried only a model of the clock gate, so the RTL
       with a kit clock inverter did not build.
     - Serious
     - The quick bench builds with the kit's cell models.
     - ``scripts/bench.sh``, all twelve runs
   * - R25
     - One inverter for both clock pins of a hit buffer drives a 1 mm wire
       between the macro's opposite edges, with 1.01 ns of slew at ss, or
       the tree builder balances the pins and not the inverter.
     - Minor
     - One inverter at each clock pin (section 6.4).
     - Clock report (SRAM pins), sign-off clock and electrical checks
   * - R26
     - With one inverter for two pins, the tree builder gave up clock
       buffers on the whole tree (375 cells, against 278).
     - Minor
     - As R25.
     - Clock tree stage log
   * - R27
     - The half-cycle input paths of the hit buffers hold about 0.9 ns at
       ss_100C_1v60 on the routed estimate, not the 2.0 ns of the placed one,
       which bounds the high phase of ``clk`` to about 43% of the period or
       more (44% on the release 1.1 layout).
     - Minor
     - Routed figures in section 8.2, the duty cycle in the integration
       notes.
     - Top sign-off slack at ss_100C_1v60
   * - R28
     - The scaling of the macros lived only in the constraints.
     - Minor
     - Section 8.3 derives it, and the integration notes give it.
     - Sign-off's constraint check, ``scripts/sram_scaling.py``
   * - R29
     - The clock tree stage reported the inverted hit buffer pins half a
       period late against the register mean.
     - Minor
     - Pins behind an odd number of inverters are taken against the falling
       edge, in the stage and in the clock report.
     - Clock report planted fault on an SRAM pin
   * - R30
     - Synthesis bars clock inverters, so it would not keep the instantiated
       ones unprotected.
     - Minor
     - The instantiated clock inverters are kept like the clock gates.
     - Synthesis log, equivalence proof
   * - R31
     - Scan shift and capture write random words into all six macros, since
       their select and write pins follow scan flops. The hit buffers recover
       through the freshness rule, the tables do not.
     - Minor
     - While ``test_mode`` is high no port of any SRAM is selected (section
       8.4), applied to the base of release 1.2 by a metal-only change from
       spare cells (section 7.5).
     - Bench run ``scan_hold`` on the RTL and on both final netlists, the
       equivalence proof of the final netlist with ``test_mode`` free, run
       record release-1.2
   * - R32
     - A tree of spare buffers that carries ``test_mode`` from the port to
       the twelve select pins drives up to 1,449 um from one spare inverter
       (about 0.29 pF against 0.21 pF allowed), and 7 of its 13 nets miss
       the 0.5 ns slew limit at ss_100C_1v60.
     - Serious
     - Each select is gated once, at the root of the part of its tree that
       feeds select pins alone, beside the select logic. The gate taps the
       nearest net of the existing ``test_mode`` tree, and spare buffers
       repeat a tap longer than 150 um (section 7.5).
     - ECO stage limit report, sign-off electrical check of the ECO layout
   * - R33
     - The rewired nets can break the antenna rule, and a diode would be a
       new cell, which the frozen base bars. The last timing ECO needed 3
       diodes and 16 jumpers for 265 nets.
     - Serious
     - Every spare cluster holds two diodes, and the ECO stage connects one
       beside the gate at fault.
     - ECO stage antenna check, sign-off antenna check of the ECO layout
   * - R34
     - Port 1 only reads, so a missing gate on any read select changes no
       word, and a test that reads the tables back cannot see it. Sign-off
       proves the ECO netlist with ``test_mode`` held low. After 3,890 shift
       cycles every register is random, so an access right after the test
       has no defined outcome, and the hit buffers have no read path.
     - Serious
     - The SRAM models count selected clock edges, and ``scan_hold`` fails
       on any access while ``test_mode`` is high. Both resets are applied
       after the scan test before the first access. The hit buffers are
       checked through the stubs that they tag. The final netlist is proved
       against the changed RTL with ``test_mode`` free.
     - Bench run ``scan_hold`` (mutants on each select of each wrapper),
       ``make equiv-eco`` and ``make test-equiv-eco``
   * - R35
     - Rewriting the top's sign-off configuration for the ECO leaves the base
       without a sign-off of its own.
     - Serious
     - The base is signed off at its own commit with the configuration of
       that commit. From the ECO on, ``signoff/spc_top.toml`` is the ECO's
       configuration, with the same limits, a ``[frozen]`` table and goals
       of no cell added, removed, moved or resized.
     - Run records release-1.2-base and release-1.2
   * - R36
     - Sixteen clusters of twelve cells in the slice are 192 cells, 0.99% of
       its 19,414, below the 1% asked.
     - Minor
     - Fourteen clusters of fifteen cells, 210 cells (1.1%) and 0.41 points
       of utilisation.
     - Placement log, routed floorplan check (53.9%)
   * - R37
     - The plan gave 0.2 ns to 0.35 ns for the OR gate at ss_100C_1v60, but
       its falling output takes 0.73 ns to 0.94 ns at 0.010 pF to 0.015 pF.
       The select paths keep more than 1.5 ns all the same.
     - Minor
     - The select slack before and after the change is measured on the
       routed layout.
     - ECO stage select report, run record release-1.2
   * - R38
     - A spare flip-flop used by a later fix would leave a register without
       scan. The router moves neighbours and clock trunks in an ECO, so the
       slice clock pins and hold may move.
     - Minor
     - Section 7.4 says that the spare flip-flop is outside the chains. The
       floorplan check counts a flip-flop with an open output as a spare,
       and any other plain flip-flop as a fault. Flat timing and the clock
       report run on the ECO layout.
     - Floorplan check, flat check and clock report of release 1.2
   * - R39
     - Once P1 stops the lane stage registers in idle cycles, P2 saves only
       in busy ones, about 0.75 mW a slice and not 1.5 mW, and the plan then
       falls 0.7 mW short of the slice target. A lane without a seed still
       loads ``lane_position``, ``lane_low`` and ``lane_high`` in every
       cycle, which power-1 had set aside as new data.
     - Serious
     - P2 restated. A measure P6 gates those registers per lane on the
       seed's presence (six clock gates a slice).
     - Slice power run of release 1.3 (run power-2), bench runs
   * - R40
     - P3 and P4 give about 1 mW of the 3.62 mW that the top's own cells
       must lose, and P5 has no estimate. 76% of the repair buffers' power
       is the switching of the wires that they drive, which stays without
       them, so removing every repair buffer saves at most about 2.7 mW.
     - Serious
     - P5 is tried as one of several attempts at the top, each measured by
       the power run, and the target is recorded as at risk (section 11.2).
     - Run power-2, ``signoff/pending``
   * - R41
     - P2 takes about 11,000 um2 of cells out of the slice, which would put
       the routed slice near 51%, outside its band of 53.5% to 54.5%, and
       call for a new outline.
     - Serious
     - The routed utilization is measured on the new layout before any
       outline change. It came to 53.6% with the repair of the new netlist,
       inside the band, so the outline and the budgets stay.
     - Routed floorplan check (``make floorplan-check-slice-routed``)
   * - R42
     - One gate each way for the register port bus registers of all four
       slices would drive flip-flops 1.4 mm apart, on port paths with
       0.10 ns of clock margin.
     - Minor
     - One gate each way for each slice, enabled by that slice's strobe and
       its own two-cycle copy of the read strobe.
     - Clock report against section 6.4, flat check of the register port
       groups
   * - R43
     - P5's "four times" compares the rules' met1 and met2 values with the
       routed average, not with the met2 and met3 values proposed, and the
       plan does not say that the setting is for the top alone.
     - Minor
     - P5 is set in the top's settings alone and judged at global route.
     - Run power-2
   * - R44
     - ``bufbuf_8`` takes about 1.7 times the switching energy of a
       ``clkbuf_8`` in the kit's typical view, not three times.
     - Note
     - Ratio corrected in section 11.2.
     - Top power run, run power-2
   * - R45
     - The 3.2 ns of stage 1 setup slack that P2 spends is in no record.
     - Note
     - The stage 1 paths before and after are recorded with the release.
     - Run record release-1.3
   * - R46
     - A new clock gate stuck open changes no port, so only the power run
       sees it, and the sign-off command's mutants of such gates survive.
     - Minor
     - The power record gives each new gate's open share against its
       enable's duty, and such survivors are listed as equal in function.
     - Run power-2, mutant record of release 1.3
   * - R47
     - The synthesis script held clock gates and clock inverters but not
       the reset synchronizer's mux cell, which layout's shift reset step
       looks for.
     - Note
     - The synthesis script holds instantiated ``mux2`` cells too, and the
       layout step follows inverter pairs as well as buffers to the mux.
     - Top flow (stage ``eco``), bench runs ``resets`` and ``scan_hold``
       on the final netlists
   * - R48
     - The SDC timed the paths between the two edges of ``clk`` against an
       ideal 50% high phase, and the integration notes asked the clock source
       for whatever the layout's slack left (44% at release 1.1).
     - Serious
     - The block's clock requirement is a high phase of 45% to 55% at the
       ``clk`` port. The top's SDCs add 5% of the period to the setup and
       hold uncertainty between the two edges (specification, section 6.1).
     - Sign-off timing of the top in both modes, flat check, run duty-1
   * - R49
     - The SDC left the macros' hold checks at their typical values, 22 ps
       kinder than the specification's derivation at ff_n40C_1v95, because
       sign-off rejects an early check derate below 1.
     - Minor
     - The SDC adds 0.022 ns to the hold uncertainty at the twelve macro
       clock pins at ff_n40C_1v95 alone (specification, section 8.3).
     - Sign-off timing of the top, flat check
   * - R50
     - Setup was analysed at ss_100C_1v60 only, although the kit's cells are
       slower at ss_n40C_1v60 at the same voltage.
     - Minor
     - Setup is analysed at ss_n40C_1v60 and ss_n40C_1v76 at both levels and
       flat, and the conditions for 80.16 MHz are stated: met at
       ss_n40C_1v76, 70.05 MHz at ss_n40C_1v60. Closing there is not a
       target.
     - ``make cold-corner``, run cold-corner-1
   * - R51
     - Top mutant survivor 91 (the write strobe of window register 7 stuck
       at 1) lived because no run read the windows after a write of other
       data.
     - Minor
     - The testbench reads every window register after writes of other data
       and checks it against the model.
     - Top mutant draw of release 1.4
   * - R52
     - Top mutant survivor 107 (a lane's ``stage3_valid`` without its reset)
       was left undecided by the equivalence checker.
     - Note
     - Decided by an inductive proof from reset: every register of slice 1
       and the merger equals its mutated twin, except that valid bit while
       the synchronised reset is asserted and the stub queue's data while
       the slice sends nothing and the merger FIFO is empty. The mutant
       changes no port in functional mode.
     - ``make proof-lane-reset``, ``make test-proof-lane-reset``
   * - R53
     - Chain 7 held the 87 ``sc_clk`` registers alone and chains 5 and 6
       three slice chains each, so the longest chain was 22% above the mean
       and set the shift cycles of every pattern.
     - Minor
     - Two slice chains a chain and an equal share of the own registers,
       with the ``sc_clk`` registers at the end of chain 7 behind a lockup
       latch. The longest chain is 0.07% above the mean.
     - Scan shift check, bench run ``scan_hold``, sign-off timing in
       ``shift``
   * - R54
     - The README gave the top's die area as 5,379,521 um2, which is not the
       figure of the sign-off run that it named (5,379,479 um2).
     - Note
     - The README gives 5,379,479 um2, and each of its figures is that of
       the sign-off report of the run that it names.
     - README, section 1
   * - R55
     - The README told how to build release 1.2 by its tag alone, and a tag
       may not travel with a copy of the repository.
     - Note
     - Each release is named by its commit as well as its tag.
     - README, section 3
   * - R56
     - Slew and capacitance at ss_n40C_1v60: the slice's exchange outputs,
       behind ``buf_1`` port buffers that repair had sized for the SDC's
       10 fF, reached 1.6 ns to 2.3 ns of slew and 0.09 pF at the top, over
       their 0.5 ns and 0.06 pF limits, and the ECO's repeaters on them lost
       1.6 ns of setup. The roots of ``clk`` and ``sc_clk``, 1.0 mm and
       1.3 mm long behind cells at their largest size, were over the slew
       target.
     - Serious
     - Output port buffers of ``buf_4`` kept by the repair stages (F3); a
       clock buffer halfway along a clock root at its largest size, and
       no ECO size that adds a slew or capacitance miss (F6)
     - Sign-off electrical at every corner, run cold-closure-1 and
       release-2.0
   * - R57
     - Exchange budget shares at ss_n40C_1v60: the exchange budgets add up
       to the cycle, and with the sending slice's path to its pin at about
       3.39 ns cold the neighbours' inputs took up to 3.584 ns of 3.3 ns on
       the release 1.4 layout, and 5.29 ns on a prototype build behind
       ``buf_1`` with repeaters.
     - Serious
     - F3 puts the port buffers at the pins with ``buf_4``, so the channel
       needs no repeater. The flat check times every budget of all four
       slices at the three slow corners and fails on a miss at any of
       them.
     - Flat check at each slow corner (planted fault
       ``tests/cases/fault_slice_budget_cold.sed`` fails it at
       ss_n40C_1v60 only), run release-2.0
   * - R58
     - The cluster inputs' minimum use reached -0.288 ns against the
       -0.200 ns budget at ss_n40C_1v60 on a prototype build, with the
       slices 0.53 ns to 0.71 ns later than the top's registers there.
       The level balance could only delay early slices.
     - Serious
     - The tree is built at ss_100C_1v60 and the slices are balanced at
       ss_n40C_1v60, counting the 0.28 ns by which the routed slices came
       out later than the clock tree stage's estimate there, and each slice
       pin has a driver of its own, a copy of its leaf, that the clock tree
       stage trims and the ECO can size (F4). The slices lie within
       0.12 ns of the top's register mean at every corner.
     - Flat check and clock report at each corner, run release-2.0
   * - R59
     - The slice outline at 54% and 1:2 had to be derived again for the
       larger cells of the cold repair, within the die-area goals, and
       section 10.2 still gave the 1.4 growth.
     - Minor
     - Growth of 15.8% and 5.8% (F2), outline 423.20 um by 845.92 um
       (357,993 um2) and top die 5,435,516 um2, both within the freeze
       outlines. Section 10.2 gives them.
     - Routed floorplan check of the slice, sign-off goals, run
       release-2.0
   * - R60
     - The two measures that cost a cycle: section 8.2 says capture
       registers beside the hit buffers keep the macro edge, while section
       12.2 says they cost a cycle, and the half-cycle paths had zero-cycle
       fixes that the plan did not record.
     - Minor
     - Section 12.2 says that capture registers keep the edge only by
       moving the 1.3 mm route into the nearest-hit stage (T3), so they
       need an edge of their own here, and records F5 for the write data.
       No multicycle path is used.
     - Specification, section 12.2
   * - R61
     - The slice timing view by corner: each corner's view is written in a
       session of its own, and the top must take the view of ss_n40C_1v60
       by corner name, not the ss_100C_1v60 view by role. No own fault case
       tested the cold choice.
     - Minor
     - The sign-off configuration keys the slice views by corner name; the
       SDC picks the SRAM factors by corner name, and a planted fault that
       gives ss_n40C_1v60 the factor of ss_100C_1v60 fails the SRAM factor
       check.
     - ``make test-sram-factor-cold``, sign-off timing at ss_n40C_1v60
   * - R62
     - The merger's head age arm for the second new stub can never be taken,
       since that stub comes only with the first; a mutant there survived.
     - Note
     - The arm is removed.
     - ``make lockstep``
   * - R63
     - The merger's crossing copy has an enable but no clock gate, and the
       hit distance loads every cycle, against section 6.1; section 12.2
       counted 45 free-running registers.
     - Minor
     - The crossing copy is behind its own clock gate on ``bx_valid`` and the
       distance on the transfer clock; 44 new registers run on the free
       clock.
     - ``make lockstep``, bench, power of run release-2.0
   * - R64
     - The half-cycle paths at the duty bound: section 12.2 quoted margins
       before the ECO, and the write data into ``u_hit_buf0`` missed by
       0.187 ns at sign-off after it.
     - Serious
     - The write data registers stand above the gap that their buffer's
       ``din0`` pins face (F5).
     - Sign-off timing and the flat check's half-cycle table at each slow
       corner, run release-2.0
   * - R65
     - Hold at ff_n40C_1v95 of the new short paths (``bx_id`` into the
       crossing copy and the age registers, the window bounds) rested on
       the flow's figures only.
     - Minor
     - Timed by sign-off and the flat check at ff_n40C_1v95.
     - Sign-off timing, run release-2.0
   * - R66
     - Scan: the 73 new registers go on the ``clk`` chains, and the chain
       table of section 6.2 no longer matches.
     - Minor
     - The chains are stitched again within 1% of their mean, and section
       6.2 gives the new lengths.
     - Scan balance check, scan shift check, run release-2.0
   * - R67
     - The crossing inputs at ss_n40C_1v60 had no figure in section 12.2.
     - Note
     - The flat check gives their use at each slow corner.
     - Flat check, run release-2.0
   * - R68
     - ss_n40C_1v76 was claimed to meet but had not been timed on the
       changed design.
     - Minor
     - Sign-off times ss_n40C_1v76 as a corner of its own at both levels.
     - Sign-off timing, run release-2.0
   * - R69
     - Latency and function of the merger and hit writer changes: bx_valid
       in every cycle, rare and random, bx_id jumps, repeats and wraps, ages
       10 and 11, full FIFOs, double removals, resets mid-stream, every
       crossing's freshness and full coverage of the 512 addresses.
     - None
     - The hit writer equal cycle for cycle to its release 1.4 unit at its
       ports, and the merger to a plain cycle model of specification 3.5.
     - ``make lockstep`` (planted faults fail it), bench ``latency``
   * - R70
     - The nearest-hit compares without distances, ties included.
     - None
     - Exhaustively equal over every stub and hit channel triple; a
       tagger-level lockstep is not kept.
     - Review run, bench ``hits``
   * - R71
     - Unknown values before the first ``bx_valid`` and the unreset copies
       after a reset or a scan shift.
     - None
     - Every use is behind ``nonempty``, ``transfer`` or ``started``, which
       reset clears.
     - ``make fourstate``, bench ``resets``
   * - R72
     - The ECO judged the clock pins at the slowest corner, ss_n40C_1v60,
       and sized only the inverters ahead of SRAM pins and buffers ahead of
       early port register leaves. It left the bend table's port 1 clock
       pin 0.33 ns early and the offset table's 0.33 ns late at
       ss_100C_1v60, the tables having no inverters, and the stub output
       registers 0.41 ns late at ss_n40C_1v60.
     - Minor
     - An early table pin gets a clock buffer, a late one a driver of its
       own, and a late port register leaf a stronger size, each chosen to
       bring the pins nearest the mean.
     - Clock report at each corner, run release-2.0
   * - R73
     - Two repair buffers stood at a row end above the tables 16.56 um
       from the nearest tap of their well, over the 15 um rule, where the
       rows begin at a macro's halo.
     - Minor
     - The ECO moves such a cell along its row to half the tap distance
       from the tap; taps added at the row ends instead changed the whole
       placement, and the top lost 2.3 ns of setup (run cold-closure-1).
     - Sign-off placement check, run release-2.0
