Runs
====

One row per flow run that decided something. Slack is at SS with 5% derates and 30 ps setup
uncertainty, ideal clocks before the clock tree. Hold before the tree is at FF with ideal clocks.
Area is the standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 0
     - before ``f1ef9c5``
     - placement
     - -88.1
     - -20.1
     - -13.2
     - 0 (estimate)
     - not routed
     - 13,239
     - first flow pass on an eight-lane sampler, 83,497 cells; superseded, no record
   * - 1
     - ``e6965b9``
     - placement
     - -84.2
     - -14.9
     - -14.8
     - not run
     - not routed
     - 11,017
     - ``01_trial_placement.rst``
   * - 2
     - ``68186b7``
     - placement
     - +0.1
     - 0.0
     - -14.2
     - not run
     - not routed
     - 10,572
     - ``02_placement_after_pipelining.rst``
   * - 2
     - ``68186b7``
     - clock tree
     - -92.2
     - -1.5
     - -0.6
     - not run
     - not routed
     - 10,572 before the tree
     - ``03_clock_tree.rst``
   * - 3
     - ``e45c459``
     - placement
     - +18.1
     - 0.0
     - -15.0
     - not run
     - not routed
     - 10,578
     - ``04_run3.rst``
   * - 3
     - ``e45c459``
     - clock tree
     - -12.1
     - -0.012
     - -3.5
     - not run
     - not routed
     - 10,578 before the tree
     - ``04_run3.rst``
   * - 3
     - ``e45c459``
     - global route
     - -36.0
     - -2.55
     - -4.4
     - 0
     - not routed
     - 12,109
     - ``04_run3.rst``
   * - 4
     - uncommitted first balance script on ``e45c459``'s placement
     - clock tree
     - -3.1
     - -0.003
     - -0.5
     - not run
     - not routed
     - 10,578 before the tree
     - ``05_balanced_tree.rst``
   * - 4
     - uncommitted first balance script on ``e45c459``'s placement
     - global route
     - +4.5
     - 0.0
     - +8.0
     - 0
     - detailed routing stopped
     - 11,731 (51.3%)
     - ``05_balanced_tree.rst``
   * - 5
     - ``2dbeeed`` on ``e45c459``'s placement
     - clock tree
     - +0.6
     - 0.0
     - -1.3
     - not run
     - not routed
     - 10,578 before the tree
     - ``05_balanced_tree.rst``
   * - 5
     - ``2dbeeed`` on ``e45c459``'s placement
     - global route
     - +5.1
     - 0.0
     - +8.0
     - 0
     - routed
     - 11,539 (50.5%)
     - ``05_balanced_tree.rst``
   * - 5
     - ``2dbeeed``
     - detailed route
     - -15.0
     - -0.015
     - +2.1
     - 0
     - 0
     - 11,539 (50.5%)
     - ``06_run5_route.rst``
   * - 5
     - ``0b143ba`` ECO on ``2dbeeed``'s route
     - ECO and fill
     - +8.3
     - 0.0
     - +2.1
     - 0
     - 0
     - 11,539 (50.5%)
     - ``06_run5_route.rst``
   * - 5
     - ``0b143ba`` final views
     - sign-off, extracted
     - +8.3
     - 0.0
     - -0.46
     - 0
     - 29,983 in signoff, patches lost
     - 11,539 (50.5%)
     - ``07_signoff_run5.rst``
