# Trial of session 7, not part of the flow: flow/bus_guides.tcl applied to a
# stored global-route database, with the shares of the fill and op nets'
# guides on M5 to M7 before and after, from the wire boxes in the database.
# doc/bus_plan.rst (Trunks the router leaves low) gives run 17's figures:
#   INPUT_DB=build/flow/5_1_global_route.odb BUS_NETS=build/flow/5_0_bus_nets.txt \
#     BUS_TRUNK_MIN_GCELLS=4 BUS_GUIDE_ADJUSTMENT='M5 0.1 M6 0.1 M7 0.1' \
#     openroad -no_init -no_splash -exit runs/trials/bus_guides_on_db.tcl
# The net list is chosen as flow/global_route.tcl does, on this database.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buses [dict create]
set bus_nets {}
set by_name [dict create]
foreach net [$block getNets] {
  dict set by_name [string map {\\ {}} [$net getName]] $net
}
set handle [open $::env(BUS_NETS)]
foreach line [split [read $handle] \n] {
  lassign [split $line \t] bus name
  if {$bus ni {fill op} || ![dict exists $by_name $name]} continue
  set net [dict get $by_name $name]
  dict set buses [$net getName] $bus
  set box [$net getTermBBox]
  if {double([$box dx] + [$box dy]) / $dbu >= 2} {
    lappend bus_nets [$net getName]
  }
}
close $handle

# Wire boxes only; a box's length is its longer side less one cell
proc guide_shares {buses} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set length {}
  dict for {name bus} $buses {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      if {[$guide getViaLayer] ne [$guide getLayer]} continue
      set box [$guide getBox]
      set um [expr {double(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / $dbu}]
      set upper [expr {[[$guide getLayer] getName] in {M5 M6 M7}}]
      foreach key [list $bus,all $bus,$upper] {
        if {![info exists length($key)]} { set length($key) 0.0 }
        set length($key) [expr {$length($key) + $um}]
      }
    }
  }
  set text {}
  foreach bus {fill op} {
    lappend text [format "%s %.1f%% of %.0f um" $bus [expr {100.0 * $length($bus,1) / $length($bus,all)}] $length($bus,all)]
  }
  return [join $text ", "]
}

puts "guides on M5 to M7 before: [guide_shares $buses]"
source flow/bus_guides.tcl
bus_guides_lift $bus_nets $::env(BUS_TRUNK_MIN_GCELLS)
puts "guides on M5 to M7 after:  [guide_shares $buses]"
