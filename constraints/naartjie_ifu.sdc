# naartjie_ifu, mode func: core clock, port budgets and derates (ps, fF)

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get 10%.
foreach macro {fakeram_256x128 fakeram_32x46 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Redirect, west edge
set redirect_inputs [get_ports redir_*]
set_input_delay {*}$outside -max 810 $redirect_inputs
set_input_delay {*}$outside -min 0 $redirect_inputs

# Scheduler ports and empty flags, north edge
# sched*_req also feeds the empty-flag registers in the cycle it arrives,
# a port-to-logic path that ends at the flag registers at the north edge.
set scheduler_inputs [get_ports sched*_req*]
set scheduler_outputs [get_ports {sched*_op* buf_empty*}]
set_input_delay {*}$outside -max 560 $scheduler_inputs
set_input_delay {*}$outside -min 0 $scheduler_inputs
set_output_delay {*}$outside -max 560 $scheduler_outputs
set_output_delay {*}$outside -min 0 $scheduler_outputs

# L2 request and fill, south edge
# l2req_ready selects whether the request register loads its next word, a
# port-to-logic path that ends at the request register at the south edge.
set l2_inputs [get_ports {l2req_ready l2fill_valid l2fill_kind* l2fill_data*}]
set l2_outputs [get_ports {l2req_valid l2req_data* l2fill_credit}]
set_input_delay {*}$outside -max 625 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 625 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Constant-cache feedthrough, south to north
set_input_delay {*}$outside -max 680 [get_ports ccf_in*]
set_input_delay {*}$outside -min 0 [get_ports ccf_in*]
set_output_delay {*}$outside -max 500 [get_ports ccf_out*]
set_output_delay {*}$outside -min 0 [get_ports ccf_out*]

# Reset and scan
# Mode func holds scan_en at 0 in its own file, and the flow's file gives it
# a shift cycle.
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 625 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 625 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Arbiter loop
# The loop from the arbiter state and the PC table to the arbiter state and
# the fetch PC can't be pipelined, so it is held to 1,000 ps of the 1,250 ps
# cycle. The bound stands in place of the period on these paths only.
set loop_starts [get_cells -filter {ref_name =~ *DF*} {u_arb/* u_pc/*}]
set loop_ends [get_cells -filter {ref_name =~ *DF*} {u_arb/* u_pc/fetch_pc*}]
set_max_delay 1000 -from $loop_starts -to $loop_ends
