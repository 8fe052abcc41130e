Run 17: make signoff from a clean checkout, with a tree stage that repeats
========================================================================

Run 17 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit 2af58b1, with an empty
build folder under ``/var/cache``, started at 19:12 and not touched while it ran. The one change from run 15's flow
is that the clock-tree stage no longer calls ``optimize_mirroring`` after its last legalization, because in runs 15
and 16 that call set the orientation of three line-buffer flops differently from the same inputs (run 15's record).
Design, constraints and every other stage are run 15's. Two short scratch jobs (2 threads, a few minutes each)
and two tree-stage controls (1 thread each, below) ran beside it, so its stage times are a little long.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 19:14
     - 38,312 cells by sign-off's count, as run 15
   * - placement
     - 19:34
     - ``3_place.odb`` byte-equal to run 15's; 2,682 loop cells on SLVT in four passes
   * - clock tree
     - 19:50
     - register spread 24.1 ps at SS and 23.9 ps at FF (the fetch PC aside, 40.0 ps late on purpose), worst
       register clock slew 53.1 ps at SS, 1,441 hold buffers, setup +2.3 ps, hold +10.0 ps
   * - global route
     - 20:02
     - no overflow; 621,131 um of guides (run 15: 606,136 um); on global-route parasitics setup -93.7 ps (TNS
       -1.03 ns) and hold -26.1 ps before repair, setup +16.6 ps and hold -20.1 ps after (one scan hop,
       ``u_fill/g_buffer[1].g_beat[3].beat_q[120]/SI``, that repair left with RSZ-0064)
   * - detailed route
     - 21:04
     - no violation, 53 min
   * - ECO
     - 21:37
     - before: setup +13.7 ps at SS, hold -21.9 ps at FF (the same scan hop) and +9.5 ps at SS; 110 cells
       changed, added or moved (109 hold buffers), 286 nets rerouted, no violation; after: setup +13.7 ps, hold
       +9.9 ps at FF and +22.8 ps at SS
   * - final, own checks, views
     - 21:54
     - arbiter loop +13.7 ps against its bound (arrival 1,328.7 ps, required 1,342.4 ps)
   * - ``signoff run``
     - 22:14
     - SIGNOFF FAIL, 28 passed, only ``rebuilt`` failed (the committed views were run 15's)

The worst setup path is the arbiter loop, as in runs 14 and 15, from ``u_arb/grade_q[108]`` through the grade
select and the PC table's row mux to ``u_pc/fetch_pc[27]`` (``reports/6_final_arbiter_loop.txt``, SS)::

   u_arb/grade_q[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)        388.8
   u_arb/_6733_/Y (AO21x2_ASAP7_75t_L)                          728.1
   u_pc/_12229_/Y (AO21x1_ASAP7_75t_SL)                        1101.2
   u_pc/fetch_pc[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)           1328.7   data arrival time
   u_pc/fetch_pc[27]$_DFF_P_/CLK, two fetch PC delay stages    1371.4
                                                               1342.4   data required time
                                                                 13.7   slack (MET)

The tree stage repeats
----------------------

The tree stage was run six times on run 15's placement, which run 17's equals byte for byte. Each output database
was compared by checksum:

.. list-table::
   :header-rows: 1

   * - tree stage
     - ``optimize_mirroring``
     - threads
     - ``4_1_cts.odb``
   * - run 17 (in the flow), two scratch clones of session 5
     - no
     - 12, 2, 2
     - all three equal
   * - run 16, two scratch controls run beside run 17 (commit f07e32a)
     - yes
     - 12, 1, 1
     - all three equal
   * - run 15
     - yes
     - 12
     - differs from run 16 in three flops' orientation only

Without the mirroring, three runs at two thread counts agree. With it, three of four runs agree, and run 15 is
the one that does not: the mirroring's choice does not repeat every time, and which runs it parts is not known.
The thread count does not change the tree stage in either case. Run 18 (below) tests the whole flow.

What the mirroring was worth
----------------------------

``optimize_mirroring`` flips cells to shorten their nets, after the tree stage has added 1,441 hold buffers and the
clock buffers. Without it the first global route is 2.5% longer (621,131 um against 606,136 um in run 15 and
606,056 um in run 16), reads -93.7 ps before repair (runs 15 and 16: -70.9 and -14.7 ps), and repair at global route
finds 644 hold endpoints (run 15: 309) and buffers 84 nets for slew (run 15: 35). The final database has 45,152
placed cells (run 15: 44,746), 6,635 um2 of cells (6,588), 530.8 mm of wire (525.8 mm) and 53.9% utilization
(53.8%). Setup ends better (+13.7 ps against +11.8 ps), hold at FF a little thinner (+8.8 ps in sign-off against
+9.9 ps), and the fill bus loses 1.4 points of its share on M5 to M7 (below). The placement stages still call
``optimize_mirroring``; their databases were byte-equal in runs 15, 16 and 17.

A mirroring step that repeats was tried in scratch (``runs/trials/mirror_cells.tcl``, not in the flow). It visits
the movable cells in name order and flips each about its y axis where that shortens its nets of up to 40 pins. On
run 17's tree it flipped 15,601 cells and saved 4,196 um of half-perimeter (``optimize_mirroring`` flipped 17,437
in run 16 and saved 4,689 um); a second pass added only 133 um. Run twice, it wrote byte-equal databases. The
global-route stage on its output, in a scratch clone at 2 threads, routed 612,643 um (run 17: 621,131 um, run 16:
606,056 um), read -50.0 ps before repair and -0.4 ps of setup with +5.5 ps of hold after (run 17: +16.6 ps and
-20.1 ps, run 16: +12.8 ps and +9.7 ps). It wins back less than half of the wire and ends setup at global route
worse than either run, so it was not adopted.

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
     - SLVT 5.94% of 45,152 cells, against 25%
   * - ``check-floorplan-final``
     - passes, final utilization 53.9% (52 +- 2)
   * - ``arbiter-loop``
     - met: +13.7 ps
   * - ``bus-plan``
     - fails: fill 79.8% and op 75.6% on M5 to M7, against 80% (both listed in ``signoff/pending``)
   * - ``accept-views``
     - rejected the SS and FF models in the run, because the integration notes gave run 15's insertion delays
       (328.8 ps and 184.9 ps, against 332.2 ps and 188.9 ps). With the notes brought to run 17 (commit
       ed34945) the views are accepted, and ``make accept-views-bad`` rejected all 48 bad cases, each for its own reason. LEF,
       supply pins, pin order and GDS were accepted in the run itself.

``scripts/bus_plan.tcl`` on the final database (extracted parasitics), lengths in um, with run 15's in brackets::

   bus          M2      M3       M4       M5       M6       M7       total     M5-M7   slack_ps
   redirect     4804.9  12436.9  10440.1  6915.5   1269.6   970.6    36837.6   24.9%   40.2
   fill         2282.9  14019.4  7479.6   36182.2  37552.2  19972.8  117489.1  79.8%   234.5
               (1790.2  13126.1  6649.4   36104.7  37516.6  19665.0  114852.0  81.2%)
   op           1634.1  2005.4   7287.7   7905.9   23675.9  2186.2   44695.2   75.6%   373.7
               (2071.2  2382.5   7392.1   8091.1   23154.2  1920.8   45011.8   73.7%)
   feedthrough  1405.4  7629.1   2547.9   8152.1   518.3    460.9    20713.9   44.1%   199.4

The fill bus has 2.6 mm more than in run 15, 2.2 mm of it on M2 to M4, and 539 hold cells against 451: the
extra hold buffers and their short hops on the lower layers take its share under 80%. The op bus gained 1.9
points. Neither was the aim of the change; both are open.

Sign-off
--------

The run's own ``signoff run`` (with ``--record``) ended SIGNOFF FAIL with 28 checks passed and only ``rebuilt``
failed, because its Liberty models and bus plan table differ from run 15's committed ones (the LEF and the pin
order are equal). Every check on the design itself passed, ``lock`` included.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, mode func
     - +13.7 ps
     - +149.9 ps
     - +210.5 ps
   * - hold, both modes
     - +22.8 ps
     - +16.5 ps
     - +8.8 ps

