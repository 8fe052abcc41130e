# Trial of session 7, not part of the flow: the global-route stage's first
# route alone, with its guides written to GUIDE_OUT. Made from
# flow/global_route.tcl of commit 632aa81 up to its first route, with the region option
# added. doc/bus_plan.rst (Trunks the router leaves low) gives the results.
# Run in a clone whose build/ holds run 17's tree stage, for example
#   make --eval='x: ; INPUT_DB=$(BUILD)/4_1_cts.odb BUS_NETS=$(BUILD)/5_0_bus_nets.txt \
#     REPORT_DIR=<scratch> CLOCK_TREE_BUILT=1 GUIDE_OUT=<scratch>/first.guide \
#     $(OPENROAD) runs/trials/first_route.tcl' x THREADS=4 BUS_LAYER_MIN_UM=2
# with BUS_LAYER_MIN_UM 0, 5, 10 or 20, or CHANNEL_ADJ='M5 0.0 M7 0.0', for
# the other rows. runs/trials/guide_share.py then reads the guides.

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
# Trial option: region adjustments over both data channels, as pairs of
# layer and adjustment (empty for none)
if {[info exists ::env(CHANNEL_ADJ)] && $::env(CHANNEL_ADJ) ne ""} {
  foreach {layer adjustment} $::env(CHANNEL_ADJ) {
    foreach box {{85.52 1.10 105.52 85.10} {141.03 1.10 161.03 85.10}} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
  }
}
bus_layers CLOCK
if {[catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  bus_layers SIGNAL
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  error "global route failed, see $reports/5_1_congestion.rpt: $message"
}

write_guides $::env(GUIDE_OUT)
