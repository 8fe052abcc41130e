Runs 24 to 26: the op bus on M5 to M7
======================================

Run 23 gave the op bus 73.6% of its routed length on M5 to M7, against the 80% of the bus plan and below the
77.1% of run 19. Run 22, the same flow on the same RTL, already gave 73.5%, and run 21 gave 76.3%. Against run 21
the added length below M5 lay on M2 (+825 um) and M3 (+552 um), with 34 more repeaters, while M4 barely changed
(``views/naartjie_ifu_bus_plan.tsv`` at commits ea8369e and 08cacbb). The databases of runs 21 to 23 were on a
machine that has since been replaced, so the cause was looked for on a new build of the same flow.

Run 24: the present flow from a clean checkout
----------------------------------------------

Run 24 is ``make build/flow/6_final.gds build/flow/6_final.v build/flow/6_final.spef THREADS=12`` in a clean
clone of commit 503efad with an empty build folder under ``/var/cache``, from 16:35 to 18:11 (1 hour 36 minutes).
Up to global routing it repeats run 22's figures: 1,038 hold cells after the tree, and the guide lift moved 357
boxes (3,218.2 um) and kept 1,144. Its detailed route differs a little from run 22's (op bus 74.0% against
73.5%, and the ECO ends at setup +9.9 ps against run 23's +10.2 ps), which was not traced, since run 22's
databases are gone. Its final database has a utilization of 53.90% and passes every own check but the bus plan::

   bus           stations    layers   share  least  length um  slack ps  result
   fill               1/1     M5-M7   82.6%    80%   111603.9     279.9  pass
   op                 2/2     M5-M7   74.0%    80%    45782.1     395.8  FAIL

Where the op bus's lower layers lie
-----------------------------------

The guides and the routed wires of every op net were read from run 24's global-route and detailed-route
databases (scratch scripts, not committed). Sorted by driver, the lower-layer length falls in two groups
(routed, in um):

.. list-table::
   :header-rows: 1

   * - op nets
     - nets
     - M2
     - M3
     - M4
     - M5 to M7
   * - driven by buffers that repair added at global route
     - 102
     - 1,536
     - 1,310
     - 2,998
     - 5,414
   * - driven by the decoded-op inverters
     - 128
     - 206
     - 372
     - 2,732
     - 17,459
   * - all others
     - 3,456
     - 604
     - 1,070
     - 1,063
     - 10,981

The global-route stage's ``repair_design`` finds slew violations on the long nets of the decoded-op inverters,
which cross the north band to the four slices::

   [INFO RSZ-0034] Found 103 slew violations.
   [INFO RSZ-0038] Inserted 190 buffers in 94 nets.

The nets behind the new ``BUFx12f`` and ``BUFx16f`` buffers (``wire13478``, ``load_slew13479`` and so on) get new
names. The stage reads the bus net list before the repair, so these nets were routed on the signal range in the
incremental route, and the guide lift did not see them. They carry 1.5 mm of the bus's 2.4 mm on M2 and 1.3 mm of
its 2.8 mm on M3. Run 22 has more repeaters on the bus than run 21 (1,000 against 966 in the final tables), which
fits more such splits, but run 21's database could not be read to show it.

The second group is the long-standing one (``doc/bus_plan.rst``): the inverters' nets keep 2.7 mm on M4. In the
guides, each of these boxes had been kept by the guide lift because M6, with 10% of its tracks kept free, had no
room in a few of the cells under it, and the lift moved a box only whole.

The fix
-------

Commit ce89a4c changes the global-route stage in two places:

- each new net that meets a listed net at a buffer, inverter or hold cell joins the bus net list before each
  incremental route, if its pins span 2 um or more (118 nets after ``repair_design``, 69 after ``repair_timing``);
- the guide lift moves a box in its runs of four or more cells with room, with a via stack at each end of each run,
  and leaves the rest on the old layer.

