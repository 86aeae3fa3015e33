include = "signoff/dpe_channel.limits.toml"
design = "designs/dpe_channel.json"
patience = 4

[files]
synth = "build/dpe_channel/synth.v"
odb = "build/dpe_channel/final.odb"
gds = "build/dpe_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# the bench holds the whole top, which also has the power-record macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpe_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized reset is synchronized again inside the partition"

# partition budgets: every port is registered on both sides, and the top's
# side of the longest bus needs about 3.2 ns, so 5.0 ns is left outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.083]
output_ns = [0.0, 2.083]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# power and IR over the workload's power-virus window alone
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
