# ----------------------------------------------------------------------------
# dir_switch_shift.sdc  Switch partition, scan shift mode (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk as shift clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port is timed against the slow shift clock with a 3 ns budget.
set tester_side [at_mean_arrival core_clk]
set inputs      [all_inputs -no_clocks]
set outputs     [all_outputs]

set_input_delay  {*}$tester_side -min 0    $inputs
set_input_delay  {*}$tester_side -max 3000 $inputs
set_output_delay {*}$tester_side -min 0    $outputs
set_output_delay {*}$tester_side -max 3000 $outputs

# Hold side of the ports that face the banks (specification, section 10.3):
# each output keeps its data 30 ps after this partition's mean clock arrival,
# and an input may change 20 ps before it, since a bank's mean may come 50 ps
# after this one's. This partition repairs its inputs' hold.
set_input_delay  {*}$tester_side -min -20 [get_ports -filter "direction == input"  bk*_rsp_*]
set_output_delay {*}$tester_side -min -30 [get_ports -filter "direction == output" bk*_req_*]
