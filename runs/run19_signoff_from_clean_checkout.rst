Run 19: make signoff from a clean checkout, with the bus trunks lifted in the guides
===================================================================================

Run 19 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit 632aa81, with an empty
build folder under ``/var/cache``, started at 03:13 and not touched while it ran. The one change from run 17's flow
is at the end of the global-route stage: the fill and op nets' wire boxes that the router left on M2 to M4 move to
M5 to M7 in the guides stored in the database (``flow/bus_guides.tcl``; the cause and the trials that led to it
are in ``doc/bus_plan.rst``, Trunks the router leaves low). Design, constraints and every other stage are run
17's. A detailed-route trial on run 17's lifted guides ran beside it at 3 threads for its first 5 minutes and was
stopped; small analyses of run 17's databases at 1 or 2 threads ran beside it later.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 03:15
     - 38,312 cells by sign-off's count, as run 17
   * - placement
     - 03:33
     - ``3_place.odb`` byte-equal to run 17's
   * - clock tree
     - 03:49
     - ``4_1_cts.odb`` byte-equal to run 17's: register spread 24.1 ps at SS and 23.9 ps at FF (the fetch PC aside,
       40.0 ps late on purpose), worst register clock slew 53.1 ps at SS, 1,441 hold buffers
   * - global route
     - 04:00
     - no overflow; 621,131 um of guides, as run 17; on global-route parasitics setup -93.7 ps and hold -26.1 ps
       before repair, setup +16.6 ps and hold -20.1 ps after, as run 17 (the estimate reads the router's own routes,
       not the stored guides); then 460 bus wire boxes (3.0 mm) moved up and 1,370 kept for want of capacity
   * - detailed route
     - 04:47
     - no violation, 47 min (15,874 violations after the first iteration, run 17: 15,633)
   * - ECO
     - 05:17
     - before: setup +15.4 ps at SS, hold -21.2 ps at FF and +10.4 ps at SS; 101 cells changed, added or moved (100
       hold buffers), 269 nets rerouted, no violation, 30 min; after: setup +15.6 ps, hold +9.9 ps at FF and +22.7
       ps at SS
   * - final, own checks, views
     - 05:36
     - arbiter loop +16.8 ps against its bound (arrival 1,326.9 ps, required 1,343.7 ps)
   * - ``signoff run``
     - 05:56
     - SIGNOFF FAIL, 28 passed, only ``rebuilt`` failed (the committed views were run 17's)

The worst setup path at SS is no longer the arbiter loop but the cache's S3 warp register into a PC table row's
clock gate enable, ``u_icache/s3_warp[2]`` to ``u_pc/g_row[17].u_gate/u_icg_c6/ENA``, at +15.6 ps; the loop follows
at +16.8 ps. The worst hold path at FF is run 17's scan hop, ``u_pc/g_row[15].row_q[30]`` to
``u_pc/g_row[2].row_q[30]/SI``, at +6.1 ps (run 17: +8.8 ps). The worst data slew at SS is 313.2 ps on
``u_ibuf/u_slice3/_2076_/A1`` (run 17: 308.9 ps on a cache pin), against 320 ps.

Bus plan
--------

``scripts/bus_plan.tcl`` on the final database (extracted parasitics), lengths in um, with run 17's in brackets::

   bus          M2      M3       M4       M5       M6       M7       total     M5-M7   slack_ps
   fill         2218.3  12956.5  7020.2   36671.6  38080.3  20554.9  117501.7  81.1%   230.9
               (2282.9  14019.4  7479.6   36182.2  37552.2  19972.8  117489.1  79.8%)
   op           1489.4  1888.6   6863.9   7994.8   24251.7  2231.0   44719.4   77.1%   372.4
               (1634.1  2005.4   7287.7   7905.9   23675.9  2186.2   44695.2   75.6%)

The fill bus passes its rule again; the op bus gains 1.5 points and stays a listed miss, now after four attempts.
The detailed-routed database, before the ECO, read 81.2% and 77.1%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-final``
     - passes: 7,079 flops on 8 chains, lengths within 0.11%
   * - ``xprop``
     - passes
   * - ``vt-share-final``
     - SLVT 5.94% of 45,143 cells, against 25%
   * - ``check-floorplan-final``
     - passes, final utilization 53.9% (52 +- 2)
   * - ``arbiter-loop``
     - met: +16.8 ps
   * - ``bus-plan``
     - fill passes (81.1%); fails on the op bus, 77.1% on M5 to M7 against 80% (listed in ``signoff/pending``)
   * - ``accept-views``
     - rejected the SS and FF models in the run, because the integration notes gave run 17's insertion delays
       (332.2 ps and 188.9 ps, against 332.3 ps and 189.0 ps). With the notes brought to run 19 (commit 516eeb9)
       the views are accepted on run 19's build. LEF, supply pins, pin order and GDS were accepted in the run itself.

Sign-off
--------

``runs/run19_signoff.txt`` holds the run's own ``signoff run`` and the items that bound. Against run 17: setup +15.6
ps at SS (+13.7), +150.1 ps at TT and +211.5 ps at FF; hold +22.7 ps at SS (+22.8), +16.6 ps at TT (+16.5) and
+6.1 ps at FF (+8.8); IR drop 2.17% and 1.97% (the same); data slew 313.2 ps (308.9); clock slew 58.7 ps at TT
(58.4); port registers within 26.2 ps of the mean at SS (31.6); 91.3 mW at TT (the same); 530.9 mm of wire (530.8);
45,143 placed cells (45,152); DRC and LVS clean; mutants 29 of 30 and 18 of 20.

Run 19's views, recorded figures and notes were committed at 516eeb9. On run 19's build, with its clone moved to
that commit, ``signoff run --release`` (12 threads, 17 minutes) ended SIGNOFF PASS, 30 passed, ``rebuilt`` and
``record`` among them; the mutants there count the design's own testbench alone, 28 of 30 and 18 of 20.
``make accept-views`` accepted the views and ``make accept-views-bad`` rejected all 48 bad cases.

Not run: ``make signoff`` from a clean checkout of 516eeb9. Runs 17 and 18 showed that the flow rebuilds its
databases byte for byte from a clean checkout, and run 19's databases up to the tree stage equal run 17's, but
whether a clean checkout of 516eeb9 ends SIGNOFF PASS in one go was not run.
