# ==========================================================================
# pwb900_func.sdc  -  900 MHz grade, function mode constraints, ps and fF
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk     -period 1111  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# The flow sets PWB_SCAN_FREE to leave both scan pins free, so that placement
# and hold repair also work on the shift paths.
if {![info exists ::env(PWB_SCAN_FREE)]} {
  # Function mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports {scan_enable scan_mode}]
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34 */fakeram_256x64}]

# ==========================================================================
# Port budgets
# ==========================================================================

source /opt/signoff/sdc.tcl

set clk_arrival     [at_mean_arrival clk]
set apb_clk_arrival [at_mean_arrival apb_clk]

# Load unit, intake and release
set load_unit_inputs  [get_ports -filter "direction == input"  {intake_* release_*}]
set load_unit_outputs [get_ports -filter "direction == output" {intake_* release_*}]

set_input_delay  {*}$clk_arrival -max 470 $load_unit_inputs
set_input_delay  {*}$clk_arrival -min 0   $load_unit_inputs
set_output_delay {*}$clk_arrival -max 470 $load_unit_outputs
set_output_delay {*}$clk_arrival -min 0   $load_unit_outputs

# L2 walker port
set l2_inputs  [get_ports -filter "direction == input"  l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]

set_input_delay  {*}$clk_arrival -max 590 $l2_inputs
set_input_delay  {*}$clk_arrival -min 0   $l2_inputs
set_output_delay {*}$clk_arrival -max 590 $l2_outputs
set_output_delay {*}$clk_arrival -min 0   $l2_outputs

# APB
set apb_inputs  [get_ports -filter "direction == input"  apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]

set_input_delay  {*}$apb_clk_arrival -max 4500 $apb_inputs
set_input_delay  {*}$apb_clk_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_clk_arrival -max 4500 $apb_outputs
set_output_delay {*}$apb_clk_arrival -min 0    $apb_outputs

# Test, chains 0 to 6 on clk and chain 7 on apb_clk
set clk_test_inputs  [get_ports {scan_enable scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_arrival -max 470 $clk_test_inputs
set_input_delay  {*}$clk_arrival -min 0   $clk_test_inputs
set_output_delay {*}$clk_arrival -max 470 $clk_test_outputs
set_output_delay {*}$clk_arrival -min 0   $clk_test_outputs

set_input_delay  {*}$apb_clk_arrival -max 470 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clk_arrival -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clk_arrival -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clk_arrival -min 0   [get_ports {scan_out[7]}]

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# The zero input delays only give the timer a start on each pin. The
# maximum delays below replace the check against that clock.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]

# rst_n is asynchronous to clk and enters through a two-flop synchronizer.
# The bound keeps the pin's spread within one clk period, and hold is
# meaningless on an asynchronous input.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is asynchronous to apb_clk and enters through its own
# two-flop synchronizer. Same bound and reason as rst_n.
set_max_delay 1111 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ==========================================================================
# Clock crossings
# ==========================================================================

# clk and apb_clk are asynchronous. Every path from clk to apb_clk ends on a
# synchronizer or on held data qualified by one, so the bound of one clk
# period limits skew between bits, and hold has no meaning across the two.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# The same holds from apb_clk to clk for the configuration, flush and
# counter handshakes and the APB reset synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
