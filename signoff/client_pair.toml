include = "signoff/client_pair.limits.toml"
design = "designs/client_pair.json"
patience = 2

[files]
synth = "build/client_pair/1_synth.v"
odb = "build/client_pair/6_final.odb"
gds = "build/client_pair/6_final.gds"

# The kit's own Liberty, which the flow and flat timing read. The default
# takes an older copy (revision 0.1.3) from the flow scripts' platform,
# whose cells run about 3% faster at the slow corner than the kit's
# revision 0.1.4.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["flow/sdc/client_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/client_pair.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched by location after placement"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["client[*].u_lane.count_gray[*]_reg", "client[*].u_lane.rd_count_gray[*]_reg", "client[*].u_lane.u_buffer_write.publish_gray[*]_reg", "client[*].u_lane.u_event_slots.read_gray[*]_reg", "client[*].u_lane.u_event_slots.u_write_sync.d[*]_reg"]
reason = "Gray-coded buffer and slot pointers and the Gray accumulator count, each changing one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["client[*].u_lane.u_freq_xfer.u_ack_sync.d_reg", "client[*].u_lane.u_freq_xfer.u_request_sync.d_reg", "u_counter_xfer.u_ack_sync.d_reg", "u_counter_xfer.u_request_sync.d_reg"]
reason = "request and acknowledge levels of the held-register crossings"

[[crossing]]
scheme = "synchroniser"
from = ["client[*].u_lane.u_flush_request_sync.d_reg", "client[*].u_lane.u_flush_ack_sync.d_reg"]
reason = "disable request and its acknowledge, levels of a four-phase handshake that flushes the read side while the request is up"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["client[*].u_lane.u_tx_reset_in_core.stage1_reg"]
stages = 3
reason = "tx_clk reset into the write side, which clears only the first stage of a core_clk synchronizer, so the flush asserts and releases on core_clk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["client[*].u_lane.u_core_reset_in_tx.stage1_reg"]
stages = 3
reason = "core_clk reset into the read side, which clears only the first stage of a tx_clk synchronizer, so the flush asserts and releases on tx_clk edges"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
reason = "tx_clk reset into its own domain, asserted at once and released through the domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_clk reset into its own domain, asserted at once and released through the domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counter_xfer.held[*]_reg"]
reason = "held counter value, captured only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["client[*].u_lane.u_freq_xfer.held[*]_reg"]
reason = "held frequency word, captured only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["client[*].u_lane.u_event_slots.entry[*][*]_reg"]
reason = "event slot entries, read only below the synchronized write pointer"

# Port budgets, derived from the top's in the constraints

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wr_*"
input_ns = [0.4, 3.5]

[[timing.port]]
name = "freq_*"
input_ns = [0.4, 3.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.4, 3.5]

[[timing.port]]
name = "fill_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "client_*"
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
