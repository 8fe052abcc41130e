Integration notes
=================

Naartjie-IFU is delivered as one hard block per shader core, placed 96 times in the GPU. The core's integrator
gets the views listed at the end of these notes. What the block does at its ports, cycle by cycle, and the budget
of every port are in :doc:`interface`. These notes give the rest: the outline, the pins, the supply, the clock and
the views. The figures come from run 25, the present flow on the present RTL, which run 26 rebuilt from a clean
checkout (``runs/run24_25_op_bus_layers.rst``).

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outline
     - value
   * - die
     - 235.44 x 117.72 um (27,716 um2), 2:1 with the long side east to west, frozen at the RTL freeze for 52%
       utilization after placement
   * - core
     - 1.08 um inside the die on every side
   * - orientation
     - R0 only, with the north edge toward the core's warp schedulers. The LEF declares no symmetry
   * - origin
     - on the core's 21.6 um supply grid in both directions, so that the block's M8 and M9 straps lie where the
       core has straps of the same net (see `Supply and bumps`_)
   * - routing
     - M1 to M7 are blocked over the whole block, and the core routes no signal across it. On M8 and M9 the
       block has only its supply straps, which are its supply pins
   * - placement
     - the core places nothing inside the die. Its cells may abut the block, but the 441 pins of the north edge
       and the 457 of the south edge need routing room in front of them

Pins
----

Every signal pin is a rectangle of 0.024 x 0.24 um that reaches the die edge, on M5 on the north and south edges
and on M4 on the west and east edges. Pins of a group stand 0.144 um apart (0.096 um for the feedthrough). The
groups follow the data flow. Each scheduler's request, its empty flags and its op sit above its pair of buffer
macros, schedulers 0 and 1 to the west and 2 and 3 to the east. The feedthrough leaves between the groups of
schedulers 2 and 3 and enters straight below, each half of the fill data rises into its own data channel, and the
redirect enters the west edge at mid height next to the PC table.

The table gives the groups in their order along each edge, west to east on the north and south edges and south to
north on the west and east edges. Within a group the bits run in ascending order. The pin order file gives each
pin's place, and the LEF and the GDS agree with it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - edge
     - layer
     - port
     - bits
   * - north
     - M5
     - ``sched0_req``
     - all
   * - north
     - M5
     - ``buf_empty``
     - 0, 4, ... 28
   * - north
     - M5
     - ``sched0_op``
     - all
   * - north
     - M5
     - ``sched1_req``
     - all
   * - north
     - M5
     - ``buf_empty``
     - 1, 5, ... 29
   * - north
     - M5
     - ``sched1_op``
     - all
   * - north
     - M5
     - ``sched2_req``
     - all
   * - north
     - M5
     - ``buf_empty``
     - 2, 6, ... 30
   * - north
     - M5
     - ``sched2_op``
     - all
   * - north
     - M5
     - ``ccf_out``
     - all
   * - north
     - M5
     - ``sched3_req``
     - all
   * - north
     - M5
     - ``buf_empty``
     - 3, 7, ... 31
   * - north
     - M5
     - ``sched3_op``
     - all
   * - south
     - M5
     - ``l2fill_valid``
     -
   * - south
     - M5
     - ``l2fill_kind``
     - all
   * - south
     - M5
     - ``l2fill_data``
     - 0 to 127
   * - south
     - M5
     - ``clk``
     -
   * - south
     - M5
     - ``rst_n``
     -
   * - south
     - M5
     - ``l2fill_data``
     - 128 to 255
   * - south
     - M5
     - ``l2fill_credit``
     -
   * - south
     - M5
     - ``l2req_ready``
     -
   * - south
     - M5
     - ``l2req_valid``
     -
   * - south
     - M5
     - ``l2req_data``
     - all
   * - south
     - M5
     - ``ccf_in``
     - all
   * - west
     - M4
     - ``redir_valid``
     -
   * - west
     - M4
     - ``redir_warp``
     - all
   * - west
     - M4
     - ``redir_pc``
     - all
   * - east
     - M4
     - ``scan_en``
     -
   * - east
     - M4
     - ``scan_in``
     - all
   * - east
     - M4
     - ``scan_out``
     - all

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``. Its grid is M1 rails, M2 followpins and straps on M5, M6 and M7,
joined up to straps on M8 and M9. The M8 and M9 straps stand in for the core's supply grid over the block, and they
are the supply pins of the LEF. They repeat at the pitch below across the whole block, with the two nets
alternating 2.7 um apart on M9 and 3.6 um apart on M8. Both layers' straps are centred on the die, so each net's
outer strap lies within one pitch of every edge (``VSS`` is outermost on M9 at both the west and the east edge).
The M9 straps end 1.07 um inside the die, so the core's own straps do not join them at the block's edge.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 24 24

   * - layer
     - straps
     - width (um)
     - pitch (um)
     - first VDD centre (um)
     - first VSS centre (um)
   * - M9
     - vertical
     - 1.6
     - 5.4
     - x = 4.32
     - x = 1.62
   * - M8
     - horizontal
     - 2.0
     - 7.2
     - y = 6.66
     - y = 3.06

