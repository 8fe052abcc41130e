Run 08: first detailed route
============================

Run 08 placed the netlist with the registered write set and victim, on the floorplan of run 06 with the fill link's
fence moved north of the tag macros, and took it through the tree, global and detailed routing. The back-end
stages ran from saved databases (``PLACED_DB``, then ``CTS_DB``), so the clock tree stage kept the flow constraints
of its start, whose scan enable multicycle was later moved into ``constraints/flow.sdc`` with the same effect.

::

   make BUILD=build/run08 THREADS=8 place                                              (about 18 min)
   make BUILD=build/run08be PLACED_DB=build/run08/3_place.odb THREADS=8 cts             (26 min 9 s)
   make BUILD=build/run08rt CTS_DB=build/run08be/4_1_cts.odb THREADS=8 global-route     (2 min 57 s)
   make ... build/run08rt/5_2_detail_route.odb                                          (23 min 4 s)

Placement
---------

Worst setup slack +1.0 ps with ideal clocks, the arbiter loop 919.5 ps against 920.5 ps required, cells 6,132 um2,
utilization 52.5%, no SLVT. The floorplan check passes (93 checks).

Clock tree
----------

Repair after the tree now ran to completion, with SLVT on what LVT left: 183 endpoints failing by up to 221 ps were
brought to +0.25 ps. Hold at FF was met except one input path, ``redir_warp[4]`` into the redirect station, which
missed by 50 ps. Repair could not place a delay cell there because the input has no port buffer, and the sign-off
wants one on every port anyway, so the placement stage of run 09 buffers the ports.

From ``4_1_cts_clock_slow.txt`` and ``4_1_cts_clock_fast.txt``::

   slow: registers 7079  min 402.2  mean 510.3  max 568.4  spread 166.2
         macro offset fakeregfile_64x64 110.4 ps, fakeram_256x128 99.1 ps, fakeram_32x46 98.4 ps to the register mean
         port registers 1249, worst +49.8 ps from the mean, 235 beyond 30 ps
   fast: register skew 104.2 ps, macro offsets 62.1, 65.0, 64.3 ps to the register mean
         port registers 1249, worst +39.1 ps from the mean, 128 beyond 30 ps

The tree builder treats the 56 clock gates as a tree of their own and delays the register root by seven buffers
(about 200 ps at SS) to balance it, so insertion is 510 ps at SS. The register spread grew from 119 ps (run 05) to
166 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - attempt
     - first pass
     - end
     - time
   * - rule on all 92 trunk nets, M6 adjustment 0.2
     - 3,721
     - stopped in the extra iterations
     - over 10 min
   * - rule taken off the 28 trunk nets that span a macro, M6 0.2
     - 3,526
     - 165 (M6 159) after 30 iterations
     - 12 min 11 s
   * - as above, M6 0.1
     - not printed
     - 0
     - 2 min 57 s

Over a macro M6 is the only horizontal layer, and its straps leave single free tracks in places. A double-spaced
trunk net there showed a usage of 200 against a capacity of 1 in the congestion report, and the router spent its
iterations on those edges. The last 165 overflows sat in one column beside a tag macro at x 139 um, where the
beat select outputs cross between the channels above the data macros. With the rule kept off those 28 nets and
M6's capacity reduction lowered to 0.1 (M6 carried 30% of its capacity), global routing ended clean. Timing on
its parasitics: worst setup -84.9 ps (tag macro addresses), TNS -1.96 ns, worst hold -58 ps on scan inputs.

Detailed route
--------------

Detailed routing ended with 0 violations after 23 minutes at 8 threads.

Timing ECO
----------

The scripted ECO stage repaired setup to +0.06 ps and hold with 478 buffers on the extracted parasitics, then ran an
incremental global and detailed route over the old wires. Its first detailed pass counted 1,640,438 violations at
90%, and it was stopped. The stage now takes every signal wire off and routes the block afresh after the repair.

Without the ECO, the final stage (fill, extraction) gave worst setup -76.8 ps, TNS -3.62 ns, worst hold -82.9 ps,
and the arbiter loop at 1,510.7 ps arrival against 1,464.1 ps required (-46.6 ps, clock latency included). This
database, streamed to GDS, served for a first sign-off of the layout, timing and logic groups (see run 09's record).

Bus layers
----------

``scripts/bus_plan.tcl`` on the detailed-routed database (placement parasitics for the slack)::

   bus           stations    layers   share  least  length um  slack ps  result
   redirect           1/1     M4-M6   45.2%      -    37209.5     -34.4  pass
   fill               1/1     M5-M7   59.5%    80%   129092.8     251.1  FAIL
   op                 2/2     M5-M7   53.4%    80%    47750.2     329.9  FAIL
   feedthrough        2/2     M5-M7   49.5%      -    18900.2     181.4  pass

A probe gave the fill and op nets the router's clock layer range, M5 to M7, during global routing. All 11,685 of
them overflowed M5 to M7 by 27,506, and the 2,947 longer than 15 um by 18,263, most of it on M6 (10,862), the only
horizontal layer in that range. Both buses run mostly east to west, so the plan's layers can't carry them with
this floorplan.
