# Bus trunks lifted in the stored guides
#
# Sourced by flow/global_route.tcl after the last incremental route, with
# ::bus_nets holding the fill and op nets that the global router was given
# the clock's layer range for.
#
# The router does not hold those nets to the range. In run 17's first global
# route 562 vertical fill trunks of over 3 um (8.0 mm) lay on M3 and 221
# horizontal ones (2.8 mm) on M4, most of them in the two data channels,
# while M7 in the first channel carried 93 of its some 225 tracks across
# y = 60 um. With the bus nets left at the signal range, the same nets (for
# example u_fill/u_link/_952_, 72 um north in the first channel) went to M5,
# so the lower layer is the router's choice among crowded columns and not a
# lack of upper tracks. Raising the length for the range (5, 10, 20 um) or
# cutting the channels' capacity by region only lowered the fill's share of
# guides on M5 to M7.
#
# Here each bus net's guide boxes are read from the database. A wire box
# (a box whose via layer is its own layer) on M2 to M4 that spans at least
# BUS_TRUNK_MIN_GCELLS global-route cells is moved to the planned layer of
# its direction: M7 or M5 for a vertical box, M6 for a horizontal one. The
# end cells get the boxes for the via stack from the old layer up. A box
# moves only if every cell under it keeps its count of wire boxes on the new
# layer within the layer's tracks across a cell less BUS_GUIDE_ADJUSTMENT,
# and the longest boxes go first. That share (0.1) is under the global
# router's (0.25 on M5, 0.2 on M7): these layers carry no pin access in the
# channels. With the router's own shares, 393 boxes (2.5 mm) of run 17's
# guides would move and 1,553 stay; with 0.1, 491 boxes (3.1 mm) move.
# Detailed routing then follows the new guides.

proc bus_guides_lift {nets min_gcells} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set order {M1 M2 M3 M4 M5 M6 M7}
  foreach name $order {
    set layer($name) [$tech findLayer $name]
  }

  # Cell size from a stacked box of any guide: the smallest box side
  set cell 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set side [expr {min([$box dx], [$box dy])}]
      if {$side > 0 && ($cell == 0 || $side < $cell)} {
        set cell $side
      }
    }
    if {$cell > 0} break
  }
  if {$cell == 0} {
    error "bus_guides: no guides in the database"
  }

  # Usage on M5 to M7: wire boxes (a box whose via layer is its own
  # layer) per cell over every net's guides. The boxes of a via stack take
  # no track and are not counted.
  array set usage {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {$name ni {M5 M6 M7} || [$guide getViaLayer] ne [$guide getLayer]} continue
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $cell}]} {$x < [$box xMax] / $cell} {incr x} {
        for {set y [expr {[$box yMin] / $cell}]} {$y < [$box yMax] / $cell} {incr y} {
          incr usage($name,$x,$y)
        }
      }
    }
  }

  # Capacity per cell: the layer's tracks across a cell, less the share
  # that BUS_GUIDE_ADJUSTMENT keeps free
  foreach {name adjustment} $::env(BUS_GUIDE_ADJUSTMENT) {
    set adjust($name) $adjustment
  }
  foreach name {M5 M6 M7} {
    set pitch [$layer($name) getPitch]
    set capacity($name) [expr {floor(double($cell) / $pitch) * (1.0 - $adjust($name))}]
    puts [format "bus_guides: %s %.1f tracks a cell" $name $capacity($name)]
  }

  # Candidate boxes, longest first
  set candidates {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {$layer_name ni {M2 M3 M4}} continue
      if {[$guide getViaLayer] ne [$guide getLayer]} continue
      set box [$guide getBox]
      set span [expr {max([$box dx], [$box dy]) / $cell}]
      if {$span < $min_gcells} continue
      lappend candidates [list $span $net $guide]
    }
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]

  set moved 0
  set kept 0
  set moved_um 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach candidate $candidates {
    lassign $candidate span net guide
    set box [$guide getBox]
    set from [[$guide getLayer] getName]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set vertical [expr {[$box dy] > [$box dx]}]
    set choices [expr {$vertical ? {M7 M5} : {M6}}]
    # End cells of the box
    if {$vertical} {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
    }
    set chosen ""
    foreach to $choices {
      # Cells that gain a box: the trunk on the new layer, and the stack
      # layers above the old one and below the new one at both ends
      set gains {}
      for {set x [expr {$x0 / $cell}]} {$x < $x1 / $cell} {incr x} {
        for {set y [expr {$y0 / $cell}]} {$y < $y1 / $cell} {incr y} {
          lappend gains "$to,$x,$y"
        }
      }
      set low [expr {[lsearch $order $from] + 1}]
      set high [expr {[lsearch $order $to] - 1}]
      foreach end $ends {
        lassign $end ex0 ey0
        for {set i $low} {$i <= $high} {incr i} {
          set stack [lindex $order $i]
          if {$stack in {M5 M6 M7}} {
            lappend gains "$stack,[expr {$ex0 / $cell}],[expr {$ey0 / $cell}]"
          }
        }
      }
      set fits 1
      foreach key $gains {
        set name [lindex [split $key ,] 0]
        set used [expr {[info exists usage($key)] ? $usage($key) : 0}]
        if {$used + 1 > $capacity($name)} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set chosen $to
        break
      }
    }
    if {$chosen eq ""} {
      incr kept
      continue
    }
    foreach key $gains {
      incr usage($key)
    }
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $layer($chosen) $layer($chosen) [odb::new_Rect $x0 $y0 $x1 $y1] 0
    set low [lsearch $order $from]
    set high [lsearch $order $chosen]
    foreach end $ends {
      lassign $end ex0 ey0 ex1 ey1
      for {set i $low} {$i < $high} {incr i} {
        odb::dbGuide_create $net $layer([lindex $order $i]) $layer([lindex $order [expr {$i + 1}]]) \
          [odb::new_Rect $ex0 $ey0 $ex1 $ey1] 0
      }
    }
    incr moved
    set moved_um [expr {$moved_um + double(max([$box dx], [$box dy])) / $dbu}]
  }
  puts [format "bus_guides: %d wire boxes of %d cells or more on M2 to M4 moved up (%.1f um), %d kept for want of capacity" \
    $moved $min_gcells $moved_um $kept]
}
