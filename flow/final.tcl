# Fill, final database, DEF and netlist, parasitics and timing at both corners

source flow/corners.tcl
source flow/rc.tcl
set out $::env(OUTPUT_DIR)
set reports $::env(REPORT_DIR)

# Nets named like an instance
# Verilog can't declare both. The tree stage renames its own, and this
# catches any that a later repair made.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "renamed $renamed nets that share a name with an instance"

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Final database, DEF and netlist
# All are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

# Parasitics and timing at both corners, mode func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
read_spef $out/6_final.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "parasitics of 6_final.spef not whole: $annotation"
}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
report_tns
report_worst_slack -max
report_worst_slack -min
set handle [open $reports/6_final_timing.txt w]
puts $handle "Extracted parasitics, mode func (scan_en held at 0)"
close $handle
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $reports/6_final_timing.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $reports/6_final_timing.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $reports/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# Arbiter loop against its bound, at SS on extracted parasitics
set ::env(STAGE) 6_final
source flow/arbiter_loop.tcl
