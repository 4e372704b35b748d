include = "signoff/im2c_fast.limits.toml"
design = "fast31/design.json"
patience = 2

# release 3.1's build folder; a run on a kept copy names it with
# -D flow=FOLDER
[vars]
flow = "build/fast31"

[files]
synth = "$flow/synth/im2c.v"
def = "$flow/final/im2c.def"
gds = "$flow/final/im2c.gds"

[[mode]]
name = "func_A"
sdc = ["constraints/im2c_fast_func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/im2c_fast_func_B.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/im2c_fast_shift.sdc"]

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
workload = "test=workload,period_ns=0.6781"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points only where the chip's M8 straps, assumed horizontal with each
# supply every 40 um (physical design, power grid), cross the block's M7
# supply pins. Written by scripts/power_sources.py from the routed DEF.
sources.VDD = [
  ["M7", 4.524, 16.000], ["M7", 4.524, 56.000], ["M7", 4.524, 96.000], ["M7", 7.224, 16.000],
  ["M7", 7.224, 56.000], ["M7", 7.224, 96.000], ["M7", 9.924, 16.000], ["M7", 9.924, 56.000],
  ["M7", 9.924, 96.000], ["M7", 12.624, 16.000], ["M7", 12.624, 56.000], ["M7", 12.624, 96.000],
  ["M7", 15.324, 16.000], ["M7", 15.324, 56.000], ["M7", 15.324, 96.000], ["M7", 18.024, 16.000],
  ["M7", 18.024, 56.000], ["M7", 18.024, 96.000], ["M7", 20.724, 16.000], ["M7", 20.724, 56.000],
  ["M7", 20.724, 96.000], ["M7", 23.424, 16.000], ["M7", 23.424, 56.000], ["M7", 23.424, 96.000],
  ["M7", 26.124, 16.000], ["M7", 26.124, 56.000], ["M7", 26.124, 96.000], ["M7", 28.824, 16.000],
  ["M7", 28.824, 56.000], ["M7", 28.824, 96.000], ["M7", 31.524, 16.000], ["M7", 31.524, 56.000],
  ["M7", 31.524, 96.000], ["M7", 34.224, 16.000], ["M7", 34.224, 56.000], ["M7", 34.224, 96.000],
  ["M7", 36.924, 16.000], ["M7", 36.924, 56.000], ["M7", 36.924, 96.000], ["M7", 39.624, 16.000],
  ["M7", 39.624, 56.000], ["M7", 39.624, 96.000], ["M7", 42.324, 16.000], ["M7", 42.324, 56.000],
  ["M7", 42.324, 96.000], ["M7", 45.024, 16.000], ["M7", 45.024, 56.000], ["M7", 45.024, 96.000],
  ["M7", 47.724, 16.000], ["M7", 47.724, 56.000], ["M7", 47.724, 96.000], ["M7", 50.424, 16.000],
  ["M7", 50.424, 56.000], ["M7", 50.424, 96.000], ["M7", 53.124, 16.000], ["M7", 53.124, 56.000],
  ["M7", 53.124, 96.000], ["M7", 55.824, 16.000], ["M7", 55.824, 56.000], ["M7", 55.824, 96.000],
  ["M7", 58.524, 16.000], ["M7", 58.524, 56.000], ["M7", 58.524, 96.000], ["M7", 61.224, 16.000],
  ["M7", 61.224, 56.000], ["M7", 61.224, 96.000], ["M7", 63.924, 16.000], ["M7", 63.924, 56.000],
  ["M7", 63.924, 96.000], ["M7", 66.624, 16.000], ["M7", 66.624, 56.000], ["M7", 66.624, 96.000],
  ["M7", 69.324, 16.000], ["M7", 69.324, 56.000], ["M7", 69.324, 96.000], ["M7", 72.024, 16.000],
  ["M7", 72.024, 56.000], ["M7", 72.024, 96.000], ["M7", 74.724, 16.000], ["M7", 74.724, 56.000],
  ["M7", 74.724, 96.000], ["M7", 77.424, 16.000], ["M7", 77.424, 56.000], ["M7", 77.424, 96.000],
  ["M7", 80.124, 16.000], ["M7", 80.124, 56.000], ["M7", 80.124, 96.000], ["M7", 82.824, 16.000],
  ["M7", 82.824, 56.000], ["M7", 82.824, 96.000], ["M7", 85.524, 16.000], ["M7", 85.524, 56.000],
  ["M7", 85.524, 96.000], ["M7", 88.224, 16.000], ["M7", 88.224, 56.000], ["M7", 88.224, 96.000],
  ["M7", 90.924, 16.000], ["M7", 90.924, 56.000], ["M7", 90.924, 96.000], ["M7", 93.624, 16.000],
  ["M7", 93.624, 56.000], ["M7", 93.624, 96.000], ["M7", 96.324, 16.000], ["M7", 96.324, 56.000],
  ["M7", 96.324, 96.000], ["M7", 99.024, 16.000], ["M7", 99.024, 56.000], ["M7", 99.024, 96.000],
  ["M7", 101.724, 16.000], ["M7", 101.724, 56.000], ["M7", 101.724, 96.000], ["M7", 104.424, 16.000],
  ["M7", 104.424, 56.000], ["M7", 104.424, 96.000], ["M7", 107.124, 16.000], ["M7", 107.124, 56.000],
  ["M7", 107.124, 96.000], ["M7", 109.824, 16.000], ["M7", 109.824, 56.000], ["M7", 109.824, 96.000],
  ["M7", 112.524, 16.000], ["M7", 112.524, 56.000], ["M7", 112.524, 96.000], ["M7", 115.224, 16.000],
  ["M7", 115.224, 56.000], ["M7", 115.224, 96.000], ["M7", 117.924, 16.000], ["M7", 117.924, 56.000],
  ["M7", 117.924, 96.000], ["M7", 120.624, 16.000], ["M7", 120.624, 56.000], ["M7", 120.624, 96.000],
  ["M7", 123.324, 16.000], ["M7", 123.324, 56.000], ["M7", 123.324, 96.000], ["M7", 126.024, 16.000],
  ["M7", 126.024, 56.000], ["M7", 126.024, 96.000], ["M7", 128.724, 16.000], ["M7", 128.724, 56.000],
  ["M7", 128.724, 96.000], ["M7", 131.424, 16.000], ["M7", 131.424, 56.000], ["M7", 131.424, 96.000],
  ["M7", 134.124, 16.000], ["M7", 134.124, 56.000], ["M7", 134.124, 96.000], ["M7", 136.824, 16.000],
  ["M7", 136.824, 56.000], ["M7", 136.824, 96.000], ["M7", 139.524, 16.000], ["M7", 139.524, 56.000],
  ["M7", 139.524, 96.000], ["M7", 142.224, 16.000], ["M7", 142.224, 56.000], ["M7", 142.224, 96.000],
  ["M7", 144.924, 16.000], ["M7", 144.924, 56.000], ["M7", 144.924, 96.000], ["M7", 147.624, 16.000],
  ["M7", 147.624, 56.000], ["M7", 147.624, 96.000], ["M7", 150.324, 16.000], ["M7", 150.324, 56.000],
  ["M7", 150.324, 96.000], ["M7", 153.024, 16.000], ["M7", 153.024, 56.000], ["M7", 153.024, 96.000],
  ["M7", 155.724, 16.000], ["M7", 155.724, 56.000], ["M7", 155.724, 96.000], ["M7", 158.424, 16.000],
  ["M7", 158.424, 56.000], ["M7", 158.424, 96.000], ["M7", 161.124, 16.000], ["M7", 161.124, 56.000],
  ["M7", 161.124, 96.000], ["M7", 163.824, 16.000], ["M7", 163.824, 56.000], ["M7", 163.824, 96.000],
  ["M7", 166.524, 16.000], ["M7", 166.524, 56.000], ["M7", 166.524, 96.000], ["M7", 169.224, 16.000],
  ["M7", 169.224, 56.000], ["M7", 169.224, 96.000], ["M7", 171.924, 16.000], ["M7", 171.924, 56.000],
  ["M7", 171.924, 96.000], ["M7", 174.624, 16.000], ["M7", 174.624, 56.000], ["M7", 174.624, 96.000],
  ["M7", 177.324, 16.000], ["M7", 177.324, 56.000], ["M7", 177.324, 96.000], ["M7", 180.024, 16.000],
  ["M7", 180.024, 56.000], ["M7", 180.024, 96.000], ["M7", 182.724, 16.000], ["M7", 182.724, 56.000],
  ["M7", 182.724, 96.000], ["M7", 185.424, 16.000], ["M7", 185.424, 56.000], ["M7", 185.424, 96.000],
]
sources.VSS = [
  ["M7", 3.660, 36.000], ["M7", 3.660, 76.000], ["M7", 3.660, 116.000], ["M7", 6.360, 36.000],
  ["M7", 6.360, 76.000], ["M7", 6.360, 116.000], ["M7", 9.060, 36.000], ["M7", 9.060, 76.000],
  ["M7", 9.060, 116.000], ["M7", 11.760, 36.000], ["M7", 11.760, 76.000], ["M7", 11.760, 116.000],
  ["M7", 14.460, 36.000], ["M7", 14.460, 76.000], ["M7", 14.460, 116.000], ["M7", 17.160, 36.000],
  ["M7", 17.160, 76.000], ["M7", 17.160, 116.000], ["M7", 19.860, 36.000], ["M7", 19.860, 76.000],
  ["M7", 19.860, 116.000], ["M7", 22.560, 36.000], ["M7", 22.560, 76.000], ["M7", 22.560, 116.000],
  ["M7", 25.260, 36.000], ["M7", 25.260, 76.000], ["M7", 25.260, 116.000], ["M7", 27.960, 36.000],
  ["M7", 27.960, 76.000], ["M7", 27.960, 116.000], ["M7", 30.660, 36.000], ["M7", 30.660, 76.000],
  ["M7", 30.660, 116.000], ["M7", 33.360, 36.000], ["M7", 33.360, 76.000], ["M7", 33.360, 116.000],
  ["M7", 36.060, 36.000], ["M7", 36.060, 76.000], ["M7", 36.060, 116.000], ["M7", 38.760, 36.000],
  ["M7", 38.760, 76.000], ["M7", 38.760, 116.000], ["M7", 41.460, 36.000], ["M7", 41.460, 76.000],
  ["M7", 41.460, 116.000], ["M7", 44.160, 36.000], ["M7", 44.160, 76.000], ["M7", 44.160, 116.000],
  ["M7", 46.860, 36.000], ["M7", 46.860, 76.000], ["M7", 46.860, 116.000], ["M7", 49.560, 36.000],
  ["M7", 49.560, 76.000], ["M7", 49.560, 116.000], ["M7", 52.260, 36.000], ["M7", 52.260, 76.000],
  ["M7", 52.260, 116.000], ["M7", 54.960, 36.000], ["M7", 54.960, 76.000], ["M7", 54.960, 116.000],
  ["M7", 57.660, 36.000], ["M7", 57.660, 76.000], ["M7", 57.660, 116.000], ["M7", 60.360, 36.000],
  ["M7", 60.360, 76.000], ["M7", 60.360, 116.000], ["M7", 63.060, 36.000], ["M7", 63.060, 76.000],
  ["M7", 63.060, 116.000], ["M7", 65.760, 36.000], ["M7", 65.760, 76.000], ["M7", 65.760, 116.000],
  ["M7", 68.460, 36.000], ["M7", 68.460, 76.000], ["M7", 68.460, 116.000], ["M7", 71.160, 36.000],
  ["M7", 71.160, 76.000], ["M7", 71.160, 116.000], ["M7", 73.860, 36.000], ["M7", 73.860, 76.000],
  ["M7", 73.860, 116.000], ["M7", 76.560, 36.000], ["M7", 76.560, 76.000], ["M7", 76.560, 116.000],
  ["M7", 79.260, 36.000], ["M7", 79.260, 76.000], ["M7", 79.260, 116.000], ["M7", 81.960, 36.000],
  ["M7", 81.960, 76.000], ["M7", 81.960, 116.000], ["M7", 84.660, 36.000], ["M7", 84.660, 76.000],
  ["M7", 84.660, 116.000], ["M7", 87.360, 36.000], ["M7", 87.360, 76.000], ["M7", 87.360, 116.000],
  ["M7", 90.060, 36.000], ["M7", 90.060, 76.000], ["M7", 90.060, 116.000], ["M7", 92.760, 36.000],
  ["M7", 92.760, 76.000], ["M7", 92.760, 116.000], ["M7", 95.460, 36.000], ["M7", 95.460, 76.000],
  ["M7", 95.460, 116.000], ["M7", 98.160, 36.000], ["M7", 98.160, 76.000], ["M7", 98.160, 116.000],
  ["M7", 100.860, 36.000], ["M7", 100.860, 76.000], ["M7", 100.860, 116.000], ["M7", 103.560, 36.000],
  ["M7", 103.560, 76.000], ["M7", 103.560, 116.000], ["M7", 106.260, 36.000], ["M7", 106.260, 76.000],
  ["M7", 106.260, 116.000], ["M7", 108.960, 36.000], ["M7", 108.960, 76.000], ["M7", 108.960, 116.000],
  ["M7", 111.660, 36.000], ["M7", 111.660, 76.000], ["M7", 111.660, 116.000], ["M7", 114.360, 36.000],
  ["M7", 114.360, 76.000], ["M7", 114.360, 116.000], ["M7", 117.060, 36.000], ["M7", 117.060, 76.000],
  ["M7", 117.060, 116.000], ["M7", 119.760, 36.000], ["M7", 119.760, 76.000], ["M7", 119.760, 116.000],
  ["M7", 122.460, 36.000], ["M7", 122.460, 76.000], ["M7", 122.460, 116.000], ["M7", 125.160, 36.000],
  ["M7", 125.160, 76.000], ["M7", 125.160, 116.000], ["M7", 127.860, 36.000], ["M7", 127.860, 76.000],
  ["M7", 127.860, 116.000], ["M7", 130.560, 36.000], ["M7", 130.560, 76.000], ["M7", 130.560, 116.000],
  ["M7", 133.260, 36.000], ["M7", 133.260, 76.000], ["M7", 133.260, 116.000], ["M7", 135.960, 36.000],
  ["M7", 135.960, 76.000], ["M7", 135.960, 116.000], ["M7", 138.660, 36.000], ["M7", 138.660, 76.000],
  ["M7", 138.660, 116.000], ["M7", 141.360, 36.000], ["M7", 141.360, 76.000], ["M7", 141.360, 116.000],
  ["M7", 144.060, 36.000], ["M7", 144.060, 76.000], ["M7", 144.060, 116.000], ["M7", 146.760, 36.000],
  ["M7", 146.760, 76.000], ["M7", 146.760, 116.000], ["M7", 149.460, 36.000], ["M7", 149.460, 76.000],
  ["M7", 149.460, 116.000], ["M7", 152.160, 36.000], ["M7", 152.160, 76.000], ["M7", 152.160, 116.000],
  ["M7", 154.860, 36.000], ["M7", 154.860, 76.000], ["M7", 154.860, 116.000], ["M7", 157.560, 36.000],
  ["M7", 157.560, 76.000], ["M7", 157.560, 116.000], ["M7", 160.260, 36.000], ["M7", 160.260, 76.000],
  ["M7", 160.260, 116.000], ["M7", 162.960, 36.000], ["M7", 162.960, 76.000], ["M7", 162.960, 116.000],
  ["M7", 165.660, 36.000], ["M7", 165.660, 76.000], ["M7", 165.660, 116.000], ["M7", 168.360, 36.000],
  ["M7", 168.360, 76.000], ["M7", 168.360, 116.000], ["M7", 171.060, 36.000], ["M7", 171.060, 76.000],
  ["M7", 171.060, 116.000], ["M7", 173.760, 36.000], ["M7", 173.760, 76.000], ["M7", 173.760, 116.000],
  ["M7", 176.460, 36.000], ["M7", 176.460, 76.000], ["M7", 176.460, 116.000], ["M7", 179.160, 36.000],
  ["M7", 179.160, 76.000], ["M7", 179.160, 116.000], ["M7", 181.860, 36.000], ["M7", 181.860, 76.000],
  ["M7", 181.860, 116.000], ["M7", 184.560, 36.000], ["M7", 184.560, 76.000], ["M7", 184.560, 116.000],
  ["M7", 187.260, 36.000], ["M7", 187.260, 76.000], ["M7", 187.260, 116.000],
]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, PPROT is ignored, and no register is wider than 24 bits (interface, register map)"

