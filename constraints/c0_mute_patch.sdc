# Mute patch of the C0 ECO, synthesized alone: times in ps, loads in fF
create_clock -name core_clk -period 1176
set_clock_uncertainty -setup 35 [all_clocks]

# Register outputs, and the beat data at its latest arrival in the B0 layout
set_input_delay 100 -clock core_clk [all_inputs]
set_input_delay 760 -clock core_clk [get_ports beat_data*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Feed register inputs
set_output_delay 30 -clock core_clk [all_outputs]
set_load 1 [all_outputs]

set_max_transition 110 [current_design]
