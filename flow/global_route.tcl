# Global route: stops on overflow, with the congestion map in the report

source flow/corners.tcl
source flow/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_BOTTOM)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORT_DIR)

# An overflow stops the stage here, so that detailed routing never starts
# on an overflowing design. The iterations are bounded because the router
# keeps going for an hour on a map that does not clear.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  error "global route failed, see $reports/5_1_congestion.rpt: $message"
}

# Antennas
# Repair runs only where the technology LEF has antenna rules.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
  check_placement -verbose
} else {
  puts "No antenna rules in the technology LEF, so no antenna repair"
}
write_guides [file rootname $::env(OUTPUT_DB)].guide
write_db $::env(OUTPUT_DB)

# Timing on global-route parasitics, both corners
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
report_tns
report_worst_slack -max
report_worst_slack -min
set handle [open $reports/5_1_global_route_timing.txt w]
puts $handle "Global-route parasitics, mode func (scan_en held at 0)"
close $handle
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $reports/5_1_global_route_timing.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $reports/5_1_global_route_timing.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $reports/5_1_global_route_timing.txt
