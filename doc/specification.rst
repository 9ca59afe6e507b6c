=======================================================
Stub-pair correlator with timing-layer tagging
=======================================================

1 Design
========

The stub-pair correlator (``spc_top``) reads the clusters of one tracker
module, pairs every seed-layer cluster with the nearest correlation-layer
cluster inside a programmable bend window, and tags each resulting stub with
the corrected time of the nearest timing-layer hit. It is built in sky130hd as
four identical hardened slices (``spc_slice``, instances ``u_slice0`` to
``u_slice3`` from left to right) under a top level that holds the merger, the
tagger, the hit writer, the register port and six SRAM macros.

The main clock ``clk`` runs at 80.16 MHz (period 12.475 ns), twice the
40.08 MHz bunch-crossing rate. Every crossing therefore spans two cycles,
called beat 0 and beat 1. The slow-control clock ``sc_clk`` runs at 10 MHz and
is asynchronous to ``clk``.

1.1 Data flow
-------------

#. Each slice receives the clusters of its quarter of the module on its own
   144-bit cluster port. Beat 0 carries up to 12 correlation-layer clusters and
   beat 1 up to 12 seed-layer clusters.
#. Each slice selects the four lowest and the four highest of its correlation
   positions in one cycle and sends them to its left and right neighbours.
#. Each slice compares its seeds, ``LANES`` per cycle, against its own 12
   correlation clusters plus the 4 + 4 edge clusters of its neighbours, and
   keeps the candidate with the smallest bend inside the window of the seed's
   region.
#. Each slice queues its stubs. The merger takes up to two stubs per cycle
   from the four slice queues, oldest crossing first.
#. The tagger converts the raw bend into an 8-bit bend code, finds the nearest
   timing hit in the stub's zone or the adjacent zone, corrects its time and
   sends up to two 32-bit tagged stubs per cycle.

1.2 Sizing parameter
--------------------

``LANES`` is the number of pair-search lanes in a slice. A slice pairs
``2 * LANES`` seeds per crossing, ``LANES`` in each of two seed groups. The
legal range is 5 to 7, and the value is set from the first synthesis
(section 10). Seeds with an index of ``2 * LANES`` or more are not paired and
are counted. One value sizes all four slices: it is set at build time as
``SPC_LANES`` (6 when not set), which every level's RTL takes, and the
identity register reports it (interface, section 4).

.. list-table:: Fixed sizes
   :header-rows: 1

   * - Quantity
     - Value
   * - Clusters per beat and slice
     - 12
   * - Edge clusters exchanged per side
     - 4
   * - Candidates per seed
     - 20
   * - Regions per slice
     - 8 (64 half-strips each)
   * - Slice stub queue depth
     - 16 stubs
   * - Merger input FIFO depth (credits per slice)
     - 8 stubs
   * - Merger age limit
     - 10 crossings
   * - Hit buffer depth
     - 512 crossings

2 Data formats
==============

2.1 Cluster word
----------------

A cluster word has 12 bits. Word ``i`` of a beat occupies bits
``12*i+11`` to ``12*i`` of ``cluN_data``.

.. list-table:: Cluster word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - position
     - Half-strip within the slice, 0 to 511
   * - 11:9
     - width
     - Width in strips, 0 marks an empty word

A beat with ``cluN_valid`` low is taken as 12 empty words. The region of a
cluster is ``position[8:6]``.

2.2 Candidate positions and bend
--------------------------------

A slice works in its own frame. Its own correlation clusters keep their
position. The edge clusters of the left neighbour are its highest positions,
shifted by -512, and those of the right neighbour are its lowest positions,
shifted by +512, so candidate positions are 11-bit signed numbers from -512 to
1023. The bend of a candidate is its position minus the seed position.

2.3 Edge exchange word
----------------------

``left_out``, ``right_out``, ``left_in`` and ``right_in`` each hold four
cluster words in the format of section 2.1. ``left_out`` holds the four lowest
valid correlation positions of the crossing in ascending order (word 0 is the
lowest), and ``right_out`` the four highest in descending order (word 0 is the
highest). Unused words are empty. Equal positions are ranked by word index,
lower index first.

2.4 Window registers
--------------------

Each of the eight regions has a window of two signed 5-bit bounds, ``low`` and
``high``. A candidate is in the window of a seed when
``low <= bend <= high`` for the seed's region. A window with ``low`` above
``high`` accepts nothing. The width cut is a 3-bit value. A seed wider than the
width cut is not paired. Candidates are not subject to the width cut.

2.5 Slice stub
--------------

A slice stub has 23 bits, laid out as shown below. Lane ``j`` of
``stub_data`` occupies bits ``23*j+22`` to ``23*j``. The seed width only
decides whether a seed is paired (section 2.4), so the stub does not carry it.

.. list-table:: Slice stub
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Raw bend, signed
   * - 13:5
     - Seed position
   * - 22:14
     - Crossing number

2.6 Timing-hit slot
-------------------

A timing-hit transfer is two beats per crossing, each beat carrying four
32-bit slots. Slot ``s`` occupies bits ``32*s+31`` to ``32*s`` of
``thit_data``. Beat 0 carries zone 0 in slots 0 and 1 and zone 1 in slots 2
and 3, and beat 1 carries zones 2 and 3 in the same way. Zone ``k`` covers
slice ``k``, with 64 channels of eight half-strips each. Every crossing is
sent, empty slots included, and every slot carries the crossing number and
zone even when it is empty.

.. list-table:: Timing-hit slot
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Raw time
   * - 13:9
     - Reserved, ignored
   * - 19:14
     - Channel
   * - 21:20
     - Zone
   * - 30:22
     - Crossing number
   * - 31
     - Valid

The beat is identified by bit 21 of slot 0 (zone 0 or 1 in beat 0, zone 2 or
3 in beat 1). The transfer's crossing number is taken from slot 0 of beat 0.

2.7 Hit buffer word
-------------------

Hit buffer ``k`` (``u_hit_buf0`` to ``u_hit_buf3``) holds zone ``k``. Its word
at address ``c`` holds the two hits of crossing ``c mod 512`` as two 16-bit
halves, slot 0 in bits 15:0 and slot 1 in bits 31:16.

.. list-table:: Hit buffer half-word
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Raw time
   * - 14:9
     - Channel
   * - 15
     - Valid

2.8 Tables
----------

The bend table (``u_bend_lut``, 1024 words of 8 bits) is addressed by
``{slice[1:0], region[2:0], raw_bend[4:0]}`` and returns the bend code. The
offset table (``u_time_ofs``, 256 words of 32 bits) is addressed by
``{zone[1:0], channel[5:0]}`` of the chosen hit. Bits 9:0 of an offset word
are a signed time offset, and bits 31:10 are stored but not used. The tables
are not initialised by reset and must be written before use.

2.9 Tagged stub
---------------

A tagged stub has 32 bits. Lane 0 occupies bits 31:0 of ``stub_data`` and
lane 1 bits 63:32.

.. list-table:: Tagged stub
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - time
     - Corrected time, zero when time valid is low
   * - 8
     - time valid
     - A hit was found and its corrected time is 0 to 255
   * - 16:9
     - bend code
     - Bend table word
   * - 27:17
     - module position
     - ``{slice[1:0], seed_position[8:0]}``
   * - 31:28
     - crossing tag
     - Crossing number modulo 16

3 Function
==========

3.1 Crossing alignment
----------------------

The top samples ``bx_valid`` and ``bx_id`` once and forwards them to every
slice as ``bx_first`` and ``bx_id``. At the slice pins ``bx_first`` is
therefore high together with beat 1 (the seed beat), one cycle after beat 0 of
the same crossing, while ``clu_valid`` and ``clu_data`` arrive unregistered
from the top pins. The slice registers every beat, and a beat sampled with
``bx_first`` high is the seed beat of the crossing whose correlation beat was
sampled one cycle earlier.

3.2 Edge selection
------------------

In the cycle after the correlation beat is sampled, each slice ranks its valid
correlation clusters by parallel comparison and loads ``left_out`` and
``right_out`` (section 2.3). The neighbour registers the words one cycle
later. ``u_slice0.left_in`` and ``u_slice3.right_in`` are tied to empty words.

3.3 Pair search
---------------

Seed ``i`` of the seed beat belongs to group A for ``i < LANES`` and to group B
for ``LANES <= i < 2 * LANES``. Lane ``j`` searches seed ``j`` one cycle and
seed ``LANES + j`` the next. For a non-empty seed whose width is at most the
width cut, every non-empty candidate whose bend lies inside the window of the
seed's region is a match. The lane keeps the match with the smallest absolute
bend. Of two matches with equal absolute bend and opposite sign, the negative
bend wins. Matches with equal bend give the same stub, so no further tie-break
is needed. A seed with no match gives no stub.

3.4 Stub queue
--------------

The stubs of a crossing enter the slice queue in seed order, group A one cycle
before group B. The queue sends up to two stubs per cycle, oldest first, and
only against credits from the merger. A stub finds the output register in the
cycle after its lane's last stage when the queue ahead of it is empty. When
more stubs arrive in a cycle than the queue has free places, the stubs of the
highest seed indices are dropped and counted in the slice's drop counter.

The slice starts from reset with 8 credits. Each stub sent costs one credit,
and each set bit of ``stub_credit`` returns one. Lane 1 of ``stub_valid`` is
high only when lane 0 is high.

A credit can be spent again four edges after the edge that sent its stub at
the earliest, since both sides register the slice ports. The stub is in the
merger FIFO at the next edge and leaves it at the one after, where the merger
registers the credit. The slice registers the credit at the third edge and
counts it in the send decision that the fourth edge loads. Eight credits thus
let one slice send two stubs in every cycle, the stream's full rate.

3.5 Merger
----------

The merger keeps one FIFO of 8 stubs per slice. In each cycle it looks at the
first two entries of each FIFO. The age of an entry is the crossing number most
recently received on ``bx_id`` minus the entry's crossing number, modulo 512,
and the age limit is 10. The age counts from the crossing number sampled at or
before the edge that begins the selection cycle. An entry leaves its FIFO by
issue or by drop, and each drop adds one to the age drop counter.

#. At every edge that receives a crossing number one above the last, a FIFO
   whose head that step takes over the age limit loses the head, and the
   entry behind it when that entry is of the same crossing. Those not issued
   in the cycle that ends at that edge are dropped.
#. A head that is over the age limit all the same leaves at the next edge,
   with the entry behind it when that entry is of the same crossing, and its
   FIFO offers no entry in that cycle. This takes the rest of a crossing that
   held more than two entries of a FIFO when it aged, a crossing number that
   changed otherwise, and a stub that arrives old into an empty FIFO.
