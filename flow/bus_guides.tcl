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
# its direction: M7 or M5 for a vertical box, M6 for a horizontal one. A
# cell has room when its count of wire boxes on the new layer stays within
# the layer's tracks across a cell less BUS_GUIDE_ADJUSTMENT. That share
# (0.1) is under the global router's (0.25 on M5, 0.2 on M7): these layers
# carry no pin access in the channels. The longest boxes go first.
#
# A box moves in the runs of at least BUS_TRUNK_MIN_GCELLS cells that have
# room, with the via stack from the old layer at both ends of each run, and
# the rest stays on the old layer. Until run 24 a box moved only whole. In
# the north band M6 is nearly full in a few cells along each long op net,
# so 4.4 mm of the op bus's M4 boxes of four cells or more stayed down for
# want of one cell. Detailed routing then follows the new guides.

# Helpers on global-route cells: the part of a box at its c-th cell along
# its length, the part from its a-th to its b-th cell, the usage keys
# of a box on a layer, and whether a box has room on the given layers
proc guide_cells {box cell vertical c} {
  return [guide_span $box $cell $vertical $c $c]
}

proc guide_span {box cell vertical a b} {
  if {$vertical} {
    set start [$box yMin]
    return [odb::new_Rect [$box xMin] [expr {$start + $a * $cell}] [$box xMax] [expr {$start + ($b + 1) * $cell}]]
  }
  set start [$box xMin]
  return [odb::new_Rect [expr {$start + $a * $cell}] [$box yMin] [expr {$start + ($b + 1) * $cell}] [$box yMax]]
}

proc guide_keys {name box cell} {
  set keys {}
  for {set x [expr {[$box xMin] / $cell}]} {$x < [$box xMax] / $cell} {incr x} {
    for {set y [expr {[$box yMin] / $cell}]} {$y < [$box yMax] / $cell} {incr y} {
      lappend keys "$name,$x,$y"
    }
  }
  return $keys
}

proc guide_room {usage_name capacity_name names box cell} {
  upvar $usage_name usage $capacity_name capacity
  foreach name $names {
    foreach key [guide_keys $name $box $cell] {
      set used [expr {[info exists usage($key)] ? $usage($key) : 0}]
      if {$used + 1 > $capacity($name)} {
        return 0
      }
    }
  }
  return 1
}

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
  set split 0
  set kept 0
  set moved_um 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach candidate $candidates {
    lassign $candidate span net guide
    set box [$guide getBox]
    set from [[$guide getLayer] getName]
    set vertical [expr {[$box dy] > [$box dx]}]
    set choices [expr {$vertical ? {M7 M5} : {M6}}]
    set low [expr {[lsearch $order $from] + 1}]

    # Cells along the box, and which of them each layer has room in
    set first 0
    set last [expr {($vertical ? [$box dy] : [$box dx]) / $cell - 1}]
    set best_cells 0
    set best_runs {}
    set chosen ""
    foreach to $choices {
      set high [expr {[lsearch $order $to] - 1}]
      set stack {}
      for {set i $low} {$i <= $high} {incr i} {
        if {[lindex $order $i] in {M5 M6 M7}} {
          lappend stack [lindex $order $i]
        }
      }
      set room {}
      set stack_room {}
      for {set c $first} {$c <= $last} {incr c} {
        set cell_box [guide_cells $box $cell $vertical $c]
        lappend room [guide_room usage capacity $to $cell_box $cell]
        lappend stack_room [expr {[llength $stack] == 0 || [guide_room usage capacity $stack $cell_box $cell]}]
      }
      # Runs of cells with room on the new layer, cut back until both end
      # cells also have room for the via stack, of at least min_gcells cells
      set runs {}
      set run_start -1
      lappend room 0
      for {set c $first} {$c <= $last + 1} {incr c} {
        set fits [lindex $room [expr {$c - $first}]]
        if {$fits && $run_start < 0} {
          set run_start $c
        } elseif {!$fits && $run_start >= 0} {
          set run_end [expr {$c - 1}]
          while {$run_start <= $run_end && ![lindex $stack_room [expr {$run_start - $first}]]} {
            incr run_start
          }
          while {$run_end >= $run_start && ![lindex $stack_room [expr {$run_end - $first}]]} {
            incr run_end -1
          }
          if {$run_end - $run_start + 1 >= $min_gcells} {
            lappend runs [list $run_start $run_end]
          }
          set run_start -1
        }
      }
      set cells [tcl::mathop::+ 0 {*}[lmap run $runs {expr {[lindex $run 1] - [lindex $run 0] + 1}}]]
      if {$cells > $best_cells} {
        set best_cells $cells
        set best_runs $runs
        set chosen $to
      }
    }
    if {$chosen eq ""} {
      incr kept
      continue
    }

    # The runs go up with a via stack at each end, and the pieces between
    # them stay on the old layer, each overlapping the stack's end cell
    set layers [lrange $order [lsearch $order $from] [lsearch $order $chosen]]
    set pieces {}
    set next $first
    foreach run $best_runs {
      lassign $run run_first run_last
      if {$run_first > $next} {
        lappend pieces [list $next $run_first]
      }
      set next $run_last
      set trunk [guide_span $box $cell $vertical $run_first $run_last]
      foreach key [guide_keys $chosen $trunk $cell] {
        incr usage($key)
      }
      odb::dbGuide_create $net $layer($chosen) $layer($chosen) $trunk 0
      foreach end [list $run_first $run_last] {
        set end_box [guide_span $box $cell $vertical $end $end]
        for {set i 0} {$i < [llength $layers] - 1} {incr i} {
          set stack_layer [lindex $layers $i]
          if {$stack_layer in {M5 M6 M7} && $i > 0} {
            foreach key [guide_keys $stack_layer $end_box $cell] {
              incr usage($key)
            }
          }
          odb::dbGuide_create $net $layer($stack_layer) $layer([lindex $layers [expr {$i + 1}]]) $end_box 0
        }
      }
      set moved_um [expr {$moved_um + double(($run_last - $run_first + 1) * $cell) / $dbu}]
    }
    if {$next < $last} {
      lappend pieces [list $next $last]
    }
    foreach piece $pieces {
      lassign $piece piece_first piece_last
      odb::dbGuide_create $net $layer($from) $layer($from) [guide_span $box $cell $vertical $piece_first $piece_last] 0
    }
    odb::dbGuide_destroy $guide
    if {[llength $pieces]} {
      incr split
    } else {
      incr moved
    }
  }
  puts [format "bus_guides: %d wire boxes of %d cells or more on M2 to M4 moved up whole and %d in part (%.1f um), %d kept for want of capacity" \
    $moved $min_gcells $split $moved_um $kept]
}
