Run 15: make signoff from a clean checkout on a new machine
============================================================

Run 15 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit 967fa99, which holds run
14's views, with an empty build folder under ``/var/cache``, started at 13:02 and not touched while it ran. The
machine that held run 14's build had been replaced, so this run stands for it. The flow is run 14's, and nothing
in the design, constraints or scripts differs.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 13:04
     - 34,817 cells by the flow's count (logic, flops and clock gates), 38,312 by sign-off's
   * - placement
     - 13:24
     - 2,682 loop cells on SLVT in four passes
   * - clock tree
     - 13:40
     - as run 14: 56 gates cloned to 412, 10 balance stages, fetch PC 40.0 ps after the register mean at SS with
       two stages, the other registers' spread 26.5 ps at SS and 23.8 ps at FF, macro groups 50.6 to 60.6 ps ahead
       at FF, worst register clock slew 51.8 ps at SS, 1,441 hold buffers, setup +2.3 ps, hold +10.0 ps
   * - global route
     - 13:48
     - no overflow, 6,761 bus nets on M5 to M7; on global-route parasitics setup -70.9 ps (TNS -3.55 ns) before
       repair and +7.4 ps after, hold +8.4 ps
   * - detailed route
     - 14:36
     - no violation (39 min, with a CI run on the same machine for 20 of them)
   * - ECO
     - 15:07
     - setup +11.8 ps and hold +5.4 ps at FF before; 106 cells changed and 275 nets rerouted, no violation, 30
       min; setup +11.8 ps, hold +9.7 ps at FF and +11.9 ps at SS after
   * - final
     - 15:08
     - arbiter loop +11.8 ps against its bound (arrival 1,332.9 ps, required 1,344.7 ps)

Up to the clock tree every figure equals run 14's. From the first global route on they differ: run 14 read -14.7
ps before repair and +12.8 ps after, run 15 -70.9 ps and +7.4 ps. The same commit and thread count therefore gave a different
routed database, and with it different timing models. Run 16 below shows where the runs part.

The worst setup path is the arbiter loop, as in run 14: ``u_arb/grade_q[108]`` through the grade select and the
PC table's row mux to ``u_pc/fetch_pc[27]``::

   u_arb/grade_q[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)        392.5
   u_arb/_6733_/Y (AO21x2_ASAP7_75t_L)                          735.3
   u_pc/_12229_/Y (AO21x1_ASAP7_75t_SL)                        1107.8
   u_pc/fetch_pc[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)           1332.9   data arrival time
   u_pc/fetch_pc[27]$_DFF_P_/CLK, two fetch PC delay stages    1373.6
                                                               1344.7   data required time
                                                                 11.8   slack (MET)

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
     - SLVT 5.99% of 44,746 cells, against 25%
   * - ``check-floorplan-final``
     - passes, final utilization 53.8% (52 +- 2)
   * - ``arbiter-loop``
     - met: +11.8 ps
   * - ``bus-plan``
     - fill 81.2% on M5 to M7, passes; op 73.7%, misses 80% (listed)
   * - ``accept-views``
     - rejected the SS and FF models in the run, because the integration notes gave run 14's insertion delays
       (329.9 ps and 186.3 ps, against 328.8 ps and 184.9 ps). With the notes brought to run 15 (commit b5c3944)
       the views are accepted. LEF, supply pins, pin order and GDS were accepted in the run itself.

``scripts/bus_plan.tcl`` on the final database (extracted parasitics), lengths in um::

   bus          M2      M3       M4       M5       M6       M7       total     M5-M7   slack_ps
   redirect     4842.1  12244.2  10175.6  6794.5   1537.9   1132.4   36726.7   25.8%   48.0
   fill         1790.2  13126.1  6649.4   36104.7  37516.6  19665.0  114852.0  81.2%   272.5
   op           2071.2  2382.5   7392.1   8091.1   23154.2  1920.8   45011.8   73.7%   402.5
   feedthrough  1360.5  7897.5   2466.7   7509.8   542.2    850.4    20627.2   43.2%   201.4

