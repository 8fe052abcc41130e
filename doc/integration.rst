Integration notes
=================

Naartjie-IFU is delivered as one hard block per shader core, placed 96 times in the GPU. These notes give what the
core's integrator needs beyond the port contract in :doc:`interface`. Figures marked as not yet final come from
the first full pass (run 09 in ``runs/``), which is routed but not signed off.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 235.44 x 117.72 um (2:1, long side east to west), 27,716 um2, frozen from the first full pass for 52%
       after placement. The layout of that pass (run 09) stands on 233.28 x 116.64 um
   * - core
     - 233.28 x 115.56 um, 1.08 um inside the die
   * - signal pins
     - M5 on the north and south edges, M4 on the west and east edges, at a pitch of 0.144 um (0.096 um for the
       feedthrough)
   * - north edge
     - each scheduler's ``sched{s}_req``, the ``buf_empty`` bits of its warps and ``sched{s}_op`` above its buffer
       macro pair, schedulers 0 and 1 to the west and 2 and 3 to the east, ``ccf_out`` between 2 and 3
   * - south edge
     - ``l2fill_valid``, ``l2fill_kind`` and ``l2fill_data[127:0]`` under the first data channel,
       ``l2fill_data[255:128]`` under the second, ``l2fill_credit`` and ``l2req_*`` between the easternmost data
       macro and ``ccf_in``, ``clk`` and ``rst_n`` in the centre, ``ccf_in`` straight below ``ccf_out``
   * - west edge
     - ``redir_valid``, ``redir_warp`` and ``redir_pc`` at mid height
   * - east edge
     - ``scan_en``, ``scan_in`` and ``scan_out`` at mid height
   * - routing layers
     - signals on M1 to M7. M8 and M9 carry the block's supply and are free for the core's power only

Within a group the pins are in port order and then bit order, from west to east on the north and south edges and
from south to north on the west and east edges. The pin script in the flow is the reference for exact positions.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9 straps of 1.6 um at a pitch of 21.6 um for the
pair, each ``VSS`` strap 2.4 um west of its ``VDD`` strap. The grid below is M1 rails, M2 followpins and straps on
M5, M6 and M7, joined up to M8 and M9. The block's M8 and M9 straps stand in for the core's supply grid over it, so
every copy must stand on the core's 21.6 um grid in both directions, with each strap where the core has a strap of
the same net. The straps end 1.07 um inside the die, so the core's own straps do not join them at the block's edge.

The core feeds the block from a regular bump array over its M9, and we assume the array below. A core array that is
sparser, or that puts a bump beside its net's strap rather than on it, voids the IR figure, and the check must then
be run again with the core's own bumps.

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
     - centred on ``VSS`` straps, 19.2 um east and 21.6 um north of a ``VDD`` bump, so the two rails alternate
       and their nearest bumps are 28.9 um apart

A bump feeds the block only through the M9 strap of its own net under its pad. The static IR check takes feed points
every 2 um or less along that strap's centre line, wherever at least a square of the strap lies under the pad.
Depending on where a copy stands, a rail's bump columns fall on its odd or its even straps, and since the rows need
not line up with anything in the block, they may fall at any height. The figure must hold for all 96 copies, so we
take the least favourable case for each rail on its own: the fewest bumps over the block, and then the longest
Manhattan distance from a point of the core to its nearest feed. With the present grid that leaves each rail 10 bumps,
five columns of two, where a good alignment gives 18. The feed points are generated from the power grid into
``signoff/naartjie_ifu.power.toml`` by ``make power-sources``.

The 3% limit a rail covers the block's own grid, from its M9 under the pads to the cells. The drop from the package
through the bumps to M9 is the core's and comes on top. The figure has not yet been run on a routed block.

Clock, reset and scan
---------------------

``clk`` is the only clock and enters at the south edge. The insertion delay and the mean arrival at the port
registers will be given from the routed block. ``rst_n`` is synchronous and registered at its pin, so the core
may drive it from any register of ``clk``.

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, of 879 flops each (7,032 in all, run 04). Every
flop's scan output is inverting, so a chain inverts once per flop. With 879 flops, a 1 shifted in comes out as a 0.
``scan_en`` must be low in functional mode. Shift runs at 100 MHz with 5 ns of budget on every port.

Views
-----

The hand-off views are built from the final routed database of a run, none of them committed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file and target
   * - GDS
     - ``6_final.gds`` (``make gds``), the macros as empty cells of their names
   * - netlist and parasitics
     - ``6_final.v``, ``6_final.spef`` (``make route``)
   * - LEF abstract
     - ``views/naartjie_ifu.lef`` (``make views``), every used layer blocked whole, supply pins on M9
   * - pin order
     - ``views/naartjie_ifu_pins.txt``, port, direction, edge, layer and place
   * - timing models
     - ``views/naartjie_ifu_slow.lib`` and ``views/naartjie_ifu_fast.lib``, each written in a session of its own from
       mode func with ideal input drive
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, the sign-off modes

The timing models keep the 5% derates of the block's constraints and the 10% of the macros, so a core that applies
its own variation margins counts them twice. The abstract blocks the block's whole area on every layer, since the
core feeds it only through bumps over its M9 straps and routes nothing across it.
