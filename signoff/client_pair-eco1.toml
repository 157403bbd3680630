# Release 1.1: the partition after the residence ECO on release 1.0's routed
# database. Release 1.0's configuration stays as it is, so this one repeats it
# with the patched design, the ECO's database and a [frozen] table on release
# 1.0's database, which flow/eco_frozen.py writes from the ECO's change list.
include = ["signoff/client_pair.limits.toml", "signoff/client_pair-eco1.frozen.toml"]
design = "designs/client_pair-eco1.json"
patience = 2

[files]
synth = "build/eco1/client_pair/1_synth.v"
odb = "build/eco1/client_pair/6_final.odb"
gds = "build/eco1/client_pair/6_final.gds"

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
from = ["enable_q[*]_reg"]
reason = "client enable, a level that flushes the read side while it is low"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
reason = "tx_clk reset, released through its own synchronizer in each domain that flushes on it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_clk reset, released through its own synchronizer in each domain that flushes on it"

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

# ECO targets: the change list of flow/eco_diff.py (the netlist patch of
# eco/eco1_residence.v, 36 cells a client), and a buffer for each group of up
# to 8 loads on the changed nets over the fanout limit (two here)
[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 110 changed nets and the 1,018 nets at the SRAM pins and ports, which
# the stage routes again because the router can't read back their off-grid
# wires
[[goal]]
figure = "nets_rerouted"
max = 1128