#. The oldest crossing among the offered entries gives lane 0, taking the
   lowest slice index and the FIFO head first.
#. Lane 1 takes the next entry of the same crossing in that order.
#. If the oldest crossing offers only one entry and the hit buffers are free
   for lane 1 in that cycle (section 3.7), lane 1 takes the oldest entry of the
   remaining crossings.
#. If the oldest crossing offers only one entry, the hit buffers are written in
   that cycle, and the next oldest crossing offers two entries, those two are
   sent instead and the single entry waits for the next cycle.
#. A pending register port table access takes the cycle instead, with no stub
   in either lane (section 5.3).

Stubs of one crossing may therefore leave in a different order than they were
found, and stubs of two crossings may share a cycle. Lane 1 is used only when
lane 0 is.

The merger returns one credit for each entry that leaves a FIFO, on
``stub_credit`` at the edge at which the entry leaves. Entries of a FIFO leave
at two a cycle at most, by issue or by drop, which matches the two that its
slice can send, so a backlog that ages out of the limit is cleared as fast as
it can build up, and the first two entries of an ageing crossing leave at the
step itself, without a cycle in which the FIFO offers nothing. With two or
with four slices at 12 matched seeds a crossing, every stub that leaves is
within the limit and the stream carries two stubs in every cycle.

3.6 Nearest hit
---------------

A stub from slice ``k`` reads the hit buffer words of its crossing in zone
``k`` and in the adjacent zone. The adjacent zone is ``k - 1`` when bit 8 of
the seed position is 0 and ``k + 1`` when it is 1, and there is none beyond
zone 0 or zone 3. The module channel of the stub is ``module_position[10:3]``
and that of a hit is ``{zone, channel}``. Of the valid hits in the up to four
half-words, the one with the smallest absolute difference of module channels
is chosen. Ties go to the stub's own zone, then to slot 0.

The chosen hit's raw time plus the signed offset from the offset table gives
the corrected time. Time valid is high when a hit was chosen, its word is
fresh (section 3.7), and the corrected time lies between 0 and 255.

3.7 Hit buffers
---------------

The hit writer accepts a transfer when beat 1 immediately follows beat 0, and
writes the four zone words of the transfer into the four hit buffers in one
cycle, at the address of the transfer's crossing number. Let ``last`` be the
crossing number of the last accepted transfer and ``d = (c - last) mod 512``
for a new transfer of crossing ``c``.

.. list-table:: Hit transfer classes
   :header-rows: 1

   * - Case
     - Action
   * - First transfer after reset
     - Written, ``first = last = c``
   * - ``d = 1``
     - Written, ``last = c``
   * - ``2 <= d <= 255``
     - Written, ``last = c``, missing counter increased by ``d - 1``
   * - ``d = 0``
     - Written again, repeat counter increased by one
   * - ``d >= 256``
     - Not written, repeat counter increased by one

A hit buffer word of crossing ``c`` is fresh when a transfer has been accepted
since reset, ``(last - c) mod 512 <= 411``, and, until the crossing numbers
since the first accepted transfer, missing ones included, have gone once round
all 512, ``(c - first) mod 512 <= (last - first) mod 512``. A word that is not
fresh gives no hit. A read in the cycle of a write judges freshness with that
transfer already counted. A word read in the same cycle as it is written gives
no hit either, and the collision counter counts the stub.
A crossing whose transfer is missing keeps the word of the previous lap, or
the power-up contents in the first lap after reset.

Port 0 of the hit buffers is written in one cycle of each accepted transfer,
at the falling edge of ``clk`` after the edge that follows the one that
samples beat 1.
In the other cycles lane 1 reads through port 0 at its own crossing address,
while lane 0 always reads through port 1. In a cycle with a write, both lanes
read through port 1 and must share the crossing.

3.8 Counters
------------

Every counter is 16 bits wide, saturates at 65535, is cleared by its domain's
reset and is cleared by a register port write of any value. Events in the
cycle of the clearing write are still counted, so a counter read right after a
clear may already be above zero.

.. list-table:: Counters
   :header-rows: 1

   * - Counter
     - Counts
   * - Unpaired seeds (slice)
     - Non-empty seeds with an index of ``2 * LANES`` or more
   * - Queue drops (slice)
     - Stubs dropped at the slice queue
   * - Age drops
     - Stubs dropped by the merger's age limit
   * - Missing hit crossings
     - Crossing numbers skipped by accepted transfers
   * - Repeated hit transfers
     - Transfers with ``d = 0`` or ``d >= 256``
   * - Hit collisions
     - Stubs whose hit word was written in the cycle of their read

4 Latency
=========

Latency is counted in rising edges of ``clk``. Edge 0 samples beat 0 of a
crossing at the slice input registers. A stub loaded into the output register
at edge N is on the stub port from edge N until edge N + 1, where the
serializer samples it, so its latency port to port is N + 1 cycles. The
requirement is at most 16.

.. list-table:: Pipeline without contention
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Correlation beat in the slice input registers
   * - 1
     - Seed beat registered, edge words into ``left_out`` and ``right_out``
   * - 2
     - Neighbour edge words, candidates and seeds held for pair search
   * - 3 to 5
     - Pair search, group A, stages 1 to 3
   * - 4 to 6
     - Pair search, group B, stages 1 to 3
   * - 6 to 8
     - Slice output register through the empty queue, two stubs a cycle
   * - 7 to 9
     - Merger FIFO register
   * - 8 to 10
     - Merger selection register, which drives the SRAM address pins
   * - 8.5 to 10.5
     - Hit buffer addresses sampled by the hit buffers, at the falling edge
   * - 9 to 11
     - Bend table addresses sampled by the table, hit words leave the hit
       buffers
   * - 10 to 12
     - Bend code captured beside the tables, hit words captured beside the
       tagger
   * - 11 to 13
     - Nearest-hit selection, offset table address sampled
   * - 12 to 14
     - Offset word captured
   * - 13 to 15
     - Time correction into the output register

The worst case without contention is a crossing whose four stubs all come
from group B of one slice. Its first two stubs reach the output register at
edge 14 and the last two at edge 15, a latency of 16 cycles, which meets the
bound. A crossing whose stubs come only from group A ends at edge 14, 15
cycles. Two stubs of one slice and two of another leave together, so spreading
the same four stubs over slices never ends later.

The merger selection register is the one stage that the plan held in
reserve. Placed timing showed that the selection logic alone takes about
11.5 ns at the slow corner, which leaves no time for the 1.3 mm route to the
outer hit buffers, so the selection is registered beside the merger and the
register drives the macro pins directly.

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake on ``sc_clk``. The master holds
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and raises ``cfg_req``. The
block carries out the access in the ``clk`` domain and raises ``cfg_ack``, with
``cfg_rdata`` valid while ``cfg_ack`` is high. The master then lowers
``cfg_req``, and the block lowers ``cfg_ack``. A new request is accepted only
after ``cfg_ack`` has fallen and the ``clk`` side has finished the previous
access.

The ``sc_clk`` side holds address, data and write enable in registers without
reset, loaded only when a new request is accepted. A two-flop synchroniser
carries the request into the ``clk`` domain, which carries out the access from
those registers and returns its acknowledge through a two-flop synchroniser.

5.2 Register map
----------------

The address map is given in the interface description. Slice registers are
reached over a 5-bit slice register bus. A write of a window or of the width
cut is applied at the edge that loads the candidates of the next crossing, so
every crossing is paired with one consistent set of windows.

5.3 Table access
----------------

An access to the bend table or the offset table asks the merger for a cycle
with no stub in either lane. The access travels down the tagger pipeline as a
marker in that empty cycle and uses port 0 of its table at the stage where the
stubs' reads of that table take place. It can therefore never meet a stub's
read of the same table on either port. Read data returns to the register port
with the marker.

6 Clocks and resets
===================

6.1 Clocks
----------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Drives
   * - ``clk``
     - 12.475 ns
     - 50 ns
     - Slices, merger, tagger, hit writer, ``clk`` side of ``spc_cfg``
   * - ``sc_clk``
     - 100 ns
     - 50 ns
     - Register port side of ``spc_cfg``

The high phase of ``clk`` may lie anywhere from 45% to 55% of the period at
the ``clk`` port, in both modes. The hit buffers sample at the falling edge of
``clk`` and the tables' read data leaves after it (section 8), so some paths
run between the two edges. A path from the rising to the falling edge has the
least time for setup at a high phase of 45% and the least margin for hold at
55%, and a path from the falling to the rising edge the reverse. No single
waveform gives every check its worse end, so the top's SDCs and the flat
check keep the ideal 50% waveform and add 5% of the period (0.624 ns in
``func``, 2.5 ns in ``shift``) to the setup and hold uncertainty of every
check between the two edges of ``clk``.

Registers with an enable are clock-gated through ``spc_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), whose test enable is ``scan_en``. In
``func`` the two clocks are related only through the handshake
synchronisers. In ``shift`` they are driven from one tester edge (section
6.2).

6.2 Modes
---------

In ``func`` both clocks run at their own rates, and ``scan_en`` and
``test_mode`` are low. In ``shift`` both clocks run at 20 MHz from one tester
edge, and ``scan_en`` and ``test_mode`` are high. The slice has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``), which its layout balances to within
one register. The top has eight, and the longest chain sets the shift cycles
of every pattern, so they are balanced too. The RTL puts two slice chains on
each top chain, in order along the slice row, and the top's layout shares its
own registers out over the eight chains in equal numbers, by placement, after
the slice chains. Chains 0 to 6 are clocked by ``clk`` alone. Chain 7 takes
the 87 ``sc_clk`` registers at its end, behind a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``) that is clocked by ``clk`` and open while it
is low. The latch passes the last ``clk`` register's bit half a cycle after
that register launches it and holds it through the next rising edge, so the
first ``sc_clk`` register takes it with half a shift period of margin on
either side. The shift SDC times this crossing as an ordinary path between
the two clocks. The chain lengths are listed below.

.. list-table:: Top scan chains
   :header-rows: 1

   * - Chain
     - Slice chains
     - Own ``clk`` registers
     - ``sc_clk`` registers
     - Length
   * - 0, 4
     - 1,080
     - 254
     - 0
     - 1,334
   * - 1, 3, 5
     - 1,081
     - 255
     - 0
     - 1,336
   * - 2, 6
     - 1,080
     - 255
     - 0
     - 1,335
   * - 7
     - 1,081
     - 168
     - 87
     - 1,336

The mean is 1,335.2 registers and the longest chain is 0.06% above it. The
registers that release 2.0 adds to the top (section 12.3) raised the mean
from 1,325.1. At release 1.3 chain 7 held the ``sc_clk`` registers alone and
chains 5 and 6 three slice chains each, so the longest chain was 1,621
registers, 22% above the mean.

