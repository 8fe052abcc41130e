Runs
====

One row per flow run that decided something. Slack is at SS (0.63 V, 100 C) in mode func, with 5% derates, 10% on
the macros and 38 ps of setup uncertainty. Before the clock tree the clocks are ideal, so hold is not judged yet.
Overflow and DRC are blank until routing.

.. list-table::
   :header-rows: 1
   :widths: 6 12 16 9 9 10 8 8 10 12

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - arbiter loop (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 01
     - 5409af5
     - detailed placement, repair_design only
     - -698
     - -410.8
     - 1,620 (bound 1,000)
     - not judged
     -
     -
     - die 224.64 x 112.32 um, cells 5,772 um2, 55.2%
   * - 02
     - f8ba51e
     - timing repair after placement
     - +0.4
     - 0
     - 929 (bound 1,000)
     - not judged
     -
     -
     - die 233.28 x 116.64 um, cells 5,959 um2, 51.9%
   * - 03
     - f5c0de5
     - clock tree, then global route stopped with overflow
     - -171
     - -436.6
     - not reported
     - +10 (FF, 3,738 buffers)
     - 23,410 (first pass)
     -
     - as run 02
   * - 04
     - a0a59f8
     - timing repair after placement
     - +0.2
     - 0
     - 928 (bound 1,000)
     - not judged
     -
     -
     - die 233.28 x 116.64 um, cells 5,958 um2, 51.9%
   * - 05
     - 897af42
     - clock tree with balanced levels, repair
     - -150
     - -247.0
     - not reported
     - +10 (FF, 3,505 buffers)
     -
     -
     - as run 04
   * - 06
     - b3c2a91 and the floorplan of 507773a
     - clock tree, global-route probes
     - -174 after the tree
     - -70.6
     - 929 after placement
     - +10 (FF, 3,584 buffers)
     - 17,000 (first pass)
     -
     - die 233.28 x 116.64 um, cells 6,056 um2, 52.2%
   * - 07
     - 507773a
     - placement, tree stopped
     - +0.3
     - 0
     - 931 after placement
     - not judged
     -
     -
     - cells 6,060 um2, 52.2%
   * - 08
     - 507773a, routing stages of 9756ff4
     - detailed route, final without the ECO, first sign-off groups
     - -76.8 (extracted)
     - -3.62
     - 1,511 against 1,464 required (clock latency included)
     - -82.9 (SS, scan inputs)
     - 0 after 30 iterations
     - 0
     - cells 6,132 um2 placed, 52.5%
   * - 09
     - 9756ff4
     - port buffers, routing, timing ECO, GDS, full sign-off
     - -49.6 (sign-off)
     - -0.82
     - misses by 49.6
     - -62.4 (SS), -26.7 (FF)
     - 0
     - 0
     - cells 6,201 um2 placed (52.8%), 55.5% final
   * - 11
     - ace88e3, c18eec5
     - frozen outline, global and detailed route (trial, tree broken)
     - -4.8 (global route)
     - -0.01
     - 2.6 after placement
     - -5.4 (global route)
     - 0
     - 0
     - die 235.44 x 117.72 um, 51.6% after placement
   * - 12
     - 84dd733, cb4fd6c
     - ``make signoff`` from a clean checkout: GDS, own checks, full sign-off
     - -20.0 (sign-off)
     - -0.15
     - misses by 20.0
     - -1.7 (FF), +5.5 (SS)
     - 0
     - 1 (V1.S.2)
     - 51.6% placed, 53.9% final
   * - 13
     - 92e549e (trials)
     - placement, tree and global route of the PC table's own select; the four-mux form stopped at the fences
     - +1.13 (global route)
     - 0.00
     - +14.8 after placement
     - +8.5 (global route)
     - 0
     -
     - 51.5% after placement

   * - 14
     - f2a384e
     - ``make signoff`` from a clean checkout: GDS, own checks, full sign-off
     - +15.2 (sign-off)
     - 0.00
     - met, +15.2
     - +8.3 (FF), +19.9 (SS)
     - 0
     - 0
     - 53.8% final

   * - 15
     - 967fa99
     - ``make signoff`` from a clean checkout on a new machine: GDS, own checks, full sign-off
     - +11.8 (sign-off)
     - 0.00
     - met, +11.8
     - +9.9 (FF), +11.9 (SS)
     - 0
     - 0
     - 53.8% final

   * - 17
     - 2af58b1
     - ``make signoff`` from a clean checkout, tree stage without ``optimize_mirroring``: GDS, own checks, full
       sign-off
     - +13.7 (sign-off)
     - 0.00
     - met, +13.7
     - +8.8 (FF), +22.8 (SS)
     - 0
     - 0
     - 53.9% final

   * - 18
     - ed34945
     - ``make signoff`` from a clean checkout holding run 17's views: every database equal to run 17's, sign-off
       PASS in one go
     - +13.7 (sign-off)
     - 0.00
     - met, +13.7
     - +8.8 (FF), +22.8 (SS)
     - 0
     - 0
     - 53.9% final

   * - 19
     - 632aa81
     - ``make signoff`` from a clean checkout, bus trunks lifted in the global-route guides: GDS, own checks, full
       sign-off; fill bus 81.1% on M5 to M7, op 77.1%
     - +15.6 (sign-off)
     - 0.00
     - met, +16.8
     - +6.1 (FF), +22.7 (SS)
     - 0
     - 0
     - 53.9% final
   * - 20
     - 667e516
     - ``make signoff`` from a clean checkout, fifth line tracker and turns: GDS, own checks, full sign-off (FAIL:
       slew 323.4 ps on one pin, utilization 54.8%, and the clone's old bench); fill 82.6%, op 72.2%
     - +5.6 (sign-off)
     - 0.00
     - met, +5.6
     - +9.8 (FF), +23.1 (SS)
     - 0
     - 0
     - 54.8% final

   * - 21
     - 8809884
     - ``make signoff`` from a clean checkout, ``NUM_WARPS`` 31, hold margin 5 ps, ECO slew step: GDS, own checks
       (op bus 76.3%, listed), sign-off on its build from ea8369e: SIGNOFF PASS
     - +6.1 (sign-off)
     - 0.00
     - met, +6.1
     - +4.4 (FF), +8.4 (SS)
     - 0
     - 0
     - 53.9% final
   * - 22
     - db7b8bc
     - the long turn (commit db7b8bc), flow of run 21: GDS, views and own checks; utilization 54.04% over the bound, so
       not signed off
     - +9.4 (flow)
     - 0.00
     - met, +9.4
     - +5.0 (FF, flow)
     - 0
     - 0
     - 54.04% final
   * - 23
     - a113178
     - run 22's routed database through an ECO with area recovery, then final, views and own checks (op bus 73.6%,
       listed); sign-off on its build from 08cacbb: SIGNOFF PASS
     - +10.2 (sign-off)
     - 0.00
     - met, +10.2
     - +2.2 (FF), +10.5 (SS)
     - 0
     - 0
     - 53.90% final
   * - 24
     - 503efad
     - clean checkout of the present flow to GDS; own checks but the bus plan pass (op bus 74.0%, fill 82.6%)
     - +9.9 (flow)
     - 0.00
     - not run
     - +4.9 (FF, flow)
     - 0
     - 0
     - 53.90% final
   * - 25
     - ce89a4c
     - run 24's tree database through global routing with the split nets on the bus list and boxes lifted in
       part, to GDS and views; op bus 85.9%, fill 85.9%; sign-off on its build from 3aceabe: SIGNOFF PASS (lock
       not compared)
     - +6.2 (sign-off)
     - 0.00
     - met, +6.2
     - +3.6 (FF), +11.6 (SS)
     - 0
     - 0
     - 53.91% final
   * - 26
     - 3aceabe
     - ``make signoff`` from a clean checkout: equals run 25 byte for byte to the final database; every own check
       passes, SIGNOFF PASS (29 passed), with the refill goal read at an L2 latency of 1; op bus 85.9%, fill
       85.9%; ``--release`` from df3abc0: SIGNOFF PASS (30 passed), release 1.6; not signed off, since the line
       refill misses 8 cycles above an L2 latency of 2 (listed)
     - +6.2 (sign-off)
     - 0.00
     - met, +6.2
     - +3.6 (FF), +11.6 (SS)
     - 0
     - 0
     - 53.91% final

The sign-off of run 09 is excerpted in ``run09_signoff.txt``, and its main figures are recorded in ``signoff.csv``
for the sign-off's record check.

Records
-------

.. toctree::
   :maxdepth: 1

   run01_first_placement
   run02_placement_closed
   run03_clock_tree_and_global_route_trial
   run04_placement_after_fixes
   run05_clock_tree_balance_levels
   run06_floorplan_for_routing
   run07_pins_between_field_and_feedthrough
   run08_first_detailed_route
   run09_port_buffers_and_eco
   run11_frozen_outline_trial
   run12_signoff_from_clean_checkout
   run13_arbiter_loop_trials
   run14_signoff_from_clean_checkout
   run15_signoff_from_clean_checkout
   run17_signoff_from_clean_checkout
   run19_signoff_from_clean_checkout
   run20_tracker_turns
   run21_area_and_slew
   run22_long_turn_layout
   run24_25_op_bus_layers
   mutants_survivors
