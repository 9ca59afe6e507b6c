=======================================================
Runs top-place-1 to top-place-3: the top's placed timing
=======================================================

The top was placed three times on its designed floorplan (2943.08 um by
1860.48 um), each at ss_100C_1v60 with scan flops, clock gates, 5% OCV and
0.37 ns setup uncertainty, against the placed slice abstract.

top-place-1 (commit ``bcd48a1``) missed the clock by 8.945 ns, with a total
negative slack of -1744 ns. Two causes stood out in the paths::

    u_cfg.access_addr[1]$_DFF_P_/Q                        1.058
    ... 35 repair buffers over about 2 mm ...
    u_slice1/cfg_addr[1]                                 20.584
    slack                                                -8.945

One register fed both the table access and the four slices, and 785
endpoints in the merger failed because its selection logic, about 11.5 ns of
cells, drove the SRAM address pins in the same cycle. The RTL took the
stage that the latency plan held in reserve: the selection is registered
beside the merger, the nearest hit uses zone-relative 6- and 7-bit
distances, and the slice register bus has its own registers with one stage
each way (commit ``867cb79``).

top-place-2, on the new RTL with the old flow, still gave -5.600 ns. The
legalizer kept every cell out of placement regions that it did not belong to,
and the repair buffers inserted inside the band were moved up to 1.4 mm.
Before legalizing, each buffer and inverter now joins the region it stands
in, and repair_timing follows repair_design at placement.

.. list-table:: Effect of each change at placement, RTL of commit 9c23617
   :header-rows: 1

   * - Flow
     - WNS (ns)
     - TNS (ns)
     - Buffers and inverters
   * - repair_design only
     - -7.575
     - -2452
     - 10,075
   * - repair_timing added
     - -9.523
     - -1784
     -
   * - Buffers joined to their region
     - -2.332
     - -644
     -
   * - Both
     - -0.294
     - -13.2
     - 8,199

top-place-3 (commit ``0cca4dd``), with both changes on the new RTL, placed
with a worst slack of +0.589 ns and no negative slack. The 0.5 ns maximum
transition that stands in for the SRAM pins' unmeetable limit costs about
0.6 ns and 4,400 buffers by a trial at 1.5 ns, and is kept.

The worst paths of the nearest-hit stage (design review R9) run from
``u_tag.s2_module[14]`` through five full adders, the distance to the
adjacent upper zone, into ``u_time_ofs`` address 0, with +0.682 ns placed,
+0.560 ns after the clock tree and +0.516 ns routed. The hit buffer read at
the falling edge into the tagger's capture registers, -1.62 ns in
top-place-1, is met since.
