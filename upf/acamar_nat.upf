upf_version 2.1

# SUPPLIES
create_supply_port VDD
create_supply_port VDD_PIPE
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_PIPE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_PIPE -ports VDD_PIPE
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_PIPE -function {power VDD_PIPE} -function {ground VSS}

# DOMAINS
# The top, its SRAMs and pipes 0 and 1 are on VDD. Pipes 2 and 3 are on the
# switchable rail.
create_power_domain PD_VDD -elements {.}
create_power_domain PD_VDD_PIPE -elements {u_pipe2 u_pipe3}
associate_supply_set SS_TOP -handle PD_VDD.primary
associate_supply_set SS_PIPE -handle PD_VDD_PIPE.primary
associate_supply_set SS_TOP -handle PD_VDD_PIPE.default_isolation

# PIPES
# Every copy is the same hardened block with its own power intent. Its supply
# ports are joined to the rail of its domain here.
load_upf upf/bind_pipe.upf -scope u_pipe0
load_upf upf/bind_pipe.upf -scope u_pipe1
load_upf upf/bind_pipe.upf -scope u_pipe2
load_upf upf/bind_pipe.upf -scope u_pipe3
connect_supply_net VDD -ports {u_pipe0/VDD u_pipe1/VDD}
connect_supply_net VDD_PIPE -ports {u_pipe2/VDD u_pipe3/VDD}
connect_supply_net VSS -ports {u_pipe0/VSS u_pipe1/VSS u_pipe2/VSS u_pipe3/VSS}

# ISOLATION
# The clamps are already in the RTL (u_clamp2 and u_clamp3), one AND2 on VDD
# per output bit of pipes 2 and 3, scan outputs included, so no isolation cell
# is to be inserted. Each group of about thirty gates takes its B input from
# its own copy of the clamp register, clamp_pass[k], which is low while the
# clamps are on. There is one strategy for each copy, listing the pipe outputs
# of its gates (pipe 2 on copies 0 to 7, pipe 3 on 8 to 15).
set_isolation iso_pass0 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[0]} -isolation_sense low -location parent \
  -elements {u_pipe2/scan_out[0] u_pipe2/scan_out[1] u_pipe2/scan_out[2] u_pipe2/scan_out[3]
    u_pipe2/scan_out[4] u_pipe2/scan_out[5] u_pipe2/scan_out[6] u_pipe2/scan_out[7]
    u_pipe2/rsp_data[0] u_pipe2/rsp_data[1] u_pipe2/rsp_data[2] u_pipe2/rsp_data[3]
    u_pipe2/rsp_data[4] u_pipe2/rsp_data[5] u_pipe2/rsp_data[6] u_pipe2/rsp_data[7]
    u_pipe2/rsp_data[8] u_pipe2/rsp_data[9] u_pipe2/rsp_data[10] u_pipe2/rsp_data[11]
    u_pipe2/rsp_data[12] u_pipe2/rsp_data[13] u_pipe2/rsp_data[14] u_pipe2/rsp_data[15]
    u_pipe2/rsp_data[16] u_pipe2/rsp_data[17] u_pipe2/rsp_data[18] u_pipe2/rsp_data[19]
    u_pipe2/rsp_data[20] u_pipe2/rsp_data[21]}
set_isolation iso_pass1 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[1]} -isolation_sense low -location parent \
  -elements {u_pipe2/rsp_data[22] u_pipe2/rsp_data[23] u_pipe2/rsp_data[24] u_pipe2/rsp_data[25]
    u_pipe2/rsp_data[26] u_pipe2/rsp_data[27] u_pipe2/rsp_data[28] u_pipe2/rsp_data[29]
    u_pipe2/rsp_data[30] u_pipe2/rsp_data[31] u_pipe2/rsp_data[32] u_pipe2/rsp_data[33]
    u_pipe2/rsp_data[34] u_pipe2/rsp_data[35] u_pipe2/rsp_data[36] u_pipe2/rsp_data[37]
    u_pipe2/rsp_data[38] u_pipe2/rsp_data[39] u_pipe2/rsp_data[40] u_pipe2/rsp_data[41]
    u_pipe2/rsp_data[42] u_pipe2/rsp_data[43] u_pipe2/rsp_data[44] u_pipe2/rsp_data[45]
    u_pipe2/rsp_data[46] u_pipe2/rsp_data[47] u_pipe2/rsp_data[48] u_pipe2/rsp_data[49]
    u_pipe2/rsp_data[50]}
