# Grid drop fixture constraints

create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
