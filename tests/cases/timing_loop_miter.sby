[tasks]
proof
lemmas
trace

[options]
proof: mode prove
lemmas: mode prove
trace: mode bmc
proof: depth 1
lemmas: depth 1
trace: depth 16

[engines]
smtbmc yices

[script]
proof: read_slang --top im2c_timing_loop_miter timing_loop.sv timing_loop_edited.sv timing_loop_miter.sv
lemmas: read_slang -D STAGE_LEMMAS --top im2c_timing_loop_miter timing_loop.sv timing_loop_edited.sv timing_loop_miter.sv
trace: read_slang -D OUTPUT_ONLY --top im2c_timing_loop_miter timing_loop.sv timing_loop_edited.sv timing_loop_miter.sv
prep -top im2c_timing_loop_miter

[files]
timing_loop.sv
timing_loop_edited.sv
timing_loop_miter.sv
