Run 06: floorplan for routing, clock tree and global-route probes
=================================================================

Run 03 overflowed in global routing at the west corner and across the data field (RT-1 and RT-2 in the review
table). Run 06 placed the run 04 netlist on a changed floorplan: both line buffers split by beat half into the two
channels, the data field moved 5.5 um east against the north-east buffer macros, the placement target lowered from
0.70 to 0.62 and the fences sized at 0.50. The L2 request pins of this run still stood east of the feedthrough
entry, which the floorplan check rejects, so run 06 served only to judge routability. Then the clock tree stage
ran with the non-default rule on the trunk and the gated subtrees, and with the scan enable given a shift cycle
in the flow's constraints.

::

   make BUILD=build/run06 THREADS=8 place                                         (15 min 41 s)
   make BUILD=build/run06be PLACED_DB=build/run06/3_place.odb THREADS=8 cts        (about 20 min)
   make sta SCRIPT=<probe> INPUT_DB=build/run06be/4_1_cts.odb                      (global route, no extra iterations)

The full global route stage was stopped in its third extra iteration after five minutes, and the probes below
were run instead, each a global route with no extra iterations (20 s).

Placement
---------

From ``3_4_repair_timing_timing.txt`` and ``3_4_repair_timing_area.txt``: worst setup slack +0.8 ps with ideal
clocks, the arbiter loop 929.1 ps against 929.9 ps required, cells 6,056 um2, utilization 52.2%, no SLVT.

Clock tree
----------

With the scan enable's setup given eight core cycles, repair after the tree no longer chases the 4,950 scan enable
and test enable endpoints of run 05. What is left are real paths, 855 endpoints failing by up to 214 ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack at SS
     - cause
   * - data macro ``wd_in``
     - -169 ps
     - the write tracker selects the line, the line's set selects the victim from 32, and the victim steers 128
       bits of each macro's write data, all in the cycle of the write, into a macro clocked 210 ps ahead of the
       launching register
   * - data macro ``addr_in``
     - -131 ps
     - the fetch PC crosses from the west region to all eight cache macros, clocked ahead
   * - clock gate enables
     - -135 ps
     - the gates sit high in the tree and are clocked about 120 ps before the registers
   * - PC table rows
     - -97 ps
     - redirect and next-PC writes into the rows
   * - tag macro ``ce_in`` and ``we_in``
     - -105 ps
     - fetch valid and the fill's tag write

Repair ran only 50 passes in this stage, which left -174 ps. Hold was met at FF with 3,584 buffers.

The first row is an RTL cause. The set, tag and victim of a line write are now registered in the cycle before
each write (``ifu_icache``), since the fill holds ``fw_line`` from W0 to W4 and a set's victim moves only at the
end of W4. The bench passes on that RTL with the same figures (run 08).

Global route
------------

First-pass overflow, from ``GRT-0096`` of the probes:

.. list-table::
   :header-rows: 1

   * - probe
     - M2
     - M4
     - M6
     - total
   * - run 03 (old floorplan)
     - 3,518
     - 16,945
     - 2,151
     - 23,410
   * - run 06 as built
     - 3,123
     - 12,616
     - 898
     - 17,000
   * - run 06, non-default rule taken off every net
     - 2,686
     - 11,151
     - 823
     - 14,770

Binned by 20 um tiles from the congestion report, the west corner and the band across the data field of run 03
are gone once the rule is off the gated subtrees. The congestion markers with the rule on show overflows of 100 to
200 on single edges along the PC table's row subtrees, the macro clock trunk and the beat clocks, which is the
router's weighting of double-spaced nets, not demand. What is left sits over the easternmost data macro, x 160 to
180 um, from the south edge up to y 80 um::

   y    60      4     0     0     0     0    83    39    22   634     0     0     0
   y    40     13    97     0     0     0   142   121    64  1777     0     0     0
   y    20      9     4     0    23     7   196   210    74  1990     0     0     0
   y     0      0     0     0     0     0   954  1021   189  5396     0     0     0
   x            0    20    40    60    80   100   120   140   160   180   200   220

The nets there are the fill link's (the request queue, credits and configuration registers), the trackers,
``fetch_enable`` on its way to the arbiter, and read data of the easternmost macro whose registers were placed east
of it. The fill link's fence stood east of the field, so everything that it exchanges with the mouths, the
channels and the arbiter crossed that macro on M6, the only free horizontal layer over it.

.. image:: img/run06_cts.png
   :width: 800

What follows
------------

- The fill link's fence moves north of the tag macros, between the two channels, where every layer is free
  (run 08).
- The non-default rule stays on the trunk down to the clock gates and the macro branch, and off the gated
  subtrees and the leaves.
- Repair after the tree runs to completion, with SLVT on what LVT leaves.

Not run: the full global route with its extra iterations, detailed routing, sign-off.
