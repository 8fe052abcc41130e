# Timing ECO on the routed database: setup at SS and hold at FF on extracted parasitics

source flow/corners.tcl
source flow/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_BOTTOM)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# Parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(OUTPUT_DB)]_before.spef
write_spef $spef
read_spef $spef
puts "before the ECO:"
report_tns
report_worst_slack -max
report_worst_slack -min

# Cells as routed, to find what the repair changes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Setup first with LVT, then SLVT on what still fails, then hold at FF
# with the delay cells let in. The scan enable stays free, so that shift
# paths keep their hold.
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(REPAIR_DONT_USE)
repair_timing -setup -repair_tns 100 -sequence vt_swap,sizeup -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Legalize the new and resized cells only
# Every other cell is locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO changed or added [llength $changed] cells"

# Route again
# An incremental detailed route over the old wires gave 1.6 million
# violations in its first pass (run 08), so every signal wire is taken off
# and the block is routed afresh from a new global route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO reroutes all $rerouted routed nets"
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -congestion_report_file $reports/5_3_eco_congestion.rpt
global_connect
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
write_db $::env(OUTPUT_DB)
