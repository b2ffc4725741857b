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
   * - r02
     - 20180f8
     - GDS, whole sign-off: 27 passed, crossings failed
     - +40.0
     - 0
     - +2.3
     - 0
     - 0
     - die 25,756 um2, 57.4% utilization
     - `r02_first_full_pass.rst`
   * - r03
     - 369a688
     - GDS, whole sign-off: SIGNOFF PASS
     - +42.7
     - 0
     - +3.2
     - 0
     - 0
     - die 25,675 um2, 57.5% utilization
     - `r03_signoff.rst`
   * - r04
     - f923646
     - GDS, whole sign-off: SIGNOFF PASS
     - +38.9
     - 0
     - +4.8
     - 0
     - 0
     - die 25,675 um2, 57.6% utilization
     - `r04_second_review.rst`
   * - r05
     - 16aa888
     - GDS, whole sign-off: SIGNOFF PASS
     - +38.2
     - 0
     - +6.1
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r05_closure.rst`
   * - r06
     - 1fcf7dc
     - release 1.0, from a clean clone: SIGNOFF PASS under ``--release``
     - +38.2
     - 0
     - +6.1
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r06_release.rst`
   * - r07
     - ab159ec
     - release 1.1, an ECO on r06's layout, from a clean clone: SIGNOFF PASS
       under ``--release``
     - +38.2
     - 0
     - +6.1
     - 0 (global route of r06)
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r07_release.rst`
