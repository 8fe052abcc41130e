# Hand-off views of the final database: LEF abstract and pin order, or one corner's timing model

set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

if {$::env(VIEW) eq "abstract"} {
  read_db $::env(INPUT_DB)

  # LEF abstract
  # Every layer that the block uses is blocked whole, so the core routes
  # nothing over it. The pins keep their own shapes, supply on M9.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Pin order by edge, west to east on the north and south edges and south
  # to north on the west and east edges
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      error "port [$bterm getName] has no pin shape"
    }
    foreach box $boxes {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
      set edge north
      foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
          set edge $side
        }
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend pins [list [lsearch {north south west east} $edge] $along [$bterm getName] \
        [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
  }
  set handle [open $views/${design}_pins.txt w]
  puts $handle [format "%-24s %-9s %-6s %-5s %10s %10s" port direction edge layer x_um y_um]
  foreach pin [lsort -index 0 -integer [lsort -index 1 -integer $pins]] {
    puts $handle [format "%-24s %-9s %-6s %-5s %10s %10s" {*}[lrange $pin 2 end]]
  }
  close $handle
  puts "[llength $pins] signal pins in $views/${design}_pins.txt"
  exit
}

# Timing model, one corner a session
# With both corners loaded the fast model would get the slow corner's clock
# to output, so the make rule runs this once for each.
if {[llength $::env(CORNERS)] != 1} {
  error "CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

source flow/corners.tcl
read_spef $::env(SPEF)

# Mode func's constraints with ideal input drive, since write_timing_model
# would add the driving cell into every arc from a port (25 ps on the
# clock). The core's own drivers come on top of the model.
set_drive 0 [all_inputs]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
