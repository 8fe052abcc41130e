# Naartjie-IFU

Naartjie-IFU is the instruction fetch, decode and buffer unit of one GPU shader core. Each cycle it picks one of
its resident warps (31, set by `NUM_WARPS`), reads two 64-bit instructions for it from a 16 KB, 4-way instruction cache, decodes them into
64-bit ops and writes them into that warp's 16-entry buffer, from which the core's four warp schedulers each read
one op per cycle. It is built flat in ASAP7 with 16 SRAM macros for 800 MHz at the slow corner (SS, 0.63 V,
100 C). The GPU places 96 copies, one per shader core.

![Routed design, cells coloured by unit](runs/img/run26_routed.png)

*Run 26, the routed design after the timing ECO, fill not drawn (commit 3aceabe): macros grey, cells by unit (PC
table orange, arbiter red, redirect brown, cache green, fill blue, decode purple, buffers pink, feedthrough cyan).*

**Status: not signed off.** The line refill target of 8 cycles is a listed miss (`signoff/pending`): the bench of
db7b8bc measures 7.21 cycles a line at an L2 latency of 1 and 7.54 at 2, but 8.33 at 3, 9.04 at 5 and 11.04 at 9,
because only two lines are in flight, one in the fill buffer and one in the prefetch buffer. Every other target is
met on run 26. `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout of commit 3aceabe (run 26)
rebuilt every stage to GDS, passed every own check and ended SIGNOFF PASS with 29 passed
(`runs/run26_signoff.txt`), with the refill goal read from the bench's figure at an L2 latency of 1: setup +6.2 ps
at SS, hold +3.6 ps at FF, worst slew 316.9 ps against 320 ps, and the fill and op buses at 85.9% of their routed
length on M5 to M7.

The RTL on main has the long turn (commit db7b8bc): a warp whose line was replaced by later writes of its set
before it fetched it waits for a turn, and no line of its set is written while that turn lasts, so every warp that
misses gets its line within the interface's bound B, however many warps share a set. Its layout reached the op
bus's layer rule with commit ce89a4c: the global-route stage keeps the nets that timing repair splits off the buses
on M5 to M7, and it lifts a bus box that does not fit whole in the runs of cells that have room
(`runs/run24_25_op_bus_layers.rst`). Release 1.6 is run 26 (`doc/release.rst`): `signoff run --release` on its
build from commit df3abc0 passes with 30 (`runs/run26_release.txt`), and it carries the line refill miss.

## Targets and results

Figures come from run 26's sign-off and own checks, and bench figures from the bench that sign-off ran at commit
3aceabe, unless the row names another source. Rows marked *estimate* rest on the SRAM macros' typical-only models (derated
10% at SS and FF) or on assumed macro powers.

| target | limit | measured | source |
|---|---|---|---|
| clock, mode func (*estimate*) | 1,250 ps at SS | worst setup +6.2 ps at SS; +148.8 ps at TT, +211.4 ps at FF | sign-off slack, run 26 |
| hold, both modes (*estimate*) | 0 ps at SS, TT and FF | +11.6 ps at SS, +9.2 ps at TT, +3.6 ps at FF | sign-off slack, run 26 |
| arbiter loop | 1,000 ps at SS | met with +6.2 ps after routing (arrival 1,345.0 ps against 1,351.2 ps, clock latencies included) | `make arbiter-loop`, run 26 |
| ops into the buffers on hits | at least 1.99 per cycle | 2.000 | bench, 3aceabe |
| line refill | at most 8 cycles | 7.21 cycles a line at an L2 latency of 1 and 7.54 at 2; **missed above 2**: 8.33 at 3, 9.04 at 5, 11.04 at 9 | bench `refill`, db7b8bc |
| every warp that misses gets its line | within B = 2 (W + 1) (3λ + 10N + 134) + 14N + 24 cycles of the interface (29,066 at 31 warps and an L2 latency of 1) | one-set phases (`one_set`) at an L2 latency of 1: worst 1,853 cycles (cold start, prefetch on), 1,685 (prefetch off), 1,790 (branching); at 32 warps 2,114, 1,944 and 2,064 (B 30,634). The earlier workloads, still judged on the earlier and tighter bound: 577 cycles in the cold-branch workload, 284 in the cold start, 1,161 with a blocked turn owner | bench `line_wait`, b1ad8fa; `make one-set-32` |
| redirect to first op | at most 7 cycles | 6 | bench, 3aceabe |
| scheduler request to op | at most 4 cycles | 3 | bench, 3aceabe |
| feedthrough stages | exactly 2 | 2 | bench, 3aceabe |
| outline | 2:1, long side east-west, 52%, die area 27,700 to 27,720 um2 | die 235.44 x 117.72 um (27,716 um2); 53.91% on the final database (52% +- 2) | sign-off goals, `make check-floorplan-final`, run 26 |
| cells | 39,000 planned | 38,694 synthesized at `NUM_WARPS` 31 (sign-off's size check passes); 44,812 placed with buffers | sign-off size, run 26 |
| SLVT share | at most 25% | 7.01% of 44,812 cells | `make vt-share-final`, run 26 |
| scan | every flop on 8 chains within 5% | 7,186 flops, chains of 898 and 899, shift simulation of the final netlist passes | `make scan-sim-final`, run 26 |
| static IR drop (*estimate*) | at most 3% a rail | 2.17% (15.2 mV), worst rail | sign-off ir, run 26 |
| slew at SS | 320 ps | no pin over the limit, worst 316.9 ps | sign-off electrical, run 26 |
| clock | slew 60 ps at TT, port registers within 62.5 ps | 44.3 ps; port registers within 23.6 ps at SS | sign-off clocks, run 26 |
| fill and op buses on M5 to M7 | at least 80% of length | fill 85.9%, op 85.9% | `make bus-plan`, run 26 |
| power at TT (*estimate*) | not bounded | 91.5 mW on the bench's workload (macros 77.9 mW, assumed; leakage 2.2 mW) | sign-off power, run 26 |
| DRC and LVS | clean | clean (the deck's stock markers are not judged) | sign-off drc and lvs, run 26 |
| coverage | 90% of lines and branches | 99.6% and 99.5% (at 31 warps no bench run keeps a second queued line request while none pops, `ifu_fill_link.sv` lines 190 and 191) | sign-off coverage, run 26 |
| mutants | the sign-off's bars | 29 of 30 and 17 of 20 with the internal testbench (28 of 30 and 17 of 20 without it); 22, 99, 100 and 102 survive | sign-off mutants, run 26; `runs/mutants_survivors.rst` |
| hand-off views | accepted by the integrator's check | run 26's views accepted | `scripts/accept_views.py`, run 26 |

`NUM_WARPS` is 31. After the fifth line tracker, trial synthesis gave 39,787 cell instances at 32 warps, 38,838 at 31
and 37,648 at 30, against 39,000 planned, so 31 is the nearest setting; nothing is padded or cut.

## RTL freeze

The RTL was frozen at commit 507773a (the write set, tag and victim of a line write registered a cycle ahead,
after the clock tree of run 06 failed the data macros' write pins by 169 ps). Since then an RTL change needs a
reason from a report, a review or a failing test. There has been one: at 92e549e the PC table forms its own copy
of the arbiter's select (LR-2 in `doc/design_review.rst`), because run 12 missed the arbiter loop's bound by 20.0
ps. It had one review before it was run, and `make arb-equiv` proves the arbiter and PC table equal to the frozen
RTL at every port and register. The second is the fifth line tracker and its turns (commits d6c30ba and
667e516), because a bench workload showed warps that never got their line while every tracker was busy. It had
one review while its first layout run was placed (TR-1 to TR-5 in `doc/design_review.rst`), the protocol model
of the fetch pipeline was brought to it, and the bench's `line_wait` run fails on the RTL before it. The third is
the long turn (commit db7b8bc): with many warps on lines of one cache set, four later writes of the set
replaced a warp's line before the warp fetched it, so with 31 warps on one set no warp ever got an op. A warp that
loses its line now waits for a turn, and while that turn lasts no line of its set is written once its line is
(specification, Turns). The bench's one-set phases fail on the RTL before it one cycle past the bound, at 31 and at
32 warps, and pass on it with worst waits of 1,853 and 2,114 cycles. The fetch pipeline's protocol model holds the
lost line, the long turn and the held set, and finds the livelock again with the rule before them (`doc/models.rst`). The outline
was fixed at the freeze from run 09's placed cells (6,200.9 um2 plus
7,762.9 um2 of macros, over 0.52): a die of 235.44 x 117.72 um with a core of 233.28 x 115.56 um.

## Closed and open

Closed on main's RTL: the specification, interface and integration notes (`doc/`), the review tables, the protocol
models, the reference model and its tests, the RTL, the testbench (twelve runs, every figure within its bound,
the line refill only at an L2 latency of 2 or less), coverage (99.6% and 99.5%), mutants, the four-state reset
check, and on run 26's database, built by `make signoff` from a clean checkout, the utilization, the slew limit, the
scan shift simulation, the SLVT share, setup and hold in both modes at every corner, the arbiter loop, clock slew
and port skew, equivalence, DRC, LVS, routing, the fill and op buses' layers and the views' acceptance. Release
1.6 (run 26) passed `signoff run --release` with its views accepted.

Since run 12:

- the bench's `config` run holds a demand line, its prefetch and four read responses at a stalled request link
  and checks that, once the demand has moved, they leave read, prefetch, read, read, read (interface, request
  link: a read response and a line request that both wait alternate). A fill-link fault that keeps the read
  side's turn after a response, and gives it up in an idle cycle, fails it, which `make bench-faults` checks in
  CI;
- runs 24 to 26 brought the op bus onto M5 to M7 (`runs/run24_25_op_bus_layers.rst`). Run 24, a clean build of
  commit 503efad, gave it 74.0%. The global-route stage's `repair_design` splits the long decoded-op nets with
  buffers, and the 102 nets behind those buffers were not on the bus net list, so they were routed on the signal
  range and carried 1.5 mm of the bus's 2.4 mm on M2 and 1.3 mm of its 2.8 mm on M3. The stage now adds such nets
  before each incremental route, and it lifts a bus box in the runs of cells where M5 to M7 have room instead of
  only whole. Run 25 took run 24's tree through the new stage (op and fill 85.9%), and run 26, `make signoff` from a
  clean checkout of the commit with run 25's views, rebuilt it;
- runs 22 and 23 laid out the long turn (`runs/run22_long_turn_layout.rst`). Run 22, with run 21's flow, came out
  at 54.04%, since the repairs after placement added 95 more hold cells after the tree than in run 21. The ECO now
  downsizes drivers on a quarter of the endpoints with setup slack before hold repair, and its slew step has six
  rounds instead of three. Two earlier tries were stopped: one left three pins over the slew limit after three
  rounds, and one with the buffers kept out of the recovery resized nothing. Run 23 ends at 53.90%. The bus net
  list is now written sorted by name, because its order changed from session to session and with it the
  global-route stage's stamp;
- run 21 brought the turns' layout under the limits that run 20 missed (`runs/run21_area_and_slew.rst`):
  `NUM_WARPS` 31, the setting nearest the planned size after the fifth tracker; a hold margin of 5 ps instead of 10
  ps (943 hold cells after the tree against 1,728); scan enable leaves only where pins are dense (124 against
  515); and an ECO step that sizes up the driver of any net with a pin within 5% of the slew limit. Utilization
  went from 54.8% to 53.9%. Removing the synthesis buffers before placement was tried and dropped (more wire
  buffers and hold cells came back than went);
- the bench's `line_wait` run holds a blocked turn owner, so that only the turn limit ends its turns, and catches
  mutant 3, which no run caught before;

- the PC table forms its own copy of the arbiter's select, so the arbiter's 17 loads stay off the row selects,
  and the fetch PC register is clocked 40 ps after the register mean from its own paths' slack (LR-2; the loop
  went from -20.0 ps to +15.2 ps). A mux for each grade was tried first and did not fit the loop's fence;
- the ECO timed the clock tree without its wires, because the tree's nets shared their names with their buffers
  and came back from the SPEF without their sinks. The tree stage renames them, and the ECO stops on a partly
  annotated net (run 14: the ECO's and the final database's figures agree);
- setup is repaired to 20 ps at global route and 5 ps in the ECO, where every repair had stopped at zero;
- the flow's technology LEF carries the kit's V1 corner spacing, which the platform's leaves out, so the router no
  longer puts a via 18 nm from a pin's own cut (run 12's V1.S.2 marker);
- the M8 and M9 straps are centred on the die, so each net's outer strap lies within one pitch of every edge, as
  the integrator's acceptance requires (IR drop 2.31% and 2.20% to 2.17% and 1.97%);
- the bench takes a table read in every grade with PCs apart in bits 47:33; before it, a PC mux reading the wrong
  grade in those bits passed every run;
- a second testbench checks the buffer macros' accesses, the epochs after reset and the arbiter's slot flags from
  inside the design, and catches mutant 26 (an idle macro read), so the mutants rose from 28 to 29 of 30;
- the clock-tree stage no longer calls `optimize_mirroring` (commit 2af58b1). In runs 15 and 16, byte-equal up to
  placement, it alone set three line-buffer flops' orientation differently, and global route then read -70.9 ps
  against -14.7 ps before repair. Without it, the stage gave the same database in run 17 and in two scratch runs
  at 2 threads; with it, run 16 and two scratch controls at 1 thread agreed and run 15 did not
  (`runs/run17_signoff_from_clean_checkout.rst`). Run 18, a clean checkout of run 17's views at the same thread
  count, rebuilt every compared database and the models byte for byte and passed `rebuilt` in one go;
- the global-route stage lifts the bus trunks in its stored guides (commit 632aa81). The router does not hold the
  fill and op nets to the layer range they are given: in run 17's first route 8.0 mm of vertical fill boxes lay
  on M3 in the data channels while M7 there had room, and the same nets went to M5 with no range at all. Shorter
  lists of ranged nets and region adjustments over the channels did worse (`doc/bus_plan.rst`, trial scripts in
  `runs/trials/`). The stage now moves each bus wire box of four or more cells from M2 to M4 to M5 to M7 where
  every cell keeps 10% of the new layer's tracks free; in run 19 it moved 460 boxes (3.0 mm), detailed routing
  stayed clean in 47 minutes, and the fill bus went from 79.8% to 81.1%.

Open:

- The area recovery in the ECO works almost only on buffers and ignores slew, so the slew step sizes part of it
  back up (64 drivers in four rounds in run 23). At 100% of the endpoints it had not ended after 14 minutes, so a
  quarter is used, and run 26 keeps only 0.09% of utilization in hand (53.91% against 54%).
- The line refill misses 8 cycles a line for an L2 whose first beat comes 3 or more cycles after the request
  word (8.33 at 3), the row `line-refill` in `signoff/pending`. Meeting it there needs more lines in flight than
  the one fill buffer and one prefetch buffer that requirement 2 names, so the RTL is not changed for it.
- The long turn's bound is loose and its workloads are few. B (29,066 cycles at 31 warps and an L2 latency of 1) is
  about 16 times the worst wait measured in the one-set phases (1,853 cycles, bench of b1ad8fa). Lines are still
  lost there: the cold start with prefetch on ends 55 waits for 31 warps, and in the 4,000-cycle branching window
  every warp gets at least 4 ops at 31 warps and at least 2 at 32, so the mend bounds each wait but does not make
  such a workload fast. Waits at a line crossing that are still open when a start phase ends are not judged. 32
  warps are run only by `make one-set-32` (in CI), not by sign-off's bench, which builds the RTL's 31. The RTL
  before the mend fails the branching phase in the same way as the start phase, so the branching phase adds no
  catch of its own there.
- The fetch pipeline model shows the long turn only at one way, one set and three warps, and its miss run now
  redirects one warp after the start instead of both, to stay within five minutes; four ways, 31 warps and the
  bound B itself are left to the testbench (`doc/models.rst`). In the RTL as in the model, a warp whose fetch
  misses in the same cycle as its first S4 write after its line's write counts as having lost the line. That
  needs the refetched row to be the last of its line and the next line to miss, and costs the warp a turn but no
  op. It is listed, not changed.
- Mutants 22, 99, 100 and 102 survive sign-off on the long-turn RTL. 22 and 100 are the earlier 21 and 100, and
  102 (every miss writes its tracker into every warp's wait) is new; all three are caught by the internal
  testbench on a hand-mutated copy of the RTL, where sign-off's flat mutated netlist cannot name their registers.
  99's condition is never reached (`runs/mutants_survivors.rst`). The extra testbench does not count at a
  release, where the port testbench alone gives 28 of 30 and 17 of 20.
- The blocked-owner phase catches mutant 3 only at the L2 latency it uses (17): in a scratch sweep the mutant
  starved no warp at 4, 8, 12, 14 to 16, 19 or 21, so a timing change in the RTL could make the phase stop
  catching it without failing good RTL. The cold-start and cold-branch phases judge waits against B at the
  nominal latency, although the bench's L2 can start a line up to three cycles later behind another one; that
  bound is the tighter one.
- The first setup repair at global route took 1,200 iterations and 2 hours 5 minutes in run 21 and ended at
  -25.2 ps; the SLVT pass after it met timing. In run 22 it started from -50.5 ps instead of -67.6 ps and took a
  few minutes. `-max_passes` was found not to bound it, and no bound was adopted.
- The guide lift now fills M6 in the north band up to 90% of its tracks in more cells, while its count leaves out
  the grid's M6 straps, which the router's own capacity includes. Detailed routing converged in run 25 in eight
  iterations (six in run 24), and no other layout has been routed with the change.
- The fill's hop from the pins to the beat register carries two or three hold cells a bit and ends with 39 ps of
  hold slack at FF on average where the flow asks for 10 ps (run 17's databases, read and not changed); a lighter
  hold cell there, or the beat registers clocked a little ahead, would shorten it (`doc/bus_plan.rst`).
- Dropping the mirroring costs wire: the first global route is 2.5% longer (621,131 against 606,136 um) in run 17.
  A mirroring step that visits cells in name order (`runs/trials/mirror_cells.tcl`, a scratch trial) repeats and
  wins back less than half of it, and was not adopted.
- Thin margins on run 26's database: hold +3.6 ps at FF by sign-off, 1.1 ps below the flow's own figure, setup
  +6.2 ps at SS and the arbiter loop +6.2 ps (run 23: +10.2 ps), the utilization 0.09% under its upper bound, and
  the worst slew 316.9 ps at SS against 320 ps (run 23: 303.4 ps). The flow's port timing uses one reference
  register for all corners, where sign-off picks one per corner, so the flow's input hold at FF can differ from
  sign-off's by about 12 ps either way (run 12's `scan_in[7]`).
- The integrator's check holds the Liberty models' insertion delays to the figures in `doc/integration.rst`, so
  the notes must be brought to each new run of record before its views are accepted.
- The scripts in `runs/trials/` are trials outside the build and CI. `first_route.tcl`, `guide_share.py` and
  `bus_guides_on_db.tcl` run on run 17's databases at the flow of commit 632aa81, and `mirror_cells.tcl` on run
  17's clock-tree database at commit 2af58b1.

## Building

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, fences, grid, scan, port buffers, placement and timing repair into `build/flow/` (about 13 minutes) |
| `make cts global-route route gds THREADS=8` | clock tree, global route, detailed route, timing ECO, fill, final database, netlist, parasitics and GDS (about 2 hours) |
| `make signoff THREADS=8` | everything above from a clean checkout, then every own check on the final design and `signoff run` in full |
| `make views` | from the final database into `build/flow/views/`: LEF abstract, pin order, Liberty models at SS, TT and FF (each corner in its own session), SDC by mode, bus plan table, and copies of the GDS, netlist and SPEF |
| `make update-views` | copies the LEF, pin order, Liberty models and bus plan table of a finished build into `views/`, for the commit |
| `make accept-views` | the integrator's acceptance of the views, against `doc/interface.rst` and `doc/integration.rst` |
| `make power-sources` | the IR check's feed points from the core's bumps over the block's M9 straps |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make arb-equiv`, `make arb-equiv-bad` | Yosys equivalence of the arbiter and PC table against the frozen RTL, and its bad case (a wrong grade), which must fail |
| `make test`, `make xprop`, `make scan-sim` | reference model tests, four-state reset check, scan shift simulation on the placed netlist |
| `make scan-sim-final vt-share-final check-floorplan-final arbiter-loop bus-plan` | the own checks on the final database and netlist |
| `make scan-sim-bad xprop-bad check-floorplan-bad vt-share-bad arbiter-loop-bad bus-plan-bad power-sources-bad accept-views-bad` | each own check on its bad input, which it must reject |
| `make bench-faults`, `make bench-faults-bad` | the port testbench on each RTL fault in `tests/cases/bench_fault_*.patch`, whose named run must fail, and on a patch that changes a comment only, which must be reported as not caught |
| `bash .ci/run` | what CI runs: sign-off lock, design, bench, coverage and mutants, the model tests, the bench on the listed RTL faults, `make place`, the early sign-off on the placed database and the floorplan check |

A back-end stage can start from a saved database of another build folder: `PLACED_DB=` for the clock tree and
`CTS_DB=` for global routing. A stage reruns only when the content of its inputs changes.

The project needs these tools where the machine installs them: `signoff` (the project's sign-off command,
version 1.6 or later), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, and Python 3.11 with pytest. `make model` needs the Debian package `rumur`. The ASAP7 platform is read
where it lies under `$FLOW_HOME/platforms/asap7` and is not copied.

`build/` holds every generated file. It is not committed, and every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | behavioural models of the three macros |
| `tb/` | the self-checking testbench |
| `model/`, `tests/` | the Python reference model and its tests, the bad inputs of the own checks, and the RTL faults that the testbench must catch |
| `formal/` | Murphi models of the fill link and the fetch pipeline, and the arbiter and PC table's equivalence run |
| `constraints/` | SDC by mode, and the flow's own file |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and views stages |
| `scripts/` | own checks, the bus plan table, the IR feed points and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits, the IR feed points and the open items |
| `doc/` | specification, interface, integration notes, bus plan, design review |
| `runs/` | run table, records and the sign-off figures |
| `views/` | the hand-off views that sign-off holds against the ones just built: LEF, pin order, Liberty at SS, TT and FF, bus plan table |