# clock switch, configuration, status and access handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clk_sel", "u_clk_mux.enable_a", "u_clk_mux.enable_b",
        "u_config_cdc.update_toggle", "u_config_cdc.update_ack",
        "u_config_cdc.capture_toggle", "u_config_cdc.capture_ack",
        "u_core_access.request_toggle", "u_core_access.ack_toggle",
        "u_status_cdc.send_toggle", "u_status_cdc.receive_toggle"]
reason = "each is a level or toggle that goes through a two-flop im2c_sync in the receiving domain (specification, crossings)"

# held bundles, loaded on a synchronized toggle
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.registers", "u_core_access.request_address", "u_core_access.request_write",
        "u_core_access.request_wdata", "u_core_access.request_capture",
        "u_core_access.response_data", "u_core_access.response_error",
        "u_status_cdc.hold_tx_count", "u_status_cdc.hold_rx_count", "u_status_cdc.hold_tll_delay",
        "u_status_cdc.hold_done", "u_status_cdc.hold_busy", "u_status_cdc.hold_sequence",
        "u_config_cdc.capture_refused", "u_core_access.request_clear", "u_status_cdc.hold_clear_sequence"]
reason = "held stable while its toggle is open and taken only after the toggle has been synchronized (specification, crossings)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func_A", "func_B"]
reason = "both resets are asserted asynchronously and released through im2c_reset_sync in each domain that they reach (specification, resets)"

# Release 3.0's own goals, which release 3.1 keeps: release 2.1's die,
# release 2.1's cell area plus 10% for larger cells and retiming registers,
# and release 2.1's workload power scaled with the clock plus 15% for faster
# cells (physical design, release 3.0)
[[goal]]
figure = "die_area_um2"
max = 25774.6

[[goal]]
figure = "cell_area_um2"
max = 8906.0

[[goal]]
figure = "power_mw"
max = 63.0