The first change alone, in a global-route stage at 4 threads on run 24's tree database, took the op guides from
76.8% to 83.5% on M5 to M7. With both, at 12 threads, the lift moved 1,075 boxes (382 whole and 693 in part,
12,204.3 um) and kept 778, and the op guides reached 89.2%. Slack at global route was the same in all three
(+20.07 ps setup, -9.91 ps hold before the ECO's repair).

Run 25
------

Run 25 is run 24's build folder copied, with the global-route stage and every later stage run again from commit
ce89a4c at 12 threads (18:17 to 19:10), then ``make views``. The stages up to the tree are run 24's, which a clean
build of ce89a4c repeats, because their inputs did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 24
     - run 25
   * - op bus on M2, M3, M4 (um)
     - 2,444.0, 2,810.3, 6,846.4
     - 2,355.6, 2,766.1, 6,802.9
     - 1,179.0, 1,580.5, 3,696.1
   * - op bus on M5, M6, M7 (um)
     - 8,256.1, 23,443.7, 1,956.4
     - 8,266.6, 23,580.6, 2,010.4
     - 8,976.1, 27,831.6, 2,569.7
   * - op bus on M5 to M7
     - 73.6%
     - 74.0%
     - 85.9%
   * - fill bus on M5 to M7
     - 82.6%
     - 82.6%
     - 85.9%
   * - op bus repeaters
     - 1,000
     - 998
     - 1,003
   * - detailed route: violations after the first iteration, iterations, wire
     - run 22's: 15,924, not read, not read
     - 15,935, 6, 532,364 um
     - 17,347, 8, 532,418 um
   * - ECO: setup before, hold at FF before, hold cells added
     - -7.6 ps, -18.2 ps (run 22's database), not read
     - -7.6 ps, -18.3 ps, 49
     - -3.1 ps, -20.7 ps, 72
   * - after the ECO: setup at SS, hold at FF and SS
     - +10.2 ps, +4.7 ps, +10.5 ps
     - +9.9 ps, +4.9 ps, +10.5 ps
     - +6.2 ps, +4.7 ps, +11.6 ps
   * - arbiter loop
     - +10.2 ps
     - not run
     - +6.2 ps
   * - utilization
     - 53.90%
     - 53.90%
     - 53.91%

Run 25's own checks on its final database: bus plan PASS, floorplan 93 checks passed, SLVT 7.01% of 44,812
cells, arbiter loop met with +6.2 ps, views ACCEPTED (ports keep 96.6 ps of setup slack at SS and 34.3 ps of hold
at FF). Its LEF and pin order equal run 23's. Its views, with insertion delays of 344.0, 247.6 and 193.0 ps, are
committed at 3aceabe.

The setup slack fell by 3.7 ps against run 24. The ECO started from -3.1 ps instead of -7.6 ps, and after its
area recovery the worst path (the arbiter loop) had +5.9 ps against run 24's +9.1 ps, with the recovery's margin
at 5 ps. The op bus's own worst slack is 348.5 ps (395.8 ps in run 24). Hold at FF before the ECO was 2.4 ps worse and took 23 more hold
cells. Utilization rose by 0.01%, to 53.91%, within the bound of 54%.

Run 26
------

Run 26 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit 3aceabe, which carries run
25's views, with an empty build folder, from 19:14 to 21:23 (2 hours 9 minutes), not touched while it ran. Its
databases equal run 24's up to the tree and run 25's after it byte for byte, up to the final database and netlist
(the SPEF differs only in its date line, and the GDS in 1,260 bytes, not read further). Every own check passed,
and ``signoff run`` ended **SIGNOFF PASS with 29 passed**, ``lock`` and ``rebuilt`` among them
(``run26_signoff.txt``)::

   op                 2/2     M5-M7   85.9%    80%    45833.0     348.5  pass
   views: ACCEPTED, build/flow/views
   SIGNOFF PASS naartjie_ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its sign-off figures: setup +6.2 ps at SS (+148.8 ps at TT, +211.4 ps at FF), hold +11.6 ps at SS, +9.2 ps at TT
and +3.6 ps at FF, worst slew 316.9 ps at SS (``u_fill/g_buffer[0].g_beat[3].beat_q[74]`` scan enable), clock
slew 44.3 ps at TT, port registers within 23.6 ps at SS, IR drop 2.17% on ``VDD`` and 1.98% on ``VSS``, power
91.5 mW at TT (leakage 2.15 mW), mutants 29 of 30 and 17 of 20. ``signoff run`` had also been run on run 25's
own build folder from 3aceabe, with the same figures and SIGNOFF PASS, but with the build outside the workspace
the lock check had nothing to compare there.

Not checked
-----------

- The cause of the drop from run 21 to run 22 is inferred from run 24, not read on run 21's database.
- The lift fills M6 up to 90% of its tracks in more cells than before, and the router's own capacity counts the
  grid's M6 straps that the lift does not. Detailed routing converged in run 25 in 8 iterations, and no other
  database was routed with the change.