While ``test_mode`` is high, in shift and in capture, neither port of any of
the six SRAMs is selected (section 8.4).

6.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``sc_rst_n`` the ``sc_clk`` domain.
Both are active low and asynchronous at the pins. Each passes through its own
``spc_reset_sync``. For ``rst_n`` both assertion and release are synchronised
to ``clk``, so the ``clk`` domain enters and leaves reset on a clock edge and
no register that feeds an SRAM pin changes near a macro clock edge. Those
registers take a synchronous reset. The slices receive the synchronised reset
from the top.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 8 cycles of ``clk``
     - Slice pipelines, queues, windows, counters, credits, merger, tagger,
       hit writer state, ``clk`` side of the register port
     - SRAM contents, ``sc_clk`` side
   * - ``sc_rst_n`` alone
     - 8 cycles of ``sc_clk``
     - ``cfg_ack``, ``cfg_rdata``, the handshake state of the ``sc_clk`` side
     - Everything in the ``clk`` domain, the held address and data
   * - Both
     - The longer of the two
     - Both of the above
     - SRAM contents

Both synchronisers pass assertion and release on the second rising edge of
their clock after the pin changes. A domain therefore enters reset just after
the second edge after its reset pin falls, and until then its outputs
(``stub_valid`` for ``clk``, ``cfg_ack`` and ``cfg_rdata`` for ``sc_clk``)
keep working. A stub loaded at the edge that enters reset is not sent, since
the reset clears ``stub_valid`` again within that cycle. In ``shift`` and
whenever ``test_mode`` is high, each reset pin drives its domain's reset
directly, so that shifting never resets the chains.

The ``rst_n`` synchroniser is placed at the centre of the band, among the
merger and tagger registers, and the ``rst_n`` pin lies at the middle of the
bottom edge directly below it, so the pin reaches the first stage through the
gap between the two tables within its 40% budget. The synchronised reset then
fans out from the band to the top's registers and the four slice ``rst_n``
pins as an ordinary ``clk`` path within one period.

No port accepts a transfer while the logic behind it is in reset. The ``clk``
ports ignore every transfer until the third rising edge of ``clk`` after
``rst_n`` rises, and a crossing is processed when its beat 0 is sampled at that
edge or later. A timing-hit transfer is accepted on the same terms.
``stub_valid`` is low during the reset and for the pipeline's length after it.

The register port accepts no request while ``sc_rst_n`` is low. A request that
is high when ``sc_rst_n`` rises is accepted once the synchronised reset
releases. During ``rst_n`` alone a request is accepted on the ``sc_clk`` side
but not acknowledged until the ``clk`` side has left reset and carried it out.
A request that the ``clk`` side has begun but not finished when the domain
enters reset is carried out again after the reset, from the same held address
and data, so a write is applied once or twice with the same value and a read
returns data from after the reset. An access that the ``clk`` side has
finished before the domain enters reset is not carried out again once the
``sc_clk`` side has sampled its completion. Its acknowledge can then arrive
after the reset began, a read returns data from before the reset, the reset
clears a register write and a table write is kept. An access whose completion
the ``sc_clk`` side had not sampled is carried out again like an unfinished
one. During ``sc_rst_n`` alone an access that the ``clk`` side has begun
is completed and its acknowledge is discarded, and the minimum length of
``sc_rst_n`` covers that completion (at most 40 cycles of ``clk`` plus two
cycles of ``sc_clk``), so the held registers are never reloaded under a running
access.

6.4 Clock distribution
----------------------

The ``clk`` pin lies at the middle of the bottom edge, below the gap between
the two tables, and the tree rises through that gap to the band. Each slice
clock pin is a sink whose insertion is the clock tree path of the slice's
routed timing view (section 7.3), so the tree clocks the slice pins ahead of
the top's registers by about the slice's own insertion, 2.3 ns at
ss_100C_1v60 and 0.8 ns at ff_n40C_1v95. A scripted stage after routing then
balances the four slice clock pins by resizing and adding clock buffers on
their branches. The tree is built at ss_100C_1v60, since built at ss_n40C_1v60 it came out
two levels deeper. Before timing repair, a scripted step of the clock tree
stage compares each slice's registers, at its pin's arrival plus the view's
mean clock tree path, with the top's register mean at ss_n40C_1v60, the
slowest corner. When a slice is more than 0.10 ns early, every slice pin gets
a clock buffer of one size, the one of ``clkbuf_1`` to ``clkbuf_16`` that
leaves the slices nearest the mean. Every slice pin then has a buffer of its
own, just below the pin, and each is sized alone to the size that leaves the
pins closest together, so that the ECO can size a slice's driver without
moving the others. Slice pins on shared leaves could only take a whole
buffer in the ECO, which moved them past each other at ss_n40C_1v60. The SRAM clock pins are ordinary sinks of the tree, so they are
balanced with the top's registers as a whole. Each hit buffer clock pin has a
clock inverter of its own, since the two pins of a macro lie about 1 mm apart
on opposite edges. The tree builder treats each inverter as a gate and
balances the macro pin behind it, so a hit buffer samples half a period after
the registers' edge. With one inverter for both pins, the builder drove the
1 mm wire with inverters alone, gave up its clock buffers on the whole tree
and needed 375 cells in place of 278. The targets are
listed below.

.. list-table:: Clock distribution targets
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - Spread of the four slice clock pins
     - At most 0.15 ns, 0.11 ns in the flow
     - The slice's minimum input budgets (section 9.1). The flow keeps 0.04 ns
       for the difference between its extraction and sign-off's.
   * - Mean slice register arrival against mean top register arrival
     - Within 0.10 ns at ss_n40C_1v60 in the flow, within 0.3 ns at every
       corner in the clock report
     - Slice and top budgets count from their own register means, so an
       offset between the levels is taken from one side of every path between
       them. An early slice shortens the cluster paths, which have no top
       register, and a late one takes their hold margin at ff_n40C_1v95.
   * - Spread of the top's registers on port paths
     - Within 0.3 ns of their mean
     - The port budgets count from the mean
   * - SRAM clock pins against the top register mean, the hit buffers' less
       half a period
     - Within 0.3 ns at ss_100C_1v60
     - The macros' setup and hold times are taken against the registers
       beside them
   * - Insertion at the top's registers
     - No target of its own, about 4 ns at ss_100C_1v60
     - It follows from the slice insertion and the trunk from the pin to the
       slice row

7 Floorplan
===========

7.1 Slice
---------

The slice is a rectangle twice as tall as it is wide, sized for 54% cell
utilisation, routed on met1 to met4 with met4 power straps as its supply pins.
The cluster pins are on the top edge, the exchange pins on the left and right
edges at matching heights, and the stub, credit, configuration, crossing,
clock, reset and scan pins on the bottom edge. The pair lanes stand as
columns under the cluster pins with the candidate registers in a central
band. The outline is derived in section 10 from the synthesised cell area.

7.2 Top
-------

The four slices stand in one row with 40 um channels, centred above the SRAM
row. A 30 um band of rows above them holds the cluster port buffers, and a
band of standard-cell rows between the slice row and the SRAM row holds the
merger and the tagger at its centre above the two tables, with the hit writer
beside them. The SRAM row lies along the bottom of the die in the order
``u_hit_buf0``, ``u_hit_buf1``, ``u_bend_lut``, ``u_time_ofs``,
``u_hit_buf2``, ``u_hit_buf3``, with a 25 um routing strip below. The hit
buffers are turned by 90 degrees, with the port 0 data edge (``din0``,
``dout0``, ``wmask0``) facing the tables and the port 1 data edge (``dout1``)
facing the die edge.

The SRAMs stand 60 um apart, with 20 um strips at the die edges. Global
routing overflows its adjusted capacity in the gaps beside the hit buffers'
port 0 data edges (review finding R8, open). On the layout of run
make-signoff-3 it ended 15 of its 17 edges over by one track in the gap
between ``u_hit_buf1`` and ``u_bend_lut``, at the height of the table's top
edge, where 72 port 0 pins face the gap. On the layout rebuilt on the
rebudgeted slice (run rebudget-1) the first route leaves 12 edges over, and
the stage's repair, which places 190 buffers in the gap between
``u_hit_buf2`` and ``u_hit_buf3`` on the data nets of the pins beside it,
leaves 176, 160 of them in that gap. Detailed routing is clean on both. A gap
sized from the pins that face it, at the 2.0 usable vertical tracks per um
that global routing reports beside the macros, 1.25 times the pins for repair
buffers and detours and a 5 um halo on each macro side, is given below. That
row is 2,976 um wide, at the die area goal, and it lengthened the read paths
from the outer hit buffers to the tagger so that they missed setup by 0.42 ns
at ss_100C_1v60 after the routed repair (run top-gaps-1), so it is not used.
The derivation also leaves out the 69 macro pins that face the strip below the
row.

.. list-table:: SRAM row gaps from the facing pins
   :header-rows: 1

   * - Gap
     - Pins facing it
     - Derived width
     - Width used
   * - Left die edge to ``u_hit_buf0``
     - 35
     - 27 um
     - 20 um
   * - ``u_hit_buf0`` to ``u_hit_buf1``
     - 72 + 35
     - 77 um
     - 60 um
   * - ``u_hit_buf1`` to ``u_bend_lut``
     - 72 + 9
     - 61 um
     - 60 um
   * - ``u_bend_lut`` to ``u_time_ofs``
     - 10 + 9, and 22 bottom edge ports
     - 44 um
     - 60 um
   * - ``u_time_ofs`` to ``u_hit_buf2``
     - 4 + 72
     - 58 um
     - 60 um
   * - ``u_hit_buf2`` to ``u_hit_buf3``
     - 35 + 72
     - 77 um
     - 60 um
   * - ``u_hit_buf3`` to right die edge
     - 35
     - 27 um
     - 20 um

The pin count holds only for a gap that carries nothing else. Top signals
may cross the SRAMs on met5, and the router uses met5 at the height of the
row for wires between the rows above the tables and the sides of the die,
which then drop into the gap nearest their end. The gap beside
``u_bend_lut`` carries the read data of both left hit buffers on their way to
the nearest-hit registers above ``u_time_ofs``, and the gaps of the right
pair carry the hit writer's data and the register port's table data. The
nets routed across each gap at its most crowded height, counted from the
route guides, are listed below. A 60 um gap holds about 135 tracks.

