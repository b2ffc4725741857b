====
Runs
====

Each row is one run of the flow on committed sources. Slack is in ps at SS
(setup) and at FF (hold) unless the row says otherwise. Figures that rest on
the SRAM views are estimates. A record follows each run that decided
something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 0310982
     - placement, repair (ideal clocks)
     - +49.6
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - core 191.3 x 127.4 um, 54.3% utilization
     - `r01_trial_placement.rst`
