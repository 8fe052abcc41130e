# Trial of session 6, not part of the flow: a mirroring step that repeats.
# It visits the movable standard cells in name order and flips each about its
# y axis (R0 and MY, MX and R180) where that shortens the half-perimeter of its
# signal nets of up to 40 pins, in one pass. Run 17's record gives the result.
# Applied to run 17's 4_1_cts.odb with
#   INPUT_DB=build/flow/4_1_cts.odb OUTPUT_DB=<scratch>/4_1_cts_mirA.odb \
#     openroad -no_init -no_splash -exit -threads 1 runs/trials/mirror_cells.tcl
# and the global-route stage then run on it in a scratch clone with
#   make build/flow/5_1_global_route.odb CTS_DB=<scratch>/4_1_cts_mirA.odb THREADS=2

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    set b [$it getBBox]
    lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
    lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
  }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]
    lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
    lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0 }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc mirror_cells {} {
  set block [ord::get_db_block]
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lappend insts [list [$inst getName] $inst]
  }
  set flipped 0
  set saved 0
  foreach pair [lsort -index 0 $insts] {
    set inst [lindex $pair 1]
    set nets {}
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 40} continue
      lappend nets $net
    }
    if {![llength $nets]} continue
    set before 0
    foreach net $nets { incr before [net_hpwl $net] }
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient [dict get $flip $orient]
    $inst setLocation $x $y
    set after 0
    foreach net $nets { incr after [net_hpwl $net] }
    if {$after < $before} {
      incr flipped
      incr saved [expr {$before - $after}]
    } else {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  puts "mirror_cells: [llength $insts] cells visited in name order, $flipped flipped, [format %.1f [expr {double($saved) / [$block getDbUnitsPerMicron]}]] um of half-perimeter saved"
}

read_db $::env(INPUT_DB)
mirror_cells
check_placement -verbose
write_db $::env(OUTPUT_DB)
