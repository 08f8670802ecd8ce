include = "signoff/bb_band.limits.toml"
design = "designs/bb_band.json"

# netlist, layout and stream as the flow leaves them
[files]
synth = "build/bb_band/synth.v"
def = "build/bb_band/final.def"
gds = "build/bb_band/final.gds"

# sign-off modes hold the scan pins by case analysis, while the flow's own SDC leaves them free
[[mode]]
name = "func"
sdc = ["sdc/bb_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bb_band_shift.sdc"]

# port budgets, derived from the top's floorplan: 40% of the period outside, the rest inside
[[timing.port]]
name = ["adc_data*", "frame_mark", "frame_half", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 9.775]

[[timing.port]]
name = ["scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 9.775]

[[timing.port]]
name = ["code_family", "code_length*", "region_en", "pass_half", "ctx_valid", "ctx_beat", "ctx_data*", "ctxw_ready", "dump_ready", "code_req", "code_write", "code_addr*", "code_wdata*", "scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["pass_start", "pass_done", "pass_busy", "ctx_ready", "ctxw_valid", "ctxw_beat", "ctxw_data*", "dump_valid", "dump_data*", "code_ack", "code_rdata*", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
output_ns = [0.0, 3.4]

# the tester drives and samples every data port on test_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ports are driven and loaded by top-level repeaters
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# code memory and sample buffer
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's context table and dump memory, which the testbench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the sample buffer crossing (clk_smp writes, clk_core reads) lies inside the two-port macros and needs no entry

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "hresetn"]
modes = ["func"]
reason = "raw reset pins: rst_core_n and rst_smp_n are sampled on assertion and on release by the two stages of bb_reset_sync in their own domain, so that the domain enters and leaves reset just after a clock edge and no memory control or gate enable moves inside a clock edge's window; hresetn goes only into the two-stage bus reset synchronizer of the settings receiver"

[[crossing]]
scheme = "synchroniser"
from = ["fe_cfg_req"]
stages = 3
reason = "settings update request toggle from the top's hclk registers, seen through three stages so that the bus reset is always seen first"

[[crossing]]
scheme = "qualified"
from = ["fe_cfg_freq*", "fe_cfg_select*", "fe_cfg_calibrate", "fe_cfg_threshold*"]
reason = "settings held by the top while an update is outstanding, sampled two cycles after the synchronized request toggle changes"

# scan is added in layout, so functional mode is compared with scan_en and scan_mode low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout, and the RTL ties scan_out low"

# power over the window in which every band runs passes back to back
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# area of release 1.3: release 1.1's 450,000 um2 and the spare clusters' 6,000 um2
[[goal]]
figure = "cell_area_um2"
max = 456000