.. list-table:: Nets across the SRAM row gaps in global routing
   :header-rows: 1

   * - Gap
     - Closed layout
     - No signal over the row
   * - Left die edge to ``u_hit_buf0``
     - 5
     - 28
   * - ``u_hit_buf0`` to ``u_hit_buf1``
     - 47
     - 94
   * - ``u_hit_buf1`` to ``u_bend_lut``
     - 137
     - 74
   * - ``u_bend_lut`` to ``u_time_ofs``
     - 83
     - 51
   * - ``u_time_ofs`` to ``u_hit_buf2``
     - 139
     - 121
   * - ``u_hit_buf2`` to ``u_hit_buf3``
     - 117
     - 94
   * - ``u_hit_buf3`` to right die edge
     - 7
     - 26

Gaps beside the tables sized from the read data of the two hit buffers on
their side (79 um and 76 um) moved the overflow into the gap between the right
hit buffers, because the wires through a gap grow with its width (run
top-gaps-2). A met5 blockage over every SRAM kept each gap within its tracks,
but the band then overflowed under the merger and at the hit writer (run
top-gaps-3). Gaps beside the hit buffers without rows kept the repair
buffers out of them and left 13 edges over, but put the first buffer of each
SRAM data output up to 500 um from its pin, beyond the 0.03 pF that the
output may drive (run top-gaps-4). Met5 therefore stays open over the row,
the gaps keep their rows, and R8 stays open until the band has room for the
wires that cross the row and each data pin a place for its first buffer.

The timing-hit, stub and register port pins are on the right die edge, the
cluster and crossing pins on the top edge, and clocks, resets and scan pins on
the bottom edge, where the 22 ports stand at every second met4 track in the
gap between the tables and up to 25 um under each table. Top signals cross
the slices and the SRAMs only on met5. The cluster port buffers stand above
their ports and are held there from the clock tree on.

7.3 Slice views at the top
--------------------------

The top reads the placed abstract's LEF in every stage. The routed LEF has
the same outline, pins and obstructions and is the hand-off view. Up to scan
stitching the top times the slice by the placed abstract's Liberty views,
written from the placed slice with an ideal clock. From the clock tree on,
it times the slice by the routed views, one Liberty view a corner, each
written in a session of its own from the routed slice with its own extracted
parasitics read back, and from the slice SDC without the driving cell. The
routed views carry the slice's clock insertion as their clock tree path.

.. list-table:: Slice view by top stage
   :header-rows: 1

   * - Top stages
     - Slice view
   * - Floorplan, pins, power grid, taps, placement, scan stitching
     - Placed abstract (LEF and Liberty)
   * - Clock tree, global route, detailed route, ECO, fill, final
     - Placed abstract LEF, routed Liberty views

7.4 Spare cells
---------------

Both levels carry clusters of spare cells, so that a fault found after the
base masks are made can be mended in metal alone. Every cluster holds the
fifteen cells listed below, 103.8 um2 in all. Each input is tied low by the
cluster's own tie cell, whose high output stays free for a fix, and each
output is left open. Gates, buffers, the delay cell, the diodes, the tie cell
and its net are kept from repair and buffer removal. The flip-flop is left
free, because the clock tree builder stops on a flip-flop that it may not
change. It is a plain flip-flop outside the scan chains, so a fix that uses
it leaves one register without scan. The diodes protect a rerouted net that
breaks the antenna rule, since a metal-only change cannot add one.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - Count
   * - ``inv_2``
     - 2
   * - ``buf_2``, ``buf_4``
     - 1 each
   * - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``, ``xor2_1``
     - 1 each
   * - ``mux2_2``
     - 1
   * - ``dlygate4sd3_1``
     - 1
   * - ``dfxtp_1``
     - 1
   * - ``diode_2``
     - 2
   * - ``conb_1`` (tie cell)
     - 1

The placement stage puts the clusters in after global placement and before
repair and legalisation. Each cluster joins the placement group of the cell
nearest its point. The points are found by query and are listed below.

.. list-table:: Spare clusters
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Share of the level's cells
     - Points
   * - ``spc_slice``
     - 14
     - 210
     - 1.1%
     - Centre of each of the six pair lanes, centres of the left and right
       halves of the stub queue, and a grid of two columns by three rows
   * - ``spc_top``
     - 28
     - 420
     - 1.9%
     - Beside each of the twelve SRAM select pins, three along the centre of
       the merger and tagger box and one in the hit writer's box, beside the
       hit input registers, the register port, the stub ports and the
       bottom control ports, four along the band, two in the port band and
       two in the strip under the SRAM row

The slice count is held near 1% because the slice is sized for 54% and is
wire-bound. Its clusters add 0.41 points of utilisation, and the routed slice
takes 53.9% of the core with them, on the outline of section 10.2. The top's rows are
mostly empty, so it takes nearer 2%, with most clusters where the selects,
the ports and the tables are driven.

7.5 Metal-only ECO
------------------

A change after the base masks is made on the routed and filled top, before
the final stage, from spare cells alone. No cell is added, removed, moved or
resized, and only wires and vias change. The method is described with its
one use as the example. Release 1.2 gated the twelve SRAM select pins with
``test_mode`` (section 8.4) in this way, and is built from its own commit
(tag ``v1.2``). From release 1.3 on the gating is part of the RTL, and a
later change after the base masks would take a stage of its own again.

Repair has split each select into a tree of buffers and inverters. The stage
traces each select pin back through them to the root of the part of the tree
that feeds select pins alone, so that a select shared by several macros
takes one gate. Below a root that ends in a chain, the gate may stand on any
net of the chain. An inverted select takes an OR with ``test_mode`` and a
select an AND with its inverse. A spare OR or AND serves, or a spare mux
whose select input takes ``test_mode`` and whose other input is tied high for
the OR or low for the AND. Only the loads that lead to select pins move to
the gate, so that an antenna repair's load buffer stays on the old net. Each
gate is the free spare of least cost, counted as twice the select's detour,
twice the wire that the gate drives, since a spare gate is weak, and the
length of its tap on the ``test_mode`` tree, three times over beyond 150 um.
A tap is measured with half the wire from the tapped net's driver, because a
load at the far end of a long net slows it most. A tap longer than 150 um is
repeated by spare buffers, the first within 150 um of the tapped net where
one stands there and each further one within 600 um of the last, and a spare
inverter gives the other polarity.

The touched nets are routed again incrementally. Nothing is repaired. A net
that then breaks the antenna rule would take a spare diode beside the gate
at fault. The ``test_mode`` nets are constant in both modes and carry no
timed path, but their slew and load are held to the same limits as every
other net.

8 Memories
==========

8.1 Use
-------

All six memories are dual-port ``sky130_sram_macros`` (port 0 read and write,
port 1 read) behind ``spc_sram_*`` wrappers. A macro samples every input on
the rising edge of its clock pin, and read data leaves about 0.6 ns after the
falling edge at tt_025C_1v80. The two tables are clocked by ``clk``. The four
hit buffers are clocked by ``clk`` inverted, through a clock inverter inside
``spc_sram_hit``, so they sample at the falling edge of ``clk`` and their read
data leaves after the next rising edge.

.. list-table:: SRAM use
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0
     - Port 1
   * - ``u_hit_buf0`` to ``u_hit_buf3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Hit writes, lane 1 reads in cycles without a write
     - Lane 0 reads, lane 1 reads in write cycles
   * - ``u_bend_lut``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - Lane 1 reads, register port access
     - Lane 0 reads
   * - ``u_time_ofs``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Lane 1 reads, register port access
     - Lane 0 reads

A read and a write of one address in the same cycle return undefined data
from the macro. For the tables this cannot happen (section 5.3). For the hit
buffers the tagger compares addresses and discards the read (section 3.7).

In ``func`` a port is selected only in a cycle in which it is read or
written, so the macros draw access current only for that work. Port 1 of the
hit buffers and of the bend table is selected once for each lane 0 stub.
Port 0 of the hit buffers is selected in each cycle with a lane 1 stub or a
hit write, and port 0 of the bend table once for each lane 1 stub or
register port access to it. The offset table is read only for a stub whose
hit words hold a valid and fresh hit that no write of the same cycle meets
(section 3.7), through port 1 for lane 0 and port 0 for lane 1, and its port
0 also takes the register port accesses. A cycle without any of these
selects no port.

8.2 Hit buffer clocking
-----------------------

The hit buffer read data crosses from the SRAM row to the tagger at the band
centre, up to 1.3 mm, and passes the zone word selection there. Read on the
rising edge, the macro's clock to read data of about 1.1 ns at ss_100C_1v60
(section 8.3) leaves that path half a cycle, and it misses by 0.32 ns.
With the hit buffers on the inverted clock, the merger selection register
still launches the address at a rising edge, the macros sample it half a cycle
later and the read data leaves at the next rising edge, so the tagger captures
it a full cycle later at the same edge as before. The latency is unchanged
(section 4). The half cycle moves to the select, address and write data pins
of the hit buffers, whose paths start at registers of ``spc_tag`` and
``spc_hit_write``.

.. list-table:: Hit buffer paths at ss_100C_1v60 with the scaling of section 8.3, routed top of release 1.0 (estimate)
   :header-rows: 1

   * - Path
     - Time available, rising edge
     - Slack, rising edge
     - Time available, inverted clock
     - Slack, inverted clock
   * - Select, address and write data into the hit buffers
     - Full cycle
     - +7.04 ns
     - Half cycle
     - About +0.9 ns
   * - Read data into the tagger
     - Half cycle
     - -0.32 ns
     - Full cycle
     - About +5.8 ns

The paths between the two edges of ``clk`` are timed at the worse end of
the bound on the high phase (section 6.1). Their worst slack on the release
1.4 layout, with sign-off's parasitics, is listed below, against the release
1.3 layout timed with the flow's parasitics at 50% and at the bound (run
duty-1).

.. list-table:: Half-cycle paths, worst slack
   :header-rows: 1

   * - Path
     - Release 1.3, 50%
     - Release 1.3, bound
     - Release 1.4, bound
   * - Select, address and write data into the hit buffers, setup at
       ss_100C_1v60
     - +1.580 ns
     - +0.956 ns
     - +0.090 ns
   * - Table read data into the register port and the tagger, setup at
       ss_100C_1v60
     - +1.501 ns
     - +0.877 ns
     - +0.385 ns
   * - Either direction, hold at ff_n40C_1v95
     - +6.498 ns
     - +5.874 ns
     - +5.834 ns

Capture registers beside each hit buffer were the alternative. They keep the
macro clock but add the word selection and the 1.3 mm route to the
nearest-hit stage, whose placed slack is +1.07 ns at ss_100C_1v60, and they
need 256 flops in place of 128, so they were not taken.

A read and a write of one hit buffer address still meet in one macro cycle
only, since both ports move to the inverted clock together. A reset released
near the falling edge reaches the hit buffer pins only through registers with
a synchronous reset (section 6.3), as before.

8.3 Corner scaling
------------------

