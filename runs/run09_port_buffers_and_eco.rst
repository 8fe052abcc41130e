Run 09: port buffers, clock tree, routing and the timing ECO
============================================================

Run 09 is run 08 with a buffer on every port that switches (``buffer_ports`` in the detailed placement stage),
built by the flow of commit 9756ff4. The sign-off's electrical check asks for the buffers, and they give hold
repair a cell to work behind on input paths. The back end ran from the saved placement, in one build folder::

   make BUILD=build/run09 THREADS=6 place                                            (12 min 27 s)
   make BUILD=build/run09be PLACED_DB=build/run09/3_place.odb THREADS=6 cts           (28 min 56 s)
   make BUILD=build/run09be PLACED_DB=build/run09/3_place.odb THREADS=8 global-route  (3 min 57 s)
   make ... build/run09be/5_2_detail_route.odb                                        (24 min 23 s)
   make BUILD=build/run09be PLACED_DB=build/run09/3_place.odb THREADS=8 route gds

Placement
---------

Worst setup slack +1.0 ps with ideal clocks, the arbiter loop 919.5 ps against 920.5 ps required, cells 6,201 um2,
utilization 52.8%, no SLVT. The floorplan check passes (93 checks).

Clock tree and routing
----------------------

After the tree, setup was repaired to +0.25 ps at SS and hold to +10.0 ps with 2,587 buffers, with no endpoint
left. The clock figures equal run 08's (register spread 166.2 ps at SS and 104.3 ps at FF, macros 62 to 65 ps
ahead of the register mean at FF). Global routing ended with no overflow, and detailed routing with no violation.
Timing on global-route parasitics was -63.4 ps for setup (TNS -4.04 ns) and -77.1 ps for hold.

Timing ECO and final stage
--------------------------

The ECO stage extracted the routed database (worst setup -91.0 ps, TNS -6.67 ns, worst hold -90.6 ps), repaired
slew (242 buffers), setup (136 endpoints; the SLVT pass found nothing left to swap) and hold (332 buffers), then
took every signal wire off and routed the block afresh: global routing with no overflow, detailed routing from
15,712 violations in the first pass to 0 in the fifth. Then the final stage placed fill, renamed 13 nets that
shared a name with an instance, and extracted the block again.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - final
   * - worst setup at SS
     - -91.0 ps
     - -49.6 ps
   * - setup TNS at SS
     - -6.67 ns
     - -0.79 ns
   * - worst hold
     - -90.6 ps
     - -62.4 ps
   * - register spread at SS
     - 166.2 ps (after the tree)
     - 281.8 ps
   * - arbiter loop slack
     -
     - -49.6 ps

The new wires undid part of the repair. After the reroute, the clock gate of one beat of the fill buffer
(``u_fill/g_buffer[0].g_beat[2].u_gate``, an ICGx1 that repair may not size) drives a 21 fF net with a slew of
330 ps, so its registers are clocked 160 ps late and their scan inputs miss hold by up to 62 ps. The setup misses
are the arbiter loop (37 endpoints), the S3 miss into the fill's waits (25), two fill writes into the data macros
and one ``sched3_req`` port path.

Own checks on the final database
--------------------------------

::

   make BUILD=build/run09be PLACED_DB=build/run09/3_place.odb vt-share-final arbiter-loop check-floorplan-final \
     scan-sim-final bus-plan

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 0.00% of 47,964 cells, within 25%
   * - arbiter loop
     - arrival 1,508.8 ps, required 1,459.2 ps, slack -49.6 ps, missed
   * - floorplan and scan
     - 92 of 93 pass; utilization of cells, taps and macros 55.5% against 52 +- 2
   * - scan shift simulation
     - passes, 7,079 flops on 8 chains of 884 and 885
   * - bus plan
     - redirect and feedthrough pass; fill 57.9% and op 53.1% on M5 to M7 against 80%

