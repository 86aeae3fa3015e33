include = "signoff/elkins_dpe.limits.toml"
design = "designs/elkins_dpe.json"
patience = 12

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through their own two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request", "u_ring_bridge.ack", "u_ring_bridge.main_idle", "u_main_reset.sync_stage2"]
reason = "request and acknowledge of the four-phase handshake, the main side's idle flag, and the main domain's reset state for the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.payload_write", "u_ring_bridge.payload_target", "u_ring_bridge.payload_offset", "u_ring_bridge.payload_wdata", "u_ring_bridge.request_tag"]
reason = "the ring side loads the payload and tag before it raises the request and holds them until the acknowledge, and the main side samples them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.result_rdata", "u_ring_bridge.result_status", "u_ring_bridge.access_tag"]
reason = "the main side loads the returned tag when it takes a request and the result when the access ends, both before it raises the acknowledge and in flops without reset, and changes neither until it takes the next request, which the ring side sends only after the main side reports idle; rst_n clears the acknowledge but not these flops, so they are stable whenever the ring side reads them under its synchronized acknowledge"

# Six TopMetal2 taps a rail, three on the south and three on the north core
# edge, at one sixth, one half and five sixths of the die width, on the
# outermost TopMetal2 strap of each rail. The sources lists are written by
# scripts/supply_taps.py from the floorplan's supply_taps.txt.
# Power and IR are taken over the workload's power-virus window alone: the
# whole run also holds the configuration before it and draws about a quarter
# less.
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 843.36, 23.34], ["TopMetal2", 2530.56, 23.34], ["TopMetal2", 4217.76, 23.34],
  ["TopMetal2", 843.36, 1005.70], ["TopMetal2", 2530.56, 1005.70], ["TopMetal2", 4217.76, 1005.70]]
sources.VSS = [["TopMetal2", 843.36, 41.34], ["TopMetal2", 2530.56, 41.34], ["TopMetal2", 4217.76, 41.34],
  ["TopMetal2", 843.36, 1023.70], ["TopMetal2", 2530.56, 1023.70], ["TopMetal2", 4217.76, 1023.70]]
