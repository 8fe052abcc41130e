Run 13: the arbiter loop's own select, placement and tree trials
=================================================================

Run 12 missed the arbiter loop's 1,000 ps bound by 20.0 ps after routing, and Vt had nothing left to give
(LR-2 in the review table). Its worst path ran from a grade register through the grade test, the arbiter's
select buffer with 17 loads, the PC table's select AND and buffer, and the row mux:

.. code-block:: text

     3    6.2   75.0   77.5  473.7 ^ u_arb/grade_q[72]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     7   10.1  113.0   68.6  757.9 ^ u_arb/_6683_/Y (AND3x1_ASAP7_75t_SL)
    17   32.5  180.7   82.1 1051.4 ^ u_arb/_7419_/Y (BUFx2_ASAP7_75t_SL)
     6   16.3  115.8   88.8 1140.2 v u_pc/_13080_/Y (NAND2x2_ASAP7_75t_L)
    10   20.3   88.3   76.7 1216.9 v u_pc/_13081_/Y (BUFx2_ASAP7_75t_SL)
                            1329.4   data arrival time
                             -20.0   slack (VIOLATED)

Two RTL forms were tried, both proven equal to the old RTL at every port and register by ``make arb-equiv``
(8,966 points) before any flow run. The review of the change asked for placed figures and for the cheaper form.

The first form muxed the rows once for each grade and took the grade last. Synthesis gave the PC table 10,587
cells against 7,222 (5,498.5 um2 in all against 5,079.8), and the floorplan stage refused it::

    fence arbiter_pc would be 65% full, too close to the placer's target

The west region under the buffer macros cannot grow on the frozen outline, so this form was dropped.

The second form, which was kept, gives the PC table its own copy of the select, built from each grade's first
warp and the grade taken. It costs 38 synthesized cells. At placement the loop had +14.8 ps with ideal clocks
(arrival 919.1 ps, required 933.8 ps), against +2.6 ps in run 11, and the worst path still started at a grade
register. The tree stage then clocked the fetch PC register late on purpose. With a 40 ps target it took three
stages and 60.3 ps, and the target is now 35 ps, which two stages (39.4 ps) meet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 12
     - run 13 trial
   * - cells synthesized (own count)
     - 34,845
     - 34,883
   * - arbiter loop after placement, ideal clocks
     - not recorded (run 11: +2.6 ps)
     - +14.8 ps
   * - utilization after placement, SLVT share
     - 51.6%, 6.39% final
     - 51.5%, 6.51%
   * - register spread after the tree, SS / FF
     - 33.5 / 24.8 ps
     - 31.8 / 24.0 ps without the fetch PC; fetch PC 60.3 ps after the mean
   * - hold buffers in the tree stage
     - 1,702
     - 1,622
   * - setup at global route, before and after repair
     - -25.9 ps, +0.13 ps
     - -32.3 ps, +1.13 ps
   * - global-route overflow
     - 0
     - 0

Global route showed that every setup repair stops at zero slack, so the run reaches detailed routing without
the 19 ps that run 12 lost there. The flow now repairs to 20 ps at global route and 5 ps in the ECO.

Three flow faults were found on run 12's databases while these trials ran, each fixed at its cause:

- The ECO timed the clock tree without its wires. The tree's buffers share their names with their output nets,
  and a SPEF read back into the ECO session left 888 drivers partially annotated. The ECO read +9.7 ps of hold at
  FF where the final database had -7.7 ps (sign-off: -1.7 ps on ``scan_in[7]``). The tree stage now renames those
  nets, and the ECO and the final stage stop on any partially annotated driver. Run 12's ECO database and SPEF
  trip the new check; its final ones pass.
- The V1.S.2 marker was a router via on a clock gate's CLK pin, 18.4 nm corner to corner from the pin's own V1
  cut. The platform's technology LEF lacks the kit's 23 nm corner rule, so the flow now adds it to its copy.
  Rerouting run 12's database with it changed four nets, cleared this marker and a second one outside
  sign-off's sample windows, and sign-off's drc then passed on that copy.
- The VSS straps ended more than a pitch from the east and north edges. The M8 and M9 straps are now centred on
  the die. On run 12's routing with the new grid swapped in, static drop read 2.17% and 1.97% (2.31% and 2.20%
  before); the acceptance's supply check passes on a LEF of that grid.

Not run here: detailed routing and sign-off of the trial. Run 14 takes all of this from a clean checkout.