The core feeds the block from a regular bump array, on its pad layer through V9 onto the M9 straps, and we assume
the array below. A core array that is sparser, or that puts a bump beside its net's strap rather than on it, voids
the IR figure, and the check must then be run again with the core's own bumps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bump pitch
     - 43.2 um for each rail in both directions, two strap pairs
   * - pad
     - 16 um square
   * - ``VDD`` bumps
     - centred on ``VDD`` straps
   * - ``VSS`` bumps
     - centred on ``VSS`` straps, 18.9 um east and 21.6 um north of a ``VDD`` bump, so the two rails alternate
       and their nearest bumps are 28.7 um apart

A bump feeds the block only through the M9 straps of its own net under its pad, three at the present pitch. The static IR check takes feed points
every 2 um or less along that strap's centre line, wherever at least a square of the strap lies under the pad.
Depending on where a copy stands, a rail's bump columns fall on its odd or its even straps, and since the rows need
not line up with anything in the block, they may fall at any height. The figure must hold for all 96 copies, so we
take the least favourable case for each rail on its own: the fewest bumps over the block, and then the longest
Manhattan distance from a point of the core to its nearest feed. With the present grid that leaves each rail 10 bumps,
five columns of two, where a good alignment gives 18. The feed points are generated from the power grid into
``signoff/naartjie_ifu.power.toml`` by ``make power-sources``.

The IR-drop limit is shared between the levels, because their drops add. The block's share is 3% of the supply on
each rail, from M9 under the pads to the cells. The drop from the package through the bumps to M9 is the core's,
and the core's budget must leave the block its 3%. Run 26 reads 2.17% on ``VDD`` and 1.98% on ``VSS``, worst at the
north-west buffer macro. That figure, and the 91.5 mW at TT on the bench's workload (run 26), are estimates, because the macros' power is assumed (3.0 mW for each 256x128, 0.6 mW for each
32x46 and 1.2 mW for each 64x64) and their models are typical only.

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - clock
     - value
   * - port
     - ``clk``, south edge, the only clock. Its pin carries 7.7 fF at SS and 8.6 fF at FF (run 25)
   * - period
     - 1,250 ps (800 MHz) in mode func, 10 ns in mode shift
   * - uncertainty
     - setup 38 ps, hold 8 ps, as the block's own sign-off takes it
   * - insertion delay at SS
     - 344.0 ps (run 25), registers from 327.6 to 394.4 ps
   * - insertion delay at TT
     - 247.6 ps (run 25), registers from 233.4 to 284.3 ps
   * - insertion delay at FF
     - 193.0 ps (run 25), registers from 180.2 to 224.5 ps

The insertion delay is the mean arrival of the clock at the block's registers, from an ideal edge at ``clk``, on the
block's extracted parasitics and without derates, as the timing models are written. The port budgets of the
interface count from that mean. The core must therefore deliver the clock to ``clk`` earlier than to the
neighbouring registers by the insertion delay, at every corner. For example, at SS the clock must reach ``clk``
about 340 ps before it reaches the branch unit's registers, and the redirect may then arrive up to 810 ps after their
edge. The range after each figure is the earliest and the latest register, which the models carry as the clock
tree paths of ``clk``. The latest are the 45 fetch PC registers, which the block clocks about 40 to 50 ps after
its register mean on purpose, so that the arbiter loop closes; none of them is a port register.

Reset and scan
--------------

``rst_n`` is synchronous and active low, and is registered at its pin, so the core may drive it from any register
on ``clk``. It must stay low for at least three cycles. The ports accept transfers again two cycles after it rises,
and the L2 need not be reset with the block (see the reset section of :doc:`interface`). The feedthrough has no
reset and passes data in reset too.

