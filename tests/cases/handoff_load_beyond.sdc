set_load 20.0 [all_outputs]
