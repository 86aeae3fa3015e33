include = "signoff/elkins_dpe.limits.toml"
design = "designs/elkins_dpe.json"
patience = 6

[files]
synth = "build/elkins_dpe/synth.v"
odb = "build/elkins_dpe/final.odb"
gds = "build/elkins_dpe/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "dpe_channel"
lef = "build/dpe_channel/views/dpe_channel.lef"
gds = "build/dpe_channel/final.gds"
lib = { slow = "build/dpe_channel/views/dpe_channel_slow.lib", typical = "build/dpe_channel/views/dpe_channel_typ.lib", fast = "build/dpe_channel/views/dpe_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/elkins_dpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elkins_dpe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
