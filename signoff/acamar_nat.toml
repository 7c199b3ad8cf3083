# The bump map gives power.sources: feed points on the M9 straps under each supply bump.
include = ["signoff/acamar_nat.limits.toml", "power/acamar_nat_bumps.toml"]
design = "designs/acamar_nat.json"

# Timing views of the pipe, one for each corner
[vars]
pipe_slow = "build/bind_pipe/bind_pipe.lib"
pipe_typical = "build/bind_pipe/bind_pipe_TT.lib"
pipe_fast = "build/bind_pipe/bind_pipe_FF.lib"

[files]
synth = "build/acamar_nat/synth.v"
odb = "build/acamar_nat/final.odb"
gds = "build/acamar_nat/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acamar_nat/func.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/acamar_nat/func.sdc", "constraints/acamar_nat/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acamar_nat/shift.sdc"]

# PORT BUDGETS
# The tester holds the functional ports while the chains shift, so they take the scan ports' 30%.
[[timing.port]]
name = ["us_*", "ds_*", "frag_*", "thru_*", "punt_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The chains carry nothing in functional operation, but the timer still times them, so they keep the
# shift share of their own clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "half"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MACROS
[[macro]]
name = "fakeram_256x128"

# The kit's folder also holds a port-only stub of this macro, so the model is named.
[[macro]]
name = "fakeram7_256x256"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The pipe's abstract and its three views are written from its final database.
[[macro]]
name = "bind_pipe"
lef = "build/bind_pipe/bind_pipe.lef"
gds = "build/bind_pipe/final.gds"
lib = { slow = "$pipe_slow", typical = "$pipe_typical", fast = "$pipe_fast" }

# SCAN
# The top's own chains are stitched after placement, so the RTL leaves scan_in[40:32] unread and ties
# scan_out[40:32] low. The pipes' chains pass through the RTL but are likewise empty until then.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
modes = ["func", "half"]
reason = "board resets, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["pipe_pwr_good"]
reason = "power good from the board regulator, asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_age_tick.toggle"]
reason = "age tick toggle from ref_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_age_tick.reload_toggle"]
reason = "divider reload toggle from clk into ref_clk"

[[crossing]]
scheme = "qualified"
from = ["*age_div"]
reason = "divider setting, taken in ref_clk only on a reload that follows the reload toggle's synchronizer"
