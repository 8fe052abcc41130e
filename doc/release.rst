Releases
========

Release 1.6
-----------

Release 1.6 hands the core integrator the block as run 26 built it: ``make signoff`` from a clean checkout of
commit 3aceabe, with run 25's views. Its RTL is release 1.5's. Its flow differs in the global-route stage (commit
ce89a4c): the nets that timing repair splits off the fill and op buses keep the buses' layer range, and a bus box
that the router left on M2 to M4 moves up in the runs of cells where M5 to M7 have room, so the op bus meets its
layer rule (85.9% on M5 to M7 against 80%). ``make signoff`` ended SIGNOFF PASS with 29 passed and
every own check passing (``runs/run26_signoff.txt``), and ``signoff run --release`` on the same build from commit
df3abc0 ended SIGNOFF PASS with 30 passed (``runs/run26_release.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbenches, constraints by mode, flow scripts
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
   * - LEF abstract, pin order, Liberty at SS, TT and FF, bus plan table
     - ``views/``, built from run 25's final database by ``make views`` and rebuilt equal by run 26; the LEF and
       the pin order equal release 1.5's
   * - GDS, netlist, SPEF, SDC by mode
     - rebuilt by ``make signoff`` and ``make views`` into ``build/flow/views/``, not committed
   * - integration notes
     - :doc:`integration`, with run 25's insertion delays (344.0 ps at SS, 247.6 ps at TT, 193.0 ps at FF)
   * - sign-off figures
     - ``runs/signoff.csv``, ``runs/run26_signoff.txt`` and ``runs/run24_25_op_bus_layers.rst``

The timing models and the IR and power figures rest on typical-only SRAM models and assumed macro powers, so they
are estimates. The line refill and the waits for a line are as in release 1.5. The line refill misses its target
above an L2 latency of 2 (8.33 cycles a line at 3, 9.04 at 5, 11.04 at 9), a listed miss, so release 1.6 is not
signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 26
   * - setup, hold at SS (ps)
     - +6.2, +11.6 (hold +3.6 at FF)
   * - utilization, cells synthesized and placed
     - 53.91%, 38,694 and 44,812
   * - fill and op buses on M5 to M7
     - 85.9%, 85.9%
   * - clock slew at TT, port register spread at SS in mode func (ps)
     - 44.3, 23.6
   * - IR drop, power at TT (estimates)
     - 2.17%, 91.5 mW
   * - mutants with the port testbench alone, coverage
     - 28 of 30 and 17 of 20; 99.6% of lines and 99.5% of branches

Release 1.5
-----------

Release 1.5 hands the core integrator the block as run 23 built it. Its RTL has the long turn (commit db7b8bc): a
warp whose line was replaced by later writes of its set before it fetched it waits for a turn, and no line of its
set is written while that turn lasts, so every warp that misses gets its line within the interface's bound B,
however many warps share a cache set. Run 22 laid this RTL out with release 1.4's flow from a clean clone of db7b8bc
and ended at 54.04% utilization. Run 23 took run 22's detail-routed database through an ECO that first downsizes
drivers on paths with setup slack (commit a113178), and through the final stages, on a copy of run 22's build
folder, so it is not a build from a clean checkout (``runs/run22_long_turn_layout.rst``). ``signoff run --release``
on its build from a checkout of commit cf7dc03 ends SIGNOFF PASS with 30 passed (``runs/run23_release.txt``). The
op bus still misses its layer rule (73.6% on M5 to M7 against 80%), a listed miss of the own bus plan check, so
release 1.5 is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbenches, constraints by mode, flow scripts
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
   * - LEF abstract, pin order, Liberty at SS, TT and FF, bus plan table
     - ``views/``, built from run 23's final database by ``make views``; sign-off's ``rebuilt`` check holds each to
       the one just built. The LEF and the pin order equal release 1.4's.
   * - GDS, netlist, SPEF, SDC by mode
     - rebuilt by the flow and ``make views`` into ``build/flow/views/``, not committed
   * - integration notes
     - :doc:`integration`, with run 23's insertion delays (342.7 ps at SS, 246.7 ps at TT, 192.1 ps at FF)
   * - sign-off figures
     - ``runs/signoff.csv``, ``runs/run23_signoff.txt`` and ``runs/run22_long_turn_layout.rst``

The timing models and the IR and power figures rest on typical-only SRAM models and assumed macro powers, so they
are estimates. The line refill is as in release 1.4: 7.21 cycles a line at an L2 latency of 1, 7.54 at 2, 8.33 at
3, 9.04 at 5 and 11.04 at 9 (testbench ``refill`` run at ``NUM_WARPS`` 31, bench of commit db7b8bc). The worst wait
for a line measured with every warp on lines of one set is 1,853 cycles at 31 warps, against B = 29,066 at an L2
latency of 1 (bench of commit b1ad8fa).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 23
   * - setup, hold at SS (ps)
     - +10.2, +10.5 (hold +2.2 at FF)
   * - utilization, cells synthesized and placed
     - 53.90%, 38,694 and 44,785
   * - clock slew at TT, port register spread at SS in mode func (ps)
     - 44.5, 22.2
   * - IR drop, power at TT (estimates)
     - 2.17%, 91.5 mW
   * - mutants with the port testbench alone, coverage
     - 28 of 30 and 17 of 20; 99.6% of lines and 99.5% of branches

Release 1.4
-----------

Release 1.4 hands the core integrator the block as run 21 built it: ``make signoff`` from a clean checkout of
commit 8809884 on the frozen outline, with run 21's views, recorded figures and notes committed at ea8369e and
0c41fa1. Its RTL has the fifth line tracker and its turns, so every warp that misses gets its line within the
interface's bound B, and ``NUM_WARPS`` is 31; the ports keep the widths of 32 warps, and ``buf_empty[31]`` is
always high. Its flow differs from release 1.3's in the scan enable tree, a hold margin of 5 ps and an ECO step
for pins near the slew limit. ``signoff run --release`` on its build from a checkout of commit 0c41fa1 ends SIGNOFF PASS with 30 passed
(``runs/run21_release.txt``). The op bus still misses its layer
rule (76.3% on M5 to M7 against 80%), a listed miss of the own bus plan check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbenches, constraints by mode, flow scripts
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
   * - LEF abstract, pin order, Liberty at SS, TT and FF, bus plan table
     - ``views/``, built from run 21's final database by ``make views``; sign-off's ``rebuilt`` check holds each to
       the one just built. The LEF and the pin order equal release 1.3's.
   * - GDS, netlist, SPEF, SDC by mode
     - rebuilt by ``make signoff`` and ``make views`` into ``build/flow/views/``, not committed
   * - integration notes
     - :doc:`integration`, with run 21's insertion delays (338.7 ps at SS, 245.0 ps at TT, 192.0 ps at FF) and
       ``buf_empty[31]`` among the untimed ports
   * - sign-off figures
     - ``runs/signoff.csv``, ``runs/run21_signoff.txt`` and ``runs/run21_area_and_slew.rst``

The timing models and the IR and power figures rest on typical-only SRAM models and assumed macro powers, so they
are estimates. The line refill meets 8 cycles a line only for an L2 that sends a line's first beat within 2
cycles: 7.21 cycles a line at an L2 latency of 1, 7.54 at 2, 8.33 at 3, 9.04 at 5 and 11.04 at 9 (testbench
``refill`` run at ``NUM_WARPS`` 31, bench of commit b4d5932).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 21
   * - setup, hold at SS (ps)
     - +6.1, +8.4 (hold +4.4 at FF)
   * - utilization, cells synthesized and placed
     - 53.9%, 38,822 and 44,676
   * - clock slew at TT, port register spread at SS (ps)
     - 54.2, 43.4
   * - IR drop, power at TT (estimates)
     - 2.17%, 91.3 mW
   * - mutants with the port testbench alone, coverage
     - 28 of 30 and 16 of 20; 99.6% of lines and 99.5% of branches

Release 1.3
-----------

Release 1.3 hands the core integrator the block as run 19 built it: ``make signoff`` from a clean checkout of
commit 632aa81 on the frozen outline, with run 19's views, recorded figures and notes committed at 516eeb9. Its
design and constraints are those of release 1.2. Its flow differs in one step: at the end of global routing the
fill and op nets' wire boxes that the router left on M2 to M4 move to M5 to M7 in the stored guides, where the
upper layers have room, so that the fill bus meets its layer rule again. Every sign-off check passes on its
database, and it is not fully signed off, because the op bus misses its layer rule: 77.1% on M5 to M7 against 80%,
a listed miss after four attempts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbenches, constraints by mode, flow scripts
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
   * - LEF abstract, pin order, Liberty at SS, TT and FF, bus plan table
     - ``views/``, built from run 19's final database by ``make views``; sign-off's ``rebuilt`` check holds each to
       the one just built. The LEF and the pin order equal release 1.2's.
   * - GDS, netlist, SPEF, SDC by mode
     - rebuilt by ``make signoff`` and ``make views`` into ``build/flow/views/``, not committed
   * - integration notes
     - :doc:`integration`, with run 19's insertion delays (332.3 ps at SS, 240.9 ps at TT, 189.0 ps at FF)
   * - sign-off figures
     - ``runs/signoff.csv`` and ``runs/run19_signoff_from_clean_checkout.rst``

The timing models and the IR and power figures rest on typical-only SRAM models and assumed macro powers, so they
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff`` (run 19), before its views were committed
     - SIGNOFF FAIL: 28 passed, lock among them; failed rebuilt (the Liberty models and bus plan table of run 17);
       own checks: bus-plan failed on the op bus only, accept-views rejected the notes' run 17 insertion delays
   * - ``signoff run --release`` on run 19's build with its views, figures and notes committed
     - SIGNOFF PASS: 30 passed, lock, rebuilt and record among them; the mutants count the design's own testbench
       alone there, 28 of 30 and 18 of 20 (``runs/run19_signoff.txt``)
   * - own checks on run 19's build after the commit
     - ``make accept-views`` accepts the views, ``make accept-views-bad`` rejects all 48 bad cases; the bus plan
       fails on the op bus
   * - ``make signoff`` from a clean checkout of 516eeb9
     - not run

Against release 1.2: setup +15.6 ps at SS (+13.7), hold +6.1 ps at FF (+8.8), clock slew 58.7 ps at TT (58.4),
data slew 313.2 ps at SS (308.9), port registers within 26.2 ps (31.6), the same IR drop and power (91.3 mW), the
fill bus 81.1% on M5 to M7 (79.8%) and the op bus 77.1% (75.6%). The open items stand in ``signoff/pending`` with
their causes.

Two limits of release 1.3 were found after it. Its line refill meets 8 cycles a line only for an L2 that sends a
line's first beat within 2 cycles of the request word (7.04 cycles at 1, 7.54 at 2, 8.46 at 3, 9.04 at 5, 11.04
at 9, on the bench of a later commit, ecf8f3b, whose refill measurement is release 1.3's). And a warp whose miss
finds all four line trackers busy can wait for ever under a steady workload of other misses. The RTL on main mends
the second with a fifth tracker and turns, but its layout (run 20) misses slew and utilization and is not
released, so no release carries the mend yet.

Release 1.2
-----------

Release 1.2 hands the core integrator the block as run 17 built it: ``make signoff`` from a clean checkout of
commit 2af58b1 on the frozen outline, with run 17's views, recorded figures and notes committed at ed34945. Its
design and constraints are those of release 1.1. Its flow differs in one step: the clock-tree stage no longer
calls ``optimize_mirroring``, whose choice did not repeat between runs of the same inputs, so a clean checkout
of the release rebuilds its views exactly: run 18, ``make signoff`` from a clean checkout of ed34945, rebuilt
them byte for byte and its sign-off ended SIGNOFF PASS. Every sign-off check passes on its
database, and it is not fully signed off, because both buses miss their layer rule: op 75.6% and fill 79.8% on
M5 to M7 against 80%.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbenches, constraints by mode, flow scripts
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
   * - LEF abstract, pin order, Liberty at SS, TT and FF, bus plan table
     - ``views/``, built from run 17's final database by ``make views``; sign-off's ``rebuilt`` check holds each to
       the one just built. The LEF and the pin order equal release 1.1's.
   * - GDS, netlist, SPEF, SDC by mode
     - rebuilt by ``make signoff`` and ``make views`` into ``build/flow/views/``, not committed
   * - integration notes
     - :doc:`integration`, with run 17's insertion delays (332.2 ps at SS, 240.8 ps at TT, 188.9 ps at FF)
   * - sign-off figures
     - ``runs/signoff.csv`` and ``runs/run17_signoff_from_clean_checkout.rst``

The timing models and the IR and power figures rest on typical-only SRAM models and assumed macro powers, so they
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff`` (run 17), before its views were committed
     - SIGNOFF FAIL: 28 passed, lock among them; failed rebuilt (the Liberty models and bus plan table of run 15);
       own checks: bus-plan failed on both buses, accept-views rejected the notes' run 15 insertion delays
   * - ``signoff run --release`` on run 17's build with its views, figures and notes committed
     - SIGNOFF PASS: 30 passed, lock, rebuilt and record among them; the mutants count the design's own testbench
       alone there, 28 of 30 and 18 of 20 (``runs/run17_signoff.txt``)
   * - ``make signoff`` (run 18) from a clean checkout of ed34945
     - SIGNOFF PASS: 29 passed, lock and rebuilt among them (record is written, not compared); own checks:
       accept-views accepted, bus-plan failed on both buses (``runs/run18_signoff.txt``)
   * - own checks on run 17's build after the commit
     - ``make accept-views`` accepts the views, ``make accept-views-bad`` rejects all 48 bad cases; the bus plan still
       fails on both buses

Against release 1.1: setup +13.7 ps at SS (+11.8), hold +8.8 ps at FF (+9.9), clock slew 58.4 ps at TT (56.3),
data slew 308.9 ps at SS (313.8), port registers within 31.6 ps (18.4), the same IR drop, 91.3 mW (91.2), and the
fill bus 79.8% on M5 to M7 (81.2%). The open items stand in ``signoff/pending`` with their causes.

Release 1.1
-----------

Release 1.1 hands the core integrator the block as run 15 built it: ``make signoff`` from a clean checkout of
commit 967fa99 on the frozen outline, with run 15's views committed at b5c3944. Its design, constraints and flow
are those of run 14. Every sign-off check passes on its database, and it is not fully signed off, because the op
bus misses its layer rule (73.7% on M5 to M7 against 80%), a listed miss after three attempts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbenches, constraints by mode, flow scripts
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
   * - LEF abstract, pin order, Liberty at SS, TT and FF, bus plan table
     - ``views/``, built from run 15's final database by ``make views``; sign-off's ``rebuilt`` check holds each to
       the one just built
   * - GDS, netlist, SPEF, SDC by mode
     - rebuilt by ``make signoff`` and ``make views`` into ``build/flow/views/``, not committed
   * - integration notes
     - :doc:`integration`, with run 15's insertion delays (328.8 ps at SS, 236.8 ps at TT, 184.9 ps at FF)
   * - sign-off figures
     - ``runs/signoff.csv`` and ``runs/run15_signoff_from_clean_checkout.rst``

The timing models and the IR and power figures rest on typical-only SRAM models and assumed macro powers, so they
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff`` (run 15), before its views were committed
     - SIGNOFF FAIL: 28 passed, lock among them; failed rebuilt (the Liberty models and bus plan table of run 14);
       own checks: bus-plan failed on the op bus, accept-views rejected the notes' run 14 insertion delays
   * - ``signoff run`` on run 15's build with its views and notes committed
     - SIGNOFF PASS: 30 passed, lock and rebuilt among them; mutants 29 of 30 and 18 of 20 with the internal
       testbench
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS: 30 passed; the mutants count the design's own testbench alone there, 28 of 30 and 18 of 20
   * - own checks on run 15's build after the commit
     - ``make accept-views`` accepts the views, ``make accept-views-bad`` rejects all 48 bad cases; the bus plan still fails
       on the op bus

The open item stands in ``signoff/pending``: the op bus's layers (73.7% on M5 to M7 against 80%), with its cause
as ``doc/bus_plan.rst`` gives it.

Release 1.0
-----------

Release 1.0 hands the core integrator the block as run 12 built it: ``make signoff`` from a
clean checkout on the frozen outline, with the flow of commit cb4fd6c (the checkout was moved there from 84dd733
before make reached the ECO). It is not signed off.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL, testbench, constraints by mode, flow scripts
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
   * - LEF abstract, pin order, Liberty at SS, TT and FF, bus plan table
     - ``views/``, built from run 12's final database by ``make views``; sign-off's ``rebuilt`` check holds each to
       the one just built
   * - GDS, netlist, SPEF, SDC by mode
     - rebuilt by ``make signoff`` and ``make views`` into ``build/flow/views/``, not committed
   * - integration notes
     - :doc:`integration`
   * - sign-off figures
     - ``runs/signoff.csv`` and ``runs/run12_signoff_from_clean_checkout.rst``

The timing models and the IR and power figures rest on typical-only SRAM models and assumed macro powers, so they
are estimates.

Verdicts of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff`` (run 12), before the views were committed
     - SIGNOFF FAIL: 22 passed; failed ir, drc, clocks, electrical (ir, clocks and electrical only for pending rows
       that no longer failed) and rebuilt (no committed views); open slack
   * - ``signoff run`` on run 12's build with the views committed
     - SIGNOFF OPEN: 28 passed, lock and rebuilt among them; open drc and slack, both on their pending rows
   * - ``signoff run --release`` on the same build
     - SIGNOFF FAIL: 28 passed; failed drc and slack, since the release bars allow nothing open

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause: setup at SS (-20.0 ps, the arbiter loop), hold at FF
(-1.7 ps on one scan input), one DRC marker (V1.S.2), the arbiter loop's own check, the op bus's layers (74.0% on
M5 to M7 against 80%), and the integrator's acceptance of the LEF's VSS straps at the east and north edges.
