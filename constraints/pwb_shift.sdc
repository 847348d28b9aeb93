# ==========================================================================
# pwb_shift.sdc  -  scan shift mode constraints, ps and fF
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# The tester drives both clocks and scan_enable in this mode. scan_enable is
# launched by this virtual clock, so that it is timed against the clock of
# each register at the shift period and crosses nothing.
create_clock -name scan_clock -period 10000

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# Test mode bypasses the reset synchronizers. scan_enable stays free, so
# that the shift paths into the scan inputs and the capture paths are both
# timed, every clock gate passes its clock (its test enable is scan_enable),
# and the scan_enable net is timed from its port budget. Holding it at 1
# would stop the timer at every clock gate and leave the gated registers
# untimed.
set_case_analysis 1 [get_ports scan_mode]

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

# Ports on clk, scan chains 0 to 6 included
set clk_inputs  [get_ports -filter "direction == input"  {intake_* release_* l2_* scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports -filter "direction == output" {intake_* release_* l2_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_arrival -max 4500 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0    $clk_inputs
set_output_delay {*}$clk_arrival -max 4500 $clk_outputs
set_output_delay {*}$clk_arrival -min 0    $clk_outputs

# Ports on apb_clk, scan chain 7 included
set apb_clk_inputs  [get_ports -filter "direction == input"  {apb_p* scan_in[7]}]
set apb_clk_outputs [get_ports -filter "direction == output" {apb_p* scan_out[7]}]

set_input_delay  {*}$apb_clk_arrival -max 4500 $apb_clk_inputs
set_input_delay  {*}$apb_clk_arrival -min 0    $apb_clk_inputs
set_output_delay {*}$apb_clk_arrival -max 4500 $apb_clk_outputs
set_output_delay {*}$apb_clk_arrival -min 0    $apb_clk_outputs

# scan_enable, counted from the mean arrival of clk in both domains
set_clock_latency [mean_clock_arrival clk] [get_clocks scan_clock]
set_input_delay -clock scan_clock -max 4500 [get_ports scan_enable]
set_input_delay -clock scan_clock -min 0    [get_ports scan_enable]

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# The zero input delays only give the timer a start on each pin. The
# maximum delays below replace the check against that clock.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]

# rst_n is asynchronous to clk. With the synchronizers bypassed it reaches
# every clk-domain reset directly, and the bound keeps that spread within
# 1176 ps. Hold is meaningless on an asynchronous input.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is asynchronous to apb_clk. Same bound and reason as rst_n.
set_max_delay 1176 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ==========================================================================
# Clock crossings
# ==========================================================================

# clk and apb_clk stay asynchronous in shift mode, and chains never cross
# between them. Functional crossings keep the bound of one clk period as in
# function mode, and hold has no meaning across the two.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Crossings from apb_clk to clk, same bound and reason
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
