# Clock tree, macro clock branch, setup repair at SS and hold repair at FF

source flow/corners.tcl
source flow/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER_BOTTOM)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_BOTTOM)-$::env(MAX_ROUTING_LAYER)
global_connect
set block [ord::get_db_block]
set clock_net [[[$block findBTerm clk] getNet] getName]

# Macro clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked
# well before the registers, so their pins are taken off here and hung on
# a branch of our own once the register tree is built.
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

# Register tree through the clock gates
# Clock buffers are RVT, like the flops.
set tree_buffer $::env(CLOCK_TREE_BUFFER)
unset_dont_use [get_lib_cells [list $tree_buffer $::env(CLOCK_ROOT_BUFFER)]]
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $tree_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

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

# The timer's names carry no escapes.
proc sta_name {name} {
  string map {\\ {}} $name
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

set all_pins [concat {*}[dict values $macro_pins]]
set clock_odb_net [$block findNet $clock_net]
foreach iterm $all_pins {
  $iterm connect $clock_odb_net
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
set_dont_use [get_lib_cells [list $tree_buffer $::env(CLOCK_ROOT_BUFFER)]]
estimate_parasitics -placement

# Repair
# Setup at SS with LVT logic, then SLVT on what still fails, then hold at
# FF. The macros lead the registers by over 100 ps at SS, which their
# address and write paths must absorb.
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(REPAIR_DONT_USE)
repair_timing -setup -repair_tns 100 -sequence vt_swap,sizeup -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The platform bars the HB delay cells with every other xp67 cell. They are
# let in for hold alone, where one of them replaces several buffers.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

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
# gated subtrees and the leaf nets stay at single spacing. With the rule on
# the PC table's 32 row subtrees, global routing overflowed in the west
# corner (RT-2, runs 03 and 06).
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

# Supplies of every placed cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
