include = "signoff/galium_gmp.limits.toml"
design = "designs/galium_gmp.json"
patience = 4

[files]
synth = "build/galium_gmp/1_synth.v"
odb = "build/galium_gmp/6_final.odb"
gds = "build/galium_gmp/6_final.gds"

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
sdc = ["flow/sdc/galium_gmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/galium_gmp.shift.sdc"]

# The kit's extra rule decks run flat on the whole strip and did not finish
# in two and a half hours. They are left out here as a release run leaves
# them out over 10,000 cells, and they run on each partition's own GDS.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "client_pair"
lef = "build/client_pair/views/client_pair.lef"
gds = "build/client_pair/6_final.gds"
lib = { slow = "build/client_pair/views/client_pair_slow.lib", typical = "build/client_pair/views/client_pair_typ.lib", fast = "build/client_pair/views/client_pair_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts a transfer on PSEL alone and raises a registered PREADY only in the access phase, so PENABLE adds nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_request_xfer.u_ack_sync.d_reg", "u_apb_regs.u_request_xfer.u_request_sync.d_reg", "u_apb_regs.u_response_xfer.u_ack_sync.d_reg", "u_apb_regs.u_response_xfer.u_request_sync.d_reg"]
reason = "request and acknowledge levels of the APB held-register crossings"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n"]
to = ["u_pair*.core_rst_n", "u_pair*.tx_rst_n"]
reason = "raw resets into the partitions, which release them through their own synchronizers, as the partition's own crossings check shows"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_apb_regs.u_core_reset_seen.stage1_reg"]
stages = 3
reason = "core_clk reset into the APB side, which clears only the first stage of an apb_clk synchronizer, so the link reset asserts and releases on apb_clk edges"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_regs.u_apb_reset_seen.stage1_reg"]
stages = 3
reason = "apb_clk reset into the core side, which clears only the first stage of a core_clk synchronizer, so the link reset asserts and releases on core_clk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_clk reset into its own domain, asserted at once and released through the domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
reason = "apb_clk reset into its own domain, asserted at once and released through the domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_request_xfer.held[*]_reg"]
reason = "held APB request, captured only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_response_xfer.held[*]_reg"]
reason = "held APB response, captured only on the synchronized request"

# Port budgets: the specification's in both modes, and half a period for scan

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "odu_*"
modes = ["shift"]
input_ns = [0.4, 3.5]

[[timing.port]]
name = "client_*"
modes = ["shift"]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
