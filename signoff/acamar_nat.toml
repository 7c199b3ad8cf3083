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
odb = "build/acamar_nat/mend.odb"
gds = "build/acamar_nat/mend.gds"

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

# STRUCTURE
# Bits of the rebuilt IPv4 headers that never change: version and header length (0x45), the MF
# flag and fragment offset of a header that leaves whole, and the protocol bits that TCP (6) and
# UDP (17) share as zero.
[[allow]]
what = "constant_output"
names = ["ds_out_data[222]", "ds_out_data[223]", "ds_out_data[224]", "ds_out_data[225]",
         "ds_out_data[226]", "ds_out_data[227]", "ds_out_data[228]", "ds_out_data[229]",
         "ds_out_data[166]", "ds_out_data[167]", "ds_out_data[168]", "ds_out_data[169]",
         "ds_out_data[170]", "ds_out_data[171]", "ds_out_data[172]", "ds_out_data[173]",
         "ds_out_data[174]", "ds_out_data[175]", "ds_out_data[176]", "ds_out_data[177]",
         "ds_out_data[178]", "ds_out_data[179]",
         "ds_out_data[153]", "ds_out_data[155]", "ds_out_data[156]", "ds_out_data[157]",
         "us_out_data[216]", "us_out_data[217]", "us_out_data[218]", "us_out_data[219]",
         "us_out_data[220]", "us_out_data[221]", "us_out_data[222]", "us_out_data[223]",
         "us_out_data[160]", "us_out_data[161]", "us_out_data[162]", "us_out_data[163]",
         "us_out_data[164]", "us_out_data[165]", "us_out_data[166]", "us_out_data[167]",
         "us_out_data[168]", "us_out_data[169]", "us_out_data[170]", "us_out_data[171]",
         "us_out_data[172]", "us_out_data[173]",
         "us_out_data[147]", "us_out_data[149]", "us_out_data[150]", "us_out_data[151]"]
reason = "fixed fields of the rebuilt IPv4 header (interface document, downstream and upstream output words)"

