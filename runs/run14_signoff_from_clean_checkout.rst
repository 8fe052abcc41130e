Run 14: make signoff from a clean checkout with the PC table's own select
==========================================================================

Run 14 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit f2a384e, with an empty
build folder under ``/var/cache`` and an empty HOME, started at 10:41 and not touched while it ran. It brings
together the PC table's own copy of the select (LR-2), the fetch PC skew, the renamed clock nets and the ECO's
annotation check, the setup margins at global route and in the ECO, the die-centred M8 and M9 straps and the
kit's V1 corner spacing in the flow's technology LEF (run 13's record gives the causes).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 10:42
     - 34,817 cells by the flow's count (logic, flops and clock gates)
   * - placement
     - 10:59
     - fences as run 12 (arbiter_pc 53% full); 2,669 loop cells on SLVT in three passes
   * - clock tree
     - 11:10
     - 56 gates cloned to 412 (ICGx1 to ICGx8DC), 10 balance stages; fetch PC 40.0 ps after the register mean
       at SS with two stages; the other registers' spread 26.5 ps at SS (mean 408.8 ps) and 23.8 ps at FF (mean
       192.1 ps); macro groups 50.6 to 60.6 ps ahead at FF; worst register clock slew 51.8 ps at SS; 1,441 hold
       buffers; setup +2.3 ps, hold +10.0 ps
   * - global route
     - 11:17
     - no overflow (usage 28.0%), 6,761 bus nets on M5 to M7; on global-route parasitics setup -14.7 ps (TNS
       -0.06 ns) before repair and +12.8 ps after, hold +9.7 ps
   * - detailed route
     - 11:45
     - no violation (23 min)
   * - ECO
     - 12:05
     - on extracted parasitics, every driver annotated: setup +15.2 ps and hold +5.3 ps at FF before; 86 cells
       changed and 240 nets rerouted, no violation, 20 min; setup +15.2 ps, hold +10.0 ps at FF and +19.9 ps at
       SS after
   * - final
     - 12:07
     - no net to rename; arbiter loop +15.2 ps against its bound (arrival 1,326.1 ps, required 1,341.3 ps)

In run 12 the ECO read -11.8 ps of setup where the final database had -20.0 ps. Here the ECO's figures and the
final stage's agree to the picosecond, because the ECO now sees the clock nets' wires.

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
     - SLVT 5.97% of 44,878 cells, against 25%
   * - ``check-floorplan-final``
     - 93 of 93, final utilization 53.8% (52 +- 2)
   * - ``arbiter-loop``
     - met: +15.2 ps (arrival 1,326.1 ps against 1,341.3 ps, clock latencies included)
   * - ``bus-plan``
     - fill 81.3% on M5 to M7, passes; op 74.3%, misses 80% (listed)
   * - ``accept-views``
     - rejected the Liberty models at first, because the integration notes still gave run 12's insertion delays
       (341.4 ps at SS and 193.2 ps at FF, against 329.9 ps and 186.3 ps). With the notes brought to run 14 the
       views are accepted, and all 48 bad cases are rejected. LEF supply pins, pin order and GDS were accepted
       in the run itself.

``scripts/bus_plan.tcl`` on the final database (extracted parasitics)::

   bus          bits     stations  M2_um   M3_um    M4_um   M5_um    M6_um    M7_um    total_um  m5_m7_percent  slack_ps
   redirect     51/54    1         4843.7  12252.9  10327.3 6827.2   1436.6   1085.0   36772.7   25.4           55.4
   fill         256/256  1         1858.1  13053.9  6626.3  35818.8  37712.1  20119.2  115188.4  81.3           265.1
   op           128/128  2         1707.4  2179.5   7665.6  8175.9   23282.4  1914.7   44925.5   74.3           369.5
   feedthrough  129/129  2         1403.1  7731.3   2440.0  7661.7   573.8    854.7    20664.5   44.0           210.1

Sign-off
--------

The run's own ``signoff run`` (with ``--record``) ended SIGNOFF FAIL with 25 checks passed. Two of its failures
were pending rows for setup, hold and the V1.S.2 marker that no longer failed, which sign-off counts as a fault
of the list, and the third was ``rebuilt``, because the run's views differed from run 12's committed ones. Commit
704bd39 removed the rows and committed run 14's views, and ``signoff run`` on the same build then ended **SIGNOFF
PASS** with 29 checks passed. That second run was made from the clone under ``/var/cache``, with no
specification lock beside it, so its ``lock`` check was not applicable. The figures below are the recorded ones
(``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, mode func
     - +15.2 ps
     - +154.9 ps
     - +216.3 ps
   * - hold, both modes
     - +19.9 ps
     - +16.6 ps
     - +8.3 ps

Static IR drop was 2.17% on VDD and 1.97% on VSS (worst at the north-west buffer macro), the worst slew 318.9 ps
at SS against 320 ps, the worst clock slew 57.95 ps at TT against 60 ps, the port skew in mode func 13.2 ps and
the power 91.2 mW (macros 77.9 mW, leakage 2.1 mW). DRC found nothing beyond the judged classes and LVS passed.
The size was 34,721 cells against 58,500 and the mutants 28 of 30 and 18 of 20.

Not kept: the machine that held run 14's build was replaced before the sign-off report was copied, so no excerpt
of it is committed and the runs from the working checkout and with ``--release`` left no result. Run 15 repeats
the whole run from a clean checkout of the commit that holds run 14's views.