set_isolation iso_pass2 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[2]} -isolation_sense low -location parent \
  -elements {u_pipe2/rsp_data[51] u_pipe2/rsp_data[52] u_pipe2/rsp_data[53] u_pipe2/rsp_data[54]
    u_pipe2/rsp_data[55] u_pipe2/rsp_data[56] u_pipe2/rsp_data[57] u_pipe2/rsp_data[58]
    u_pipe2/rsp_data[59] u_pipe2/rsp_data[60] u_pipe2/rsp_data[61] u_pipe2/rsp_data[62]
    u_pipe2/rsp_data[63] u_pipe2/rsp_data[64] u_pipe2/rsp_data[65] u_pipe2/rsp_data[66]
    u_pipe2/rsp_data[67] u_pipe2/rsp_data[68] u_pipe2/rsp_data[69] u_pipe2/rsp_data[70]
    u_pipe2/rsp_data[71] u_pipe2/rsp_data[72] u_pipe2/rsp_data[73] u_pipe2/rsp_data[74]
    u_pipe2/rsp_data[75] u_pipe2/rsp_data[76] u_pipe2/rsp_data[77] u_pipe2/rsp_data[78]
    u_pipe2/rsp_data[79] u_pipe2/rsp_data[80]}
set_isolation iso_pass3 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[3]} -isolation_sense low -location parent \
  -elements {u_pipe2/rsp_data[81] u_pipe2/rsp_data[82] u_pipe2/rsp_data[83] u_pipe2/rsp_data[84]
    u_pipe2/rsp_data[85] u_pipe2/rsp_data[86] u_pipe2/rsp_data[87] u_pipe2/rsp_data[88]
    u_pipe2/rsp_data[89] u_pipe2/rsp_data[90] u_pipe2/rsp_data[91] u_pipe2/rsp_data[92]
    u_pipe2/rsp_data[93] u_pipe2/rsp_data[94] u_pipe2/rsp_data[95] u_pipe2/rsp_data[96]
    u_pipe2/rsp_data[97] u_pipe2/rsp_data[98] u_pipe2/rsp_data[99] u_pipe2/rsp_data[100]
    u_pipe2/rsp_data[101] u_pipe2/rsp_data[102] u_pipe2/rsp_data[103] u_pipe2/rsp_data[104]
    u_pipe2/rsp_data[105] u_pipe2/rsp_data[106] u_pipe2/rsp_data[107] u_pipe2/rsp_data[108]
    u_pipe2/rsp_data[109]}
set_isolation iso_pass4 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[4]} -isolation_sense low -location parent \
  -elements {u_pipe2/rsp_data[110] u_pipe2/rsp_data[111] u_pipe2/rsp_data[112] u_pipe2/rsp_data[113]
    u_pipe2/rsp_data[114] u_pipe2/rsp_data[115] u_pipe2/rsp_data[116] u_pipe2/rsp_data[117]
    u_pipe2/rsp_data[118] u_pipe2/rsp_data[119] u_pipe2/rsp_data[120] u_pipe2/rsp_data[121]
    u_pipe2/rsp_data[122] u_pipe2/rsp_data[123] u_pipe2/rsp_data[124] u_pipe2/rsp_data[125]
    u_pipe2/rsp_data[126] u_pipe2/rsp_data[127] u_pipe2/rsp_data[128] u_pipe2/rsp_data[129]
    u_pipe2/rsp_data[130] u_pipe2/rsp_data[131] u_pipe2/rsp_data[132] u_pipe2/rsp_data[133]
    u_pipe2/rsp_data[134] u_pipe2/rsp_data[135] u_pipe2/rsp_data[136] u_pipe2/rsp_data[137]
    u_pipe2/rsp_data[138]}
set_isolation iso_pass5 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[5]} -isolation_sense low -location parent \
  -elements {u_pipe2/rsp_data[139] u_pipe2/rsp_data[140] u_pipe2/rsp_data[141] u_pipe2/rsp_data[142]
    u_pipe2/rsp_data[143] u_pipe2/rsp_data[144] u_pipe2/rsp_data[145] u_pipe2/rsp_data[146]
    u_pipe2/rsp_data[147] u_pipe2/rsp_data[148] u_pipe2/rsp_data[149] u_pipe2/rsp_data[150]
    u_pipe2/rsp_data[151] u_pipe2/rsp_data[152] u_pipe2/rsp_data[153] u_pipe2/rsp_data[154]
    u_pipe2/rsp_data[155] u_pipe2/rsp_data[156] u_pipe2/rsp_data[157] u_pipe2/rsp_data[158]
    u_pipe2/rsp_data[159] u_pipe2/rsp_data[160] u_pipe2/rsp_data[161] u_pipe2/rsp_data[162]
    u_pipe2/rsp_data[163] u_pipe2/rsp_data[164] u_pipe2/rsp_data[165] u_pipe2/rsp_data[166]
    u_pipe2/rsp_data[167] u_pipe2/rsp_data[168]}