The kit gives the three macros a Liberty view at tt_025C_1v80 only. The top's
SDC times them at the other corners by derating that view on the macros'
library cells, for cell delays and for timing checks alike. At ss_100C_1v60
the late factor follows the kit's standard cells, and at ff_n40C_1v95 the
early factor does. The other side of each corner, and both sides at
tt_025C_1v80, take 1.10 late and 0.90 early, the least that sign-off accepts
on a typical-only instance. Every figure of a path that starts or ends at a
macro is therefore an estimate.

The SDC picks the factors by corner name, since three slow corners share the
slow role, and the flow, which times several corners in one session, takes
the largest late and the smallest early factor of the table. The factors by
corner are listed below. The timer applies the late factor to
the clock to read data delay of a setup path and to the macros' setup values,
and the early factor to that delay on a hold path. The hold values take the
early factor's effect as added uncertainty (below).

.. list-table:: SRAM derates by corner
   :header-rows: 1

   * - Corner
     - Side
     - Cell delay (clock to read data)
     - Cell check (setup, hold)
     - Basis
   * - tt_025C_1v80
     - Late
     - 1.10
     - 1.10
     - Least accepted
   * - tt_025C_1v80
     - Early
     - 0.90
     - 1.00
     - Least accepted
   * - ss_100C_1v60
     - Late
     - 2.09
     - 2.09
     - Largest ``dfxtp_1`` clock to output ratio, 2.089
   * - ss_100C_1v60
     - Early
     - 0.90
     - 1.00
     - Least accepted
   * - ss_n40C_1v60
     - Late
     - 2.27
     - 2.27
     - Largest ``dfxtp_1`` clock to output ratio
   * - ss_n40C_1v60
     - Early
     - 0.90
     - 1.00
     - Least accepted
   * - ss_n40C_1v76
     - Late
     - 1.64
     - 1.64
     - Largest ``dfxtp_1`` clock to output ratio
   * - ss_n40C_1v76
     - Early
     - 0.90
     - 1.00
     - Least accepted
   * - ff_n40C_1v95
     - Late
     - 1.10
     - 1.10
     - Least accepted
   * - ff_n40C_1v95
     - Early
     - 0.61
     - 1.00, with 0.022 ns added to the hold uncertainty at the macro clock
       pins
     - Smallest ``dfxtp_1`` clock to output ratio, 0.617

At ss_100C_1v60 the clock to read data of the three macros becomes 0.71 ns to
1.11 ns over their load range, against 0.339 ns to 0.529 ns at tt_025C_1v80.
The macros' hold values are all -0.056 ns. An early factor of 0.61 moves
them to -0.034 ns and therefore adds 0.022 ns of pessimism to each hold check
of a macro input. Sign-off's constraint check takes any early check factor
below 1 for one that helps and fails the SDC (``derate/func: ... -early
-cell_check ...: the derate helps, by 39%``), since it does not weigh the sign
of the check value. The SDC therefore states the same pessimism in another
form: at ff_n40C_1v95 it raises the hold uncertainty at the twelve macro clock
pins from 0.05 ns to 0.072 ns, and at the other corners it leaves them alone.
The same pins carry the clock's 0.37 ns setup uncertainty in a statement of
their own, so that no timer is left to choose a setup value at a pin that has
a hold value of its own.
At the hit buffers the uncertainty between the two edges of ``clk`` (section
6.1), 0.674 ns for hold, takes precedence over the pin's and covers it. The
flat check reads the same SDC. The timer warns of a
derating factor above 2.0, and that warning is expected at ss_100C_1v60.

8.3.1 Derivation
~~~~~~~~~~~~~~~~

``scripts/sram_scaling.py`` derives the factors from the kit's
``sky130_fd_sc_hd`` Liberty files at tt_025C_1v80, ss_100C_1v60 and
ff_n40C_1v95 and prints them as ``FACTOR`` lines. It fails on a missing file,
cell, arc or table and on any value that it cannot parse.

The basis is the clock to output arc of ``sky130_fd_sc_hd__dfxtp_1`` (CLK to
Q, rise and fall). A macro read is a clocked path that ends in an output
driver, and most of its stages are driven by the macro's own internal slews,
as in a flip-flop. The ratio of a corner's delay to the tt_025C_1v80 delay is
taken at the same input slew and load, by the bilinear interpolation that the
timer uses. The ss_100C_1v60 tables are characterized at other slew and load
points than the tt_025C_1v80 tables (up to 5 ns and 0.35 pF), and their
entries must not be compared by position.

The ratios are evaluated at the tt_025C_1v80 table points inside a window
that fits the macros' use, and at the window's edges. The window is listed
below.

.. list-table:: Window of the ratios
   :header-rows: 1

   * - Axis
     - Window
     - Reason
   * - Clock slew
     - 0.01 ns to 0.25 ns
     - The macros' views are characterized from 1.25 ps to 0.04 ns, and the
       lowest table point is 0.01 ns. The routed top of release 1.0 gives the
       macro clock pins 0.03 ns to 0.10 ns at ff_n40C_1v95 and 0.07 ns to
       0.23 ns at ss_100C_1v60.
   * - Load
     - 0.0017 pF to 0.0276 pF
     - The read data pins' min_capacitance and max_capacitance. The routed top
       puts 0.003 pF to 0.020 pF on them.
   * - Data slew (checks only)
     - 0.01 ns to 0.5 ns
     - The design's transition limit. The routed top gives the macro inputs up
       to 0.40 ns.

The largest ratio at ss_100C_1v60 is 2.089 (rise, 0.01 ns, 0.0017 pF), rounded
up to 2.09. The same method gives 2.27 at ss_n40C_1v60 and 1.64 at
ss_n40C_1v76, where the early side takes the least accepted 0.90. The smallest at ff_n40C_1v95 is 0.617 (rise, 0.25 ns, 0.0017 pF),
rounded down to 0.61. A window of the macros' own clock slews (up to 0.04 ns)
gives the same two factors. Taking the load down to the table's 0.0005 pF,
below the pins' min_capacitance, would give 2.11 at ss_100C_1v60.

The script prints the same ratios for four other cells as a cross-check. They
are listed below with the basis, over the same window and for every input.
The single-stage cells spread further, because at a small load their delay is
mostly the response to the input ramp. They are not used as the basis.

.. list-table:: Corner to tt_025C_1v80 delay ratios over the window
   :header-rows: 1

   * - Cell
     - Arcs
     - ss_100C_1v60
     - ff_n40C_1v95
     - tt_100C_1v80
   * - ``dfxtp_1``
     - CLK to Q
     - 1.83 to 2.09
     - 0.62 to 0.67
     - 0.98 to 1.04
   * - ``buf_1``
     - A to X
     - 1.48 to 1.87
     - 0.48 to 0.73
     - 0.92 to 1.07
   * - ``nand2_1``
     - A and B to Y
     - 1.29 to 2.28
     - 0.29 to 0.82
     - 0.83 to 1.16
   * - ``inv_1``
     - A to Y
     - 1.24 to 2.15
     - 0.25 to 0.82
     - 0.81 to 1.12
   * - ``clkbuf_4``
     - A to X
     - 1.43 to 1.82
     - 0.64 to 0.76
     - 0.92 to 1.03

The setup and hold tables of ``dfxtp_1`` are a second cross-check, since the
macros register their inputs in flip-flops of their own. At the one point
characterized at both tt_025C_1v80 and ss_100C_1v60 (0.01 ns on both pins) the
setup grows 2.42 times (rise) and 2.52 times (fall), more than the clock to
output arc. At ff_n40C_1v95 the hold values shrink to 0.39 to 0.80 of their
typical values. On the routed top of release 1.0, check factors of 2.52 and
0.39 in place of 2.09 and 0.61 lower the worst setup slack into the macros
from +0.79 ns to +0.75 ns and the worst hold slack from +0.17 ns to
+0.16 ns.

8.3.2 Sources not used
~~~~~~~~~~~~~~~~~~~~~~

The kit holds an older macro, ``sram_1rw1r_32_256_8_sky130``, with views named
for other corners. They are not characterized at those corners, and the
script prints the comparison. Its views against its TT_1p8V_25C view are
listed below.

.. list-table:: Views of ``sram_1rw1r_32_256_8_sky130``
   :header-rows: 1

   * - View
     - Operating conditions in the file
     - Clock to read data
     - Ratio to TT_1p8V_25C
     - Setup and hold
   * - TT_1p8V_25C
     - 1.8 V, 25 C
     - 0.449 ns to 0.595 ns
     - 1
     - 0.165 ns, -0.052 ns
   * - SS_1p8V_25C
     - 1.8 V, 25 C
     - 0.494 ns to 0.654 ns
     - 1.10
     - Unchanged
   * - FF_1p8V_25C
     - 1.8 V, 25 C
     - 0.404 ns to 0.535 ns
     - 0.90
     - Unchanged
   * - TT_1p8V_100C
     - 1.8 V, 100 C
     - 5.919 ns to 7.834 ns
     - 13.17 to 13.18
     - Unchanged

The SS and FF views are the TT view multiplied by 1.10 and 0.90 and rounded to
1 ps, with the headers still at 1.8 V and 25 C. They carry the sign-off floor
and no corner data. The 100 C view gives 13.2 times the 25 C clock to read
data, while ``dfxtp_1`` changes by -2.3% to +4.1% and the simple cells by up
to about 19% between tt_025C_1v80 and tt_100C_1v80. That view is not
plausible and is not used either. None of these views is at 1.60 V or 1.95 V.

A SPICE run of a read path cut down to one row and one column of the 2 kbyte
macro (about 19,000 devices) was tried with the kit's models. The simulator
had not finished reading the netlist after 15 minutes, so no simulated figure
stands behind the factors.

8.3.3 Not covered by the scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The factors scale the macros as if every part of a read tracked a logic
flip-flop. The following effects are not covered.

* Wire inside the macro. Word lines, bit lines and the routing to the ports
  change with the RC corner and temperature, not with the device corner.
* Output slew. A derate scales delays and checks but not the transition
  tables (2 ps to 16 ps at the read data pins). The first cell after a macro
  therefore sees the typical slew. A slew 2.09 times larger would add less
  than 0.01 ns to that cell at ss_100C_1v60.
* The bit cell and the sense amplifier. The bit cell is built from the kit's
  special SRAM devices (``sky130_fd_pr__special_nfet_latch`` and
  ``sky130_fd_pr__special_pfet_latch``), whose read current sets the bit line
  swing and follows its own process and temperature models. The periphery
  is built from the logic devices.
* The macros' clock pulse width and minimum period (up to 0.978 ns and
  1.956 ns), which may not be derated as checks. Scaled by 2.09 they would be
  2.04 ns and 4.09 ns, well inside the half period of 6.24 ns and the period
  of 12.475 ns.