Every flop is a scan flop on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]`` on the east edge. The chains
are stitched by location after placement, so their lengths follow each run. In run 25 chains 3 and 7 have 899 flops and
the other six 898 each (7,186 in all). Every scan flop's output is inverting, so a chain inverts once per flop.
Chains 3 and 7 invert a bit and the other six pass it unchanged. ``scan_en`` must be low in mode func. Shift runs at
100 MHz, with 5 ns in and out on every port.

Timing models
-------------

A Liberty model is written for SS, TT and FF, each in a session of its own from mode func on the final database and
its extracted parasitics. With several corners in one session the fast model would get the slow corner's clock to
output and hide hold misses at the core. The models are written without a driving cell on the ports, because the
writer would count the driver of the clock port into every arc (about 100 ps at SS). The core's own drivers come on
top. Their supply pins are ``pg_pin`` groups, their area is the die's, and their comment states the insertion
delay of the table above.

Setup and hold at an input are single values, measured from the clock at ``clk``, so they hold the block's
insertion delay. Clock to output is a table over the load. The writer sets the SDC's derates aside, so the models
carry no on-chip variation. The block's own sign-off applies 5% on cells and nets and 10% on the macros, and a core
that applies its own derates to the models counts the block's share once. Only the late clock to output is
modelled, so the core's hold check on an output takes the late arrival and reads better than it is. The outputs'
hold is met in the block's own sign-off, against a minimum output delay of 0 ps.

These ports have no timing arcs in mode func:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - untimed port
     - bits
     - why
   * - ``scan_en``
     -
     - held low in mode func, timed in mode shift
   * - ``redir_pc``
     - 0 to 2
     - not read, since instructions are 8 bytes long
   * - ``l2req_data``
     - 48 to 61
     - always zero in every kind of request word
   * - ``buf_empty``
     - 31
     - always high, since warp 31 is beyond ``NUM_WARPS`` 31

Views
-----

``make views`` writes every view from the final database of a build into ``views/`` of the build folder. Those
marked as committed are copied to ``views/`` of the repository by ``make update-views`` and committed, and sign-off
holds each committed copy against the one just built. The others are too large to commit and are rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 22 34 34 10

   * - view
     - file
     - use
     - committed
   * - LEF abstract
     - ``naartjie_ifu.lef``
     - floorplan, placement and routing of the core, with the kit's technology LEF
     - yes
   * - pin order
     - ``naartjie_ifu_pins.txt``: port, direction, edge, layer and centre of every signal pin
     - the neighbours' pin plans
     - yes
   * - timing models
     - ``naartjie_ifu_ss.lib``, ``naartjie_ifu_tt.lib``, ``naartjie_ifu_ff.lib``
     - the core's synthesis and timing at each corner
     - yes
   * - bus plan table
     - ``naartjie_ifu_bus_plan.tsv``, as ``make bus-plan`` makes it from the final database
     - the routed buses against :doc:`bus_plan`
     - yes
   * - GDS
     - ``naartjie_ifu.gds``, the final layout with the macros as empty cells of their names
     - the core's layout, once the memory layouts are merged in
     - no
   * - netlist and parasitics
     - ``naartjie_ifu.v``, ``naartjie_ifu.spef``
     - flat timing of the core with the block inside
     - no
   * - constraints
     - ``naartjie_ifu_func.sdc``, ``naartjie_ifu_shift.sdc``: the sign-off modes as read on the final database,
       with each port budget's reference register named
     - flat timing, with the netlist and parasitics
     - no

``make accept-views`` takes the views as the core's integrator does, with ``scripts/accept_views.py``, against
these notes and :doc:`interface`. It reads the LEF in OpenROAD with the kit's technology LEF and holds its size to
the frozen outline, every port to a pin on the edge, layer and place that the pin table and the pin order file
give, the obstructions to all of M1 to M7 and the supply pins to the straps above. It reads the SS and FF models in
OpenSTA, holds their ports, directions, widths and clock pin to the interface and their insertion delay to the
clock table, and times the block in a top of its own, with every port at its budget counted from the insertion
delay, for setup and hold at both corners. It reads the GDS with KLayout and holds its top cell, outline, pin
shapes and labels to the LEF. Any miss rejects the views (exit status 1), and ``make accept-views-bad`` shows each
kind of miss rejected on a bad case in ``tests/cases/``. Run 25's views are accepted. Their ports keep at least
96.6 ps of setup slack at SS (``sched2_req[2]``) and 34.3 ps of hold slack at FF (``sched0_req[5]``) in the
models.
