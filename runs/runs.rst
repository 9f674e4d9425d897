Runs
====

One row per run that decided something. Slack is in ps at SS with 5% derates and 32 ps of
setup uncertainty; hold is at FF. Area is the core area. A dash means the stage did not give the
figure.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 9 9 8 9 8 12 7

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 1b91d06
     - synthesis, four sizes
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_first_synthesis.rst
   * - r02
     - 1b91d06
     - global placement, scan stitched
     - +26.9
     - 0
     - -
     - 0.0998
     - -
     - 21,171
     - r02_trial_placement.rst
