=======================================================
Run table
=======================================================

Every run that decided something is listed below, with the stage it reached
and its figures at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold). Slack is in
ns, area in um2 of standard cells without taps. A dash marks a figure that the
stage does not give.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth-lanes``
     - ``4d554a4``
     - ``spc_slice``
     - Synthesis, LANES 5, 6, 7
     - met
     - met
     - -
     - -
     - -
     - 150,827 (LANES 6)
   * - ``slice-place-1``
     - ``2fad5df``
     - ``spc_slice``
     - Global placement
     - -0.094
     - -0.094
     - -0.241 (ideal clock, no repair)
     - -
     - -
     - 188,856
   * - ``top-synth-1``
     - ``9c23617``
     - ``spc_top``
     - Synthesis
     - met
     - met
     - -
     - -
     - -
     - -
   * - ``slice-signoff-1``
     - ``5951dd3``
     - ``spc_slice``
     - GDS, whole sign-off run (FAIL: bench, structure, record)
     - +0.932
     - 0
     - +0.006 (shift), +0.106 (func)
     - 2,152 tracks over the adjusted capacity, none short of raw tracks
     - 0
     - 191,401
   * - ``top-place-1``
     - ``bcd48a1``
     - ``spc_top``
     - Global placement
     - -8.945
     - -1744
     - -
     - -
     - -
     - -
   * - ``top-place-3``
     - ``0cca4dd``
     - ``spc_top``
     - Global placement
     - +0.589
     - 0
     - +0.001
     - -
     - -
     - -
   * - ``top-route-1``
     - ``0cca4dd``
     - ``spc_top``
     - Detailed route (flow's timing)
     - +0.516
     - 0
     - +0.086
     - 276 gcell edges over the adjusted capacity
     - 0
     - -
   * - ``bench-1``
     - ``1f1485c``
     - both
     - Testbench on RTL, 9 runs pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``slice-signoff-2``
     - ``69fdb45``
     - ``spc_slice``
     - Whole sign-off run, SIGNOFF PASS
     - +0.932
     - 0
     - +0.006 (shift), +0.106 (func)
     - 0 router violations
     - 0
     - 191,401
   * - ``top-signoff-1``
     - ``4998c29``
     - ``spc_top``
     - Whole sign-off run, FAIL on electrical alone
     - +0.230
     - 0
     - +0.107
     - 267 gcell edges over the adjusted capacity
     - 0
     - 182,700
   * - ``flat-timing-1``
     - ``7e9109d``
     - both
     - Flat timing on the final netlists and parasitics
     - +0.230
     - 0
     - +0.013
     - -
     - -
     - -
   * - ``top-eco-1``
     - ``7b18ca9``
     - ``spc_top``
     - ECO with repeaters, three sign-off checks, FAIL on port skew (0.845 ns)
     - +0.261
     - 0
     - +0.107
     - -
     - -
     - -
   * - ``top-eco-2``
     - ``5833c87``
     - ``spc_top``
     - ECO with clones, whole sign-off run PASS, slice clock pins 0.261 ns apart (own check FAIL)
     - +0.153
     - 0
     - +0.107
     - 267 gcell edges over the adjusted capacity
     - 0
     - 183,143
   * - ``slice-signoff-3``
     - ``fe8a63f``
     - ``spc_slice``
     - Rebuilt from an empty build folder, whole sign-off run, SIGNOFF PASS
     - +0.932
     - 0
     - +0.006 (shift), +0.106 (func)
     - 0 router violations
     - 0
     - 191,401
   * - ``top-signoff-3``
     - ``7c1b626``
     - ``spc_top``
     - ECO with balanced slice clock pins, whole sign-off run PASS, own checks pass
     - +0.148 (flat +0.147)
     - 0
     - +0.099 (flat +0.014)
     - 267 gcell edges over the adjusted capacity
     - 0
     - 183,143
   * - ``bench-2``
     - ``b4d13d7``
     - ``both``
     - Testbench phases for surviving mutants, bench and mutants pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make-signoff-1``
     - ``8ce3c6f``
     - ``both``
     - make signoff from a clean checkout, both levels SIGNOFF PASS, own checks pass
     - +0.148
     - 0
     - +0.099
     - -
     - 0
     - -
   * - ``top-scan-1``
     - ``11c40d7``
     - ``spc_top``
     - Slice chains spread in layout, whole sign-off run, FAIL on equiv and rtl
     - +0.532
     - 0
     - +0.106
     - -
     - 0
     - 179,980
   * - ``top-signoff-4``
     - ``38e5c8b``
     - ``spc_top``
     - Chains joined in RTL, whole sign-off run PASS, flat timing FAIL (setup -0.384 on rst_n)
     - +0.086 (flat -0.384)
     - 0
     - +0.109 (flat +0.007)
     - 0 router violations
     - 0
     - 177,230
   * - ``make-signoff-2``
     - ``38e5c8b``
     - ``both``
     - make signoff from a clean checkout, FAIL on flat timing and on the record check
     - +0.086 (flat -0.384)
     - 0
     - +0.109
     - -
     - 0
     - 177,230
   * - ``slice-views-1``
     - ``faf4e92``
     - ``spc_slice``
     - Views from the slice's own parasitics, before and after
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``width-removal-1``
     - ``2343ea9``
     - ``spc_slice``
     - Seed width removed, bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``slice-utilization-1``
     - ``ef769d3``
     - ``spc_slice``
     - Outline from measured growth, routed at 54.2%
     - +0.704
     - 0
     - +0.114
     - -
     - 0
     - 183,367
   * - ``top-congestion-1``
     - ``f1b5a49``
     - ``spc_top``
     - Global route on the corrected views: FAIL, then level balance and held port buffers
     - +0.233
     - 0
     - +0.094
     - 17 edges, 1 track each
     - 0
     - -
   * - ``top-gaps-1``
     - not committed
     - ``spc_top``
     - SRAM gaps from the facing pins, setup miss on hit buffer reads, not adopted
     - -0.421
     - -
     - +0.106
     - 62 edges
     - -
     - -
   * - ``top-gaps-2``
     - not committed
     - ``spc_top``
     - Global route, gaps beside the tables from the read data, overflow moved to the right pair, not adopted
     - +0.181
     - 0
     - +0.120
     - 261 edges
     - -
     - -
   * - ``top-gaps-3``
     - not committed
     - ``spc_top``
     - Global route, met5 closed over the SRAM row, gaps clear and band over, not adopted
     - +0.130
     - 0
     - +0.122
     - 104 edges
     - -
     - -
   * - ``slice-signoff-5``
     - ``2a79736``
     - ``spc_slice``
     - Whole sign-off run with record, PASS
     - +0.809
     - 0
     - +0.037
     - 0 router violations
     - 0
     - 183,367
   * - ``top-signoff-5``
     - ``2a79736``
     - ``spc_top``
     - Whole sign-off run with record, FAIL on IR feed points only
     - +0.252
     - 0
     - +0.113
     - 0 router violations
     - 0
     - 191,985
   * - ``make-signoff-3``
     - ``28fc706``
     - ``both``
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, own checks PASS
     - +0.252 (flat +0.253)
     - 0
     - +0.113 (flat +0.096)
     - -
     - 0
     - 191,985
   * - ``top-gaps-4``
     - not committed
     - ``spc_top``
     - Final stage, no rows in the gaps beside the hit buffers, SRAM outputs over their limit, not adopted
     - +0.252
     - 0
     - +0.101
     - 13 edges
     - -
     - -
   * - ``top-eco-3``
     - ``693df07``
     - ``spc_top``
     - Final stage, level balance with one size, chained buffers out of the worst routed path
     - +0.102
     - 0
     - +0.104
     - 176 edges
     - 0 router violations
     - -
   * - ``rebudget-1``
     - ``693df07``
     - ``spc_slice``
     - Whole sign-off run with record on the rebudgeted ports, PASS
     - +1.077
     - 0
     - +0.089
     - 0 router violations
     - 0
     - 184,500
   * - ``rebudget-1``
     - ``693df07``
     - ``spc_top``
     - Whole sign-off run with record on the rebuilt slice views, PASS; own checks PASS
     - +0.115 (flat +0.116)
     - 0
     - +0.119 (flat +0.114)
     - 176 edges
     - 0
     - 179,210
   * - ``bench-netlist-1``
     - ``59a01b2``
     - ``both``
     - Testbench on the final netlists of both levels, 12 runs PASS, latency 16 cycles
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release-1.0``
     - ``cdf12ca``
     - ``spc_slice``
     - Sign-off release run, SIGNOFF PASS, 297 s
     - +1.077
     - 0
     - +0.089
     - 0 router violations
     - 0
     - 184,501
   * - ``release-1.0``
     - ``cdf12ca``
     - ``spc_top``
     - Sign-off release run, SIGNOFF PASS, 823 s
     - +0.115
     - 0
     - +0.119
     - 176 edges
     - 0
     - 179,212
   * - ``make-signoff-4``
     - ``cdf12ca``
     - ``both``
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, own checks PASS, 1,166 s
     - +0.115 (flat +0.116)
     - 0
     - +0.119 (flat +0.114)
     - -
     - 0
     - -
   * - ``mutants-1``
     - working tree after ``4112e20``
     - ``both``
     - Mutant checks and proofs of the release 1.0 survivors
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make-signoff-5``
     - ``6b38401``
     - ``both``
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, own checks PASS, 1,466 s
     - +0.248 (flat +0.247)
     - 0
     - +0.105 (flat +0.105)
     - 26 edges
     - 0
     - -
   * - ``release-1.1``
     - ``6b38401``
     - ``spc_slice``
     - Sign-off release run, SIGNOFF PASS, 309 s
     - +1.077
     - 0
     - +0.089
     - 0 router violations
     - 0
     - 184,501
   * - ``release-1.1``
     - ``6b38401``
     - ``spc_top``
     - Sign-off release run, SIGNOFF PASS, 1,013 s
     - +0.248
     - 0
     - +0.105
     - 26 edges
     - 0
     - 185,522
   * - ``release-1.2-base``
     - ``c9e8178``
     - ``spc_slice``
     - Sign-off with spare cells, SIGNOFF PASS
     - +0.922
     - 0
     - +0.090
     - 0 router violations
     - 0
     - 184,346
   * - ``release-1.2-base``
     - ``c9e8178``
     - ``spc_top``
     - Sign-off with spare cells, SIGNOFF PASS, own checks PASS
     - +0.506 (flat +0.505)
     - 0
     - +0.102 (flat +0.102)
     - 11 edges
     - 0
     - 193,576
   * - ``release-1.2``
     - ``c6453de``
     - ``both``
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, own checks PASS, 1,701 s
     - +0.506 (flat +0.505)
     - 0
     - +0.102 (flat +0.102)
     - 11 edges
     - 0
     - -
   * - ``release-1.2``
     - ``c6453de``
     - ``spc_slice``
     - Sign-off release run, SIGNOFF PASS, 310 s
     - +0.922
     - 0
     - +0.090
     - 0 router violations
     - 0
     - 184,346
   * - ``release-1.2``
     - ``c6453de``
     - ``spc_top``
     - Sign-off release run after the metal-only ECO, SIGNOFF PASS, 954 s
     - +0.506
     - 0
     - +0.102
     - 11 edges
     - 0
     - 193,576
   * - ``power-1``
     - ``c6453de``
     - ``both``
     - Power breakdown of the release 1.2 sign-off runs: slice 25.98 mW, top 200.08 mW, top's own cells 24.17 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``power-2``
     - ``86aa656``
     - ``both``
     - Sign-off power checks of the builds of the power measures: slice 16.39 mW, top's own cells 23.72 mW (build b8)
     - +0.386 (b8, sign-off)
     - 0
     - +0.109
     - 9 edges
     - -
     - -
   * - ``release-1.3``
     - ``4dc345e``
     - ``both``
     - make signoff from a clean clone, SIGNOFF PASS at both levels, own checks PASS, 1,556 s
     - +0.386 (flat +0.384)
     - 0
     - +0.109 (flat +0.102)
     - 9 edges
     - 0
     - -
   * - ``release-1.3``
     - ``4dc345e``
     - ``spc_slice``
     - Sign-off release run, SIGNOFF PASS, 271 s
     - +0.824
     - 0
     - +0.094
     - 0 router violations
     - 0
     - 170,365
   * - ``release-1.3``
     - ``4dc345e``
     - ``spc_top``
     - Sign-off release run, SIGNOFF PASS, 1,001 s
     - +0.386
     - 0
     - +0.109
     - 9 edges
     - 0
     - 196,737
   * - ``scan-balance-1``
     - ``ff516c7``
     - ``spc_top``
     - Sign-off timing, chains balanced, before the ECO changes
     - +0.042
     - 0
     - +0.109
     - 9 edges
     - 0
     - -
   * - ``duty-1``
     - ``18277a8``
     - ``spc_top``
     - Flat check of the half-cycle paths at the high phase bound, release
       1.3 and 1.4 layouts
     - +0.090 (half cycle)
     - 0
     - +5.834 (half cycle)
     - -
     - -
     - -
   * - ``top-eco-4``
     - ``24dd74c``
     - ``spc_top``
     - Sign-off after the ECO changes, SIGNOFF PASS
     - +0.092
     - 0
     - +0.079
     - 8 edges
     - 0
     - 200,159
   * - ``cold-corner-1``
     - ``24dd74c``
     - both
     - Setup at ss_n40C_1v60 (top, slice) and ss_n40C_1v76 (top, slice)
     - -1.800, -0.861; +0.705, +0.908
     - -867.0, -52.0; 0
     - -
     - -
     - -
     - -

   * - ``make-signoff-8``
     - ``af6cad6``
     - both
     - make signoff from a clean clone, SIGNOFF PASS at both levels, own checks PASS, 2,291 s
     - +0.092 (flat +0.090)
     - 0
     - +0.079 (flat +0.079)
     - 8 edges
     - 0
     - -
   * - ``release-1.4``
     - ``af6cad6``
     - ``spc_slice``
     - Sign-off release run, SIGNOFF PASS, 303 s
     - +0.824
     - 0
     - +0.094
     - 0 router violations
     - 0
     - 170,365
   * - ``release-1.4``
     - ``af6cad6``
     - ``spc_top``
     - Sign-off release run, SIGNOFF PASS, 991 s
     - +0.092
     - 0
     - +0.079
     - 8 edges
     - 0
     - 200,159

   * - ``cold-closure-1``
     - ``b522069``
     - ``spc_slice``
     - Sign-off, build 2 of the record (timing at five corners)
     - +1.020 (+0.584 at ss_n40C_1v60)
     - 0
     - +0.097
     - -
     - -
     - -
   * - ``cold-closure-1``
     - ``b522069``
     - ``spc_top``
     - Sign-off, build 19 of the record, SIGNOFF PASS
     - +0.951 (+0.226 at ss_n40C_1v60)
     - 0
     - +0.064
     - 8 edges
     - 0
     - 216,260

   * - ``release-2.0``
     - ``511ac24``
     - ``spc_slice``
     - Sign-off release run, SIGNOFF PASS, 243 s
     - +1.058 (+0.486 at ss_n40C_1v60)
     - 0
     - +0.089
     - 0 router violations
     - 0
     - 180,033
   * - ``release-2.0``
     - ``511ac24``
     - ``spc_top``
     - Sign-off release run, SIGNOFF PASS, 818 s
     - +0.951 (+0.226 at ss_n40C_1v60)
     - 0
     - +0.064
     - 8 edges
     - 0
     - 216,260

   * - ``stub-flow-1``
     - ``a378de1``
     - ``spc_top``
     - Global route, circular merger FIFOs, failed on congestion
     - -0.098 placed at ss_n40C_1v60
     - -
     - -
     - 1,773 edges
     - -
     - -
   * - ``stub-flow-1``
     - ``6f2f395``
     - ``spc_top``
     - Final, shift merger FIFOs with drops at the step
     - -0.002 at ss_n40C_1v60 (flow)
     - -0.002
     - +0.057
     - 12 edges
     - 0 router violations
     - -

   * - ``release-2.1``
     - ``67fa019``
     - ``spc_slice``
     - Sign-off, SIGNOFF PASS
     - +0.872 (+0.351 at ss_n40C_1v60)
     - 0
     - +0.090
     - 0 router violations
     - 0
     - 178,640
   * - ``release-2.1``
     - ``67fa019``
     - ``spc_top``
     - Sign-off, SIGNOFF PASS
     - +0.761 (+0.142 at ss_n40C_1v60)
     - 0
     - +0.056
     - 12 edges
     - 0
     - 226,510
   * - ``release-2.2``
     - ``5e27067``
     - ``spc_top``
     - ECO on the release 2.1 routed database, the flow's extraction
     - +0.186 (+0.029 at ss_n40C_1v60; hand-off flat +0.043 there)
     - 0
     - +0.057
     - 12 edges (release 2.1 global route)
     - 0 router violations
     - -
   * - ``release-2.2``
     - ``5e27067``
     - ``spc_slice``
     - Sign-off, SIGNOFF PASS
     - +0.872 (+0.351 at ss_n40C_1v60)
     - 0
     - +0.090
     - 0 router violations
     - 0
     - 178,638
   * - ``release-2.2``
     - ``5e27067``
     - ``spc_top``
     - Sign-off, SIGNOFF PASS
     - +0.750 (+0.118 at ss_n40C_1v60)
     - 0
     - +0.056
     - 12 edges
     - 0
     - 226,443
   * - ``release-2.3``
     - ``b901142``
     - ``spc_slice``
     - Sign-off, SIGNOFF PASS, layout of release 2.2
     - +0.872 (+0.351 at ss_n40C_1v60)
     - 0
     - +0.090
     - 0 router violations
     - 0
     - 178,638
   * - ``release-2.3``
     - ``b901142``
     - ``spc_top``
     - Sign-off, SIGNOFF PASS, layout of release 2.2
     - +0.750 (+0.118 at ss_n40C_1v60)
     - 0
     - +0.056
     - 12 edges
     - 0
     - 226,443

The records of these runs stand beside this table.
