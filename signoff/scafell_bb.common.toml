# the die is 9.4 mm2, and the decks' time follows its area
patience = 3

# where the partition's views are read from; an early run may point this at views of a placed partition
[vars]
band_views = "build/bb_band/views"

# sign-off modes hold the scan pins by case analysis, while the flow's own SDC leaves them free
[[mode]]
name = "func"
sdc = ["sdc/scafell_bb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/scafell_bb_shift.sdc"]

# scan chains in functional mode, on the domain of each chain
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[16]", "scan_in[17]"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[16]", "scan_out[17]"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_in[3]", "scan_in[7]", "scan_in[11]", "scan_in[15]", "scan_in[18]"]
modes = ["func"]
input_ns = [0.0, 9.775]

[[timing.port]]
name = ["scan_out[3]", "scan_out[7]", "scan_out[11]", "scan_out[15]", "scan_out[18]"]
modes = ["func"]
output_ns = [0.0, 9.775]

[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 8.0]

# the tester drives and samples every data port on test_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port is driven and loaded like a buf_4 and a short wire at the chip level
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the four band partitions, hardened once
[[macro]]
name = "bb_band"
lef = "$band_views/bb_band.lef"
gds = "build/bb_band/final.gds"
lib = { slow = "$band_views/bb_band_slow.lib", typical = "$band_views/bb_band_typ.lib", fast = "$band_views/bb_band_fast.lib" }

# context table and dump memory at the top, code memory and sample buffer inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partitions synchronize what they receive, and their own run checks those chains
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n", "hresetn"]
to = ["u_band*"]
reason = "raw reset pins into the partitions, where rst_core_n and rst_smp_n are sampled on assertion and on release by bb_reset_sync, and hresetn by the settings receiver's bus reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "hresetn"]
modes = ["func"]
reason = "raw reset pins: rst_core_n and rst_smp_n are sampled on assertion and on release by the two stages of bb_reset_sync in their own domain, so that the domain enters and leaves reset just after a clock edge and no memory control or gate enable moves inside a clock edge's window; hresetn is asserted at once and released through bb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.*", "u_rst_smp.*", "u_rst_hclk.*"]
reason = "each domain's internal reset, seen by the other two through two-stage synchronizers that flush their end of every crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_toggle*"]
stages = 3
reason = "bus bridge request toggle into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*"]
reason = "bus bridge command, held on the hclk side from the request toggle until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_toggle*"]
stages = 3
reason = "bus bridge acknowledge toggle into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_seq.bus_rdata*"]
to = ["u_bridge.context_buffer*", "u_bridge.dump_buffer*", "u_bridge.word_buffer*"]
reason = "sequencer read data, held from its acknowledge until the next request, loaded into the bridge's hclk read buffers when the synchronized acknowledge toggle arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timer.u_core_event.toggle*", "u_frame_timer.u_hclk_event.toggle*"]
stages = 3
reason = "frame event toggles into clk_core and hclk"

[[crossing]]
scheme = "qualified"
from = ["u_frame_timer.u_core_event.held_data*", "u_frame_timer.u_hclk_event.held_data*"]
reason = "frame number and half, held from the toggle until the next frame mark, 8,192 clk_smp cycles later"

[[crossing]]
scheme = "synchroniser"
from = ["u_overrun_tx.toggle*"]
stages = 3
reason = "overrun event toggle into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_overrun_tx.held_data*"]
reason = "overrun band mask, held from the toggle until the next overrun event"

[[crossing]]
scheme = "synchroniser"
from = ["u_done_tx.toggle[0]", "u_done_tx.toggle[1]", "u_done_tx.toggle[2]", "u_done_tx.toggle[3]"]
stages = 3
reason = "series-done event toggles of bands 0 to 3 into hclk, one toggle a band and no held data"

[[crossing]]
scheme = "other"
from = ["u_regs.g_band*.req_toggle*"]
to = ["u_band*"]
reason = "settings update request toggles, seen through three stages in each partition's clk_smp receiver"

[[crossing]]
scheme = "other"
from = ["u_regs.g_band*.held_*"]
to = ["u_band*"]
reason = "front-end settings, held by the bus registers while an update is outstanding and sampled in the partition after its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_band*.fe_cfg_ack"]
stages = 3
reason = "settings acknowledge toggles from each partition's clk_smp receiver into hclk"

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

# NONSEQ and SEQ both start a transfer and IDLE and BUSY neither, so the slave decodes htrans[1] alone
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite transfer types: bit 1 alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"
