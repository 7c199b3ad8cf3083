# power.sources: the pipe is fed where the top's M7 straps drop onto its M6 supply pins.
include = ["signoff/bind_pipe.limits.toml", "power/bind_pipe_sources.toml"]
design = "designs/bind_pipe.json"

# The flow writes every file named here.
[files]
synth = "build/bind_pipe/synth.v"
odb = "build/bind_pipe/final.odb"
gds = "build/bind_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bind_pipe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bind_pipe/shift.sdc"]

# PORT BUDGETS
# Shared with the top: each side gets 40% of the period on the request and response
# buses, and the 20% left covers rst_n into req_ready and rsp_valid. The chains come from the top's
# south edge, which keeps 30% outside and 30% for the route in functional mode, and 40% in all in shift.
[[timing.port]]
name = ["req_*", "rsp_*", "rst_n", "epoch*", "age_limit*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["req_*", "rsp_*", "rst_n", "epoch*", "age_limit*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
# The chains are stitched after placement, so the RTL leaves scan_in unread and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