* Slews beyond the view. The macros' tables do not depend on the input slew,
  and the pins see clock slews up to 0.23 ns and data slews up to 0.40 ns
  against the 0.04 ns of the characterization.
* Read and write margins at 1.60 V. They are functional limits, not timing,
  and are outside any timing view.

8.4 Test mode
-------------

Each wrapper holds both select pins of its macro high while ``test_mode`` is
high, so scan shift and capture neither read nor write the memories and
draw no access current from them. The tables and the hit buffers keep every
word written before a scan test. Both resets are applied after a scan test,
since the test leaves every register at random, and the words are then
read as before, the hit buffers under the freshness rule of section 3.7.
Read data of a macro is not defined while ``test_mode`` is high, and a
table write through the register port in that time is not stored.

The gate adds its own delay to each select path in ``func``. In
``shift`` the selects are constant, so the address and data pins of the
macros are timed against an idle macro only.

Release 1.2 added this gating to the base layout as a metal-only change
(section 7.5). From release 1.3 on it is part of the wrappers' RTL.

9 Budgets
=========

.. list-table:: Budgets
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - Cells (estimate)
     - 16,000
     - 11,000 own, 75,000 with slices
   * - Utilisation
     - 54%
     - Set by the floorplan
   * - Routing layers
     - met1 to met4
     - met1 to met5
   * - Static IR drop per rail
     - 1.0%
     - 2.0%
   * - SRAM power for the analysis
     -
     - 8 mW per macro

9.1 Slice port budgets
----------------------

The slice is closed against one set of port budgets that holds in all four
placed contexts, with one SDC file for each mode. Every budget counts from the
mean clock arrival at the slice registers. The top's port budgets count in the
same way from the mean clock arrival at the top's own registers, with the
slices timed by their views, and the flat timing check uses that reference for
the top's ports. The SDC finds the register that stands for the mean when it
is read, so the top's ECO and final stage and the flat check read the SDC
after the extracted parasitics, and the parasitics again after the SDC, which
time its output loads. Every slice port other than the cluster port is registered
inside the slice and again on the far side, in the top or in the neighbouring
slice.

The budgets were set once from the flat timing record of the closed layouts.
For each port group, that record gives the share of the cycle that the worst
of the four instances takes outside the slice, counted from the slice's own
register mean: the arrival at the input buffers for an input, and for an
output the time that the far side needs after the output buffer. A maximum
budget is the largest share at ss_100C_1v60 plus a margin of 0.3 ns, rounded
up to 0.1 ns. A minimum budget is the smallest share at ff_n40C_1v95 less a
margin of 0.17 ns, rounded down to 0.05 ns. Taking each figure at the corner
where it is worst covers the spread between the corners, since one number
serves both. The margins are derived below.

.. list-table:: Budget margins
   :header-rows: 1

   * - Term
     - Maximum
     - Minimum
     - Reason
   * - Clock
     - 0.10 ns
     - 0.10 ns
     - A rebuilt top may move a slice's register mean by the level target of
       section 6.4 against the far side of its port paths.
   * - On-chip variation
     - 0.10 ns
     - 0.04 ns
     - The record counts from the mean arrival, while the capturing edge
       takes the early derate of 5% on the top's part of the tree, about
       2 ns at ss_100C_1v60 and 0.8 ns at ff_n40C_1v95.
   * - Wire
     - 0.10 ns
     - 0.03 ns
     - The top's repair may add or take away one buffer and about 100 um of
       route on a port path when the top is rebuilt.
   * - Total
     - 0.30 ns
     - 0.17 ns
     -

Between two slices the output budget is not taken from the record. It is the
period less the setup uncertainty and the input budget of the neighbouring
slice, 12.475 - 0.37 - 3.3 = 8.8 ns, and its minimum is the neighbour's
minimum input budget with the sign changed. The two budgets of an exchange
path then add up to the cycle, so that what each slice is allowed on its side
is exactly what the other slice assumed. The record shows the exchange
outputs taking no more than 2.3 ns, so the slice is now held to a shorter
path behind them than before. In functional mode the slice holds ``test_mode`` low and sign-off
holds ``scan_en`` low, as the top does in that mode, while the flow leaves
``scan_en`` free so that the shift paths get hold repair. The scan ports are
therefore timed in functional mode by the flow alone.

The budgets are listed below, with the figures of the record that set them
(run rebudget-1).

.. list-table:: Slice port budgets, ``func``
   :header-rows: 1

   * - Ports
     - Record, max at ss
     - Max
     - Record, min at ff
     - Min
   * - ``clu_valid``, ``clu_data``
     - 6.223 ns
     - 6.6 ns
     - 0.002 ns
     - -0.2 ns
   * - ``left_in``, ``right_in``
     - 2.948 ns
     - 3.3 ns
     - 0.264 ns
     - 0.05 ns
   * - ``left_out``, ``right_out``
     - 2.249 ns
     - 8.8 ns
     - 0.076 ns
     - -0.05 ns
   * - ``bx_first``, ``bx_id``
     - 4.012 ns
     - 4.4 ns
     - 0.339 ns
     - 0.15 ns
   * - ``stub_credit``
     - 2.084 ns
     - 2.4 ns
     - 0.249 ns
     - 0.05 ns
   * - ``stub_valid``, ``stub_data``
     - 4.845 ns
     - 5.2 ns
     - 0.079 ns
     - -0.1 ns
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``
     - 3.175 ns
     - 3.5 ns
     - 0.130 ns
     - -0.05 ns
   * - ``cfg_rdata``
     - 2.330 ns
     - 2.7 ns
     - 0.145 ns
     - -0.05 ns
   * - ``rst_n``
     - 5.178 ns
     - 5.5 ns
     - 0.563 ns
     - 0.35 ns
   * - ``scan_en``, ``scan_in``
     - 7.379 ns
     - 7.7 ns
     - 0.199 ns
     - 0.0 ns
   * - ``scan_out``
     - 7.583 ns
     - 7.9 ns
     - 0.297 ns
     - 0.1 ns

In shift the period is 50 ns and ``test_mode`` is held high. The
exchange, crossing, stub and register groups keep their functional
budgets, and the exchange outputs again take the rest of the cycle. The
other groups follow the shift record, in which the top's shift budgets and
the reset pin, which bypasses the synchronizers, set the share. The
``rst_n`` and ``scan_en`` rows take the largest share at any of the three
slow corners, both at ss_n40C_1v60 in the release 2.1 layout (run
stub-flow-1), and for ``scan_en`` the larger of sign-off's extraction
(32.640 ns) and the hand-off's (33.078 ns). ``scan_en`` reaches the slice pins last, through the top's
tree of about 1,300 loads, and its record minimum is that of the whole scan
group.

.. list-table:: Slice port budgets, ``shift``, where they differ from ``func``
   :header-rows: 1

   * - Ports
     - Record, max at ss
     - Max
     - Record, min at ff
     - Min
   * - ``clu_valid``, ``clu_data``
     - 21.223 ns
     - 21.6 ns
     - 0.002 ns
     - -0.2 ns
   * - ``left_out``, ``right_out``
     - 2.249 ns
     - 46.3 ns
     - 0.076 ns
     - -0.05 ns
   * - ``rst_n``
     - 27.798 ns
     - 28.1 ns
     - 1.525 ns
     - 0.95 ns
   * - ``scan_en``
     - 33.078 ns
     - 33.4 ns
     - 0.252 ns
     - 0.0 ns
   * - ``scan_in``
     - 22.389 ns
     - 22.7 ns
     - 0.199 ns
     - 0.0 ns
   * - ``scan_out``
     - 22.593 ns
     - 22.9 ns
     - 0.297 ns
     - 0.1 ns

The budgets before this rebudget were 5.6 ns for the cluster inputs, 6.0 ns
for the other inputs and 6.5 ns for the outputs, with minimums of 0.1 ns and
0.0 ns, 40% of the period for the scan ports in ``func`` and 20 ns for every
port in ``shift``. The record showed the cluster inputs arriving 0.6 ns later
and 0.1 ns earlier than those budgets assumed, the scan ports in ``func``
beyond 40% of the period, and the cluster, reset and scan ports in shift
beyond 20 ns, so the slice had been closed under kinder conditions than its
placements give. Every other budget left slack that no context used, and
was brought down to the record plus the margin, or, for the exchange outputs,
up to the rest of the cycle. The flat timing check shows the share that each
context takes after the rebuild.

9.2 Budgets at the top
----------------------

Every one of the four contexts must stay within the budgets, since they are
the single constraint set's assumptions about its places. The top cannot
see them in the slice's own timing view, which shows each port with all the
slack that the slice leaves, and a top closed on that view took 3.37, 2.83
and 5.08 ns of the 2.7 ns ``cfg_rdata`` budget in three slices at release
1.0. The top's flow therefore times each slice by two copies of its view
(``scripts/budget_view.py``), in which no port arc is looser than its budget.
With ``T`` the period, ``I`` the view's mean clock tree path and ``B`` the
budget, the arcs are bounded as listed below.

.. list-table:: Port arcs of the budget copies
   :header-rows: 1

   * - Copy
     - Arc
     - At least
   * - Setup
     - Input setup
     - ``T - 0.37 - I - B(max)``
   * - Setup
     - Clock to output
     - ``T - 0.37 + I - B(max)``
   * - Hold
     - Input hold
     - ``I + B(min) - 0.05``
   * - Hold
     - Clock to output
     - At most ``I + 0.05 - B(min)``

The setup copy serves the maximum delays and the hold copy the minimum
delays, from the placement on. The exchange outputs keep their own arcs,
because their budget is the rest of the cycle after the neighbour's input
budget, which then holds the whole path between two slices. Sign-off and the
flat check time the slices by their own views and netlists. The capture
registers of each slice's ``cfg_rdata`` are placed in a strip under the
slice's pins, since the register port at the right edge drew them up to
1.6 mm away. The flat check fails where any context takes more than a
budget.

10 Sizing
=========

10.1 Lane count
---------------

The first synthesis at ss_100C_1v60 gave 14,276, 15,872 and 17,695 cells for
``LANES`` of 5, 6 and 7. ``LANES`` = 6 lies nearest the planned 16,000 and is
the design's value. The top's own logic came to 7,603 cells against the
11,000 of the estimate, and 7,910 after the merger selection register and
the staged register bus. Its corrected planned size is about 8,000 own cells
before scan, clock tree and repair, and about 72,000 cells with the four
slices.

10.2 Outlines
-------------

