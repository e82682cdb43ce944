Runs
====

One row per flow run that decided something, with the change that it tried and what that gained.
Slack is at SS with 5% derates and 30 ps setup
uncertainty, ideal clocks before the clock tree. Hold before the tree is at FF with ideal clocks.
Area is the standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Change and gain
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
     - first flow pass, eight-lane sampler: 83,497 cells, far over the plan, so the sampler went to four lanes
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
     - trial synthesis at DOT_WIDTH 32: 941 failing endpoints at -84 ps set the pipelining of softmax and sampler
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
     - pipelined softmax and sampler: placement met timing (+0.1 ps) and repair found 15 endpoints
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
     - first own tree with SRAM taps: unit means 60 ps apart, setup -92 ps, which set the RTL changes of run 3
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
     - dot product, requantizer, selection and egress reworked: placement +18.1 ps with nothing to repair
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
     - same tree script on run 3: -12.1 ps and 12,107 hold buffers from unbalanced gated subtrees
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
     - global route without repair: -36 ps on global-route parasitics, so repair moved into this stage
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
     - first balancing of early subtrees, target taken again each round: -3.1 ps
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
     - repair at global route on run 4's tree: +4.5 ps, route stopped in favour of run 5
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
     - balancing to a fixed 95th percentile: hold buffers from 12,107 to 3,662, setup +0.6 ps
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
     - repair with global-route parasitics: +5.1 ps, no overflow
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
     - first clean route (3.7 h): extraction showed -15.0 ps at one endpoint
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
     - threshold swaps on 11 cells: +8.3 ps with every wire kept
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
     - first full sign-off: hold -0.46 ps and IR 6.6% open, patches lost by the ECO's extraction
     - +8.3
     - 0.0
     - -0.46
     - 0
     - 29,983 in signoff, patches lost
     - 11,539 (50.5%)
     - ``07_signoff_run5.rst``
   * - 6a
     - ``f9635c6``
     - placement
     - frozen outline, hold margins raised, upright north SRAMs: placement +31.7 ps
     - +31.7
     - 0.0
     -
     - not run
     - not routed
     - 10,584 (48.5%)
     - ``08_run6.rst``
   * - 6a
     - ``f9635c6``
     - clock tree
     - SRAM target 70 ps: the north SRAMs' clock pins, 84 um from the band, arrived up to 33 ps late (offset 61.1 ps), so the tree was stopped
     - -10.4
     - -0.135
     - +2.5
     - not run
     - not routed
     - 10,584 before the tree
     - ``08_run6.rst``
   * - 6
     - ``6db1ca3``
     - placement
     - north SRAMs mirrored so their clock and control pins face the band
     - +2.5
     - 0.0
     -
     - not run
     - not routed
     - 10,723 (49.1%)
     - ``08_run6.rst``
   * - 6
     - ``6db1ca3``
     - clock tree
     - SRAM target 80 ps: every SRAM within 6 ps of it, offset 74.3 ps at FF; 3,860 hold buffers
     - -2.3
     - -0.005
     - +9.0
     - not run
     - not routed
     - 11,696 (53.6%)
     - ``08_run6.rst``
   * - 6
     - ``f9635c6``, ``6db1ca3``
     - global route
     - repair with a 12 ps hold margin: +4.8 ps, hold +9.5 ps at FF, offset 78.3 ps, no overflow
     - +4.8
     - 0.0
     - +9.5
     - 0
     - routing
     - 11,735 (53.8%)
     - ``08_run6.rst``
   * - 6
     - ``f9635c6``
     - detailed route
     - markers logged each pass: three full passes are 80% of 2.9 h, markers gather in the stream band's west end; clean
     - +1.6
     - 0.0
     - +2.2
     - 0
     - 0
     - 11,735 (53.8%)
     - ``08_run6.rst``
   * - 6
     - ``dce8cc3``
     - ECO and fill
     - no setup swap needed; a one-buffer hold ECO made the router route every net again, so it was stopped
     - +1.6
     - 0.0
     - +2.2
     - 0
     - 0
     - 11,735 (53.8%)
     - ``08_run6.rst``
   * - 6
     - ``dce8cc3`` final views
     - sign-off, extracted
     - timing and IR drop (1.66%) pass; one register clock pin at 117.6 ps of slew
     - +4.0
     - 0.0
     - +4.5
     - 0
     - 0
     - 11,735 (53.8%)
     - ``09_signoff_run6.rst``
   * - 7
     - ``06a1546``
     - clock tree
     - leaf drivers moved to the median of their registers and stray registers to a near leaf: worst clock-pin slew at TT 46.2 ps (run 6's tree: 114.5 ps over the corners)
     - -4.0
     - 0.0
     - +8.5
     - 0 (estimate)
     - not routed
     - 11,690 (53.6%)
     - ``10_run7.rst``
   * - 7
     - ``06a1546``
     - global route
     - same placement as run 6: no overflow, clock-pin slew 41.6 ps at TT, SRAM offset 77.7 ps at FF
     - +4.8
     - 0.0
     - +12.0
     - 0
     - not routed
     - 11,697 (53.6%)
     - ``10_run7.rst``
   * - 7
     - ``06a1546``
     - detailed route, ECO and fill
     - routed clean in 2 h 47 min (run 6: 2 h 55 min), markers where run 6 had them; four SLVT swaps took setup from -0.6 to +6.3 ps; no hold ECO needed
     - +6.3
     - 0.0
     - +2.3
     - 0
     - 0
     - 11,697 (53.6%)
     - ``10_run7.rst``
   * - 7
     - ``4867235`` final views
     - sign-off, extracted
     - SIGNOFF PASS with an empty pending list: clock-pin slew 31.9 ps at TT (run 6: 117.6 ps), IR drop 1.66%
     - +6.7
     - 0.0
     - +2.3
     - 0
     - 0
     - 11,697 (53.6%)
     - ``11_signoff_run7.rst``
   * - 7
     - ``227f14f`` final views
     - release sign-off
     - ``--release`` with the record: SIGNOFF PASS, all seven faults of the own checks caught, figures within 2% of the record
     - +6.7
     - 0.0
     - +2.3
     - 0
     - 0
     - 11,697 (53.6%)
     - ``11_signoff_run7.rst``
   * - 8 (trial)
     - ``f97a3af``
     - hold ECO with buffers, stopped
     - 28 hold buffers on run 7's routed database with an incremental route: each pass took 35 to 37 min, 2,993 markers after pass 1, DRT-1231 stopped it twice; stopped after 2 h 11 min
     - +6.3
     - 0.0
     - +2.3
     - 0
     - 2,993 (router)
     - 11,697 (53.6%)
     - ``12_run8.rst``
   * - 8
     - ``d68b283``
     - hold ECO with threshold swaps, final views
     - 24 cells on the hold paths under 10 ps swapped to their RVT twins, no wire moved: hold at FF from +2.3 to +7.7 ps, setup unchanged
     - +6.3
     - 0.0
     - +7.7
     - 0
     - 0
     - 11,697 (53.6%)
     - ``12_run8.rst``
   * - 8
     - ``614fc9f`` final views
     - sign-off, extracted
     - SIGNOFF PASS with an empty pending list; hold at FF +10.0 ps (run 7: +2.3 ps), every other figure as in run 7
     - +6.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 11,697 (53.6%)
     - ``13_signoff_run8.rst``
   * - 8
     - ``c9487cd`` final views
     - release sign-off
     - ``--release`` with the record: SIGNOFF PASS, all seven faults of the own checks caught, figures within 2% of the record
     - +6.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 11,697 (53.6%)
     - ``13_signoff_run8.rst``
   * - 9
     - ``e59c811``
     - hold ECO with buffers, route session with the other nets held, final views
     - the 24 swaps of run 8, then buffers on the two endpoints still under 10 ps; the four changed nets routed in 63 s with every other net held as special wires, all 76,415 held nets unchanged: hold at FF +10.1 ps in the flow, setup unchanged, stage 6 min
     - +6.3
     - 0.0
     - +10.1
     - 0
     - 0
     - 11,697 (53.6%)
     - ``14_run9.rst``
   * - 9
     - ``297bb35`` final views
     - sign-off, extracted
     - SIGNOFF PASS with an empty pending list; hold at FF +10.05 ps on a softmax scan link (run 8: +10.0 ps from ``scan_in[7]``, now buffered), every other figure as in run 8
     - +6.7
     - 0.0
     - +10.1
     - 0
     - 0
     - 11,697 (53.6%)
     - ``14_run9.rst``
   * - 9
     - ``f5fc457`` final views
     - release sign-off
     - ``--release`` with the record: SIGNOFF PASS, all seven faults of the own checks caught, figures within 2% of the record
     - +6.7
     - 0.0
     - +10.1
     - 0
     - 0
     - 11,697 (53.6%)
     - ``14_run9.rst``
   * - 9 (probe)
     - ``e59c811``
     - hold ECO route session with 28 buffers, stopped by its check
     - run 8's 28 buffers without swaps, 56 nets routed with the other nets held: two M2 shorts against held nets stayed through 65 passes (3 h 13 min), pin access 19.5 min; the session stopped as it must
     - +6.3
     - 0.0
     - not timed
     - 0
     - 2 (router)
     - 11,697 (53.6%)
     - ``14_run9.rst``
   * - 9 (rebuild)
     - ``e59c811`` to ``4912e5f``
     - whole flow in a fresh folder, final views
     - every stage from synthesis again, with perf samples of the detailed route: run 9 byte for byte (global route 48 bytes apart with the same DEF and guides; GDS equal by KLayout's comparison); the router's time is in spacing costs, its DRC engine near 1%
     - +6.3
     - 0.0
     - +10.1
     - 0
     - 0
     - 11,697 (53.6%)
     - ``14_run9.rst``
   * - 10 (first tree)
     - ``950fcc7``
     - clock tree, stopped in global route
     - the ingress repair from synthesis (67,258 cells, placement +24 ps); the tree stage left the reset synchronizer's first stage 92 um from its leaf driver, 64.4 ps of clock slew at TT, so the tree stage moves it beside the second stage first
     - +2.1
     - 0.0
     - +9.9
     - not run
     - not routed
     - not measured
     - ``15_run10.rst``
   * - 10
     - ``ee2f346``
     - final views
     - tree stage with the synchronizer's stages together (worst clock slew 41.6 ps), global route without overflow, detailed route clean after eight passes (2 h 30 min), hold ECO of 18 swaps and two routed buffers
     - +10.5
     - 0.0
     - +10.0
     - 0
     - 0
     - 11,826 (54.2%)
     - ``15_run10.rst``
   * - 10
     - ``2887ea9`` final views
     - sign-off, extracted
     - SIGNOFF PASS with an empty pending list; setup +4.0 ps on an input path from ``m_axis_tready`` (the flow read +10.5 ps), port register skew 18.8 ps (run 9: 46.4 ps)
     - +4.0
     - 0.0
     - +10.0
     - 0
     - 0
     - 11,826 (54.2%)
     - ``15_run10.rst``
   * - 10 (rebuild)
     - ``6c52ee5``
     - whole flow on a new machine, final views
     - every stage from synthesis again in an empty folder: run 10 byte for byte (final database, netlist and views; SPEF apart from its date), the same router markers pass by pass in 1 h 16 min against 2 h 30 min
     - +10.5
     - 0.0
     - +10.0
     - 0
     - 0
     - 11,826 (54.2%)
     - ``15_run10.rst``
   * - 10
     - ``cfa2166`` rebuilt final views
     - release sign-off
     - ``--release``: SIGNOFF PASS, all seven faults of the own checks caught, figures within 2% of the record; the 6.5 ps between the flow's and sign-off's setup traced to the port budget's reference register
     - +4.0
     - 0.0
     - +10.0
     - 0
     - 0
     - 11,826 (54.2%)
     - ``15_run10.rst``
   * - 10 (second rebuild)
     - ``1228d72``
     - whole flow on another new machine, release sign-off
     - the bench's reset case with four mid-cell resets (no RTL or flow input changed); run 10 byte for byte again, detailed routing 1 h 20 min; ``--release``: SIGNOFF PASS, gate-level runs of the new case on both netlists, figures within 2% of the record
     - +4.0
     - 0.0
     - +10.0
     - 0
     - 0
     - 11,826 (54.2%)
     - ``15_run10.rst``
