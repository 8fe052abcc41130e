# Clock tree, macro clock branch, setup repair at SS and hold repair at FF

source flow/corners.tcl
source flow/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER_BOTTOM)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_BOTTOM)-$::env(MAX_ROUTING_LAYER)
global_connect
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_odb_net [[$block findBTerm clk] getNet]

# Macro clock pins off the tree
# The macros hang on a branch of their own, built once the register tree
# stands, so their pins are taken off here.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend macro_pins [[$inst getMaster] getName] $iterm
      $iterm disconnect
    }
  }
}

# The timer's names carry no escapes.
proc sta_name {name} {
  string map {\\ {}} $name
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_input {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_output {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc sta_pin {iterm} {
  get_pins [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Items are {iterm x y}. A set too wide or too large is cut across its
# longer side, at the widest gap in its middle half, so that a cut falls
# between rows of registers rather than through one.
proc split_by_location {items span count} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span && [llength $items] <= $count} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set size [llength $sorted]
  set cut [expr {$size / 2}]
  set widest -1
  for {set i [expr {max(1, $size / 4)}]} {$i < $size - $size / 4} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $span $count] \
    [split_by_location [lrange $sorted $cut end] $span $count]
}

# Halves by count across the longer side, twice.
proc split_four {items} {
  set parts {}
  foreach half [split_two $items] {
    lappend parts {*}[split_two $half]
  }
  return $parts
}

proc split_two {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

proc place_at_centre {inst items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new cell at the centre of the items, driving them from a net of its
# own name.
proc drive_items {master name items} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [clock_net_create $name]
  [clock_output $inst] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $inst $items
  return $inst
}

# Leaf drivers
# Every register hangs on a leaf driver, a clock gate or a leaf buffer,
# which drives at most CLOCK_LEAF_SINKS registers within a square of
# CLOCK_LEAF_SPAN_UM. 24 registers are 11 fF of clock pins, and their wire
# in a 25 um square is at most about 90 um (15 fF), a load that ICGx8DC,
# the strongest gate, drives at about 50 ps of slew at SS and 30 ps at TT.
# The wire across the square adds about 2 ps.
set span [expr {round($::env(CLOCK_LEAF_SPAN_UM) * $dbu)}]
set leaf_sinks $::env(CLOCK_LEAF_SINKS)
set gate_cells $::env(CLOCK_GATE_CELLS)
set tech_db [ord::get_db]
set leaf_drivers {}

# Clock gates split by location
# A gate whose registers lie apart is cloned, one clone to each cluster.
# Clones share the clock, enable and test enable nets, so the netlist stays
# equivalent. A clone is named after its gate with _c and a number, and
# its output net after the clone.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $gate_cells} {
    lappend gates $inst
  }
}
set gate_count [llength $gates]
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend sinks [list $iterm {*}[pin_point $iterm]]
    }
  }
  set index 0
  foreach cluster [split_by_location $sinks $span $leaf_sinks] {
    if {$index == 0} {
      place_at_centre $gate $cluster
      lappend leaf_drivers $gate
    } else {
      set clone [drive_items [$gate getMaster] "[$gate getName]_c$index" $cluster]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      lappend leaf_drivers $clone
    }
    incr index
  }
}
set gate_drivers [llength $leaf_drivers]
puts "clock gates: $gate_count split into $gate_drivers"

# Leaf buffers for the registers without a gate
set free {}
foreach iterm [$clock_odb_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $gate_cells} {
    lappend free [list $iterm {*}[pin_point $iterm]]
  }
}
set leaf_master [$tech_db findMaster $::env(CLOCK_TREE_BUFFER)]
set index 0
foreach cluster [split_by_location $free $span $leaf_sinks] {
  set buffer [drive_items $leaf_master clk_leaf_$index $cluster]
  [$buffer findITerm A] connect $clock_odb_net
  lappend leaf_drivers $buffer
  incr index
}
puts "leaf buffers: $index for [llength $free] registers"