set_isolation iso_pass6 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[6]} -isolation_sense low -location parent \
  -elements {u_pipe2/rsp_data[169] u_pipe2/rsp_data[170] u_pipe2/rsp_data[171] u_pipe2/rsp_data[172]
    u_pipe2/rsp_data[173] u_pipe2/rsp_data[174] u_pipe2/rsp_data[175] u_pipe2/rsp_data[176]
    u_pipe2/rsp_data[177] u_pipe2/rsp_data[178] u_pipe2/rsp_data[179] u_pipe2/rsp_data[180]
    u_pipe2/rsp_data[181] u_pipe2/rsp_data[182] u_pipe2/rsp_data[183] u_pipe2/rsp_data[184]
    u_pipe2/rsp_data[185] u_pipe2/rsp_data[186] u_pipe2/rsp_data[187] u_pipe2/rsp_data[188]
    u_pipe2/rsp_data[189] u_pipe2/rsp_data[190] u_pipe2/rsp_data[191] u_pipe2/rsp_data[192]
    u_pipe2/rsp_data[193] u_pipe2/rsp_data[194] u_pipe2/rsp_data[195] u_pipe2/rsp_data[196]
    u_pipe2/rsp_data[197]}
set_isolation iso_pass7 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[7]} -isolation_sense low -location parent \
  -elements {u_pipe2/rsp_data[198] u_pipe2/rsp_data[199] u_pipe2/rsp_data[200] u_pipe2/rsp_data[201]
    u_pipe2/rsp_data[202] u_pipe2/rsp_data[203] u_pipe2/rsp_data[204] u_pipe2/rsp_data[205]
    u_pipe2/rsp_data[206] u_pipe2/rsp_data[207] u_pipe2/rsp_data[208] u_pipe2/rsp_data[209]
    u_pipe2/rsp_data[210] u_pipe2/rsp_data[211] u_pipe2/rsp_data[212] u_pipe2/rsp_data[213]
    u_pipe2/rsp_data[214] u_pipe2/rsp_data[215] u_pipe2/rsp_data[216] u_pipe2/rsp_data[217]
    u_pipe2/rsp_data[218] u_pipe2/rsp_data[219] u_pipe2/rsp_data[220] u_pipe2/rsp_data[221]
    u_pipe2/rsp_data[222] u_pipe2/rsp_data[223] u_pipe2/rsp_data[224] u_pipe2/rsp_valid
    u_pipe2/req_ready}
set_isolation iso_pass8 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[8]} -isolation_sense low -location parent \
  -elements {u_pipe3/scan_out[0] u_pipe3/scan_out[1] u_pipe3/scan_out[2] u_pipe3/scan_out[3]
    u_pipe3/scan_out[4] u_pipe3/scan_out[5] u_pipe3/scan_out[6] u_pipe3/scan_out[7]
    u_pipe3/rsp_data[0] u_pipe3/rsp_data[1] u_pipe3/rsp_data[2] u_pipe3/rsp_data[3]
    u_pipe3/rsp_data[4] u_pipe3/rsp_data[5] u_pipe3/rsp_data[6] u_pipe3/rsp_data[7]
    u_pipe3/rsp_data[8] u_pipe3/rsp_data[9] u_pipe3/rsp_data[10] u_pipe3/rsp_data[11]
    u_pipe3/rsp_data[12] u_pipe3/rsp_data[13] u_pipe3/rsp_data[14] u_pipe3/rsp_data[15]
    u_pipe3/rsp_data[16] u_pipe3/rsp_data[17] u_pipe3/rsp_data[18] u_pipe3/rsp_data[19]
    u_pipe3/rsp_data[20] u_pipe3/rsp_data[21]}