Where the op bus's M4 lies was measured on this database: 5.0 of its 7.4 mm on its 100 longest nets, the
decoded-op inverters' outputs that cross the north band to all four slices, and not at the macros' pins as run
14's record said. ``doc/bus_plan.rst`` gives the finding and three scratch trials of the global-route stage that
did not cure it.

Sign-off
--------

The run's own ``signoff run`` (with ``--record``) ended SIGNOFF FAIL with 28 checks passed and ``rebuilt`` failed,
because its Liberty models and bus plan table differ from run 14's committed ones (the LEF and the pin order are
equal). Every check on the design itself passed, ``lock`` included, since the clone lies beside the
specification's lock.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, mode func
     - +11.8 ps
     - +154.8 ps
     - +216.2 ps
   * - hold, both modes
     - +11.9 ps
     - +13.2 ps
     - +9.9 ps

Static IR drop was 2.17% on VDD and 1.97% on VSS (at the north-west buffer macro), the worst slew 313.8 ps at SS
against 320 ps, the worst clock slew 56.3 ps at TT against 60 ps (a fill tracker register), the port registers
within 18.4 ps of the mean at SS, and the power 91.2 mW at TT (macros 77.9 mW, assumed; leakage 2.1 mW). DRC found
nothing beyond the judged classes, LVS passed, and the size was 34,721 cells against 58,500. The mutants were 28 of
30 and 18 of 20 with commit 967fa99's bench.

With run 15's views and the notes committed (commit b5c3944), ``signoff run`` on run 15's build from the working
checkout ended **SIGNOFF PASS** with 30 checks passed, ``rebuilt`` and ``lock`` among them, and the mutants at 29
of 30 and 18 of 20 with the internal testbench of commit 01c9281 (``run15_signoff.txt``). ``make accept-views``
accepted the views and ``make accept-views-bad`` rejected all 48 bad cases, each for its own reason.
``signoff run --release`` on the same build also ended **SIGNOFF PASS** with 30 checks passed.

The global-route stage was run a second time on run 15's clock-tree database, on the same machine at 12 threads,
into a scratch build folder. Its guides equal run 15's byte for byte and its figures to the picosecond (-70.9 ps
before repair, +7.4 ps and hold +8.4 ps after), so that stage repeats on one machine.

Run 16, ``make signoff`` from a clean checkout of 8367bb7 on the same machine (no change to the design or flow),
read -14.7 ps before repair at global route, as run 14 did, not run 15's -70.9 ps. Its databases equal run 15's
byte for byte up to placement (``1_synth.v`` to ``3_place.odb``). After the clock tree the two differ only in the
orientation of three flops of ``u_fill/g_buffer[1]`` (``beat_q[147]``, ``beat_q[149]`` and ``beat_q[146]``:
MY against R0 and MX against R180), a mirroring about the y axis that only ``optimize_mirroring`` makes, at the
end of the tree stage. So the tree stage does not repeat itself, and a three-flop change swings the first global
route by 56 ps. Run 16 then followed run 14 exactly as far as it got: +12.8 ps of setup and +9.7 ps of hold after
repair at global route, and in the ECO setup +15.2 ps with hold +5.3 ps at FF before and +10.0 ps after. Its final
arbiter loop read +15.2 ps and its SS and TT timing models are byte-equal to run 14's (commit 704bd39), so the
other machine is not the cause. It was stopped with the session while its FF model was being written. OpenROAD's pull request "dpl: make optimize_mirroring deterministic" addresses this kind of
difference; whether the installed build has it was not checked.

Two copies of the tree stage without ``optimize_mirroring``, each in a scratch clone from run 15's placement at 2
threads, gave byte-equal databases, with a register spread of 24.1 ps at SS and 1,441 hold buffers. The control,
the stage with the mirroring run twice at the same thread count, was not run, and the change is not in the flow.