The slice core is sized from the synthesized area plus the scan flops,
15.8% for placement repair and scan stitching and 5.8% for the clock tree,
its repair and routing, growth measured per stage on the routed slice with
the port budgets of section 9.1 and the repair at ss_n40C_1v60 of section
12 (11.2% and 4.0% before release 2.0). The outline is the 1:2 grid point nearest
the area that this takes at 54%, less the 1.6% share of the taps. The
floorplan stage derives it from each synthesis, and the outlines of the
releases are listed below.

.. list-table:: Slice outlines
   :header-rows: 1

   * - Release
     - Synthesized and scan area (um2)
     - Core (um)
     - Die (um)
     - Routed utilization
   * - 1.0 to 1.2
     - 146,259 and 16,274
     - 417.22 by 845.92
     - 428.26 by 856.80
     - 53.9%
   * - 1.3 and 1.4
     - 137,312 and 13,574
     - 402.04 by 816.00
     - 413.08 by 826.88
     - 53.6%
   * - 2.0
     - 137,312 and 13,574
     - 412.16 by 835.04
     - 423.20 by 845.92
     - 53.9%

The 1.3 outline follows from the power measures of section 11, which take
432 flip-flops out of each slice. The top's slice row closes up around the
narrower slices, with channels of 39.56 um. The 2.0 outline follows from the
larger cells that the repair at ss_n40C_1v60 takes (section 12), with the
same synthesized slice, and is 357,993 um2, within the freeze outline.

The top's width is the SRAM row: four turned hit buffers of 416.54 um, the
two tables of 455.30 um and 479.78 um, five gaps of 60 um and two strips of
20 um, 2943.08 um in all. Its height is the 25 um strip below the row, the
turned hit buffers (683.10 um), the band of rows (774 wires counted in the
netlist at three tracks per um, 258 um), the slice row (845.92 um at
release 2.0, 826.88 um at releases 1.3 and 1.4, 856.80 um before) and the
30 um port band, 1846.88 um after snapping to the row grid (1827.84 um at
releases 1.3 and 1.4, 1857.76 um before). The top's die is then
5,435,516 um2. The outlines at RTL freeze,
which bound the die areas, are listed below.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
   * - ``spc_slice``
     - 439.76 by 878.56
     - 386,356
     - 428.72 by 867.68
   * - ``spc_top``
     - 2943.08 by 1879.52
     - 5,531,578
     - the whole die

11 Power
========

11.1 Workload and figures
-------------------------

Power is the sign-off analysis at tt_025C_1v80 of the final layout with its
extracted parasitics, on the activity of the testbench run ``workload`` in
its saturated window (2,048 cycles, 35,441 ns to 60,990 ns). The run is
simulated without cell delays, so glitch power is not counted. The top's
figure is its own instances, the six SRAMs at their Liberty power plus the
8 mW a macro of section 9, and the four slices at the slice's own figure.
Release 1.2 (run power-1) is the starting point, and its figures and the
targets of release 1.3 are listed below.

.. list-table:: Power at release 1.2 and targets of release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (mW)
     - Target (mW)
   * - ``spc_slice``
     - 25.98
     - at most 22.08
   * - Top's own standard cells
     - 24.17
     - at most 20.55
   * - SRAMs, Liberty power and 8 mW a macro
     - 71.97
     - no target
   * - ``spc_top``, all of the above and four slices
     - 200.08
     - at most 180.9

In the slice, the flip-flops take 37% of the power, and the pair lanes 47%.
The three stage registers of each lane, 182 bits, load in every cycle
although their lane's ``seed_valid`` is high in only 25% to 51% of the
cycles. At the top, repair buffers take 47% of the own cells' power, almost
all of it in switching the long nets between the ports, the slices, the
SRAM row and the logic band. The 148 register port bus registers load in
every cycle and carry new data only for an access. The workload is
saturated, so a clock gate that closes only in idle cycles saves little in
it. The registers of ``u_tag``, whose stages are valid in 97% to 100% of
the cycles, and the input beat register of the slice (``clu_valid`` high in
98% of the cycles) are left as they are for that reason.

11.2 Measures
-------------

Every measure keeps the latency, the data flow, the function, the
floorplan rules and every target of the earlier sections. Each new clock
gate is an instance of the clock gate wrapper, with ``scan_en`` as its test
enable, so that shift clocks every register and the scan and clock checks
cover it. A register behind a new gate holds its last word in the cycles
that it does not load, which no port shows. A gate stuck open changes no
port either, so such a fault shows only in the power run, and the power
record gives each new gate's open share against the duty of its enable. The
measures are listed below with their reason in run power-1, the saving
expected, their cost and their test.

.. list-table:: Power measures
   :header-rows: 1
   :widths: 5 25 20 25 25

   * - Item
     - Measure and reason
     - Saving expected
     - Cost
     - Test
   * - P1
     - Each lane stage register loads behind a clock gate on the valid bit
       of the stage before it (``seed_valid``, ``stage1_valid``,
       ``stage2_valid``). The valid bits stay on the free clock. The stub
       queue takes a lane's stub only with its valid bit. Power-1 bounds the
       saving at 3.23 mW a slice.
     - About 2.5 mW a slice, with the gated branches of the clock tree
     - 18 clock gates a slice
     - The testbench's twelve runs and ``scan_hold`` on the RTL and on the
       final netlists, the sign-off command's clock gate and equivalence
       checks, scan shift through the gated registers
   * - P2
     - Stage 1 takes the minimum of each pair of candidate keys before its
       register, so that it holds 10 keys (60 bits) in place of 20
       (120 bits). Stage 2 reduces the ten to three keys (18 bits in place
       of 30), and stage 3 takes the minimum of three. The minimum of keys
       is the same in any grouping, since equal keys carry the same bend.
       ``stage1_key`` is the largest register of the slice in power-1
       (3.34 mW).
     - About 0.7 mW a slice beyond P1, which already stops these registers
       in idle cycles
     - 432 flip-flops fewer a slice, and 60 comparators a slice that now
       switch ahead of the gated register. One more comparison level in
       stage 1 and one less in stage 3.
     - As P1, and the bench runs ``pairing`` and ``boundary`` for the
       choice among equal bends
   * - P3
     - The top's register port bus registers of each slice load behind
       clock gates of that slice: address and write data with the strobe,
       read data two cycles after it, when the slice's read data has
       reached the top. They loaded in every cycle (148 flip-flops,
       0.47 mW in power-1). A gate for each slice keeps each gated branch
       at its slice.
     - About 0.5 mW of the top's own cells
     - Eight clock gates and eight flip-flops
     - The bench runs ``tables`` and ``resets`` and the register accesses
       of every run, the flat check of the register port groups and the
       clock report
   * - P6
     - A lane's seed position and bounds (``lane_position``, ``lane_low``,
       ``lane_high``) load behind a clock gate of that lane on its seed's
       presence. A lane without a seed loaded them in every cycle
       although nothing used them (1.60 mW in power-1, review finding R39).
       Steady bounds also keep the lane's stage 1 comparators still.
     - About 1 mW a slice, more with the comparators
     - Six clock gates a slice
     - As P1

The slice measures reach the slice's target. At the top, P3 gives about
0.5 mW of the 3.62 mW needed. Repair buffers take 47% of the top's own
power, but 76% of theirs is the switching of the long wires that they
drive, which stays when a buffer goes. Removing every repair buffer would
save at most their internal power and input load, about 2.7 mW. The
attempts at the rest that were run and not adopted are listed below.

.. list-table:: Attempts not adopted at the top
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - Result
     - Run
   * - P4, a clock tree of the kit's clock buffers (``clkbuf_2`` to
       ``clkbuf_16``) in place of the builder's own choice of ``bufbuf_8``
       for 113 of its cells, which takes about 1.7 times the switching
       energy of a ``clkbuf_8``
     - Own cells 23.75 mW against 23.72 mW without it in the same RTL, and
       setup -0.12 ns at sign-off through 0.53 ns of skew between two
       gated branches of the merger FIFO
     - power-2
   * - Estimates before global routing from the met2 and met3 wire values
       in place of the rules' met1 and met2, so that placement repair puts
       fewer repeaters on long nets
     - 366 buffers at placement in place of about 4,000, but setup
       -0.43 ns after the global route's repair, 2,384 hold buffers, and
       the routed repair stopped on a clock net
     - power-2
   * - Setup repair that gives slack beyond its margin back for area and
       power
     - Own cells 24.36 mW, setup -0.99 ns at the final stage
     - power-2
   * - Repair without the router's own buffering against crosstalk, which
       no limit of the design asks for
     - Own cells 24.65 mW, setup -0.52 ns at the final stage
     - power-2
   * - Placement that draws registers together and keeps other wires off
       their clock strips, for clock power
     - The clock tree left the slice clock pins 0.229 ns apart, over the
       0.15 ns of section 6.4, and the flow stopped
     - power-2

12 Timing over temperature
==========================

At 1.60 V the kit's cells are slower cold than hot (the clock to output of
``dfxtp_1`` is 0.721 ns at ss_n40C_1v60 against 0.665 ns at ss_100C_1v60),
so the slow process is timed at both ends of its temperature range. The block
meets 80.16 MHz at ss_100C_1v60, ss_n40C_1v60 and ss_n40C_1v76 in ``func``
and ``shift``, with the same OCV derates, the 0.37 ns setup uncertainty, the
high phase bound of section 6.1 and the SRAM factors of section 8.3, and holds
at ff_n40C_1v95 as before. Its operating conditions are therefore the slow
process at 1.60 V from -40 C to 100 C, and at 1.76 V and -40 C. The three slow
corners take the slow extraction (max RC), whose rules hold at 100 C, so the
cold figures carry the warm metal resistance. The latency, the data flow, the
function, the floorplan rules and the slice's port budgets are those of the
earlier sections.

12.1 Misses at ss_n40C_1v60
---------------------------

The release 1.4 layout, signed off at ss_100C_1v60 alone, missed at
ss_n40C_1v60 by up to 1.800 ns at the top (913 endpoints) and 0.861 ns in
the slice (128 endpoints), as run cold-corner-1 records. The failing
endpoints group by cause as listed below. Slack is in ns, and figures of
paths that touch an SRAM are estimates.

