Bus plan
========

Four buses carry most of the block's long wires. The redirect runs from the west pins to the PC table, the fill
from the L2 pins on the south edge into the data macros, the op bus from the decoders through the buffer macros to
the scheduler pins on the north edge, and the constant-cache feedthrough straight across the die from the south
edge to the north edge. For each bus we plan its stations (the registers along it), its layers and its repeaters,
and the tables below name the nets that belong to it.

The routed bus plan is a table made from the final database by ``scripts/bus_plan.tcl`` (``make bus-plan``). It
gives each bus's stations, repeaters, routed length by layer and worst setup slack, and
``scripts/check_bus_plan.py`` holds it against the rules in the last row of each bus's table.

Redirect
--------

The branch unit's redirect arrives at the west pins with 65% of the cycle gone, so it is registered in the station
right at the pins. The PC table lies within about 60 um to the east and takes the station's PC and one-hot warp in
R1. Bits 2:0 of ``redir_pc`` are not used, so 51 of the 54 bits have wires past their pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - plan
   * - bits
     - 54 (``redir_valid``, ``redir_warp[4:0]``, ``redir_pc[47:0]``)
   * - from
     - ports ``redir_*`` on the west edge
   * - stations
     - 1, the station registers ``u_redirect/st_*``, of which ``st_pc`` and ``st_vec`` lead to the PC table
   * - to
     - registers of the PC table, ``u_pc/*`` (``g_row[w].row_q``, ``fetch_pc``)
   * - logic on the way
     - up to 6 cells in ``u_redirect`` and ``u_pc`` between two stations (warp decode, row write select, PC mux)
   * - layers
     - M4 to M6
   * - repeaters
     - buffers, inverters and hold cells from timing and hold repair, in any number
   * - checked
     - station count

Fill
----

A line comes in as four beats of 256 bits on the south edge, ``l2fill_data[127:0]`` under the first data channel
and ``l2fill_data[255:128]`` under the second. The beat register (``u_fill/u_link/beat_data``) stands at the
channel mouths just above the pins and is the bus's only station. Each of its bits fans out to the eight beat
registers of the fill and prefetch buffers (``u_fill/g_buffer[b].g_beat[k].beat_q``) beside the write pins in the
channels, and a line goes from there into the data macros in four write cycles. The line buffers hold the data
until it is written rather than stage it, so they are storage on the bus and not stations.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - plan
   * - bits
     - 256 (``l2fill_data[255:0]``)
   * - from
     - ports ``l2fill_data[*]`` on the south edge
   * - stations
     - 1, the beat register ``u_fill/u_link/beat_data[*]``
   * - storage
     - the fill and prefetch buffers, ``u_fill/g_buffer[*].g_beat[*].beat_q[*]``
   * - to
     - the write data pins of the data macros, ``u_icache/g_bank[m].u_data/u_macro`` pins ``wd_in[*]``
   * - logic on the way
     - up to 6 cells in ``u_fill`` and ``u_icache`` between two stations (beat and buffer select, macro half select)
   * - layers
     - M5 to M7
   * - repeaters
     - buffers, inverters and hold cells from timing and hold repair, in any number
   * - checked
     - station count, and the share on the planned layers (at least 80% of routed length)

Op bus
------

The two decoded ops leave the decoded-op registers (``u_decode/op0`` and ``op1``, 2 x 64 bits) north of the tag
macros and are written into the buffer macros of all four schedulers. Each buffer macro's read data goes to its
slice's op register by the north pins (``u_ibuf/u_slice[s]/sched_op``, 4 x 64 bits), which drives ``sched{s}_op``.
The decoded-op registers are the bus's first station and the op registers its second. The buffer macros are
storage, and a written bit is followed out at the read data bit of the same index.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - plan
   * - bits
     - 2 x 64 from the decoders, 4 x 64 to the scheduler ports
   * - from
     - the decoded-op registers ``u_decode/op0[*]`` and ``u_decode/op1[*]``
   * - stations
     - 2, the decoded-op registers and the op registers ``u_ibuf/u_slice[s]/sched_op[*]``
   * - storage
     - the buffer macros ``u_ibuf/u_slice[s]/u_even/u_macro`` and ``u_odd/u_macro`` (``wdata_in`` to ``rdata_out``)
   * - to
     - ports ``sched{s}_op[*]`` on the north edge
   * - logic on the way
     - up to 6 cells in ``u_decode`` and ``u_ibuf`` between two stations (even and odd write select, read select)
   * - layers
     - M5 to M7
   * - repeaters
     - buffers, inverters and hold cells from timing and hold repair, in any number
   * - checked
     - station count, and the share on the planned layers (at least 80% of routed length)

Feedthrough
-----------

The constant-cache fill of the neighbouring core enters on the south edge east of the L2 pins and leaves on the north
edge straight above, between the pins of schedulers 2 and 3. Stage 1 sits by the entry pins and stage 2 by the exit
pins, and the 129 bits cross the macro field between them. Synthesis names the stage 2 registers after the port
they drive (``u_ccf/ccf_out``). No logic may stand between the stages, only repeaters.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - plan
   * - bits
     - 129 (``ccf_in[128:0]`` to ``ccf_out[128:0]``)
   * - from
     - ports ``ccf_in[*]`` on the south edge
   * - stations
     - 2, stage 1 ``u_ccf/stage1_q[*]`` and stage 2 ``u_ccf/ccf_out[*]``
   * - to
     - ports ``ccf_out[*]`` on the north edge
   * - logic on the way
     - none
   * - layers
     - M5 to M7
   * - repeaters
     - buffers, inverters and hold cells from timing and hold repair, in any number
   * - checked
     - station count

Layers in routing
-----------------

Global routing gives the fill and op nets of 2 um or more (pin box, half perimeter) the clock's layer range, M5 to
M7, and detailed routing keeps to their guides (``BUS_LAYER_MIN_UM`` in ``flow/backend.mk``). The nets come from
``scripts/bus_plan.tcl`` on the clock tree's database (``5_0_bus_nets.txt``). The stage's timing repairs then put
buffers on some of them, and each new net that meets a listed net at a buffer, inverter or hold cell joins the
list before the next incremental route. At the end the stage moves the bus wire boxes that the router left on M2
to M4 up, in whole or in part (``BUS_TRUNK_MIN_GCELLS`` and ``BUS_GUIDE_ADJUSTMENT``; see Trunks the router leaves
low). Shorter nets, and the hops down to the flops' M1 pins and the macros' M4 pins, stay on the lower layers.

M6 is the only horizontal layer among M5 to M7, and the op bus runs east and west from the decoded-op registers to
the two buffer groups, so the grid keeps its M6 straps sparse (10.8 um in the core). The fill bus runs north in the
channels on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - run
     - attempt
     - fill on M5 to M7
     - op on M5 to M7
   * - 09
     - no layer rule, fill link north of the tags
     - 57.9%
     - 53.1%
   * - 08
     - every fill and op net on M5 to M7 (a global-route probe)
     - M6 overflowed by 10,862
     -
   * - 11
     - beat inverters in the channels, fill link in the south-east, op registers midway; nets of 2 um or more on
       M5 to M7
     - 77.7%
     - 74.9%
   * - 12
     - as run 11, with the grid's M6 straps halved in the core (16.1% to 7.5% of M6's tracks)
     - 80.4%
     - 74.0%
   * - 14
     - as run 12 (not a new attempt; the arbiter loop's run of record)
     - 81.3%
     - 74.3%
   * - 15
     - as run 14 (not a new attempt; a run of record on a new machine)
     - 81.2%
     - 73.7%
   * - 17
     - as run 15, with the tree stage no longer mirroring cells (not a bus attempt; a run of record)
     - 79.8%
     - 75.6%
   * - 19
     - as run 17, with the bus wire boxes that global routing left on M2 to M4 moved to M5 to M7 in the stored
       guides (below)
     - 81.1%
     - 77.1%
   * - 21, 23
     - as run 19 (not bus attempts; runs of record with the fifth line tracker and the long turn)
     - 84.4%, 82.6%
     - 76.3%, 73.6%
   * - 24
     - as run 23, from a clean checkout (not a bus attempt)
     - 82.6%
     - 74.0%
   * - 25
     - as run 24, with the nets that repair splits off the buses kept on the list, and the boxes lifted in part
       (below)
     - 85.9%
     - 85.9%

Run 11's figures come from its detailed-routed database, before the ECO, and those of the later runs from their
final databases. The op bus missed the rule in four attempts (runs 08, 11, 12 and 19) and meets it from run 25
on. In run 17 the fill bus missed it too, by 0.2 points: the tree stage no longer
calls ``optimize_mirroring``, so that it repeats, and repair at global route then found 644 hold endpoints against
run 15's 309. The fill bus carried 539 hold cells against 451, and 2.2 mm more of its length on M2 to M4 (117.5 mm
in all, against 114.9 mm). Run 19 lifts the bus trunks in the guides (below) and the fill bus passes again. The rest of
the fill lies on M2 to M4, 13.1 mm of its 114.9 mm on M3 in run 15, where the line-buffer flops' pins are reached.

The op bus's lower layers are not where earlier records put them. In run 15, 7.4 of its 45.0 mm lie on M4, and 5.0
mm of that on its 100 longest nets: the outputs of the decoded-op inverters (``u_decode`` INVx3, ``op0[k]`` and
``op1[k]``), each of which crosses the north band from about x = 12 um to x = 222 um to the write selects of all
four slices. Only 0.3 mm of M4 lies on the nets from the macros' read data pins. Guides written after each step of a
scratch copy of the stage show two things. The first global route, with the bus nets on the clock's layer range,
already leaves 2.4 mm of M4 on the 41 longest of these nets (72% of their guides' length on M5 to M7). The
incremental route after ``repair_design`` raises that to 3.1 mm (65%), although the bus nets still carry the
clock's range, and ``op1[16]`` moves there from M5 and M6 to M3 and M4 (161 um of M4 in 216 um after routing).
So the incremental route takes up a changed net again without the range, and the first route does not hold it
to the range either. Three scratch copies of the
global-route stage, run on run 15's tree and not committed, did not cure it. Reconnecting each bus net before the
incremental route left ``op1[16]``'s guide as it was, even with the signal layers narrowed to M5 to M7 for that
route, so a reconnected net is not routed again. Keeping the bus nets on the clock's layers through repair left
the same guide too. A full route after repair put ``op1[16]`` back on M5 and M6 but moved other op nets down, and cost
32 ps of setup and of hold at global route. The op bus's guides had 81.8%, 81.5% and 81.8% on M5 to M7 in the
three, against 81.8% in run 15's own guides, so none was worth a routed run. A fourth, the full route after
repair followed by a second setup and hold repair and an incremental route, ended at +19.3 ps of setup and +10.0
ps of hold at global route (run 15: +7.4 ps and +8.4 ps) and brought the 41 longest op nets back to 72.6% on M5
to M7, but left the whole op bus's guides at 83.7% against 83.9%, so its routed share is not known to gain. That figure sums the guide boxes of
the nets listed before global route, and reads higher than the routed share (73.7% in run 15).

Trunks the router leaves low
----------------------------

The fill bus's attempt after run 17 starts from its guides. The global-route stage's first route alone
(``runs/trials/first_route.tcl``, a trial, not in the flow), run on run 17's tree database with 4 threads, gave
these shares of the fill and op guides' length on M5 to M7 (``runs/trials/guide_share.py`` on the nets of
``5_0_bus_nets.txt``; guide boxes, so higher than the routed shares):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - first global route
     - fill guides
     - op guides
     - wire
   * - bus nets of 2 um or more on the clock's range (the flow)
     - 87.4%
     - 82.0%
     - 621,131 um
   * - no bus net on the clock's range
     - 54.2%
     - 47.7%
     - 620,254 um
   * - bus nets of 5 um or more on the range
     - 85.6%
     - 76.0%
     - 620,729 um
   * - bus nets of 10 um or more on the range
     - 83.6%
     - 67.1%
     - 618,898 um
   * - bus nets of 20 um or more on the range
     - 78.2%
     - 62.7%
     - 619,792 um
   * - the flow, with region adjustments of 0 on M5 and M7 over both data channels
     - 85.0%
     - 77.9%
     - 639,907 um
   * - the flow, with region adjustments of 0.6 on M3 and 0.1 on M5 and M7 over both data channels
     - stopped after 30 overflow iterations
     -
     -

The range does most of the work, and no shorter list of nets does better. But it is not a hard bound. With it, 562
vertical fill boxes of over 3 um (8.0 mm) lie on M3 and 221 horizontal ones (2.8 mm) on M4, most of them in the
data channels (x = 85.5 to 105.5 um and 141.0 to 161.0 um), and the op bus has 5.7 mm of horizontal boxes on M4.
``u_fill/u_link/_952_``, which runs 72 um north in the first channel, lies on M3 with the range and on M5 without
it. Across y = 60 um in the first channel the guides cross M5 308 times, M7 93 times and M3 151 times, 46 of those
by fill nets over 20 um, while M7 there has about 225 tracks. The figures read as a router that routes in two
dimensions over the tracks of all layers first and assigns layers afterwards, so that a column whose M5 and M7
tracks are taken keeps some bus nets lower even where the next columns have room; the router's code was not
traced. A region adjustment only takes capacity away (the router's M5 resources fell from 579,264 to 575,504 with
an adjustment of 0), so the channels can't be given more of it that way.

So the stage now ends by moving those boxes itself (``flow/bus_guides.tcl``, after the last incremental route).
A bus net's wire box on M2 to M4 that spans at least four global-route cells goes to M7 or M5 if it runs north and
south, or M6 if it runs east and west, with the via stack from its old layer at both ends, where every cell under
it keeps 10% of the new layer's tracks free after counting every net's wire boxes. Detailed routing keeps to the
guides in the database. On run 17's global-route database (``runs/trials/bus_guides_on_db.tcl``) the step moves
491 boxes (3.1 mm) and keeps 1,455, and the share of the wire boxes' length on M5 to M7 goes from 85.5% to 87.2%
for the fill bus and from 82.3% to 84.4% for the op bus. With the router's own shares free (0.25 on M5, 0.2 on M7)
it would move 393 boxes (2.5 mm). Run 19 is the first run of record with the step.

In run 19, ``make signoff`` from a clean checkout of the commit that added the step, the stage moved 460 boxes
(3.0 mm) and kept 1,370. Its databases up to the tree stage equal run 17's byte for byte, and its first global
route has the same length (621,131 um). Detailed routing ended with no violation after the same course as run
17's (15,874 violations after the first iteration, against 15,633) in 47 minutes. On the final database
(extracted parasitics, lengths in um, run 17's in brackets)::

   bus    M2      M3       M4      M5       M6       M7       total     M5-M7
   fill   2218.3  12956.5  7020.2  36671.6  38080.3  20554.9  117501.7  81.1%
         (2282.9  14019.4  7479.6  36182.2  37552.2  19972.8  117489.1  79.8%)
   op     1489.4  1888.6   6863.9  7994.8   24251.7  2231.0   44719.4   77.1%
         (1634.1  2005.4   7287.7  7905.9   23675.9  2186.2   44695.2   75.6%)

The fill bus passes with 81.1%. The op bus gains 1.5 points and still misses by 2.9. Most of its 6.9 mm on M4
lies on its long east-west nets (5.7 mm of horizontal M4 boxes over 3 um in run 17's first route), and the step
moves such a box only where M6, with 10% of its tracks kept free, has room for it. Run 19's stored guides hold
87.2% (fill) and 84.4% (op) of their wire boxes' length on M5 to M7, against 81.1% and 77.1% routed: the routed
share runs 6 to 7 points under the guides', since the measure of the guides leaves out the hops down to the pins.
With no M6 tracks kept free the step would bring run 17's op guides to 85.5%, and with none kept on any layer to
86.0% (``runs/trials/bus_guides_on_db.tcl``, not routed), so the step alone would not take the op bus to 80%.

The fill's hop from the pins to the beat register is short, 2.0 of its 4.8 mm lie on M2 to M4 in run 17, and
hold cells lengthen it. In run 17 every one of the 256 hops carries two hold cells and 27 of them three (2.1 on
average: 1.45 from the tree stage's repair, 0.66 more from the global-route stage's; ``HB4xp67`` of about 30 ps at
FF on the paths read), and the hops end with 39.1 ps of hold slack at FF on average (10.2 ps the least, 57.3 ps
the most) where the flow asks for 10 ps. The input budgets count from the register mean, the beat registers' leaf
buffers arrive from about 7 ps before to 27 ps after it at FF, and a hop that was a few ps short at one stage's
estimate took a whole cell. This was read on run 17's databases (tree, global route, detailed route, final) and
not changed; a lighter hold cell for these hops, or the beat registers clocked a little ahead, would shorten them.

Nets split off by repair, and boxes lifted in part
---------------------------------------------------

Run 24, ``make`` from a clean checkout of commit 503efad, gave the op bus 74.0% on M5 to M7. Its
detailed-routed database shows where the lower-layer length lies. The stage's ``repair_design`` finds slew
violations on the long nets of the decoded-op inverters and splits them with ``BUFx12f`` and ``BUFx16f`` buffers,
and the nets behind those buffers get new names. The bus net list was read before the repair, so these 102 nets
were routed on the signal range and the guide lift passed them by. They hold 1.5 mm of M2, 1.3 mm of M3 and 3.0 mm
of M4 against 5.4 mm on M5 to M7 (lengths in the table below are routed lengths of run 24's detailed-routed
database, in um):

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 10 10 12

   * - op nets, by driver and loads
     - nets
     - M2
     - M3
     - M4
     - M5 to M7
   * - buffers from repair to the write selects
     - 102
     - 1,536
     - 1,310
     - 2,998
     - 5,414
   * - decoded-op inverters to the write selects or buffers
     - 128
     - 206
     - 372
     - 2,732
     - 17,459
   * - select logic inside the slices
     - 1,536
     - 380
     - 596
     - 233
     - 2,242
   * - write selects to the macros, macros to the read selects
     - 1,024
     - 23
     - 99
     - 604
     - 6,588
   * - the rest (registers, port and polarity buffers)
     - 896
     - 201
     - 375
     - 226
     - 2,151

Now each new net that meets a listed net at a buffer, inverter or hold cell joins the list before each
incremental route (118 nets after ``repair_design`` and 69 after ``repair_timing`` on run 24's tree). That took
the op bus's guides from 76.8% to 83.5% on M5 to M7 at the same slack.

Most of what was left lay on M4 in the north band: 4.4 mm of op boxes of four cells or more, spread from x = 10
um to x = 225 um, each kept down because M6 had no room in a few of the cells under it. The lift now moves a box
in the runs of four or more cells with room, with a via stack from the old layer at both ends of each run, and
leaves the rest on the old layer. On run 24's tree database this moved 12.2 mm of boxes (1,075 of them, 693 in
part) against 4.7 mm, and the op guides went to 89.2% and the fill guides from 86.8% to 90.4%. Detailed routing
then ended with no violation after eight iterations (17,347 violations after the first, against run 24's 15,935),
and run 25's final database has 85.9% for the op bus and 85.9% for the fill bus.

How the nets are found
----------------------

The script starts at each bit's source, which is a port or the output of a source register, and follows its net
forward. Buffers, inverters and hold cells are passed anywhere, and logic cells only inside the bus's own units and
no deeper than its table allows. The walk stops at the next register data pin, macro input or output port. A
station register counts and starts the next step, a storage register or macro starts the next step without counting,
and the bus's end stops the walk. Every net on a path from a source to the end belongs to the bus, and no other net
does, so side branches are left out. For example, the beat register also feeds the configuration registers, and the
station's warp number goes to the instruction buffers for the flush, but neither is part of its bus.

A bit's station count is the number of stations on its path to the end, with a source register counted. The table
gives one count when every bit has the same, and a range otherwise.

Routed table
------------

The first line of ``bus_plan.tsv`` says what it was made from, and the columns are these.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - column
     - contents
   * - ``bus``
     - redirect, fill, op or feedthrough
   * - ``bits``, ``unloaded_bits``
     - source bits that reach the end, out of all source bits, and source bits that drive nothing
   * - ``nets``
     - nets of the bus
   * - ``stations``
     - station count, or its range over the bits (``-`` when no bit reaches the end)
   * - ``station_registers``
     - stations found, by register group with their number
   * - ``repeaters``, ``hold_cells``
     - buffers and inverters, and hold cells, that drive a bus net
   * - ``M1_um`` to ``M7_um``, ``other_um``
     - routed length on each layer, the centre line of every wire segment with vias not counted
   * - ``total_um``, ``m5_m7_percent``
     - routed length on all layers, and the share of it on M5 to M7
   * - ``worst_setup_slack_ps``
     - worst setup slack at SS in mode func over the paths from the bus's sources, stations and storage to its
       stations, storage and end, with the parasitics that the first line names

Checks
------

``scripts/check_bus_plan.py`` reads the routed table and this document. It fails when either file is missing, when
a line of the table cannot be read, when a bus is missing, when a source bit that drives anything does not reach the
bus's end, and when a bus has no routed length, as on every database before detailed routing. For each bus it also holds the rules of its ``checked`` row, which are the station count
(the same for every bit) and, where stated, the least share of the routed length on the planned layers. It prints a
short table for the run record. ``make bus-plan-bad`` runs it on two cases and passes only when the check fails
on both. ``tests/cases/bus_plan_bad.tsv`` breaks four rules, and ``tests/cases/bus_plan_unrouted.tsv`` is the table
of a database with its clock tree built and no signal wires yet.

The worst slack is reported and not held here, because sign-off times every path. The repeater counts and the
layers of the redirect and the feedthrough are reported for the plan and not checked either.

Two things in the figures are worth knowing. Every flop is a scan flop, so a station's output net also carries the
short scan hop to the next flop of its chain, and that wire counts as bus length. The flops have inverted outputs
only, so some inverters in the repeater count restore polarity rather than drive a long wire.