set_isolation iso_pass9 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[9]} -isolation_sense low -location parent \
  -elements {u_pipe3/rsp_data[22] u_pipe3/rsp_data[23] u_pipe3/rsp_data[24] u_pipe3/rsp_data[25]
    u_pipe3/rsp_data[26] u_pipe3/rsp_data[27] u_pipe3/rsp_data[28] u_pipe3/rsp_data[29]
    u_pipe3/rsp_data[30] u_pipe3/rsp_data[31] u_pipe3/rsp_data[32] u_pipe3/rsp_data[33]
    u_pipe3/rsp_data[34] u_pipe3/rsp_data[35] u_pipe3/rsp_data[36] u_pipe3/rsp_data[37]
    u_pipe3/rsp_data[38] u_pipe3/rsp_data[39] u_pipe3/rsp_data[40] u_pipe3/rsp_data[41]
    u_pipe3/rsp_data[42] u_pipe3/rsp_data[43] u_pipe3/rsp_data[44] u_pipe3/rsp_data[45]
    u_pipe3/rsp_data[46] u_pipe3/rsp_data[47] u_pipe3/rsp_data[48] u_pipe3/rsp_data[49]
    u_pipe3/rsp_data[50]}
set_isolation iso_pass10 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[10]} -isolation_sense low -location parent \
  -elements {u_pipe3/rsp_data[51] u_pipe3/rsp_data[52] u_pipe3/rsp_data[53] u_pipe3/rsp_data[54]
    u_pipe3/rsp_data[55] u_pipe3/rsp_data[56] u_pipe3/rsp_data[57] u_pipe3/rsp_data[58]
    u_pipe3/rsp_data[59] u_pipe3/rsp_data[60] u_pipe3/rsp_data[61] u_pipe3/rsp_data[62]
    u_pipe3/rsp_data[63] u_pipe3/rsp_data[64] u_pipe3/rsp_data[65] u_pipe3/rsp_data[66]
    u_pipe3/rsp_data[67] u_pipe3/rsp_data[68] u_pipe3/rsp_data[69] u_pipe3/rsp_data[70]
    u_pipe3/rsp_data[71] u_pipe3/rsp_data[72] u_pipe3/rsp_data[73] u_pipe3/rsp_data[74]
    u_pipe3/rsp_data[75] u_pipe3/rsp_data[76] u_pipe3/rsp_data[77] u_pipe3/rsp_data[78]
    u_pipe3/rsp_data[79] u_pipe3/rsp_data[80]}
set_isolation iso_pass11 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[11]} -isolation_sense low -location parent \
  -elements {u_pipe3/rsp_data[81] u_pipe3/rsp_data[82] u_pipe3/rsp_data[83] u_pipe3/rsp_data[84]
    u_pipe3/rsp_data[85] u_pipe3/rsp_data[86] u_pipe3/rsp_data[87] u_pipe3/rsp_data[88]
    u_pipe3/rsp_data[89] u_pipe3/rsp_data[90] u_pipe3/rsp_data[91] u_pipe3/rsp_data[92]
    u_pipe3/rsp_data[93] u_pipe3/rsp_data[94] u_pipe3/rsp_data[95] u_pipe3/rsp_data[96]
    u_pipe3/rsp_data[97] u_pipe3/rsp_data[98] u_pipe3/rsp_data[99] u_pipe3/rsp_data[100]
    u_pipe3/rsp_data[101] u_pipe3/rsp_data[102] u_pipe3/rsp_data[103] u_pipe3/rsp_data[104]
    u_pipe3/rsp_data[105] u_pipe3/rsp_data[106] u_pipe3/rsp_data[107] u_pipe3/rsp_data[108]
    u_pipe3/rsp_data[109]}
set_isolation iso_pass12 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[12]} -isolation_sense low -location parent \
  -elements {u_pipe3/rsp_data[110] u_pipe3/rsp_data[111] u_pipe3/rsp_data[112] u_pipe3/rsp_data[113]
    u_pipe3/rsp_data[114] u_pipe3/rsp_data[115] u_pipe3/rsp_data[116] u_pipe3/rsp_data[117]
    u_pipe3/rsp_data[118] u_pipe3/rsp_data[119] u_pipe3/rsp_data[120] u_pipe3/rsp_data[121]
    u_pipe3/rsp_data[122] u_pipe3/rsp_data[123] u_pipe3/rsp_data[124] u_pipe3/rsp_data[125]
    u_pipe3/rsp_data[126] u_pipe3/rsp_data[127] u_pipe3/rsp_data[128] u_pipe3/rsp_data[129]
    u_pipe3/rsp_data[130] u_pipe3/rsp_data[131] u_pipe3/rsp_data[132] u_pipe3/rsp_data[133]
    u_pipe3/rsp_data[134] u_pipe3/rsp_data[135] u_pipe3/rsp_data[136] u_pipe3/rsp_data[137]
    u_pipe3/rsp_data[138]}
