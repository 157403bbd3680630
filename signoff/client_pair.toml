include = "signoff/client_pair.limits.toml"
design = "designs/client_pair.json"
patience = 2

[files]
synth = "build/client_pair/1_synth.v"
odb = "build/client_pair/6_final.odb"
gds = "build/client_pair/6_final.gds"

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
