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

# Fill and op buses on M5 to M7
# Their nets longer than BUS_LAYER_MIN_UM take the clock's layer range
# while the global router runs, and keep their guides in detailed routing.
# The short hops between a register and its neighbours stay free.
# The list gives names without escapes.
set bus_nets {}
if {$::env(BUS_LAYER_MIN_UM) > 0} {
  set by_name [dict create]
  foreach net [$block getNets] {
    dict set by_name [string map {\\ {}} [$net getName]] $net
  }
  set handle [open $::env(BUS_NETS)]
  foreach line [split [read $handle] \n] {
    lassign [split $line \t] bus name
    if {$bus ni {fill op} || ![dict exists $by_name $name]} continue
    set net [dict get $by_name $name]
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
    if {$length >= $::env(BUS_LAYER_MIN_UM)} {
      lappend bus_nets [$net getName]
    }
  }
  close $handle
}
puts "[llength $bus_nets] fill and op nets of $::env(BUS_LAYER_MIN_UM) um or more routed on M5 to M7"

# Nets that repair splits off a bus net
# repair_design and repair_timing put buffers on bus nets here and give
# the nets behind them new names, which the list above does not hold, so
# the incremental route gave them the signal range. In run 24 repair_design
# at this stage split 102 op nets of the decoded-op inverters this way, and
# they ran 52% of their length on M2 to M4. A new net joins the list when it
# meets a listed net at a buffer, inverter or hold cell.
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
proc bus_nets_extend {} {
  global bus_nets nets_before
  set block [ord::get_db_block]
  set listed [dict create]
  foreach name $bus_nets {
    dict set listed $name 1
  }
  set queue $bus_nets
  set added 0
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
        set name [$next getName]
        if {[dict exists $listed $name] || [dict exists $nets_before $name]} continue
        dict set listed $name 1
        lappend queue $name
        set box [$next getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
        if {$length >= $::env(BUS_LAYER_MIN_UM)} {
          lappend bus_nets $name
          incr added
        }
      }
    }
  }
  puts "$added nets split off the fill and op buses by repair join them on M5 to M7"
}
proc bus_layers {type} {
  set block [ord::get_db_block]
  foreach name $::bus_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setSigType $type
    }
  }
}

# An overflow stops the stage here, so that detailed routing never starts
# on an overflowing design. The iterations are bounded because the router
# keeps going for an hour on a map that does not clear.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
bus_layers CLOCK
if {[catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  bus_layers SIGNAL
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  error "global route failed, see $reports/5_1_congestion.rpt: $message"
}
bus_layers SIGNAL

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

# Repair on global-route parasitics
# Run 09 lost 63 ps of setup from placement to global route, and repaired
# it only after detailed routing, where each change costs a reroute. Slew
# and capacitance are repaired with a margin under the library limits.
# The arbiter loop's SLVT swaps are left to the tree and the ECO: a cell
# swapped here, even inside an incremental route, stopped the next repair
# with EST-0104 (run 11).
estimate_parasitics -global_routing
puts "global route, before repair:"
report_tns
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
global_route -start_incremental
detailed_placement
bus_nets_extend
bus_layers CLOCK
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt
bus_layers SIGNAL

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_ROUTE_PS) -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(REPAIR_DONT_USE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_ROUTE_PS) -repair_tns 100 -sequence vt_swap,sizeup -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
global_route -start_incremental
detailed_placement
bus_nets_extend
bus_layers CLOCK
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
bus_layers SIGNAL
check_placement -verbose
global_connect

# Bus trunks that the router left on M2 to M4 go up in the stored guides
if {$::env(BUS_LAYER_MIN_UM) > 0 && $::env(BUS_TRUNK_MIN_GCELLS) > 0} {
  source flow/bus_guides.tcl
  bus_guides_lift $bus_nets $::env(BUS_TRUNK_MIN_GCELLS)
}

write_guides [file rootname $::env(OUTPUT_DB)].guide
write_db $::env(OUTPUT_DB)

# Timing on global-route parasitics, both corners
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
puts "global route, after repair:"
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
