Run 07: placement with the L2 request pins moved
================================================

``make BUILD=build/run07 THREADS=4 place`` on the floorplan of run 06, with the L2 request and credit pins placed
between the easternmost data macro and the feedthrough entry, as the floorplan check requires (run 06 had them
east of the entry). Placement took 17 min 55 s.

From ``3_4_repair_timing_timing.txt`` and ``3_4_repair_timing_area.txt``: worst setup slack +0.3 ps with ideal
clocks, the arbiter loop 930.7 ps against 931.0 ps required, cells 6,060 um2, utilization 52.2%, 4 SLVT cells.

The clock tree stage was started and then stopped, because the clock tree of run 06 showed the victim lookup
failing into the data macros' write pins, and the RTL change for it made this netlist old. Run 08 follows with
that RTL.
