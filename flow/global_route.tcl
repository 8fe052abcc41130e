# Global route: stops on overflow, with the congestion map in the report

source flow/corners.tcl
source flow/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_BOTTOM)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORT_DIR)

# Clock trunk nets that span a macro lose their double spacing. Over a
# macro M6 is the only horizontal layer and its straps leave single free
# tracks in places, so the rule can't be met there, and the router spent
# its iterations on such edges (run 08, usage 200 on capacity 1).
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set kept 0
set dropped {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set spans 0
  foreach macro $macros {
    if {$x1 < [$macro xMax] && [$macro xMin] < $x2 && $y1 < [$macro yMax] && [$macro yMin] < $y2} {
      set spans 1
      break
    }
  }
  if {$spans} {
    $net setNonDefaultRule NULL
    lappend dropped [$net getName]
  } else {
    incr kept
  }
}
puts "clock_double_space kept on $kept trunk nets, taken off [llength $dropped] that span a macro: $dropped"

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