# Trunk
# The leaf driver inputs are cut in four by count at each level, so every
# leaf driver sits the same number of buffers below the root, and each
# buffer stands at the centre of its loads. The lowest buffers drive at
# most CLOCK_BRANCH_LOADS leaf drivers.
proc build_trunk {items depth name} {
  if {$depth > 0} {
    set children {}
    set quarter 0
    foreach part [split_four $items] {
      if {![llength $part]} continue
      set child [build_trunk $part [expr {$depth - 1}] ${name}_$quarter]
      set input [$child findITerm A]
      lappend children [list $input {*}[pin_point $input]]
      incr quarter
    }
    set items $children
  }
  set inst [drive_items [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)] $name $items]
  dict set ::trunk_children $inst [lmap item $items {[lindex $item 0] getInst}]
  lappend ::trunk_levels($depth) $inst
  return $inst
}

set trunk_children [dict create]
set inputs {}
foreach driver $leaf_drivers {
  set input [clock_input $driver]
  lappend inputs [list $input {*}[pin_point $input]]
}
set depth [expr {max(0, int(ceil(log(double([llength $inputs]) / $::env(CLOCK_BRANCH_LOADS)) / log(4))))}]
set root [build_trunk $inputs $depth clk_trunk]
$root swapMaster [$tech_db findMaster $::env(CLOCK_ROOT_BUFFER)]
puts "trunk: $depth levels below the root over [llength $inputs] leaf drivers"

# Register root at the clock pin
# The port drives only this buffer and the macro branch's root, both beside
# the pin. Through the port's driving cell, a port net across the die gives
# the trunk root about 150 ps of slew at SS.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_centre [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set register_root [drive_items [$tech_db findMaster $::env(CLOCK_ROOT_BUFFER)] clk_register_root \
  [list [list [$root findITerm A] {*}$pin_centre]]]
[$register_root findITerm A] connect $clock_odb_net
detailed_placement

# Sizes
# Gates take their size from CLOCK_GATE_CELLS, leaf and trunk buffers from
# CLOCK_BUFFERS, both listed from the weakest. Every driver starts at the
# strongest, and balance may then slow it down to any size that keeps its
# output slew within CLOCK_SLEW_PS at SS on the placement estimate, which
# bounds each size from below by its load.
proc size_list {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return $::env(CLOCK_GATE_CELLS)
  }
  return $::env(CLOCK_BUFFERS)
}

# A new master drops the parasitics of the cell's nets, so they are
# estimated again at once.
proc resize {inst cell} {
  $inst swapMaster [[ord::get_db] findMaster $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [get_nets [sta_name [[$iterm getNet] getName]]]
    }
  }
}

proc output_slew {inst} {
  get_property [sta_pin [clock_output $inst]] slew_max
}

