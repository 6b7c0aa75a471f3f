# ----------------------------------------------------------------------------
# parsley_dtlb_func_body.sdc   Functional mode constraints of both grades
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF. The entry file of each grade sets
# core_period and crossing_bound before it reads this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file views are typical only, so they carry 10%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# east: load/store lookup ports and fill notice
set lookup_in  [get_ports ls* -filter "direction == input"]
set lookup_out [get_ports ls* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 470 $lookup_in
set_input_delay  {*}$core_clock -min 0   $lookup_in
set_output_delay {*}$core_clock -max 530 $lookup_out
set_output_delay {*}$core_clock -min 0   $lookup_out

# west: walker request and response
set walk_in  [get_ports walk_* -filter "direction == input"]
set walk_out [get_ports walk_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 640 $walk_in
set_input_delay  {*}$core_clock -min 0   $walk_in
set_output_delay {*}$core_clock -max 640 $walk_out
set_output_delay {*}$core_clock -min 0   $walk_out

# south: maintenance port
set inv_in  [get_ports inv_* -filter "direction == input"]
set inv_out [get_ports inv_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 590 $inv_in
set_input_delay  {*}$core_clock -min 0   $inv_in
set_output_delay {*}$core_clock -max 590 $inv_out
set_output_delay {*}$core_clock -min 0   $inv_out

# south: APB on pclk
set apb_in  [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$apb_clock -max 5000 $apb_in
set_input_delay  {*}$apb_clock -min 0    $apb_in
set_output_delay {*}$apb_clock -max 5000 $apb_out
set_output_delay {*}$apb_clock -min 0    $apb_out

# south: test ports. Chain 15 holds the pclk flops of the APB slave, so its
# ports are timed on pclk and the other chains' on clk.
set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_inputs  [get_ports [concat scan_en [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay  {*}$core_clock -max 590 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 590 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs
set_input_delay  {*}$apb_clock  -max 590 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_clock  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock  -max 590 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock  -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and end at the first stage of their
# synchronizers, so each is bounded by one core period instead of a budget.
# The arrival is put at the edge of the port's own clock, which starts the
# paths that the bound then covers.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock  0 [get_ports presetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The same inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB handshake crosses between clk and pclk through two-flop
# synchronizers, and its held address and data are qualified by them. The
# crossing is bounded by one core period in both directions.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The crossing has no hold relation, as the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