.. list-table:: Failing groups at ss_n40C_1v60 on the release 1.4 layout
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst
     - Cause
   * - T1, merger FIFOs, count, drop and credit registers from ``bx_number``
     - 802
     - -1.625
     - The stub age is formed on the read side as a 9-bit difference from
       ``bx_number``, and ranking, lane assignment, removal count and entry
       selects follow it in one cycle: 61 cells and 11.2 ns of cell delay,
       then 0.93 ns of clock to output of the loaded register, which sits
       behind a clock gate and launches 0.6 ns after the FIFO entries
   * - T2, tagger stage 0 and selection registers from ``bx_number``
     - 63
     - -1.627
     - The same merger path, ending in the lane mux into the selection
       register (``hit_addr0``, ``bend_addr0``, ``s0_*``)
   * - T3, offset table address and ``s3_time`` from ``u_tag.s2_module``
     - 34
     - -1.800
     - The nearest-hit choice forms each channel distance with a subtract,
       an absolute value and a wrap term, then compares the distances: four
       full-adder carries and a majority cell, 4.7 ns in five cells
   * - T4, hit freshness ``s1_hit_ok``
     - 1
     - -1.315
     - The crossing distance to ``hit_first`` and ``hit_last`` is formed and
       then compared, with seven full-adder carries in one chain
   * - T5, hit writer ``covered``, ``span`` and ``missing_count``
     - 6
     - -1.142
     - ``crossing - last`` and ``span + distance`` are two carry chains in
       series
   * - T6, hit buffer write data (half cycle)
     - 1
     - -0.898
     - The write data registers sit in the hit writer region, up to 1.3 mm
       from the outer hit buffers
   * - T7, table read data into ``u_cfg.result`` (half cycle)
     - 1
     - -0.175
     - Table read data through the register port's read mux
   * - S1, slice edge selection from ``beat_word``
     - 70
     - -0.861
     - Position compares, a rank count and a 12-way select in one cycle
   * - S2, lane bounds from ``crossing_start`` and ``beat_word``
     - 30
     - -0.813
     - The group select fans out to 120 selects, and the window lookup and
       an 11-bit add follow it
   * - S3, slice drop counter
     - 14
     - -0.549
     - The queue arithmetic and a 16-bit saturating add in one cycle
   * - S4, candidates into the lanes and lanes into the queue
     - 13
     - -0.193
     - Candidate fanout across the slice and the queue's keep test

Two further groups are not setup paths of either level. The flat check at
ss_n40C_1v60 finds the exchange inputs taking up to 3.584 ns of their 3.3 ns
budget, the crossing inputs 4.941 ns of 4.4 ns and the cluster inputs
-0.273 ns against their -0.2 ns minimum. The exchange budgets add up to the
cycle (section 9.1), so the sending slice's path to its pin, about 3.39 ns
cold against 2.62 ns at ss_100C_1v60, leaves the channel nothing. The kit's
transitions at ss_n40C_1v60 are 1.27 to 1.37 times those at ss_100C_1v60
and its capacitance limits 21% to 28% lower, so pins that sat near the 0.5 ns
limit at 100 C pass it cold: the slice's exchange outputs behind ``buf_1``
port buffers reached 0.5 ns to 2.0 ns of slew at the top, and the top's
clock nets and macro clock pins its slew targets.

12.2 Changes
------------

The changes are listed below, each with its gain at ss_n40C_1v60 from placed
or routed timing before the ECO, its cost, and the reason that the latency
and the function stay as they are. The flow changes apply to both levels
unless the table names one.

.. list-table:: Changes for ss_n40C_1v60
   :header-rows: 1

   * - Change
     - Groups
     - Gain
     - Cost
     - Latency and function
   * - F1, placement timed at ss_n40C_1v60, and every repair stage repairing
       setup at ss_n40C_1v60 and ss_100C_1v60 and hold at ff_n40C_1v95
     - S1 to S4, and every top group in part
     - Slice: the routed slice meets ss_n40C_1v60 with +0.33 ns in the flow
       and +0.58 ns at sign-off, with no RTL change. Top: -0.66 ns placed,
       against -1.80 ns
     - Slice cells 4.4% more, so the outline is derived again (F2)
     - Cell sizes and buffers only
   * - F2, slice outline from the growth measured with F1: placement repair
       14.6%, scan stitching 1.2%, clock tree with its repair 5.5%
     - Utilization
     - The routed slice at 54.0%, within its band, at 1:2
     - Slice die 357,988 um2 (estimate from the F1 runs), against 341,568
     - None
   * - F3, slice output port buffers of ``buf_4``, kept by the repair stages
     - Exchange and stub output slew, exchange budget shares
     - Exchange output slew at the top from up to 2.0 ns to within the limit
     - 164 buffers of 7.5 um2 in place of 3.75 um2
     - None
   * - F4, top clock tree built at ss_100C_1v60, slices balanced at
       ss_n40C_1v60 and trimmed one by one
     - Every top group, through clock latency and derate
     - Mean register latency 5.15 ns at ss_n40C_1v60, against 6.02 ns with
       the tree built cold; slice clock pins 0.06 ns apart, against 0.23 ns
     - None
     - None
   * - F5, the write data registers of each hit buffer in a strip above the
       SRAM gap that its ``din0`` pins face (the gaps hold no cells)
     - T6
     - Worst half-cycle path into ``din0`` from -0.187 ns at sign-off after
       F1 to F4 and the RTL changes (run cold-closure-1)
     - None
     - Placement only. The route from the hit writer region, up to
       1.7 mm, moves from the half cycle to the full cycle from the
       timing-hit pins, which have 6.5 ns inside the block
   * - F6, the ECO at ss_n40C_1v60: a clock buffer halfway along a clock
       net whose driver is at its largest size, slice clock pins trimmed
       without overshoot, and the sizing rounds taken over the 50 worst
       paths with no new slew or capacitance miss
     - Slew, slice clock spread, the last setup misses
     - The clock roots of ``clk`` and ``sc_clk`` within their slew limit;
       setup after the ECO at ss_n40C_1v60 from -0.197 ns to -0.051 ns in
       the flow (runs a10 and a11 of run cold-closure-1)
     - A few cells
     - None
   * - R1, merger ages on the write side (``spc_merge``)
     - T1, T2
     - Routed before the ECO: merger entries from -0.709 ns to +0.215 ns,
       selection registers from -0.552 ns to +0.584 ns
     - 9-bit crossing copy behind its own clock gate, and 36 age bits on
       the free-running clock
     - See section 12.3
   * - R2, FIFO removals picked last, with ``count != 0`` and ``count > 1``
       registered beside ``count`` (``spc_merge``)
     - T1
     - Included in R1's figures: placed worst from -0.47 ns to -0.07 ns
       with R1 and R4
     - 8 registers
     - The same decisions, formed for zero, one and two removals and picked
       by them
   * - R3, nearest hit without distances (``spc_tag``)
     - T3
     - Offset table address from -1.113 ns to +0.447 ns, ``s3_time`` from
       -0.442 ns to +0.611 ns
     - No register
     - Combinational in the same stage
   * - R4, freshness from window bounds registered in the hit writer
       (``spc_hit_write``, ``spc_tag``)
     - T4
     - ``s1_hit_ok`` from -0.272 ns to +2.395 ns
     - 11 registers
     - See section 12.3
   * - R5, hit distance registered at beat 1 (``spc_hit_write``)
     - T5
     - ``covered`` from -0.382 ns to +0.448 ns
     - 9 registers, on the transfer clock
     - See section 12.3

The power that the changes cost was measured on the release build as a
whole, not change by change: the slice takes 17.48 mW at the workload
against 16.39 mW, for the larger cells of F1 and the ``buf_4`` port buffers
of F3, and the top's own cells 26.07 mW against 25.61 mW (section 11; run
release-2.0).

In the flow alone, which leaves ``scan_en`` free for hold repair, the setup
of paths from ``scan_en`` is not timed against the functional period. Sign-off
holds ``scan_en`` low in ``func`` and times those paths in ``shift`` at the
shift period, and with the budget counted from the mean clock arrival, over
6 ns at ss_n40C_1v60, the crossing bound into the ``sc_clk`` registers held
the repair on paths that no mode times so. The SDC applies this only when no
sign-off mode is named, and hold stays timed.

Together the RTL changes add 294 cells (3.8%) and 73 registers to the top's
own logic, 44 of them on the free-running clock and the rest behind the
crossing, transfer and ``last`` clock gates. T7 passes once F1 and F4 are in.
T6 passed before the ECO but not after it, and F5 takes it. Read addresses
launched beside the macros were not taken: the selection takes about
11.5 ns (section 4), so the launch needs an edge of its own and the latency
would become 17. Capture registers beside the hit buffers keep the macro
edge only by putting the 1.3 mm route into the nearest-hit stage (section
8.2), which is the T3 path, so in this pipeline they too need an edge of
their own and cost a cycle.

The slice's own RTL was not changed. Six changes to the edge selection, the
lane bounds, the drop counter and the queue's keep test gained 0.54 ns placed
at ss_n40C_1v60 for 823 cells (5.5%) and 198 registers, and F1 alone closes
the slice.

12.3 Latency and function
-------------------------

No change adds a register to a stub's path, so every stage of section 4
keeps its edge, and the worst case stays 16 cycles. The new registers each
hold, after every edge, a value that the earlier design formed from other
registers in the following cycle, as listed below.

.. list-table:: New registers and what they hold
   :header-rows: 1

   * - Register
     - Holds after each edge
     - Why it is the same value
   * - ``u_merge.crossing``
     - ``bx_number``
     - It loads ``bx_id`` when ``bx_valid`` is high, as ``bx_number`` does
   * - ``u_merge`` ``head_age``, ``head_old``, ``next_age``
     - The age of FIFO entries 0 and 1 against ``bx_number``, and whether
       entry 0 is more than 10 crossings old
     - The age is formed for every entry that can move to entry 0 or 1 at
       the edge, against ``bx_valid ? bx_id : crossing``, and picked by the
       same shift and load terms that pick the entry. The expiry flag uses a
       4-bit difference and an equality of the upper five bits, exact for
       every pair of 9-bit values
   * - ``u_merge`` ``nonempty``, ``several``
     - ``count != 0`` and ``count > 1``
     - Formed with the count and reset with it
   * - ``u_hit_write`` window bounds and wrap flags
     - ``crossing - 411``, ``crossing < 411`` and ``first > crossing``
     - Loaded at the edge that loads ``last``. While ``covered`` is low,
       ``span`` equals ``last - first`` and never wraps, so the freshness
       test of section 3.7 is the same as bound compares
   * - ``u_hit_write`` hit distance
     - ``crossing - last`` of the transfer cycle
     - Loaded at beat 1. Neither ``crossing`` nor ``last`` can load at that
       edge, since beats 0 and 1 are exclusive and ``last`` loads only after
       a transfer

The new registers without a reset shadow registers that have none
(``bx_number``, the FIFO entries, ``last``), and every use of them is
behind ``nonempty``, ``transfer`` or ``started``, which reset clears. In
``shift`` they are scan flops like the others. ``bx_number``'s clock gate
opens on ``scan_en`` while the crossing copy follows ``bx_valid``, and the
two differ only while both hold shift data.
