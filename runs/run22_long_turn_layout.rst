Runs 22 and 23: the long turn's layout, and area recovery in the ECO
====================================================================

Run 22 is the first layout of the long turn (commit db7b8bc, specification section Turns). It is ``make build/flow/6_final.gds
build/flow/6_final.v build/flow/6_final.spef THREADS=12`` in a clean clone of db7b8bc, with an empty build folder
under ``/var/cache``, started at 10:35 and not touched while it ran. A first start of the same run at 09:01 ended
with the machine it ran on, before its clock tree was finished, and left nothing. The flow is run 21's. The views
and the own checks on the final database were then made in the same clone.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 10:36
     - 35,194 cells before scan (run 21: 35,216), 5,105.9 um2; 7,186 scan flops after the swap (7,179)
   * - placement
     - 10:51
     - 51.73% of the core (51.73%); setup +0.5 ps after repair
   * - clock tree
     - 11:14
     - 56 clock gates split into 387 drivers (386); 1,038 hold cells (943); hold +5.0 ps at FF
   * - global route
     - 11:22
     - no overflow, 620,206 um (618,254); setup -50.5 ps before repair (-67.6), +20.1 ps after; 539 hold cells
       (521); the guide lift moved 357 bus wire boxes (3.2 mm) and kept 1,144
   * - detailed route
     - 11:38
     - no violation (15,924 after the first iteration), 13 min
   * - ECO
     - 11:49
     - setup -7.6 ps and hold -18.2 ps at FF before it; 60 cells changed, 133 nets rerouted, no violation; setup
       +9.4 ps, hold +5.0 ps at FF after it
   * - final, views, own checks
     - 11:53
     - arbiter loop +9.4 ps; SLVT 7.02% of 44,785 cells; 7,186 flops on 8 chains of 898 and 899, shift simulation
       passes; op bus 73.5% on M5 to M7 (run 21: 76.3%); **utilization 54.04%**, over the bound of 54%

The whole run took 1 hour 15 minutes, against 4 hours 56 minutes for run 21. The difference is the first setup
repair at global route, which took 2 hours 5 minutes in run 21 and a few minutes here, from a better start (-50.5
ps against -67.6 ps).

Where the area went
-------------------