The worst hold is a scan hop in the PC table at FF (``u_pc/g_row[15].row_q[30]`` to ``u_pc/g_row[2].row_q[30]/SI``).
Static IR drop was 2.17% on VDD and 1.97% on VSS (at the north-west buffer macro), the worst slew 308.9 ps at SS
against 320 ps, the worst clock slew 58.4 ps at TT against 60 ps (the fill tracker register of run 15), the port
registers within 31.6 ps of the mean at SS against 62.5 ps, and the power 91.3 mW at TT (macros 77.9 mW, assumed;
leakage 2.1 mW). DRC found nothing beyond the judged classes, LVS passed, and the size was 34,721 cells against
58,500. The mutants were 29 of 30 and 18 of 20 (``run17_signoff.txt``).

With run 17's views, recorded figures and notes committed (commit ed34945), ``signoff run --only
lock,rebuilt`` on run 17's build passed both checks.

Run 18
------

Run 18 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit ed34945, which holds run
17's views, started at 22:16 on the same machine with an empty build folder and not touched while it ran. The
databases compared by checksum equal run 17's byte for byte ( ``1_synth.v``, ``2_4_pdn.odb``,
``3_1_global_place.odb``, ``3_place.odb``, ``4_1_cts.odb``, ``5_1_global_route.odb``, ``5_2_detail_route.odb``,
``5_3_eco.odb`` and ``6_final.odb``), and so do its SS, TT and FF models (``cmp``) and its recorded figures. Its own sign-off
ended **SIGNOFF PASS** with 29 checks passed, ``lock`` and ``rebuilt`` among them (``record`` is not compared in a
run that writes it), at 01:07. Of the own checks, ``accept-views`` accepted the views in the run itself, and only
``bus-plan`` failed (fill 79.8%, op 75.6%), so ``make signoff`` exits non-zero (``run18_signoff.txt``). This is
the first run in which ``make signoff`` from a clean checkout passes sign-off in one go.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis
     - 22:19
   * - placement
     - 22:40
   * - clock tree
     - 22:56
   * - global route
     - 23:09
   * - detailed route
     - 00:03
   * - ECO
     - 00:34
   * - final, own checks, views, ``signoff run``
     - 01:07