# The payload and sideband bits of the downstream input word are ignored, as the interface document
# gives them.
[[allow]]
what = "unread_input"
names = ["ds_in_data[0]", "ds_in_data[1]", "ds_in_data[2]", "ds_in_data[3]", "ds_in_data[4]",
         "ds_in_data[5]", "ds_in_data[6]", "ds_in_data[7]", "ds_in_data[8]", "ds_in_data[9]",
         "ds_in_data[10]", "ds_in_data[11]", "ds_in_data[12]", "ds_in_data[13]", "ds_in_data[14]",
         "ds_in_data[15]", "ds_in_data[16]", "ds_in_data[17]", "ds_in_data[18]", "ds_in_data[19]",
         "ds_in_data[20]", "ds_in_data[21]", "ds_in_data[22]", "ds_in_data[23]", "ds_in_data[24]",
         "ds_in_data[25]", "ds_in_data[26]", "ds_in_data[27]", "ds_in_data[28]", "ds_in_data[29]",
         "ds_in_data[30]", "ds_in_data[31]", "ds_in_data[32]", "ds_in_data[33]", "ds_in_data[34]",
         "ds_in_data[35]", "ds_in_data[36]", "ds_in_data[37]", "ds_in_data[38]", "ds_in_data[39]",
         "ds_in_data[40]", "ds_in_data[41]", "ds_in_data[42]", "ds_in_data[43]", "ds_in_data[44]",
         "ds_in_data[45]", "ds_in_data[46]", "ds_in_data[47]", "ds_in_data[48]", "ds_in_data[49]",
         "ds_in_data[50]", "ds_in_data[51]", "ds_in_data[52]", "ds_in_data[53]", "ds_in_data[54]",
         "ds_in_data[55]", "ds_in_data[56]", "ds_in_data[57]", "ds_in_data[58]", "ds_in_data[59]",
         "ds_in_data[60]", "ds_in_data[61]", "ds_in_data[62]", "ds_in_data[63]", "ds_in_data[64]",
         "ds_in_data[65]", "ds_in_data[66]", "ds_in_data[67]", "ds_in_data[68]", "ds_in_data[69]",
         "ds_in_data[70]", "ds_in_data[71]", "ds_in_data[72]", "ds_in_data[73]", "ds_in_data[74]",
         "ds_in_data[75]", "ds_in_data[76]", "ds_in_data[77]", "ds_in_data[78]", "ds_in_data[79]",
         "ds_in_data[80]", "ds_in_data[81]", "ds_in_data[82]", "ds_in_data[83]", "ds_in_data[84]",
         "ds_in_data[85]", "ds_in_data[86]", "ds_in_data[87]", "ds_in_data[88]", "ds_in_data[89]",
         "ds_in_data[90]", "ds_in_data[91]", "ds_in_data[92]", "ds_in_data[93]", "ds_in_data[94]",
         "ds_in_data[95]", "ds_in_data[96]", "ds_in_data[97]", "ds_in_data[98]", "ds_in_data[99]",
         "ds_in_data[100]", "ds_in_data[101]", "ds_in_data[102]", "ds_in_data[103]",
         "ds_in_data[104]", "ds_in_data[105]", "ds_in_data[106]", "ds_in_data[107]",
         "ds_in_data[108]", "ds_in_data[109]", "ds_in_data[110]", "ds_in_data[111]",
         "ds_in_data[112]", "ds_in_data[113]", "ds_in_data[114]", "ds_in_data[115]",
         "ds_in_data[116]", "ds_in_data[117]", "ds_in_data[118]", "ds_in_data[119]",
         "ds_in_data[120]", "ds_in_data[121]", "ds_in_data[122]", "ds_in_data[123]",
         "ds_in_data[124]", "ds_in_data[125]", "ds_in_data[126]", "ds_in_data[127]",
         "ds_in_data[128]", "ds_in_data[129]", "ds_in_data[130]", "ds_in_data[131]",
         "ds_in_data[132]", "ds_in_data[133]", "ds_in_data[134]", "ds_in_data[135]",
         "ds_in_data[136]", "ds_in_data[137]", "ds_in_data[138]", "ds_in_data[139]",
         "ds_in_data[140]", "ds_in_data[141]", "ds_in_data[142]", "ds_in_data[143]",
         "ds_in_data[144]", "ds_in_data[145]", "ds_in_data[146]", "ds_in_data[147]",
         "ds_in_data[148]", "ds_in_data[149]", "ds_in_data[150]", "ds_in_data[151]",
         "ds_in_data[152]", "ds_in_data[153]", "ds_in_data[154]", "ds_in_data[155]",
         "ds_in_data[156]", "ds_in_data[157]", "ds_in_data[158]", "ds_in_data[159]",
         "ds_in_data[352]", "ds_in_data[353]", "ds_in_data[354]", "ds_in_data[355]",
         "ds_in_data[356]", "ds_in_data[357]", "ds_in_data[358]", "ds_in_data[359]",
         "ds_in_data[360]", "ds_in_data[361]", "ds_in_data[362]", "ds_in_data[363]",
         "ds_in_data[364]", "ds_in_data[365]", "ds_in_data[366]", "ds_in_data[367]",
         "ds_in_data[368]", "ds_in_data[369]", "ds_in_data[370]", "ds_in_data[371]",
         "ds_in_data[372]", "ds_in_data[373]", "ds_in_data[374]", "ds_in_data[375]",
         "ds_in_data[376]", "ds_in_data[377]", "ds_in_data[378]", "ds_in_data[379]",
         "ds_in_data[380]", "ds_in_data[381]", "ds_in_data[382]", "ds_in_data[383]",
         "ds_in_data[384]", "ds_in_data[385]", "ds_in_data[386]", "ds_in_data[387]",
         "ds_in_data[388]", "ds_in_data[389]", "ds_in_data[390]", "ds_in_data[391]",
         "ds_in_data[392]", "ds_in_data[393]", "ds_in_data[394]", "ds_in_data[395]",
         "ds_in_data[396]", "ds_in_data[397]", "ds_in_data[398]", "ds_in_data[399]",
         "ds_in_data[400]", "ds_in_data[401]", "ds_in_data[402]", "ds_in_data[403]",
         "ds_in_data[404]", "ds_in_data[405]", "ds_in_data[406]", "ds_in_data[407]",
         "ds_in_data[408]", "ds_in_data[409]", "ds_in_data[410]", "ds_in_data[411]",
         "ds_in_data[412]", "ds_in_data[413]", "ds_in_data[414]", "ds_in_data[415]",
         "ds_in_data[416]", "ds_in_data[417]", "ds_in_data[418]", "ds_in_data[419]",
         "ds_in_data[420]", "ds_in_data[421]", "ds_in_data[422]", "ds_in_data[423]",
         "ds_in_data[424]", "ds_in_data[425]", "ds_in_data[426]", "ds_in_data[427]",
         "ds_in_data[428]", "ds_in_data[429]", "ds_in_data[430]", "ds_in_data[431]",
         "ds_in_data[432]", "ds_in_data[433]", "ds_in_data[434]", "ds_in_data[435]",
         "ds_in_data[436]", "ds_in_data[437]", "ds_in_data[438]", "ds_in_data[439]",
         "ds_in_data[440]", "ds_in_data[441]", "ds_in_data[442]", "ds_in_data[443]",
         "ds_in_data[444]", "ds_in_data[445]", "ds_in_data[446]", "ds_in_data[447]",
         "ds_in_data[448]", "ds_in_data[449]", "ds_in_data[450]", "ds_in_data[451]",
         "ds_in_data[452]", "ds_in_data[453]", "ds_in_data[454]", "ds_in_data[455]",
         "ds_in_data[456]", "ds_in_data[457]", "ds_in_data[458]", "ds_in_data[459]",
         "ds_in_data[460]", "ds_in_data[461]", "ds_in_data[462]", "ds_in_data[463]",
         "ds_in_data[464]", "ds_in_data[465]", "ds_in_data[466]", "ds_in_data[467]",
         "ds_in_data[468]", "ds_in_data[469]", "ds_in_data[470]", "ds_in_data[471]",
         "ds_in_data[472]", "ds_in_data[473]", "ds_in_data[474]", "ds_in_data[475]",
         "ds_in_data[476]", "ds_in_data[477]", "ds_in_data[478]", "ds_in_data[479]",
         "ds_in_data[480]", "ds_in_data[481]", "ds_in_data[482]", "ds_in_data[483]",
         "ds_in_data[484]", "ds_in_data[485]", "ds_in_data[486]", "ds_in_data[487]",
         "ds_in_data[488]", "ds_in_data[489]", "ds_in_data[490]", "ds_in_data[491]",
         "ds_in_data[492]", "ds_in_data[493]", "ds_in_data[494]", "ds_in_data[495]"]
reason = "payload (159:0) and sideband (495:352) bits of the downstream header word are ignored"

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
from = ["u_age_tick.request"]
reason = "divider reload request from clk into ref_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_age_tick.acknowledge"]
reason = "divider reload acknowledge from ref_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["*age_div"]
reason = "divider setting, taken in ref_clk only on a rising edge of the reload request's synchronizer, and held in clk while the request or its acknowledge is high"
