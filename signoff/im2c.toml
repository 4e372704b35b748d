include = "signoff/im2c.limits.toml"
design = "design.json"
patience = 2

# the flow's build folder; a run on a kept copy names it with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/im2c.v"
def = "$flow/final/im2c.def"
gds = "$flow/final/im2c.gds"

[[mode]]
name = "func_A"
sdc = ["constraints/im2c_func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/im2c_func_B.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/im2c_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan data, the project's own budget
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

# in shift the DFE and APB ports keep the functional figures, on scan_clk
[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "rx_in_*"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "rx_out_*"
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# clock sources drive through an SLVT buffer, as the clock path does
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_SL"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_SL"

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_SL"

# every neighbour drives through a BUFx4 and sees a buffer input and a short wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
