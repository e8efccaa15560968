# ----------------------------------------------------------------------------
# dir_switch_func.sdc  Switch partition, functional mode (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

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

# Every port is registered on both sides of its channel: flop to port 250 ps,
# channel 350 ps and 50 ps of skew between the partitions.
set neighbour [at_mean_arrival core_clk]

# agent ports, through the top's port buffers
set agent_inputs   [get_ports -filter "direction == input"  ag*]
set agent_outputs  [get_ports -filter "direction == output" ag*]
set_input_delay  {*}$neighbour -min 0   $agent_inputs
set_input_delay  {*}$neighbour -max 650 $agent_inputs
set_output_delay {*}$neighbour -min 0   $agent_outputs
set_output_delay {*}$neighbour -max 650 $agent_outputs

# banks
set bank_inputs    [get_ports -filter "direction == input"  bk*]
set bank_outputs   [get_ports -filter "direction == output" bk*]
set_input_delay  {*}$neighbour -min 0   $bank_inputs
set_input_delay  {*}$neighbour -max 650 $bank_inputs
set_output_delay {*}$neighbour -min 0   $bank_outputs
set_output_delay {*}$neighbour -max 650 $bank_outputs

# Hold side of the ports that face the banks (specification, section 10.3):
# each output keeps its data 30 ps after this partition's mean clock arrival,
# and an input may change 20 ps before it, since a bank's mean may come 50 ps
# after this one's. This partition repairs its inputs' hold.
set_input_delay  {*}$neighbour -min -20 [get_ports -filter "direction == input"  bk*_rsp_*]
set_output_delay {*}$neighbour -min -30 [get_ports -filter "direction == output" bk*_req_*]

# write-back stage of the top
set wb_inputs      [get_ports -filter "direction == input"  wb_*]
set wb_outputs     [get_ports -filter "direction == output" wb_*]
set_input_delay  {*}$neighbour -min 0   $wb_inputs
set_input_delay  {*}$neighbour -max 650 $wb_inputs
set_output_delay {*}$neighbour -min 0   $wb_outputs
set_output_delay {*}$neighbour -max 650 $wb_outputs

# configuration, status and scan
set top_inputs     [get_ports {cfg_* scan_en scan_in*}]
set top_outputs    [get_ports {sts_* scan_out*}]
set_input_delay  {*}$neighbour -min 0   $top_inputs
set_input_delay  {*}$neighbour -max 650 $top_inputs
set_output_delay {*}$neighbour -min 0   $top_outputs
set_output_delay {*}$neighbour -max 650 $top_outputs

# The reset comes from the top's last reset flop in the south strip, with no
# partition logic ahead of the channel, and fans out to every credit and
# valid flop of the row, so it gets 400 ps of the cycle outside.
set_input_delay  {*}$neighbour -min 0   [get_ports core_rst_n]
set_input_delay  {*}$neighbour -max 400 [get_ports core_rst_n]