foreach driver $leaf_drivers {
  $driver swapMaster [$tech_db findMaster [lindex [size_list $driver] end]]
}
dict for {inst children} $trunk_children {
  if {$inst ne $root} {
    $inst swapMaster [$tech_db findMaster [lindex [size_list $inst] end]]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The trunk is balanced by count, not by wire, and a gate is slower than a
# buffer, so mean arrivals at SS still differ. From the lowest trunk level
# up, the children of each trunk buffer are brought to their latest
# sibling: whole delay stages of about CLOCK_STAGE_PS go ahead of an early
# child, and the child's size takes up the rest.
set registers [dict create]
foreach driver $leaf_drivers {
  set pins {}
  foreach iterm [[[clock_output $driver] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  dict set registers $driver $pins
}

proc registers_below {inst} {
  if {[dict exists $::registers $inst]} {
    return [dict get $::registers $inst]
  }
  concat {*}[lmap child [dict get $::trunk_children $inst] {registers_below $child}]
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
}

proc delay_ahead {inst name} {
  set input [clock_input $inst]
  set net [$input getNet]
  set stage [drive_items [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)] $name \
    [list [list $input {*}[pin_point $input]]]]
  [$stage findITerm A] connect $net
}

proc size_toward {inst target} {
  set pins [registers_below $inst]
  set best [[$inst getMaster] getName]
  set best_error [expr {abs([mean_arrival $pins] - $target)}]
  foreach cell [size_list $inst] {
    resize $inst $cell
    if {[output_slew $inst] > $::env(CLOCK_SLEW_PS)} continue
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  resize $inst $best
}

set stage_ps $::env(CLOCK_STAGE_PS)
set stages 0
proc stages_ahead {inst count} {
  for {set i 0} {$i < $count} {incr i} {
    delay_ahead $inst clk_balance_$::stages
    incr ::stages
  }
}

# A child that no size slows down enough takes one more stage and is sized
# again.
for {set level 0} {$level <= $depth} {incr level} {
  set targets [dict create]
  set before $stages
  set worst 0.0
  foreach parent $trunk_levels($level) {
    set means [dict create]
    foreach child [dict get $trunk_children $parent] {
      dict set means $child [mean_arrival [registers_below $child]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict set targets $parent $target
    set worst [expr {max($worst, $target - [tcl::mathfunc::min {*}[dict values $means]])}]
    dict for {child mean} $means {
      stages_ahead $child [expr {int(($target - $mean) / $stage_ps)}]
    }
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    set short {}
    set worst_after 0.0
    dict for {parent target} $targets {
      foreach child [dict get $trunk_children $parent] {
        size_toward $child $target
        set early [expr {$target - [mean_arrival [registers_below $child]]}]
        set worst_after [expr {max($worst_after, $early)}]
        if {$early > $stage_ps / 2.0} {
          lappend short $child
        }
      }
    }
    if {$pass == 1 || ![llength $short]} break
    foreach child $short {
      stages_ahead $child 1
    }
  }
  puts [format "balance below trunk level %d: children %.1f ps apart, %.1f after %d delay stages and sizes" \
    $level $worst $worst_after [expr {$stages - $before}]]
}

detailed_placement
estimate_parasitics -placement

# Port budgets against the built tree
# The macros are not on the tree yet, and the registers' mean leaves them
# out anyway.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Macro branch
# A root buffer at the clock pin drives a trunk buffer at the centre of the
# macro clock pins. The trunk feeds one buffer for each macro group (cache
# data, cache tags, and the buffer macros of the west and east schedulers),
# and that buffer one leaf buffer for each macro, because a macro's clock
# pins load a buffer about as much as 30 flops.
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  get_pins $names
}

# insert_buffer numbers the names it is given, so a new buffer is found as
# the driver of its loads.
proc buffer_ahead {iterms location name} {
  set net [[[lindex $iterms 0] getNet] getName]
  insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -net [sta_name $net] -load_pins [pin_names $iterms] \
    -location $location -buffer_name $name -net_name $name
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

unset_dont_use [get_lib_cells [list $::env(CLOCK_TREE_BUFFER) $::env(CLOCK_ROOT_BUFFER)]]
set all_pins [concat {*}[dict values $macro_pins]]
foreach iterm $all_pins {
  $iterm connect $clock_odb_net
}
estimate_parasitics -placement
set die_centre [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set groups [dict create data [dict get $macro_pins fakeram_256x128] tag [dict get $macro_pins fakeram_32x46]]
foreach iterm [dict get $macro_pins fakeregfile_64x64] {
  set side [expr {[lindex [centre [list $iterm]] 0] < $die_centre ? "buffer_west" : "buffer_east"}]
  dict lappend groups $side $iterm
}
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_location [list [expr {[$clock_pin xCenter] / double($dbu)}] [expr {[$clock_pin yCenter] / double($dbu)}]]
buffer_ahead $all_pins $root_location clk_macro_root
buffer_ahead $all_pins [centre $all_pins] clk_macro_trunk
set group_buffers [dict create]
dict for {group iterms} $groups {
  set macros [dict create]
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  set leaf_inputs {}
  dict for {macro pins} $macros {
    set leaf [buffer_ahead $pins [centre $pins] clk_macro_leaf]
    lappend leaf_inputs [$leaf findITerm A]
  }
  dict set group_buffers $group [buffer_ahead $leaf_inputs [centre $iterms] clk_macro_$group]
}
detailed_placement

# Macro offset
# Macros are clocked ahead of the registers so that their hold needs few
# buffers. Delay stages go ahead of each group buffer until the group's
# offset at FF comes within one stage of its minimum. Early arrivals are
# the fast corner's, late ones the slow corner's.
proc mean_register_arrival {side} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    lappend times [get_property $pin arrival_${side}_rise]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc group_offset {pins side} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_${side}_rise]
  }
  expr {[mean_register_arrival $side] - [tcl::mathfunc::max {*}$times]}
}

set minimum $::env(MACRO_OFFSET_FF_PS)
set step $::env(MACRO_OFFSET_STEP_PS)

# The register tree is shallow enough that a macro group can lead by less
# than the minimum. Delay stages then go ahead of the register trunk's
# root, which moves every register alike.
for {set stage 0} {$stage < $::env(MACRO_DELAY_STAGES_MAX)} {incr stage} {
  estimate_parasitics -placement
  set lead [tcl::mathfunc::min {*}[lmap iterms [dict values $groups] {group_offset [pin_names $iterms] min}]]
  puts [format "least macro offset at FF with %d register delay stages: %.1f ps" $stage $lead]
  if {$lead >= $minimum} break
  delay_ahead $root clk_register_delay_$stage
  detailed_placement
}
dict for {group iterms} $groups {
  set group_input [[dict get $group_buffers $group] findITerm A]
  for {set stage 0} {1} {incr stage} {
    estimate_parasitics -placement
    set fast_offset [group_offset [pin_names $iterms] min]
    puts [format "macro offset of %s with %d delay stages: %.1f ps at SS, %.1f ps at FF" \
      $group $stage [group_offset [pin_names $iterms] max] $fast_offset]
    if {$fast_offset < $minimum} {
      puts "WARNING: macro offset of $group at FF below $minimum ps"
    }
    if {$fast_offset < $minimum + $step || $stage == $::env(MACRO_DELAY_STAGES_MAX)} {
      break
    }
    buffer_ahead [list $group_input] [centre [list $group_input]] clk_macro_delay
    detailed_placement
  }
}
# Fetch PC skew
# The arbiter loop ends at the fetch PC register, whose own paths to the PC
# table rows, the cache macros and itself had over 270 ps to spare at SS in
# run 12. Its clock pins get delay stages, one leaf net at a time, until
# they arrive FETCH_PC_SKEW_PS after the register mean at SS, and the loop
# gets that time.
set fetch_clock_pins {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match u_pc/fetch_pc* [sta_name [$inst getName]]] && $clock_pin ne "NULL"} {
    lappend fetch_clock_pins $clock_pin
  }
}
if {[llength $fetch_clock_pins] != 45} {
  error "expected the 45 fetch PC registers, found [llength $fetch_clock_pins]"
}
proc fetch_pc_skew {pins} {
  set times {}
  foreach pin [pin_names $pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathfunc::min {*}$times] - [mean_register_arrival max]}
}
for {set stage 0} {1} {incr stage} {
  estimate_parasitics -placement
  set skew [fetch_pc_skew $fetch_clock_pins]
  puts [format "fetch PC clock with %d delay stages: %.1f ps after the register mean at SS (earliest pin)" $stage $skew]
  if {$skew >= $::env(FETCH_PC_SKEW_PS) || $stage == $::env(FETCH_PC_STAGES_MAX)} {
    break
  }
  set leaves [dict create]
  foreach iterm $fetch_clock_pins {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  dict for {net iterms} $leaves {
    buffer_ahead $iterms [centre $iterms] clk_fetch_pc_delay
  }
  detailed_placement
}

set_dont_use [get_lib_cells [list $::env(CLOCK_TREE_BUFFER) $::env(CLOCK_ROOT_BUFFER)]]
estimate_parasitics -placement

# Repair
# Setup at SS with LVT logic, then SLVT on what still fails, then hold at
# FF. The macros lead the registers by over 100 ps at SS, which their
# address and write paths must absorb.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
source flow/loop_vt.tcl
loop_to_slvt $::env(LOOP_MARGIN_PS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(REPAIR_DONT_USE)
repair_timing -setup -repair_tns 100 -sequence vt_swap,sizeup -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The platform bars the HB delay cells with every other xp67 cell. They are
# let in for hold alone, where one of them replaces several buffers.
set cells_before_hold [llength [$block getInsts]]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize
# No optimize_mirroring here: after the tree it chose the orientation of
# three line-buffer flops differently in two runs of the same inputs (runs 15
# and 16, byte-equal through placement), and that alone moved setup at global
# route from -14.7 to -70.9 ps. Two tree stages without it were byte-equal.
detailed_placement
check_placement -verbose

# Clock tree record
# Arrivals are the derated edges: late at SS, early at FF.
estimate_parasitics -placement
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    lappend pins $pin
  }
  return $pins
}

proc spread_line {label values} {
  set sorted [lsort -real $values]
  format "%-28s mean %6.1f ps, %6.1f to %6.1f ps, spread %5.1f ps" $label \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set pins [register_clock_pins]
puts [spread_line "registers, late at SS" [lmap pin $pins {get_property $pin arrival_max_rise}]]
puts [spread_line "registers, early at FF" [lmap pin $pins {get_property $pin arrival_min_rise}]]
set others {}
foreach pin $pins {
  if {![string match u_pc/fetch_pc* [sta_name [get_full_name $pin]]]} {
    lappend others $pin
  }
}
puts [spread_line "registers but the fetch PC, SS" [lmap pin $others {get_property $pin arrival_max_rise}]]
puts [spread_line "registers but the fetch PC, FF" [lmap pin $others {get_property $pin arrival_min_rise}]]
puts [format "fetch PC clock %.1f ps after the register mean at SS (earliest pin)" [fetch_pc_skew $fetch_clock_pins]]
puts [format "worst register clock slew at SS %.1f ps" [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]]
puts "hold buffers inserted: $hold_buffers"
set gate_sizes [dict create]
set buffer_sizes [dict create]
foreach driver $leaf_drivers {
  set cell [[$driver getMaster] getName]
  if {[string match ICG* $cell]} {
    dict incr gate_sizes $cell
  } else {
    dict incr buffer_sizes $cell
  }
}
puts "clock gates: $gate_count in the netlist, $gate_drivers after the split: $gate_sizes"
puts "leaf buffers: [expr {[llength $leaf_drivers] - $gate_drivers}]: $buffer_sizes"
puts "delay stages for balance: $stages"

# Clock nets at double spacing on the clock layers
set tech [ord::get_db_tech]
set spacing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $::env(CLOCK_LAYER_BOTTOM)] getRoutingLevel] \
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend spacing [$layer getName] [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
  }
}
create_ndr -name clock_double_space -spacing $spacing

# The rule goes on the trunk only: nets from the clock port through buffers
# and inverters whose loads are all buffers, inverters or clock gates. The
# leaf nets, from the gates and leaf buffers to the registers, stay at
# single spacing. With the rule on the PC table's 32 row subtrees, global
# routing overflowed in the west corner (RT-2, runs 03 and 06).
proc clock_cell {inst} {
  regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]
}
proc clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
set trunk {}
set leaves 0
set pending [list $clock_odb_net]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set all_clock_cells 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_gate $inst]} continue
    if {[clock_cell $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    } else {
      set all_clock_cells 0
    }
  }
  if {$all_clock_cells} {
    lappend trunk $net
  } else {
    incr leaves
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_double_space -net [$net getName]
}
puts "clock_double_space on [llength $trunk] trunk nets; $leaves leaf nets and the gated subtrees keep single spacing"

# Nets named like an instance
# The tree's buffers share their names with their output nets. A SPEF read
# back into a session then leaves those nets' sinks unannotated, and the
# ECO timed every clock pin without its wire (run 12). They get a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "renamed $renamed nets that share a name with an instance"

# Supplies of every placed cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
