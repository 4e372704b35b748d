read_slang --top im2c_timing_loop --top im2c_timing_loop_edited timing_loop.sv timing_loop_edited.sv
proc
opt_clean
equiv_make im2c_timing_loop im2c_timing_loop_edited equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status
