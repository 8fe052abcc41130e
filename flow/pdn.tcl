# Taps and power grid: M1 rails, M2 followpins, straps M5 to M9, pins on M9

source flow/load.tcl

# Rows and taps
# Rows under the macros and their halos are cut before the taps go in, so
# that every short row beside a macro gets its own taps.
set halo $::env(MACRO_HALO_UM)
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $::env(ROW_MIN_WIDTH_UM)
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 is the only horizontal signal layer among M5 to M7, so its straps are
# sparse, and the current spreads on M8 and M9, which carry nothing else.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH_UM) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0

# Supply pins on M8 and M9
# The integration notes give each net a strap within one pitch of every die
# edge. The straps of both nets are therefore centred on the die, as many as
# fit with 0.5 um (half the wide-metal spacing) between a strap and the die
# edge. Each net's outer strap is then at most 0.5 um, half a width and one
# and a half steps from the edge, 6.9 um on M8 and 5.35 um on M9. pdngen
# draws a strap whose centre lies in the core, so the outer M9 straps
# overhang the core's margin.
proc die_centred_offset {width step vertical} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {$vertical} {
    lassign [list [$die xMin] [$die xMax] [$core xMin]] die_start die_end core_start
  } else {
    lassign [list [$die yMin] [$die yMax] [$core yMin]] die_start die_end core_start
  }
  set span [expr {($die_end - $die_start) / $dbu}]
  set count [expr {int(($span - $width - 1.0) / $step) + 1}]
  set first [expr {($die_start - $core_start) / $dbu + ($span - ($count - 1) * $step) / 2}]
  return [format %.3f $first]
}

# M8 straps are at the layer's maximum width. At 5.4 um, three M9 straps of
# a net lie wholly under each 16 um bump pad.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 \
  -offset [die_centred_offset 2.0 3.6 0]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 \
  -offset [die_centred_offset 1.6 2.7 1]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays break the cut spacing from V6 up, so the cuts are
# spread to the kit's pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# Every macro has its supply on M4 rails across its width. It gets its own
# straps on M5, M6 and M7 over its outline, and the core grid stops at its
# halo. A buffer or tag macro draws six to eleven times the current of a
# data macro for its area, so its straps are twice as dense.
set macro_pitches {
  fakeram_256x128   {4.32 10.8 10.8}
  fakeram_32x46     {2.16 5.4 5.4}
  fakeregfile_64x64 {2.16 5.4 5.4}
}
foreach master $::env(MACRO_NAMES) {
  lassign [dict get $macro_pitches $master] m5_pitch m6_pitch m7_pitch
  set grid ${master}_grid
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing [expr {$m5_pitch / 2 - 0.12}] \
    -pitch $m5_pitch -offset 0.5
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.8 -pitch $m7_pitch -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.078 0.078}
}

pdngen

write_db $::env(OUTPUT_DB)