Run 22 placed exactly as much as run 21 and then added a little more at every later stage (cells, taps and macros
as placed, in percent of the core, read from each stage's database):

.. list-table::
   :header-rows: 1

   * - database
     - run 21
     - run 22
     - run 23
   * - placed and repaired
     - 51.73%
     - 51.73%
     - as run 22
   * - clock tree
     - 53.51%
     - 53.60%
     - as run 22
   * - global route
     - 53.87%
     - 54.02%
     - as run 22
   * - final
     - 53.90%
     - 54.04%
     - 53.90%

The RTL change made synthesis slightly smaller, so the growth lies in the repairs after placement: 95 more hold
cells after the tree and 18 more at global route than in run 21. Run 21 had been 0.1% under the bound, so the same
flow on a slightly different netlist went 0.04% over it.

The fix
-------

The ECO now downsizes drivers on paths with setup slack, down to its setup margin, before hold is repaired
(``repair_timing -recover_power`` on 25% of the endpoints with slack). It took three tries, each started on a copy
of run 22's detail-routed database and stopped in its ECO stage:

- On 25% of the endpoints the step resized 227 cells for 0.3% of the cell area, in about two minutes. Almost all
  were buffers, and it ignored slew: it took 56 slew and scan enable buffers down to BUFx2. The ECO's slew step,
  which sizes up the driver of any net with a pin within 5% of the 320 ps limit, brought them back over three
  rounds and still left three pins over the limit.
- With every buffer set dont_touch during the step, it resized nothing.
- On 100% of the endpoints it had not ended after 14 minutes (a scratch run of the step at 100%, on 4 threads,
  had reached 0.4% by its 16,000th iteration after 22 minutes, with the worst setup slack falling to 4.7 ps).

Run 23 keeps 25% and gives the slew step six rounds instead of three. Its slew step sized up 64 drivers in four
rounds, most of them the buffers that the recovery had shrunk, and left no pin over the limit.

Run 23 is ``make build/flow/6_final.gds build/flow/6_final.v build/flow/6_final.spef THREADS=12`` in a clone of
commit a113178, on a copy of run 22's build folder. Before the copy, the clone's files were dated before the
build's, so that make rebuilt nothing by date, and every stage up to detailed routing kept its content stamp and
was not run again. The ECO stage's stamp was removed, so the ECO and the later stages ran. A first copy, made without
the dates set, ran the bus net list again and started global routing, because the list came out in a new order
(below), and was stopped.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - ECO
     - 13:18
     - setup -7.6 ps and hold -18.2 ps at FF before it, as in run 22; 227 cells downsized (0.3% of the cell
       area), 47 hold cells, 64 drivers sized up for slew in four rounds; 286 cells changed, 405 nets rerouted,
       no violation, detailed routing 7 min; setup +10.2 ps, hold +4.7 ps at FF after it
   * - final, views, own checks
     - 13:27
     - utilization 53.90%; arbiter loop +10.2 ps (arrival 1,340.9 ps, required 1,351.1 ps); SLVT 7.02% of 44,785
       cells; 7,186 flops on 8 chains of 898 and 899, shift simulation passes; op bus 73.6% on M5 to M7, a listed
       miss; views accepted

The bus net list
----------------

``scripts/bus_plan.tcl`` wrote its list of bus nets in the order of the nets' handles, which differ between
sessions. On the copy of run 22's build, the same clock-tree database gave the same 17,074 nets in another order,
the global-route stage's content stamp changed, and the stage started again. The stage only marks each listed net
for the layer range, so its route does not depend on the order. The list is now sorted by name (commit c3131f3),
which changes the stamp's input from run 22's, so a clean build still runs every stage.

Sign-off's figures
------------------

``signoff run signoff/naartjie_ifu.toml -j 12 -D build=<run 23 build>/flow --record`` from a checkout of commit
08cacbb, which carries run 23's views, ends SIGNOFF PASS with 29 passed (``run23_signoff.txt``). Run 22's own
database was not signed off, since it misses the utilization bound.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 21
   * - setup at SS, TT, FF (ps)
     - +10.2, +150.9, +213.5
     - +6.1, +134.5, +194.7
   * - hold at SS, TT, FF (ps)
     - +10.5, +8.5, +2.2
     - +8.4, +9.9, +4.4
   * - worst slew at SS (ps, limit 320)
     - 303.4 (``u_icache/_3090_/A1``)
     - under 320
   * - clock slew at TT; port register spread at SS, modes func and shift (ps)
     - 44.5; 22.2 and 40.8
     - 54.2; 43.4 (the record does not name the mode)
   * - IR drop on VDD and VSS (estimates)
     - 2.17%, 1.98%
     - 2.17%, 1.98%
   * - power at TT, leakage (estimates, mW)
     - 91.5, 2.15
     - 91.3, 2.1
   * - cells by sign-off's size count, cell area (um2)
     - 38,694, 6,626.8
     - 38,822, 6,624.9
   * - wire length (um)
     - 532,492
     - 530,145

Hold at FF is 2.5 ps below the flow's own figure after the ECO (+4.7 ps) and the thinnest margin of the block.
The recovery took 0.3% off the cell area by the resizer's count, yet sign-off's cell area is 2 um2 above run 21's,
because the later hold and slew repairs put some of it back and run 22 started from more hold cells.

What was not done
-----------------

Run 23 is not a build from a clean checkout of its commit: its stages up to detailed routing are run 22's, made from
the flow of db7b8bc, which differs from a113178 only in the ECO stage, the bus plan script's net order and the
documents. A clean rebuild of a113178 has not been run. The op bus's share on M5 to M7 fell from 76.3% to 73.5%
and stays a listed miss.