set_isolation iso_pass13 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[13]} -isolation_sense low -location parent \
  -elements {u_pipe3/rsp_data[139] u_pipe3/rsp_data[140] u_pipe3/rsp_data[141] u_pipe3/rsp_data[142]
    u_pipe3/rsp_data[143] u_pipe3/rsp_data[144] u_pipe3/rsp_data[145] u_pipe3/rsp_data[146]
    u_pipe3/rsp_data[147] u_pipe3/rsp_data[148] u_pipe3/rsp_data[149] u_pipe3/rsp_data[150]
    u_pipe3/rsp_data[151] u_pipe3/rsp_data[152] u_pipe3/rsp_data[153] u_pipe3/rsp_data[154]
    u_pipe3/rsp_data[155] u_pipe3/rsp_data[156] u_pipe3/rsp_data[157] u_pipe3/rsp_data[158]
    u_pipe3/rsp_data[159] u_pipe3/rsp_data[160] u_pipe3/rsp_data[161] u_pipe3/rsp_data[162]
    u_pipe3/rsp_data[163] u_pipe3/rsp_data[164] u_pipe3/rsp_data[165] u_pipe3/rsp_data[166]
    u_pipe3/rsp_data[167] u_pipe3/rsp_data[168]}
set_isolation iso_pass14 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[14]} -isolation_sense low -location parent \
  -elements {u_pipe3/rsp_data[169] u_pipe3/rsp_data[170] u_pipe3/rsp_data[171] u_pipe3/rsp_data[172]
    u_pipe3/rsp_data[173] u_pipe3/rsp_data[174] u_pipe3/rsp_data[175] u_pipe3/rsp_data[176]
    u_pipe3/rsp_data[177] u_pipe3/rsp_data[178] u_pipe3/rsp_data[179] u_pipe3/rsp_data[180]
    u_pipe3/rsp_data[181] u_pipe3/rsp_data[182] u_pipe3/rsp_data[183] u_pipe3/rsp_data[184]
    u_pipe3/rsp_data[185] u_pipe3/rsp_data[186] u_pipe3/rsp_data[187] u_pipe3/rsp_data[188]
    u_pipe3/rsp_data[189] u_pipe3/rsp_data[190] u_pipe3/rsp_data[191] u_pipe3/rsp_data[192]
    u_pipe3/rsp_data[193] u_pipe3/rsp_data[194] u_pipe3/rsp_data[195] u_pipe3/rsp_data[196]
    u_pipe3/rsp_data[197]}
set_isolation iso_pass15 -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp_pass[15]} -isolation_sense low -location parent \
  -elements {u_pipe3/rsp_data[198] u_pipe3/rsp_data[199] u_pipe3/rsp_data[200] u_pipe3/rsp_data[201]
    u_pipe3/rsp_data[202] u_pipe3/rsp_data[203] u_pipe3/rsp_data[204] u_pipe3/rsp_data[205]
    u_pipe3/rsp_data[206] u_pipe3/rsp_data[207] u_pipe3/rsp_data[208] u_pipe3/rsp_data[209]
    u_pipe3/rsp_data[210] u_pipe3/rsp_data[211] u_pipe3/rsp_data[212] u_pipe3/rsp_data[213]
    u_pipe3/rsp_data[214] u_pipe3/rsp_data[215] u_pipe3/rsp_data[216] u_pipe3/rsp_data[217]
    u_pipe3/rsp_data[218] u_pipe3/rsp_data[219] u_pipe3/rsp_data[220] u_pipe3/rsp_data[221]
    u_pipe3/rsp_data[222] u_pipe3/rsp_data[223] u_pipe3/rsp_data[224] u_pipe3/rsp_valid
    u_pipe3/req_ready}

# Timing repair may size a clamp up or change its threshold voltage, so every
# AND2 of the three flavours is named.
use_interface_cell pipe_clamp -domain PD_VDD_PIPE \
  -strategy {iso_pass0 iso_pass1 iso_pass2 iso_pass3 iso_pass4 iso_pass5 iso_pass6 iso_pass7 iso_pass8
             iso_pass9 iso_pass10 iso_pass11 iso_pass12 iso_pass13 iso_pass14 iso_pass15} \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R
              AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L
              AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# STATES
# VDD_PIPE is turned off by the board regulator only in half-capacity
# operation, after the clamps are on.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_PIPE -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst pipe_rails -supplies {VDD VDD_PIPE VSS}
add_pst_state full -pst pipe_rails -state {ON ON GND}
add_pst_state half -pst pipe_rails -state {ON OFF GND}
