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

The records of these runs stand beside this table.
