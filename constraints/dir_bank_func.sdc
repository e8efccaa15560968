# ----------------------------------------------------------------------------
# dir_bank_func.sdc  Bank partition, functional mode (ps, fF)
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

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Switch interface
# ----------------------------------------------------------------------------

# Registered on both sides: flop to port 250 ps, channel 350 ps, 50 ps of skew.
set switch_side [at_mean_arrival core_clk]
set inputs      [all_inputs -no_clocks]
set outputs     [all_outputs]

set_input_delay  {*}$switch_side -min 0   $inputs
set_input_delay  {*}$switch_side -max 650 $inputs
set_output_delay {*}$switch_side -min 0   $outputs
set_output_delay {*}$switch_side -max 650 $outputs

# Hold side of the ports that face the switch (specification, section 10.3):
# each output keeps its data 30 ps after this partition's mean clock arrival,
# and an input may change 20 ps before it, since the switch's mean may come
# 50 ps after this one's. This partition repairs its inputs' hold.
set_input_delay  {*}$switch_side -min -20 [get_ports req_*]
set_output_delay {*}$switch_side -min -30 [get_ports rsp_*]
