Run 20: make signoff from a clean checkout, with the fifth line tracker and its turns
====================================================================================

Run 20 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit 667e516, with an empty
build folder under ``/var/cache``, started at 20:20 and not touched while it ran. It is the first layout of the RTL
with tracker 4 and the turns (specification, Turns), which mend warps that could wait for ever when every line
tracker was busy. The flow is run 19's. A first start of the same run from commit d6c30ba was stopped in its
clock-tree stage when the review of the turns (TR-5 in ``doc/design_review.rst``) led to a longer turn limit.
The bench, its checks and the documents went on in ``/work/main`` meanwhile, so the bench in this run's clone is
the one of 667e516, before the prefetch-order check was brought to the corrected interface.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 20:22
     - 39,771 cells by sign-off's count (run 19: 38,312), 7,273 flops (7,079)
   * - placement
     - 20:44
     - setup -107.2 ps before repair, +0.6 ps after
   * - clock tree
     - 21:03
     - 1,728 hold buffers
   * - global route
     - 21:17
     - no overflow; setup -104.7 ps before repair, at ``u_fill/waiting[6]``, +20.3 ps after; 412 hold buffers; the
       guide lift moved 365 bus wire boxes (3.4 mm) and kept 1,141
   * - detailed route
     - 22:11
     - no violation (16,540 after the first iteration)
   * - ECO
     - 22:46
     - 100 cells changed, added or moved, 265 nets rerouted, no violation, 34 min
   * - final, own checks, views
     - 23:00
     - arbiter loop +5.6 ps against its bound (arrival 1,351.4 ps, required 1,357.0 ps)
   * - ``signoff run``
     - 23:21
     - SIGNOFF FAIL, 21 passed

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 19
   * - setup at SS, TT, FF (ps)
     - +5.6, +141.5, +205.5
     - +15.6, +150.1, +211.5
   * - hold at SS, TT, FF (ps)
     - +23.1, +15.4, +9.8
     - +22.7, +16.6, +6.1
   * - clock slew at TT, port register spread (ps)
     - 55.7, 43.2
     - 58.7, 26.2
   * - worst data slew at SS (ps, at most 320)
     - **323.4** on ``u_fill/_14032_/A``
     - 313.2
   * - cells synthesized, placed
     - 39,771, 46,738
     - 38,312, 45,143
   * - utilization on the final database (52% +- 2)
     - **54.8%**
     - 53.9%
   * - wire (mm)
     - 546.0
     - 530.9
   * - fill and op buses on M5 to M7 (at least 80%)
     - 82.6%, **72.2%**
     - 81.1%, 77.1%
   * - DRC, LVS, routing, equivalence, clocks, slack, corners, crossings
     - pass
     - pass

What failed, and why:

- ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``power`` and ``ir``: the clone's bench asserted the old,
  false prefetch promise and stopped ``+test=workload`` at cycle 3856. Coverage, mutants, the power estimate
  and the IR drop take their activity from that run, so they could not run. The bench of commit ecf8f3b holds
  the corrected rule and passes all twelve runs on the RTL; its sign-off on this build is below.
- ``electrical``: one pin, ``u_fill/_14032_/A``, has 323.4 ps of slew at SS against 320 ps, in the fill unit's
  new logic. No repair was tried.
- ``rebuilt``: the committed views are run 19's.
- Own checks: ``check-floorplan-final`` fails on utilization, 54.8% against 52% +- 2, because the mend adds
  1,459 synthesized cells (the fifth tracker and the turn logic) on the frozen
  outline. The bus plan fails on the op bus (72.2%), which was a listed miss before. The arbiter loop passes
  with 5.6 ps.

Sign-off on this build with the current bench
---------------------------------------------

``signoff run`` on this run's build from a checkout of commit ecf8f3b, whose bench holds the corrected prefetch
rule, 23:23 to 23:47 at 12 threads (``run20_signoff.txt``): SIGNOFF FAIL, 27 passed. Bench, gatesim (24 of 24),
coverage (100% and 100%), mutants (93.3% over all modules, 90.0% by the port bench alone; 85.0% in control logic;
survivors 3, 22, 99, 103 and 109), power (91.6 mW at TT, estimate) and IR drop (2.17%, 15.2 mV, estimate) pass.
Electrical fails on the same pin, ``rebuilt`` on run 19's views, and ``record`` because ``runs/signoff.csv``
holds run 19's figures (cells 39,771 against 38,312, wire 546.0 against 530.9 mm).

What was not done
-----------------

No ECO was written for the slew pin, and no step was taken against the utilization, so this layout does not
pass sign-off. The views under ``views/`` are still run 19's, the hand-off of release 1.3, which is of the RTL
before the mend.