``scripts/bus_plan.tcl`` on the final database with its parasitics::

   bus           stations    layers   share  least  length um  slack ps  result
   redirect           1/1     M4-M6   45.9%      -    37349.9     -28.4  pass
   fill               1/1     M5-M7   57.9%    80%   132446.2     239.5  FAIL
   op                 2/2     M5-M7   53.1%    80%    48221.2     379.7  FAIL
   feedthrough        2/2     M5-M7   47.9%      -    19675.4     122.7  pass

Sign-off
--------

``signoff run signoff/naartjie_ifu.toml -j 10 -D build=build/run09be`` took 20 min 57 s and ended SIGNOFF OPEN:
25 checks pass, and ir, slack, clocks and electrical are open, each miss with its row in ``signoff/pending``. An
earlier full run with ``--record`` wrote ``runs/signoff.csv`` and failed only for want of the clocks rows. The
excerpt is in ``run09_signoff.txt``. Beyond the misses above, clocks reads 12 register clock pins over 60 ps of
slew at TT and one port register 64.3 ps after the register mean at SS (62.5 ps allowed). DRC, LVS, routing,
equivalence, the RTL comparison, gate-level simulation and power pass (89.2 mW at TT on the bench's workload).

Static IR drop
--------------

The sign-off's ir check, fed at the 90 points of each rail that the bump array of the integration notes gives at
its least favourable alignment, read 5.3% on VDD and 6.2% on VSS, worst at the north-east buffer macro. Binned by
20 um tiles from ``ir/VDD.voltage.csv``, the worst drop is about 1% in the south half and 4 to 5% in the north
band (north at the top)::

   y 100   4.1   3.7   3.3   2.5   2.1   2.0   2.1   2.4   3.0   3.6   4.3   4.4
   y  80   5.0   4.4   3.8   2.3   2.6   2.6   3.4   2.1   2.8   4.3   4.6   5.3
   y  60   3.2   2.6   2.7   1.8   1.4   1.3     -   1.3   2.1   2.5   3.3   3.4
   y  40   1.5   1.2   1.1   1.2   1.2   1.2   1.4   1.3   1.3   1.2   1.6   1.8
   y  20   0.9   0.7   0.8   0.9   1.2   1.2     -   1.2   1.0   1.0   0.9   1.0
   y   0   0.7   0.7   0.9   1.1   1.3   1.3     -   1.3   1.1   1.1   1.0   0.8

.. image:: img/run09_routed.png
   :width: 800

The picture shows the routed design without fill. The south-east, east of the data field, is nearly empty, and the
fill's logic spreads north of the tag macros.

A second ECO round
------------------

``make sta SCRIPT=flow/eco.tcl INPUT_DB=build/run09be/5_3_eco.odb OUTPUT_DB=build/run10/5_3_eco.odb`` and the final
stage after it, as a trial outside the make chain: the round repaired with 223 hold buffers and 314 changed cells,
routed afresh to 0 violations, and came out worse, with setup -76.4 ps (TNS -1.07 ns), hold -75.6 ps and the
arbiter loop -39.4 ps. Rounds that route afresh do not converge, because each new set of wires moves the clock
arrivals again. The next ECO must keep the routed wires and touch only the changed nets, and the clock gates must
stop driving long nets first.

Hand-off views
--------------

``make BUILD=build/run09be PLACED_DB=build/run09/3_place.odb views`` wrote the LEF abstract, the pin order (969
signal pins) and the timing models at SS and FF from the final database in 1 min 50 s. They carry this run's
timing misses.

What follows
------------

- Size the clock gates (or let repair size them) and place each beside its registers, so that no gate drives a
  long net.
- Make the ECO incremental, keeping the routed wires and rerouting only the changed nets (a second round that
  routed afresh came out worse).
- Strengthen the grid in the north band or move the buffer macros' supply closer to the bump rows.
- Rebuild on the frozen outline, 235.44 x 117.72 um.
