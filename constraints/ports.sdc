# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGETS AGAINST THE MEAN REGISTER CLOCK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $input_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
