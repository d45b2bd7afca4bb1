set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
