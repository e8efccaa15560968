# ----------------------------------------------------------------------------
# dir_top_shift.sdc  Stand-in shift budgets against a clock with no register
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The hub's clock is virtual, so at_mean_arrival finds no register and the
# top's own session stops.
create_clock -name hub_clk -period 1111
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports ag_valid]
set_load 4 [get_ports ag_grant]
set hub [at_mean_arrival hub_clk]
set_input_delay {*}$hub 3000 [get_ports ag_valid]
set_output_delay {*}$hub 3000 [get_ports ag_grant]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
